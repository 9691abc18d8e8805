Counts macro and the west ingress gap
=====================================

A new netlist (49,309 cells) placed with the set-up of run 3 (run 4) met
timing with 71 ps to spare and without overflow, but 2.4% of the die was over
what detailed routing can fill, worst at the west end of the mid-height gap:

.. code-block:: text

   [INFO GRT-9011] Tightest area (18.2, 188.1) (20.5, 190.4) um: 117% of what detailed routing can fill; 2.4% of the die is above 100%.

The counts macro then stood 8 um east of the macro column, centred on the
gap. The west ingress pins and the network, application and timer skids sit in
the gap, and every skid output had to turn north or south around the macro
(which blocks M1 to M4) within the 7 um between it and the column. Run 5 moved
the macro into the upper part of the gap, flush west and mirrored like the
backlog macros, pins facing swap control, and gave the lower part of the gap
(about 22 um) to the west pins. The floorplan stops if fewer than 16 um are left
for them. The worst spot moved to the corner of the odd-bank type 0 macro
(21.7, 166.4 um) at 118%, with 2.0% of the die over capacity. Cells there came
from the odd head bank, the timer skid and that macro's controller, which all
meet at the west end of the central band.

That pile-up is a matter of density. The placer packs the central band up to
its target of 0.60, although cells fill only about a third of the free area of
the die, so the ends of the strip stay thin while the band crowds. Run 6
lowered the target to 0.50, which spreads the central band over more rows.

==========================================  =======  =======  =======
figure                                      run 4    run 5    run 6
==========================================  =======  =======  =======
setup WNS (ps)                              +70.9    +72.0    +54.3
global route overflow                       0        0        0
die over detailed routing's capacity        2.4%     2.0%     0.8%
tightest spot                               117%     118%     112%
global route wire length (um)               589,419  579,791  617,746
==========================================  =======  =======  =======

Run 6 is the present flow, and run 7 repeats it on the committed netlist
(+49.8 ps, 0.1% of the die over capacity, 105% at the tightest spot). The lower
density costs about 18 ps of slack and 6% of wire, which the timing can spare,
for a third of the crowded share. Whether the rest routes clean is not known
until detailed routing.
