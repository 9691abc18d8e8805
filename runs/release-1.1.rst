Power and area recovery of release 1.1
======================================

Release 1.0 (run 18) signed off at 66.3 mW in the workload with 61,818 placed cells
and a ``clk`` tree that reached its registers 483 to 518 ps after the pin at the slow
corner. `breakdown-1.0.rst`_ splits those figures by cause. Runs 19 to 26 take them
down in the order in which the causes were found, each judged at placement or at the
clock tree stage before it went on to routing. Run 26 is the A-step of release 1.1.

Causes and fixes
----------------

**Macro clocks.** The macros' Liberty views charge 1.345 pJ on every edge of every
clock pin, enabled or not, which is 22.8 of the 40.3 mW that the cells and views draw
in the workload. The backlog macros are idle in 11% to 61% of the cycles and the counts
macro in all of them. The RTL now gates each macro clock pin with the registered
enable that the macro already takes, and adds gates to the swap lists, pending bits,
wait ages and counts registers, 3,270 flops that change in few cycles (*eysturoy-evs
specification*, section "Clocking, clock gating and scan", and DR-38 to DR-42). The
clock tree stage takes the ten macro gates off the tree and hangs each beside the
nearest ungated register of its unit with the lead that the macro clock buffers had
(``MACRO_CLOCK_LEAD``).

