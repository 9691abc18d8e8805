Layout pictures
===============

Both pictures come from run 26 of the run table in Runs (release 1.1), drawn by OpenROAD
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
placement ended without overflow, with no routing cell over 100% of what
detailed routing can fill.

.. image:: layout_f.png
   :alt: routed layout of the 900 MHz grade evs_f

The 900 MHz grade ``evs_f`` of release 1.2 (run 28f), drawn the same way by ``make
pictures-f``. Its floorplan, macros, pins and supply grid are those of the A-step,
and only its cells and wires differ.

