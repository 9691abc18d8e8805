Clock tree of the 900 MHz grade
===============================

The grade ``evs_f`` builds its clk tree with the A-step's settings: buffers of BUFx8
and up, leaf clusters of at most 20 um, a skew bound of 25 ps and a register clock
slew of 60 ps (``flow/clock_tree.tcl``, ``flow/config.mk``). Its only layout input of
its own is the SDC, with clk at 1111 ps, and its netlist is synthesized against that
SDC. Yet run 28f's tree has 1,536 buffers against run 26's 1,265, and in
`breakdown-grade.rst`_ the clock tree cells and gates draw 5.218 mW against 4.214 mW,
1.0 mW of the grade's 1.55 mW margin below its 62.0 mW envelope. This record traces
the 271 buffers (review finding R-17). ``evs_f`` is left as released.

How it was measured
-------------------

``make clock-groups`` (``flow/clock_groups.tcl``, from ``flow/breakdown.mk``) reads a
stage's database and takes every clk clock gate with the registers below it as one
group. For each group it writes the span of its registers, the gate's distance from
their centre, the tree buffers between the gate and them, the leaf buffers, whether
the gate drives them all on its own net, and how much earlier the gate is clocked
than the mean of its registers (slow corner, placement parasitics). We ran it on the
clock tree stage of the clean checkout's build of release 1.2, in which run 26 and
run 28f were rebuilt byte for byte::

  make clock-groups CLOCK_GROUPS_DB=CLEAN/build/flow/cts/evs.odb CLOCK_GROUPS_OUT=build/clock-groups/run26
  make clock-groups CLOCK_GROUPS_DB=CLEAN/build/flow_f/cts/evs.odb CLOCK_GROUPS_OUT=build/clock-groups/run28f

To separate the placement from the period, we ran ``flow/place.tcl`` and
``flow/cts.tcl`` unchanged in a folder of our own, on four threads, with the
placement, SDC or placement seed swapped. On four threads both tree stages came out
with the same DEF (SHA-256) as the release build, and so did run 26's placement. The
tree builder's summary lines of all these runs are kept in the tools folder
(``logs/grade-clock-tree.txt``).

Cause
-----

The period does not reach the tree's targets. The builder aims at 60 ps of register
clock slew and at most 64 pins a leaf in every run, at both periods. Neither SDC sets
a transition or capacitance limit, the kit's default transition limit is 320 ps, and
the skew bound is given as a time. Built on run 26's placement with the grade's SDC,
the tree has 1,279 buffers (14 more), and on run 28f's placement with the A-step's
SDC it has 1,581 (45 more than with its own). The difference goes with the
placement.

Run 28f's placement splits 28 clock gate groups that run 26 keeps together: the 16
feedback head groups of the odd-slot head bank (``g_head_bank[1]``, type 3) and the
12 skid entries of the application, timer and feedback ingress. In run 26 their
registers span 26 um on average, in run 28f 95 um, in two clumps. The timer skid's
field registers, for example, sit beside the odd bank's timer macro (y 42 to 85 um),
about 90 um south of the entry's flow and slot registers. With clusters of at most
20 um, the builder gives most of these groups two or three levels of buffers below
the gate, where run 26 has one, and 11 buffers on average against 4. The 28 groups
take 309 buffers against 112, which is 197 of the 271. The builder moves each gate to
the middle of its registers (a head bank gate ends 2.5 um from their centre in run 26
and 4.5 um in run 28f, on average), so the gate's own placement does not decide this. For a split group the
middle lies between the clumps.

The rest comes from the same placement. The other 112 head bank groups take 370
buffers against 323, because the builder drives only one of them straight from its
gate, against 14 in run 26. The tree above the gates, with the 3,693 ungated
registers, takes 388 against 341, and the remaining groups 20 fewer. The split
groups also clock their gates earlier: on average 96.6 ps before their registers in
run 28f against 55.2 ps in run 26. The gate enable that failed worst after the
grade's first tree (head bank 1, slot 5, type 3, in `grade-closure.rst`_) is one of
them, with its gate 84.0 ps ahead of its registers against 50.8 ps in run 26.

The placement follows the netlist, not the period it was placed at. The A-step's
netlist placed at 1111 ps keeps its groups (1,217 buffers), and the grade's netlist
placed at 1250 ps splits the same 28 groups. Over three placement seeds the A-step's
netlist gave head bank groups of 19.7 to 23.1 um and trees of 1,186 to 1,265 buffers,
and over two seeds the grade's netlist gave 31.5 and 41.9 um and 1,536 and 1,470. We
did not trace which nets of the grade's netlist (50,714 cells against 50,529, with
more LVT and SLVT cells) pull these registers apart.