**The deeper tree of run 18.** We rebuilt run 17's placement from its commit
(300c310's parent) and ran both placements through the same tree settings. The
builder gave run 17 10 to 11 levels and 394 to 407 ps, and run 18 12 to 13 levels and
477 to 497 ps, with the same 49 um spacing of its spine buffers. On run 18's placement
alone the depth moves with that spacing:

==========================  =======  =======  =======  =======  =======  =======
spine spacing (um)          45       49       52       60       80       100
==========================  =======  =======  =======  =======  =======  =======
levels                      12-13    12-13    11-12    9-10     7-8      8-9
builder's latency (ps)      445-465  477-497  449-467  384-404  351-371  336-351
==========================  =======  =======  =======  =======  =======  =======

So the level count followed where the far leaf clusters fell against the spacing, and
the placement change of DR-37 moved them by enough. The latest path of run 18 ran
through a head-bank gate, which the builder left at its instantiated ``ICGx1`` with
two buffer levels below it, and every other register was padded to its depth::

  clkbuf_leaf_12_clk               BUFx16f  ( 37.1, 316.7)  373.1
  g_head_bank[0]...g_type[2].u_gate.u_icg   ICGx1    ( 31.4, 327.5)  414.8
  clkbuf_0__012944_                BUFx16f  ( 32.4, 327.8)  455.7
  clkbuf_leaf_1__012944_           BUFx4    ( 32.0, 328.6)  484.7
  ...field_q[20] (register)        SDFHx1   ( 36.5, 328.6)  521.8

Its spine buffers were BUFx4 40 um apart at 41 to 44 ps a stage. Placement now sizes
every gate of more than ten registers to ``ICGx8DC`` (one leaf level below it), the
spine buffers stand a quarter of the strip apart, and the tree is built of BUFx8 and
larger. On run 18's placement the gate sizing alone took the latency from 477-497 to
354-369 ps, and with a spacing of 100 um to 316-330 ps. On run 21's placement the
smallest buffer of the list moved it from 393-413 to 336-355 ps and cut the leaf
buffers from 919 to 616.

**Run 18's 487 extra hold buffers.** At the clock tree stage run 18 met 1,758 hold
violations with a total of -32.7 ns, against 1,660 and -25.6 ns in the rebuilt run
17, whose repair there gave the 2,734 buffers of its record. The 5% derate works on
each path's clock branches below their common point, and these grew with the tree by
about 110 ps, so the repair put 291 buffers more at the clock tree stage and 196 more
after routing. The macros' lead was not the cause: it averaged 12.8 ps in run 18 and
14.7 ps in run 17.

**Repair buffers.** Of the 4,489 repair buffers of placement, 1,983 sat on nets that
met every limit without them (`breakdown-1.0.rst`_). The placer's own repair passes
buffer the nets at an overflow of 0.3 and 0.18, while the cells are still spread out.
With the netlist left alone during global placement, ``repair_design`` buffers the
nets once on the final placement. Signal wires are now also estimated on M4 and M5,
where 70% of the wire of the nets over 40 um lay in run 18, rather than on the kit's
M2 and M3 mix, which is 60% more resistive. In side runs of the placement stage the
estimates took run 18's netlist from 57,276 to 56,824 placed cells, and leaving the
netlist alone took run 19's from 56,759 to 53,739, with the placed setup slack at
+49.1 ps against +53.8 ps.

At the clock tree stage the setup repair sizes every cell of the block, for area as
well as slack, whether or not an endpoint fails. With a 10 ps margin in run 24 it
resized 3,876 cells and added 1,454 buffers for five endpoints within the margin, and
with none in run 25 it still added 1,491 after its own sizing cost slack. It now runs
only where the tree makes setup fail, and global routing repairs setup on better
wires.

**Hold buffers.** The kit's hold buffers (``HB1xp67`` to ``HB4xp67``) fell under the
dont-use pattern of the weak cells, so hold was padded with BUFx2 and BUFx4, about
13 ps a cell at the fast corner. HB4xp67 gives 34 ps for 40% more area. Freed for the
hold repair alone, they halved the clock tree stage's hold buffers on run 19's tree
(3,178 to 1,585) at the same slack. The hold margin before routing went from 10 and
8 ps to 5 ps, since each of these cells adds about 34 ps. The 548 hold buffers that
the functional mode's timing of ``ctl_clk`` scan hops asked for in release 1.0 have no
exception yet, and the class stays (see below).

**Leakage.** The standard cells leak 0.03 mW in the workload (SLVT 0.015, RVT 0.008,
LVT 0.008 mW) against 1.16 mW in the macros' views, so no threshold-voltage swap on
cells with slack to spare can move the total, and none was made.

**Pins.** Without the edge rows of R-5 the pin placer would have moved 427 of the 483
signal pins. The floorplan now places every signal pin at its place in the pin list,
and the signal pins of release 1.1 equal those of release 1.0 (483 of 483 compared on
the floorplan's DEF).

Runs
----

All figures are the flow's own at the slow corner (setup) and the fast corner (hold),
on its extraction after routing. The ``clk`` insertion is the flow's figure on the
routed tree at the slow corner with derates, which is about 5% above the nominal one
of ``make checks``. Placed cells are counted as sign-off counts them.

=====  =============================================  ======  ======  ======  =====  ============
run    change                                         placed  final   setup   hold   ``clk`` (ps)
=====  =============================================  ======  ======  ======  =====  ============
18     release 1.0                                    57,276  61,818  +37.0   +9.8   483-518
19     macro and swap gates, gate sizing, quarter     56,759  61,233  +63.9   +11.3  325-357
       spacing, M4/M5 estimates
20     kit hold buffers (clock tree stage only)       \-      \-      \-      \-     \-
21     placer leaves the netlist alone, edge rows     53,715  \-      \-      \-     410-440 (CTS)
       removed
22     tree of BUFx8 and larger                       53,715  58,347  +76.0   +10.8  329-362
23     hold margins 5 ps (stopped in placement)       \-      \-      \-      \-     \-
24     pins from the pin list                         53,700  58,733  +68.1   +10.7  347-374
25     no setup margin at the clock tree stage        53,700  \-      \-      \-     \-
26     setup repaired at the clock tree stage only    53,700  57,569  +16.5   +10.6  348-375
       where it fails
=====  =============================================  ======  ======  ======  =====  ============

Run 20 ran the clock tree stage of run 19 with the hold buffers freed and stopped there.
Run 21's tree missed the target by its own estimate at the clock tree stage (410 to 440
ps) and was stopped before its final stage. Run 23 was stopped when the pin list
changed its placement. Run 25 was stopped in global routing once its clock tree stage
had added 1,491 buffers without a failing endpoint.

Run 26 gave up 20.5 ps of the flow's setup slack against run 18 (+16.5 against +37.0)
and 59.6 ps against run 22, which the clock tree stage's broad resizing had bought
with 1,454 buffers. Its hold is 0.8 ps above run 18's at the flow's extraction.

B-step
------

The B-step's metal change ran on run 26 as it had on run 18. Its first layout passed
sign-off (SIGNOFF PASS in the clean checkout of commit 65a550d) but failed ``make
checks-b``::

  utilization: spare flops reach    worst 21.8 um at (0, 173) over 31600 points, 124 free, limit 20  FAIL

The change took both flops of cluster 14, beside the west ingress skids at y = 173
um, since they were the nearest to two of its four select registers, and the nearest
free flop to the west edge there was then 21.8 um away. The change now takes a
cluster's last free flop only where no other flop is free, and the second B-step takes
flops of clusters 13, 14, 15 and 39, one each. Its free flops reach every core point
within 19.5 um, as the A-step's do, and the flow's setup slack of its new paths rose
from -4.9 to +2.9 ps at the slow corner on the flow's extraction.

Breakdown of release 1.1
------------------------

``make breakdown`` on run 26 as the clean checkout of commit 65a550d built it, with its
sign-off run (``BREAKDOWN_NAME='run 26 (release 1.1)'``), against the same command on
run 18. Power is in mW in the workload at the typical corner, and the groups add up
to the sign-off figure with no remainder in both runs.

====================================  ========  ========
group                                 run 18    run 26
====================================  ========  ========
clock tree cells and clock gates      3.820     4.214
register clock pins (estimated)       6.992     3.858
registers, data and output            1.474     1.545
combinational logic                   2.659     2.724
hold buffers                          0.347     0.210
repair buffers                        1.840     1.388
port buffers and spares               0.325     0.297
macros, Liberty clock pins            22.809    12.994
macros, specification estimate        26.000    26.000
total (sign-off ``power_mw``)         66.265    53.229
registers behind a clock gate         43.9%     70.4%
placed cells                          61,818    57,569
hold buffers                          3,693     2,423
repair buffers                        4,549     1,915
====================================  ========  ========

The clock tree draws 0.4 mW more: its 76 new gates and the larger gates and buffers
cost more than its fewer levels save. The standard cells leak 0.034 mW in all.

Not done
--------

The 548 hold buffers on ``ctl_clk`` scan hops serve only the functional mode's timing
of the scan input, where ``scan_en`` is held low. A false path on those inputs in the
functional mode would need its own proof and review, and was not made for this
release. The placement's 350 buffers on the synchronized reset net were kept.

.. _breakdown-1.0.rst: breakdown-1.0.rst
