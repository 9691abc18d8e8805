Breakdown of the 900 MHz grade against run 26
=============================================

``make breakdown`` splits the workload power of a routed layout by group, with its
clock gating and its repair and hold buffers by class. We ran it on run 28f, the
grade of release 1.2, with its own sign-off run, and set it beside release 1.1's
A-step (run 26)::

  make breakdown BREAKDOWN_FLOW=build/flow_f BREAKDOWN_SIGNOFF=build/so-f28 \
    BREAKDOWN_OUT=build/breakdown-f28 BREAKDOWN_LIMITS=signoff/evs_f.limits.toml

The sign-off run is the full run of the working checkout on run 28f's layout, whose
power check passed. The sums of the groups equal sign-off's totals to 0.001 mW on both
layouts.

Power
-----

In mW at the typical corner, over the workload's window. The grade's clock is 12.5%
faster and its macro estimates scale with it.

=====================================  ======  ======  =======  =========
group                                  run 26  28f     change   cells
=====================================  ======  ======  =======  =========
macros, specification estimate         26.000  29.250  +3.250   9
macros, Liberty views (clock pins)     12.994  14.459  +1.465   9
clock tree cells and clock gates       4.214   5.218   +1.004   1531/1801
register clock pins                    3.858   4.345   +0.487   12326
registers, data and output             1.545   1.715   +0.170   12326
combinational logic                    2.724   3.045   +0.321   37766/38116
repair buffers, placement              1.267   1.595   +0.328   1624/1586
repair buffers, later stages           0.121   0.106   -0.015   291/408
hold buffers                           0.210   0.259   +0.049   2423/2924
port buffers                           0.170   0.316   +0.146   438
spares                                 0.127   0.143   +0.016   824
total                                  53.229  60.451  +7.222
=====================================  ======  ======  =======  =========

Of the 7.2 mW, 4.7 mW are the macros, whose estimate and views scale with the clock,
and most of the rest is the 12.5% on the cells' switching. The clock tree is the one
group that grew beyond the clock: the builder made 1,536 buffers and 11 levels for
``clk`` on the grade's placement (34,273 um of wire), against 1,265 and 10 on run 26's
(29,177 um), with the same settings. The cause, traced later, is the grade's placement,
which splits 28 clock gate groups (`grade-clock-tree.rst`_). The grade's 60.45 mW
leaves 1.55 mW against its envelope of 62.0 mW. Leakage stays at 0.036 mW in the cells.

Hold and repair buffers
-----------------------

==========================  ======  ======  ======================================
hold buffers, by class      run 26  28f     of which at global route (26 / 28f)
==========================  ======  ======  ======================================
macro input                 758     954     22 / 209
scan hop, two leaves        604     846     306 / 456
port input                  329     427     136 / 223
functional                  365     385     148 / 169
crossing                    226     172     85 / 29
scan hop, one leaf          93      101     6 / 8
scan input from a port      48      39      24 / 13
all                         2,423   2,924   727 / 1,107
==========================  ======  ======  ======================================

The clock tree stage placed about as many hold buffers on both layouts (1,604 and
1,719). The grade's 500 more came at global route. Run 27f, whose tree stage repaired
setup with buffers and without the threshold swaps of run 28f, had 1,060 hold buffers
from global route and 2,871 in all, so the swaps at the tree stage are not the cause.
The grade's netlist is faster from synthesis (4.9% LVT and 2.7% SLVT cells, against
3.9% and 1.5% at 1.25 ns), and its tree is one level deeper, but we did not trace
which paths took the extra buffers.

The placement stage's repair buffers are 1,603 on the grade (1,586 left in the final
layout) against 1,654, by the same causes: slew on 535 nets, setup on 481, and
capacitance or wire length on the rest.

.. _grade-closure.rst: grade-closure.rst
.. _grade-clock-tree.rst: grade-clock-tree.rst
