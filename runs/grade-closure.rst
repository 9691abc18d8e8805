Closure of the 900 MHz grade
============================

The grade ``evs_f`` is the release 1.1 RTL at 1.111 ns in the same outline and pins
(*eysturoy-evs specification*, section "900 MHz grade"). Run 27f is its first pass
through release 1.1's flow, with only the functional SDC changed, and run 28f the
closed layout. Both synthesize the RTL against the grade's SDC (50,714 cells, against
50,529 at 1.25 ns), and both use the same floorplan and placement.

Paths of run 27f by class
-------------------------

``make path-classes`` reports the worst path of each class at the slow corner, with
its logic depth, the summed half perimeter of its nets and its cells by threshold. At
placement, with ideal clocks, every class meets the period, and the worst path is the
32-bit event counter at +45.3 ps, well within the 5% (56 ps) allowed before routing.

==========================  ========  =====  =======  ============  ==========  ==========
class                       place ps  depth  wire um  R / L / SL    tree ps     global ps
==========================  ========  =====  =======  ============  ==========  ==========
grant loop                  +51.3     22     164      3 / 18 / 1    +1.9        +22.9
head bank select            +557.8    5      139      5 / 0 / 0     +524.8      +529.7
refill return               +185.9    14     485      3 / 5 / 6     +132.2      +97.8
macro read                  +698.2    2      24       2 / 0 / 0     +675.5      +671.2
clock gate enables          +156.9    14     185      7 / 2 / 5     -52.8       +60.1
ports in                    +133.1    9      189      7 / 2 / 0     +6.0        +77.1
ports out                   +329.6    2      49       2 / 0 / 0     +244.4      +218.7
crossings, ctl_clk to clk   +333.2    2      30       1 / 1 / 0     +287.5      +32.9
counters                    +45.3     29     65       10 / 5 / 14   -18.5       +36.8
swap control                +47.3     24     37       3 / 18 / 3    -28.3       +19.5
==========================  ========  =====  =======  ============  ==========  ==========

The tree column is the clock tree stage of run 27f after the tree and design repair and
before its setup repair, and the global column is the globally routed stage after its
repair. Depth, wire and threshold mix are those of the placed path. The crossing from
``clk`` to ``ctl_clk`` is a scan path into the reset synchronizer (+298.7 ps) and
never binds.

After the tree eleven ends failed, by up to 52.8 ps. Seven were head bank clock gate
enables, three the swap candidate arbiter and one an event counter. The worst gate
enable runs from feedback ingress to the gate of slot 5, type 3, in head bank 1::

  g_ingress[3].u_ingress.head_select[23]/QN  SDFHx1   155.1   527.0
  _084323_/Y   AND2x2_ASAP7_75t_L    fanout 16          56.7   947.1
  _084345_/Y   AND3x2_ASAP7_75t_R    fanout 4          114.8  1061.9
  load_slew20091/Y  BUFx2_ASAP7_75t_R  fanout 6       105.5  1167.4
  _084347_/Y   AO21x1_ASAP7_75t_R                     119.6  1287.0
  clock network delay at the gate                            247.4
  library setup time (ICGx8DC_ASAP7_75t_L)                   -96.4
  slack                                                      -52.8

The gate is clocked about 125 ps before the registers below it, and the ICGx8DC
that placement gives every gate of more than ten registers needs 75 to 96 ps of setup
at its enable, against 45 ps for the plain ICG cells. The last three cells are weak
RVT cells, 340 ps between them.

The clock tree stage's setup repair, which runs only where the tree makes setup fail,
took these eleven ends to +22.0 ps, but with 1,738 buffers inserted and 363 removed,
and its first sizing pass first raised the failing ends to 103. The layout ended at
59,941 placed cells, 59 under the grade's 60,000.

Closure plan
------------

* The failing ends after the tree are few, and each is a weak or high threshold cell
  on a short cone. Repair them by sizing and threshold swaps only, not by buffers.
* The grant loop is the worst class after global routing (+14.7 to +22.9 ps), with
  20 to 24 levels and its wires within slot control. It meets the period, so slot
  control is not placed again.
* The tree stays. Its insertion (330 ps) and skew (48 ps) meet the grade's 380 and
  55 ps, and no path needs useful skew.
