Backlog registers beside their macros
=====================================

The first placement (run 1) met timing with 18 ps to spare and routed
globally without overflow, but the picture showed the logic piled up around
mid-height with the north and south ends of the strip nearly empty. The plan
asks for every macro input to be driven from a register beside the macro and
every output to be captured beside it. Measured from the DEF, the registers of
each backlog controller (about 125 flops named after its ``evs_backlog``
instance) lay far from their macros, the more so the farther the macro was
from the middle (Manhattan distance from each register to the middle of the
macro's pin edge):

=========================  =========  ===============  ==============
macro                      macro y    mean distance    max distance
=========================  =========  ===============  ==============
bank 0, type 0 (inner)     226        14 um            40 um
bank 0, type 3 (outer)     354        42 um            173 um
bank 1, type 0 (inner)     128        26 um            108 um
bank 1, type 3 (outer)     0          60 um            278 um
=========================  =========  ===============  ==============

The placer had pulled those registers toward the central logic, so the 64-bit
macro buses ran up to 280 um. The odd-slot head bank had also settled in the
north half (y 184 to 302 um) on top of the even-slot bank, while its refills
come from the south macros.

Run 2 put each backlog controller's registers in a 10 um region along its
macro and each head bank in a 30 um band just north or south of a 50 um
central band. Timing improved to +82 ps, but global routing overflowed by
13,912 tracks, with 20% of the die over what detailed routing can fill and up
to 183% next to the even head bank:

.. code-block:: text

   Total          5477330       1664079           30.38%             3 / 19 / 13912
   [INFO GRT-9011] Tightest area (66.1, 251.9) (68.4, 254.2) um: 183% of what detailed routing can fill; 19.7% of the die is above 100%.

The picture showed why. The placer keeps every cell that is not a member out
of a region, so the head banks' registers sat alone in their bands while
their write and read multiplexers, which synthesis names by number only,
piled up against the band edges. The 10 um backlog strips were mostly empty
for the same reason.

Run 3 kept only the backlog regions, each sized for its own registers: a
2.7 um strip (one or two flops a row) along the macro's pin edge, for the
macro's full height. The spare clusters beside the column join the strip they
stand in, or legalization would push them out and break the 20 um reach. With
the capture registers held at the macros, each head bank settled in its own
half without a region (even slots y 252 to 327 um, odd slots y 90 to 237 um).

=======================================  ======  ======  ======
figure                                   run 1   run 2   run 3
=======================================  ======  ======  ======
setup WNS (ps)                           +17.9   +81.9   +62.5
global route overflow                    0       13,912  0
die over detailed routing's capacity     0.0%    19.7%   0.4%
backlog registers, mean distance (um)    14-60   16-23   11-12
backlog registers, max distance (um)     40-278  30-32   22-24
=======================================  ======  ======  ======

Run 3's set-up is the flow's. The macros' clock skew against their registers
and the hold repair at their pins are not measured until the clock tree is
built.
