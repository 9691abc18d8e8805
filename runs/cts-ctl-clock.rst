Clock trees and the ctl_clk insertion
=====================================

Both clocks enter at the south edge, side by side in the middle of the logic.
The clk tree is built by the layout tool's tree builder with settings taken
from the floorplan: its spine runs from the pin to the middle of the strip
with a buffer every eighth of the strip's height (49 um) and splits there, so
that both ends of the 393 um strip are the same distance from the split, and
no leaf cluster spans more than 20 um, about a quarter of the logic's width.
Clock wires are priced as M5, skew is bounded at 25 ps and the register clock
slew at 60 ps at the slow corner. The macros' clock pins are taken off the
net while the tree is built, and hung on the tree beside their own registers
afterwards.

The first trees (run 9) were balanced each on its own, but not against each
other. The clk tree has 12,316 sinks and ends 406 to 422 ps after its pin at
the slow corner, while the 115 ctl_clk registers, all at the south end, got a
four-level tree of 134 to 136 ps. The two clocks are timed as one source with
no common path, so every ctl_clk to clk crossing (the clk-domain copies of
the configuration registers) missed hold by up to 302 ps, and hold repair in
the functional mode stopped after 40 buffers with the worst path unchanged:

.. code-block:: text

   Startpoint: u_regs.cfg_latency[12] (ctl_clk)   Endpoint: latency_q[12]$_DFF_P_/D (clk)
   hold slack, fast corner: -302.1 ps

The ctl_clk tree now gets a chain of BUFx4 at its pin, one buffer at a time
until its mean insertion at the slow corner is within half a buffer of the
clk tree's. Eight buffers were needed (run 10). Both modes are loaded in one
session from then on, functional and scan shift at both corners, so that
setup and hold repair see every scene at once. The layout tool's own lines of
both runs are kept in the tools folder (``logs/cts-ctl-clock.txt``).

======================================  ============  ============
figure (slow corner unless stated)      run 9         run 10
======================================  ============  ============
clk insertion, min to max (ps)          406 to 422    406 to 461
clk insertion, mean (ps)                \-            420.5
ctl_clk insertion (ps)                  134 to 136    413 to 431
worst hold before repair, fast (ps)     -302          -94
setup WNS after repair (ps)             +37.4         +46.9
hold WNS after repair, fast (ps)        +10.0         +10.0
hold buffers                            5,099         5,233
port registers off the mean (ps)        \-            20.7
======================================  ============  ============

Run 9's hold closed only because the shift mode, repaired after it in the
same run, padded the same crossings. Most of the hold buffers of both runs sit
on scan paths (a flop's QN straight into the next flop's SI), which need 10 to
30 ps each at the fast corner. The insertion of run 10 is measured after
setup and hold repair, which resize some leaf buffers, hence the wider range.

The clock gates are clocked about 120 ps before their registers, as the
builder balances the gated branches against the free ones. Registers on port
paths are measured without them. The first full sign-off (run 11) found the
clock edge at the registers beside the counts macro at 103 ps, because each
macro clock pin (25 fF) sat on the leaf net of its registers. Each macro pin
now has a buffer of its own, of the leaf buffer's cell, driven from the leaf
buffer's input (`signoff-first.rst`_).

.. _signoff-first.rst: signoff-first.rst
