Runs
====

Each row is one run of the flow. Timing is at the slow corner with the
functional SDC (derates, uncertainty, scan flops and clock gates in place).
Before the clock tree the clocks are ideal, so hold shows only the macros' own
50 ps hold requirement, which hold repair after the tree takes care of. WNS and
TNS are in ps, overflow is the global router's on the placed design, and area
is the placed standard-cell area with spares, without taps and macros.

=====  ============  =====  ===  =====  ========  =====  =========  ==================================
run    stage         WNS    TNS  hold   overflow  DRC    area um2   record
=====  ============  =====  ===  =====  ========  =====  =========  ==================================
1      placement     +17.9  0    -50.2  0         \-     8,847      `place-backlog-strips.rst`_
2      placement     +81.9  0    -50.6  13,912    \-     8,938      `place-backlog-strips.rst`_
3      placement     +62.5  0    -50.4  0         \-     8,778      `place-backlog-strips.rst`_
4      placement     +70.9  0    -50.4  0         \-     8,753      `place-west-gap.rst`_
5      placement     +72.0  0    -50.4  0         \-     8,718      `place-west-gap.rst`_
6      placement     +54.3  0    -50.5  0         \-     8,700      `place-west-gap.rst`_
7      placement     +49.8  0    -50.3  0         \-     8,864      `place-west-gap.rst`_
8      placement     +77.5  0    -50.6  0         \-     8,923      `place-supply.rst`_
9      clock tree    +37.4  0    -302   \-        \-     \-         `cts-ctl-clock.rst`_
10     global route  +72.5  0    +10.1  0         \-     \-         `route-macro-tracks.rst`_
11     final         +24.2  0    +7.6   0         0      9,619      `signoff-first.rst`_
12     final         +44.9  0    +9.9   0         0      9,552      `signoff-first.rst`_
13     final         +40.9  0    +10.8  0         0      9,628      `signoff-first.rst`_
14     final         +36.3  0    +10.9  0         0      9,600      `rtl-swap-age.rst`_
15     final         +27.9  0    +10.6  0         0      9,380      `cts-hold-buffers.rst`_
16     final         +73.8  0    +10.3  0         0      9,409      `cts-hold-buffers.rst`_
17     final         +27.3  0    +11.0  0         0      9,466      `cts-hold-buffers.rst`_
18     final         +37.0  0    +9.8   0         0      9,424      `cts-hold-buffers.rst`_
18b    metal ECO     +37.0  0    +9.8   0         0      9,424      `bstep-eco.rst`_
19     final         +63.9  0    +11.3  0         0      9,426      `release-1.1.rst`_
20     clock tree    \-     \-   \-     \-        \-     \-         `release-1.1.rst`_
21     routed ECO    \-     \-   \-     0         \-     \-         `release-1.1.rst`_
22     final         +76.0  0    +10.8  0         0      9,272      `release-1.1.rst`_
23     placement     \-     \-   \-     \-        \-     \-         `release-1.1.rst`_
24     final         +68.1  0    +10.7  0         0      9,383      `release-1.1.rst`_
25     global route  \-     \-   \-     \-        \-     \-         `release-1.1.rst`_
26     final         +16.5  0    +10.6  0         0      9,331      `release-1.1.rst`_
26b    metal ECO     +2.9   0    +10.6  0         0      9,331      `release-1.1.rst`_
27f    final         +21.9  0    +5.5   0         0      9,465      `grade-closure.rst`_
28f    final         +23.6  0    +11.2  0         0      9,492      `grade-closure.rst`_
29w    final         +23.8  0    +11.0  0         0      9,325      `derivative-closure.rst`_
30w    final         +22.2  0    +10.8  0         0      9,340      `derivative-closure.rst`_
31w    final         +20.6  0    +10.8  0         0      9,250      `derivative-closure.rst`_
32     final         +29.6  0    +4.1   0         0      9,269      `reset-gate-macro-derate.rst`_
32b    metal ECO     +13.0  0    +4.1   0         0      9,269      `reset-gate-macro-derate.rst`_
33f    final         +15.2  0    +10.9  0         0      9,362      `reset-gate-macro-derate.rst`_
34w    final         +19.5  0    +10.7  2         0      9,246      `reset-gate-macro-derate.rst`_
=====  ============  =====  ===  =====  ========  =====  =========  ==================================

