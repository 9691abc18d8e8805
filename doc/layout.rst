Layout pictures
===============

Both pictures come from run 32 of the run table in Runs, drawn by OpenROAD
from the DEF files of the flow with ``make pictures``. The
scripts are ``flow/image.tcl`` and ``flow/congestion.tcl``.

.. image:: layout.png
   :alt: routed layout of evs

The routed layout, from the final DEF, with the supply nets left out. North is
up. The column of SRAM macros stands at the west edge with the mid-height gap
for the west ingress pins. Clocks, resets, the register port and the scan pins
are along the south edge, and the issue and feedback pins at mid-height on the
east edge.

.. image:: congestion.png
   :alt: routing congestion map of evs

The congestion map of a fresh global route over M2 to M7 of the globally
routed stage's DEF. Red marks routing cells near or over their capacity,
blue nearly empty ones. The macro column is red because the macros block M1 to M4
and their supply straps take much of M5 to M7 above them. The busiest signal
area is the central band at mid-height, where slot control, the arbiters and
swap control meet the west ingress skids, and the strip of backlog registers
along the macros' pin edge. The layout tool's own global route of the same
placement ended without overflow; its tightest area reached 102% of what detailed
routing can fill, and 0.0% of the die lay above 100%.

.. image:: layout_f.png
   :alt: routed layout of the 900 MHz grade evs_f

The 900 MHz grade ``evs_f`` (run 33f), drawn the same way by ``make
pictures-f``. Its floorplan, macros, pins and supply grid are those of the A-step,
and only its cells and wires differ.


.. image:: layout_w.png
   :alt: routed layout of the 2:1 derivative evs_w

The 2:1 derivative ``evs_w`` (run 34w), drawn by ``make pictures-w``. The eight backlog
macros stand along the south edge in four back-to-back pairs, bank 0 in the west half
and bank 1 in the east half, with the counts macro on the pair west of the middle. The
south ingress pins enter in the middle channel, the issue and feedback pins at
mid-width on the north edge, and the clocks, resets, register port and scan pins at
mid-height on the west edge. The logic gathers over the middle of the band, around
slot control, and the ends of the band above the outer pairs stay sparse.

.. image:: congestion_w.png
   :alt: routing congestion map of evs_w

Its congestion map, drawn the same way. The busiest signal area is the band just
north of the counts macro and east of it, where slot control, the skids and lookups
and swap control meet. The flow's own global route ended with two tracks over on
two routing cell edges, and after repair nine over the capacity that it holds back,
all with free tracks; detailed routing ended with no violation.
