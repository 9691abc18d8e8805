Hold buffers at their causes
============================

The layout of run 14 has 64,422 placed cells against the 51,005 of its netlist.
``make cell-classes`` sorts the final layout's cells into classes, from the
synthesized netlist and the database of every stage, and gives each added cell
the stage from which on it is present:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - run 14
     - run 16
     - run 17
     - run 18
   * - synthesized logic
     - 27,893
     - 27,722
     - 27,073
     - 27,523
   * - synthesized buffers and inverters
     - 9,719
     - 9,767
     - 9,832
     - 9,681
   * - flops and clock gates
     - 12,487
     - 12,487
     - 12,487
     - 12,487
   * - synthesized ties
     - 4
     - 4
     - 5
     - 10
   * - clock tree buffers and inverters
     - 1,069
     - 1,069
     - 1,156
     - 1,042
   * - scan enable tree
     - 731
     - 701
     - 717
     - 669
   * - port buffers
     - 454
     - 438
     - 438
     - 438
   * - repair buffers (placement, clock tree, global route, routed ECO)
     - 4,016, 619, 0, 1
     - 4,447, 66, 0, 2
     - 4,785, 86, 0, 4
     - 4,489, 55, 2, 3
   * - logic rebuilt by repair (placement, clock tree)
     - 679, 0
     - 475, 317
     - 719, 609
     - 581, 320
   * - hold buffers, scan shift (QN into SI)
     - 2,662
     - 736
     - 698
     - 797
   * - hold buffers, macro inputs
     - 1,804
     - 1,274
     - 1,007
     - 1,223
   * - hold buffers, port inputs
     - 545
     - 617
     - 662
     - 687
   * - hold buffers, functional
     - 542
     - 465
     - 442
     - 566
   * - hold buffers, crossings between clk and ctl_clk
     - 358
     - 366
     - 397
     - 420
   * - hold buffers, all (clock tree, global route, routed ECO, placement)
     - 5,911 (3,898, 1,083, 907, 23)
     - 3,458 (2,940, 432, 63, 23)
     - 3,206 (2,734, 400, 49, 23)
     - 3,693 (3,025, 550, 96, 22)
   * - spares and their ties
     - 824
     - 824
     - 824
     - 824
   * - other ties and the lockup latch
     - 15
     - 15
     - 14
     - 1
   * - placed cells
     - 64,422
     - 61,792
     - 61,955
     - 61,818

Placement adds 13,417 cells to the netlist in run 14 (902 synthesized cells
are removed by repair). The hold buffers are the largest class, 5,911 in all:
3,898 from the clock tree stage, 1,083 from global routing and 907 from the
routed ECO. This count replaces the 4,048 given in earlier records. The rest is
timing and electrical repair (4,636 buffers), the clock and scan enable trees,
port buffers and the spares.

Causes
------

**Scan hops across leaves.** The chains were stitched after the first global
placement, in lanes west to east, before the clock tree existed. The tree
builder then clustered the flops by place, and 5,071 of the 12,193 hops in the
clk chains went from one leaf buffer to another. A hop under one leaf meets
hold with the flop's own clock to output (about 34 ps at the fast corner
against 12 ps of hold time and uncertainty), but across two leaves the skew
between them eats that, and each such hop needed one to three buffers. The
chains are now stitched again right after the tree is built
(``flow/scan_order.tcl``): the lanes keep their pins and lengths, but are cut
by the place of each flop's leaf, and each lane runs north through its western
leaves and south through its eastern ones, a leaf's flops together. Hops under
one leaf rise from 7,122 to 11,410.

**Macros clocked after their input registers.** The macros ask 50 ps of hold on
every input, and each of their 75 inputs is driven by a register beside the
macro through one inverter (57 ps). The macro clock buffer, driven from the
leaf buffer's input with the leaf's cell but loaded with the 25 fF macro pin,
clocked the macro 13 ps (slow corner) after its registers, so most inputs took
two or three hold buffers. Each macro buffer is now tapped from its leaf
buffer's input or one level higher and sized from the tree's cells, so that
the macro is clocked up to 15 ps (``MACRO_CLOCK_LEAD``) before the mean of its
input registers, but never before the earliest register of the tree. In run 15
the full lead put three macros up to 13 ps ahead of every register after
routing, and ``make checks`` read a clk skew of 64.5 ps against the budget of
62.5 ps, so run 16 has the bound. The read from the macro gains the same time.