From ``clock_groups.rpt`` of the two trees::

  group                                    gates registers  span um   >40 offset um lead ps buffers leaves per leaf straight
  run 26
  clk                                          1      3693    391.5     1       0.0     0.0     341    193     19.1        0
  g_ingress.u_ingress.g_entry                 16       800     26.9     2       2.7    59.5      78     76     10.5        0
  g_head_bank.u_head_bank.g_slot.g_type      128      4096     21.3     0       2.5    50.2     375    375      9.7       14
  run 28f
  clk                                          1      3693    391.5     1       0.0     0.0     388    187     19.7        0
  g_ingress.u_ingress.g_entry                 16       800     78.4    12      13.6    85.8     149    118      6.8        0
  g_head_bank.u_head_bank.g_slot.g_type      128      4096     31.5    16       4.5    59.6     546    493      8.2        1

Before and after
----------------

Clock tree stage, clk only. The builder's figures are from its summary lines, the
others from ``make clock-groups``.

==============================================  ==============  ==============
figure                                          run 26          run 28f
==============================================  ==============  ==============
tree buffers                                    1,265           1,536
BUFx8, BUFx12f, BUFx16f                         690, 515, 60    948, 512, 76
leaf buffers (builder)                          1,073           1,212
tree nets with five loads or fewer (builder)    57              219
levels (builder)                                10              11
wire (um)                                       29,177          34,273
insertion (ps)                                  353.1 to 370.6  346.4 to 362.2
skew (ps)                                       17.4            15.7
worst register clock slew (ps)                  47.2            44.7
head bank groups over 40 um, of 128             0               16
skid entries over 40 um, of 16                  2               12
head bank groups driven straight from the gate  14              1
gate lead of the 28 split groups, mean (ps)     55.2            96.6
==============================================  ==============  ==============

Where the 271 buffers stand:

======================================================  ======  =======  ======
groups                                                  run 26  run 28f  change
======================================================  ======  =======  ======
28 groups split in run 28f                              112     309      +197
other 112 head bank groups                              323     370      +47
tree above the gates, with the ungated registers        341     388      +47
swap lists, counters, other skids, swap ages, counts    489     469      -20
all                                                     1,265   1,536    +271
======================================================  ======  =======  ======

The trials, clock tree stage. "Grade netlist" is the netlist synthesized at 1111 ps.

================================================  ======  =======  ============  ============  =========
placement                                         tree    buffers  head groups   skid entries  head groups
                                                  period           over 40 um    over 40 um    straight
================================================  ======  =======  ============  ============  =========
run 26 (A-step netlist at 1250 ps, seed 1)        1250    1,265    0             2             14
run 26                                            1111    1,279    0             2             14
A-step netlist placed at 1111 ps                  1111    1,217    0             2             16
A-step netlist at 1250 ps, seed 2                 1250    1,186    7             4             34
A-step netlist at 1250 ps, seed 3                 1250    1,255    0             2             24
run 28f (grade netlist at 1111 ps, seed 1)        1111    1,536    16            12            1
run 28f                                           1250    1,581    16            12            1
grade netlist at 1111 ps, seed 2                  1111    1,470    32            0             6
grade netlist placed at 1250 ps                   1250    902      16            12            102
================================================  ======  =======  ============  ============  =========

Power
-----

The clock tree cells and gates of run 26 would draw 4.741 mW at 900 MHz by scaling
its 4.214 mW with the clock. Of the grade's 1.0 mW more, about 0.53 mW is thus the
faster clock and about 0.48 mW the larger tree (21% more buffers, 17% more wire).
This split is an estimate: no trial tree was routed or signed off.

Not checked
-----------

* Which nets of the grade's netlist split the 28 groups, and why the grade's seed 2
  kept the skids together but spread the head banks more.
* Why the builder drove 102 of the 128 head bank groups straight from their gates on
  one placement (902 buffers, worst register slew 58.8 ps) and at most 34 on the
  others.
* With its timing of data paths turned off, the builder still reacted to the period
  on run 28f's placement (849 buffers at 1250 ps, 1,388 at 1111 ps) but not on run
  26's (642 and 648). We did not find what it reads there. The flow builds with that
  timing on.
* No trial went past the clock tree stage, and no placement constraint for the split
  groups was tried, since ``evs_f`` stays as released.

For evs_w
---------

The tree settings can stay as they are for ``evs``. None of them depends on the
period, and on a fixed placement the period moved the tree by 1 to 3%. What sets the
tree's size is whether each clock gate's registers stay within one or two 20 um
clusters. At the first placement of ``evs_w`` we will run ``make clock-groups`` on the
placed database and hold every head bank group and skid entry within 40 um, as run 26
kept all 128 head bank groups and 14 of its 16 skid entries. The skid entries come
first, since each skid's field feeds the macros of both banks, which stand west and
east of the middle channel in ``evs_w``. A group that splits is mended in the
placement, by moving the unit that pulls its registers away or by a region sized for
its registers alone, as the backlog strips are. Such a region has not been tried for
these groups, and the 30 um bands of whole head banks in run 2 kept the banks'
multiplexers out and overflowed global routing (`place-backlog-strips.rst`_). Because
one netlist's tree moved by up to 79 buffers between placement seeds, we compare
floorplans by their group spans over at least two seeds, not by one tree's buffer
count.

.. _breakdown-grade.rst: breakdown-grade.rst
.. _grade-closure.rst: grade-closure.rst
.. _place-backlog-strips.rst: place-backlog-strips.rst