Runs 1 and 2 used an earlier netlist (about 50,100 cells), run 3 the one after
it, runs 4 to 6 a netlist of 49,309 cells and 12,170 flops, and run 7 the
committed RTL's netlist of 50,759 cells and 12,300 flops with the flow of run
6, as does run 8 with the supply fixes. From run 9 on, hold is the worst of both modes
at the fast corner: before repair in run 9, and after repair in the others.
Runs 11 to 13 give the slack on extracted parasitics after detailed routing,
the router's violations and the standard-cell area after fill (fill and taps
not counted). Run 9 stopped at the clock tree, and run 10 at the start of
detailed routing. Run 14 is the RTL with swap-read aging (51,005 cells) in the
frozen outline. Runs 15 and 16 stitch the scan chains again after the clock tree
and clock the macros ahead of their input registers, on run 14's netlist, and run 17
is the same flow on the final A-step RTL (51,017 cells), with the fix of DR-35 and
without the unreachable swap drop of DR-36. Run 18 times the ECO hooks as unknown in
every session (DR-37), and its slack includes those paths. It is the final A-step,
signed off in ``make signoff`` from clean checkouts of commits 7786075 and 9aaa36f,
which rebuilt the same netlist. Row 18b is the
B-step, the metal change of run 18 (`bstep-eco.rst`_), with the same placed cells and
its area unchanged. Runs 19 to 26 recover power and area for release 1.1
(`release-1.1.rst`_). From run 19 on the RTL has the clock gates of DR-38 to DR-42
(50,529 cells), and from run 21 on the floorplan leaves out the rows on the north and
south edges (R-5). Runs 20, 21, 23 and 25 were stopped at the stage given. Run 26 is
the A-step of release 1.1, and row 26b its B-step, the metal change with the spare
flop choice of commit d91a366. Rows 27f and 28f are the 900 MHz grade ``evs_f``
(`grade-closure.rst`_), the release 1.1 RTL synthesized and laid out at 1.111 ns in
build/flow_f, with the same floorplan and pins. Run 28f is the grade of release 1.2,
and `breakdown-grade.rst`_ sets its power and buffers beside run 26's. Rows 29w to
31w are the 2:1 derivative ``evs_w`` (`derivative-closure.rst`_), the A-step's netlist
in its own outline in build/flow_w: run 29w the first pass, run 30w with the spare
clusters moved, and run 31w with the ingress skids' registers in boxes of their own,
the layout of release 1.3. `breakdown-w.rst`_ sets run 31w's power and buffers beside
run 26's. Runs 32, 33f and 34w and row 32b lay the four levels out again with the
register port's reset gate taken from the synchronizer and the macros' setup and hold
checks derated (`reset-gate-macro-derate.rst`_), from a netlist of 50,639 cells (50,756
for the grade); row 32b takes each refill select's spare flop by its clock path, and
run 34w has the outline that the search takes on the new netlist. Their overflow is
the global router's final count on the placed design; run 34w's two tracks over, and
nine over the adjusted capacity after repair, all had free tracks, and detailed
routing ended with no violation.

The record `mutant29.rst`_ is of a check rather than a layout: it shows that the
sign-off's surviving mutant 29 is not equivalent to the RTL, and why the locked bench
misses it. `flow-signoff-timing.rst`_ sets the flow's setup timing of runs 26 and 26b
beside sign-off's, endpoint by endpoint, and `signoff-paths-1.1.rst`_ gives the worst
setup and hold paths of release 1.1's sign-off runs, and `signoff-paths-1.2.rst`_
those of release 1.2. `release-1.2.rst`_ records the sign-off and release runs of
release 1.2. Run 26's power under the testbench's swap test, beside its workload, is
in `power-swap.rst`_. `path-classes.rst`_ gives each path class of runs 26 and 28f
its own worst path, where two classes had shown the same one. `grade-clock-tree.rst`_
traces the 271 more clk tree buffers of run 28f against run 26 to the placement of
the grade's netlist, with clock tree stage trials on swapped placements, periods and
seeds that are not numbered runs. `signoff-memory.rst`_ gives the peak memory and
wall time of the sign-off runs, from which ``make signoff`` runs one at a time.
`release-1.3.rst`_ records the release run of 1.3, one ``make signoff`` of all four
levels from a clean checkout, with its byte for byte rebuilds of runs 26, 26b, 28f and
31w and the worst paths of its sign-off runs.

.. _place-backlog-strips.rst: place-backlog-strips.rst
.. _place-west-gap.rst: place-west-gap.rst
.. _place-supply.rst: place-supply.rst
.. _cts-ctl-clock.rst: cts-ctl-clock.rst
.. _route-macro-tracks.rst: route-macro-tracks.rst
.. _signoff-first.rst: signoff-first.rst
.. _rtl-swap-age.rst: rtl-swap-age.rst
.. _cts-hold-buffers.rst: cts-hold-buffers.rst
.. _bstep-eco.rst: bstep-eco.rst
.. _release-1.1.rst: release-1.1.rst
.. _grade-closure.rst: grade-closure.rst
.. _breakdown-grade.rst: breakdown-grade.rst
.. _mutant29.rst: mutant29.rst
.. _flow-signoff-timing.rst: flow-signoff-timing.rst
.. _signoff-paths-1.1.rst: signoff-paths-1.1.rst
.. _signoff-paths-1.2.rst: signoff-paths-1.2.rst
.. _release-1.2.rst: release-1.2.rst
.. _power-swap.rst: power-swap.rst
.. _path-classes.rst: path-classes.rst
.. _grade-clock-tree.rst: grade-clock-tree.rst
.. _derivative-closure.rst: derivative-closure.rst
.. _breakdown-w.rst: breakdown-w.rst
.. _signoff-memory.rst: signoff-memory.rst
.. _release-1.3.rst: release-1.3.rst
.. _reset-gate-macro-derate.rst: reset-gate-macro-derate.rst