* Repair margins stay as in release 1.1. The routed flow reads 15 to 23 ps below
  sign-off on the 800 MHz layouts (`flow-signoff-timing.rst`_), which we count as the
  known pessimism of the grade's flow slack.

Run 28f
-------

With ``repair_timing -sequence size,vt_swap,swap`` at the clock tree stage, the same
eleven ends reach +21.3 ps with no new cell. The repair resized 4,962 cells, 3,722 of
them by threshold, so the layout holds 1.9% SLVT cells against 28% allowed.

==================================  ========  ========
figure                              run 27f   run 28f
==================================  ========  ========
clock tree stage setup, ps          +33.1     +21.3
setup repair buffers at the tree    1,291     0
global route setup, ps              +18.1     +21.9
global route hold, ps               +9.4      +9.5
final setup, slow, ps               +21.9     +23.6
final hold, fast, ps                +5.5      +11.2
placed cells                        59,941    58,773
SLVT share                          2.6%      1.9%
==================================  ========  ========

The paths of run 28f on its extracted parasitics:

==========================  ========  =====  =======  ============
class                       final ps  depth  wire um  R / L / SL
==========================  ========  =====  =======  ============
grant loop                  +30.3     23     193      4 / 10 / 9
head bank select            +517.5    5      114      5 / 0 / 0
refill return               +66.9     16     565      5 / 8 / 3
macro read                  +674.4    2      24       2 / 0 / 0
clock gate enables          +68.5     13     227      5 / 1 / 7
ports in                    +67.4     9      89       9 / 0 / 0
ports out                   +253.0    2      48       2 / 0 / 0
crossings, ctl_clk to clk   +27.4     3      31       3 / 0 / 0
counters                    +126.0    25     62       3 / 5 / 17
swap control                +23.6     24     226      3 / 3 / 18
==========================  ========  =====  =======  ============

Each row is the worst path that belongs to that class alone. The earlier report gave
clock gate enables and ports in the one path that both hold, from ``fbk_in_valid`` to
a skid entry's clock gate (+57.2 ps, 6 levels, 196 um, 3 / 1 / 2), and
`path-classes.rst`_ gives the report as changed and its figures. The tree and global
columns of run 27f above come from the earlier report.

Sign-off of run 28f
-------------------

A full sign-off run of the working checkout on run 28f's layout passed 21 checks.
DRC and LVS stopped with an error, since the run started before the GDS was merged
and found none. A run of those two alone on the merged GDS passed. The run
was stopped after 67 minutes, to free memory for the clean checkout's sign-off of all
three levels, with ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and ``goals``
unfinished, so those checks come from the clean checkout's run alone. From its
reports:

====================================  ==============  =========================
figure                                run 28f         target
====================================  ==============  =========================
setup, ``func``, SS                   +35.2 ps        at least 0
hold, ``func``, FF                    +9.8 ps         at least 0
setup, ``shift``, SS                  +4.73 ns        at least 0
hold, ``shift``, FF                   +12.8 ps        at least 0
power in the workload                 60.45 mW        at most 62.0 mW
static drop, VDD and VSS              0.91%, 0.84%    at most 2% each
placed cells                          58,773          at most 60,000
====================================  ==============  =========================

The worst setup path is the swap candidate arbiter's (``u_slot_ctrl.countdown_q[4]``
to ``u_swap.u_candidate_arbiter.above_q[31]``), which the flow read at +23.6 ps, so
sign-off reads 11.6 ps better, inside the 6.2 to 22.7 ps measured on the 800 MHz
layouts. The grade's own checks (``make checks-f``, ``make pins-f``) and the
read-back of its views passed on the same layout.

Not tried: placing slot control and the arbiters against the head banks, useful skew
and other repair margins, since no path of run 28f needed them. The hold cost of the
faster cells is in `breakdown-grade.rst`_: the grade carries 2,924 hold buffers
against release 1.1's 2,423, about as many in run 27f as in run 28f.

.. _breakdown-grade.rst: breakdown-grade.rst

.. _path-classes.rst: path-classes.rst

.. _flow-signoff-timing.rst: flow-signoff-timing.rst