**The clk skew.** The builder balances the tree to 28 ps at the slow corner
and reports that routing may add 26 ps (its messages are in the tools folder).
The registers alone span 36 ps in run 14 and 40 ps in run 16 by the check's
nominal delays, and the check's figure, over rises and falls of every sink,
reads 53.7 ps and 57.6 ps. A round of the router's own tree tuning after the
build brought the estimated skew from 50.8 to 48.3 ps while changing 625 clock
cells and connections, and was not kept. The skew between neighbouring leaves,
not the spread of the whole tree, is what the hold buffers of functional and
port paths pay for, and neither change of this record moves it.

**The routed ECO.** Its repair keeps 30% of the slew and load limits in hand
and repairs hold to 5 ps. In run 14 it added 907 hold buffers (879 on scan
hops) on endpoints that the flow's extraction already read above 10 ps, because
the repair judges hold on slightly worse wires than the report. In run 16 it
added 63 hold buffers and 2 repair buffers, and in run 17 49 and 4. The sign-off
command's timing and electrical checks on run 17's layout before that stage
(``--only slack,electrical`` on the routed DEF) read setup +42.6 ps, hold +9.7 ps
and no slew or load over its limit, against +42.6 ps and +10.3 ps after it. So the
stage buys 0.6 ps of hold at sign-off, and its 30% margin on slew and load costs 3 or 4
buffers and changed no sign-off figure in these runs. Both stay as they are.

Results
-------

Runs 15 and 16 are the two changes on run 14's netlist, and runs 17 and 18 the final
A-step RTL (DR-35 and DR-36). Run 18 also times the ECO hooks as unknown in every
session (DR-37), which the flow's figures include and sign-off's do not, since
sign-off takes the hooks as the constants they are in the A-step.

==========================================  ========  ========  ========  ========
figure                                      run 14    run 16    run 17    run 18
==========================================  ========  ========  ========  ========
placed cells                                64,422    61,792    61,955    61,818
hold buffers                                5,911     3,458     3,206     3,693
flow's setup WNS, slow, extracted (ps)      +36.3     +73.8     +27.3     +37.0
flow's hold WNS, fast (ps)                  +10.9     +10.3     +11.0     +9.8
sign-off setup, slow, ``func`` (ps)         +46.2     \-        +42.6     +92.2
sign-off hold, fast, ``func`` (ps)          +10.1     \-        +10.3     +9.5
sign-off power, workload (mW)               66.4      \-        66.5      66.3
static drop, VDD (sign-off)                 1.25%     \-        1.25%     1.25%
clk skew, slow (``make checks``, ps)        53.7      57.6      \-        51.5
clk insertion, slow (``make checks``, ps)   356       360       \-        468
==========================================  ========  ========  ========  ========

Run 16 was not signed off: its layout was replaced by run 17's as soon as the RTL
changed. The final A-step, run 18, has 2,604 cells fewer than run 14 (hold buffers
2,218 fewer), twice its setup slack at sign-off and 0.6 ps less hold slack, which the
repair's aim of 10 ps on the flow's extraction leaves to chance either way. Run 15 put
three macros 13 ps ahead of every register and failed the project's skew budget
(64.5 ps against 62.5 ps). Run 18's tree came out one level deeper than run 17's for
its placement, which raised the insertion by about 100 ps. Its hold buffers are 487
more than run 17's, most of them on scan hops and functional paths after global
routing. Both were traced for release 1.1 on run 17's placement, rebuilt from its
commit (`release-1.1.rst`_): the spine's level count stepped with the spacing of its
buffers against the far leaf clusters, every register was padded to the depth of the
gated groups below their ``ICGx1`` gates, and the 110 ps of deeper tree raised the
hold violations before repair from -25.6 ns to -32.7 ns in total.

The port-input class grows by 72 buffers. Its paths start at the pins with a
minimum input delay of 0 from the mean clock arrival, so they pay for every
register clocked later than the mean. Nothing in these runs targeted them, and
the constraint stays as the interface specifies it.

.. _release-1.1.rst: release-1.1.rst
