Path classes that share a path
==============================

``make path-classes`` gives the worst setup path of each path class of the block at
the slow corner, with its logic depth, the summed half perimeter of its nets and its
cells by threshold. A class is a set of start points and a set of end points, and
nothing keeps the sets of two classes apart. A port input that ends at a clock gate
enable is in both ports in and clock gate enables, and an enable of one of swap
control's clock gates is in both clock gate enables and swap control, whose end set
is every register input in ``u_swap``, gates included. The report took each class's
worst path by itself, so two classes could show the same path and hide the worst
path that only one of them holds (R-16).

On run 28f's final stage, ports in and clock gate enables both showed the path from
``fbk_in_valid`` to the clock gate of skid entry 3 in the feedback ingress, at
+57.2 ps over 6 levels and 196 um (3 RVT, 1 LVT and 2 SLVT cells). No port path that
ends at a register showed, and no gate enable path that starts at a register. At the
globally routed stage the same port path (+51.0 ps) stood for ports in, and clock
gate enables showed a swap control path into a list gate (+41.2 ps).

Fix
---

Each class line now gives the worst path that belongs to that class and to no other.
Where the class's worst path over all is shared, a line under it gives that path and
names the other classes::

  clock gate enables                    68.5     13    226.5 5/1/7              g_ingress[3].u_ingress.head_select[23]$_DFFE_PP_/QN -> g_head_bank[1].u_head_bank.g_slot[14].g_type[3].u_gate.u_icg/ENA
    shared with ports in                57.2      6    195.5 3/1/2              fbk_in_valid -> g_ingress[3].u_ingress.g_entry[3].u_gate.u_icg/ENA
  ports in                              67.4      9     88.7 9/0/0              tmr_in_flow[3] -> g_ingress[2].u_ingress.head_select[18]$_DFFE_PP_/D
    shared with clock gate enables      57.2      6    195.5 3/1/2              fbk_in_valid -> g_ingress[3].u_ingress.g_entry[3].u_gate.u_icg/ENA

The line ``any`` still gives the worst path of the whole block, with the classes that
it belongs to on a line under it. A path belongs to a class when its start (the
register, macro or port, or its launching clock) is in the class's start set and its
end (the pin or port, or its capturing clock) in the class's end set. These are the
same objects that the timer searches with, and the report stops if the search of a
class returns a path outside that class. The search keeps the ten worst paths of each
end. Where all ten are shared and the eleventh could still beat the class's own worst
path, it searches again with 100 and then 1,000 paths an end, and stops if that is
not enough. On run 28f no class needed a second search. A trial with one and then
two paths an end did need it for clock gate enables and ports in, and gave the same
report.

Every register pattern, port pattern, the macros, the clock gates and both clocks
must now match at least one object, or the report stops with ``matches nothing`` and
writes no report. Before, a register pattern that matched nothing cut its class short
without a word. With the 32 draining flags of run 28f's placed database renamed
(``tests/cases/path-classes/rename_draining.tcl``), the earlier script printed the
grant loop's usual line and exited 0. A class whose patterns all matched nothing
stopped only on the timer's own error, with the report cut off after the class
before it. ``make path-classes-selftest`` builds the renamed database and expects the
stop. Against the earlier script it ended with ``the renamed flags passed  FAIL``, and
against the new one with::

  path_classes: register pattern u_slot_ctrl.draining_q* matches nothing
  path-classes-selftest: PASS, the renamed flags stop the report

Figures
-------

The databases are those of the clean checkout of release 1.2 (commit b245d81), whose
run 28f equals the working checkout's and whose run 26 equals release 1.1's. We ran
``flow/path_classes.tcl`` on them with the environment that ``make path-classes``
sets, at four threads, with the grade's SDC for run 28f and the A-step's for run 26.
Slacks are in ps. Placement uses estimated wires and ideal clocks, the final stage
the extracted SPEF.

Run 28f:

==========================  ========  ========  ========  ========
class                       place     place     final     final
                            before    after     before    after
==========================  ========  ========  ========  ========
grant loop                  +51.3     +51.3     +30.3     +30.3
head bank select            +557.8    +557.8    +517.5    +517.5
refill return               +185.9    +185.9    +66.9     +66.9
macro read                  +698.2    +698.2    +674.4    +674.4
clock gate enables          +156.9    +156.9    +57.2     +68.5
macro write                 +797.5    +797.5    +647.9    +647.9
ports in                    +133.1    +133.1    +57.2     +67.4
ports out                   +329.6    +329.6    +253.0    +253.0
crossing clk to ctl_clk     +298.7    +298.7    +253.0    +253.0
crossing ctl_clk to clk     +333.2    +333.2    +27.4     +27.4
counters                    +45.3     +45.3     +126.0    +126.0
swap control                +47.3     +47.3     +23.6     +23.6
any                         +45.3     +45.3     +23.6     +23.6
==========================  ========  ========  ========  ========

At placement no class's worst path is shared, and the report reads as before. At the
final stage ports in now shows a timer port into an ingress head select register
(+67.4 ps, 9 levels, 89 um, all RVT) and clock gate enables a head select register
into a head bank's gate (+68.5 ps, 13 levels, 227 um, 5/1/7). Both keep the shared
+57.2 ps path on a line under them. The worst path of the block, +23.6 ps, is swap
control's alone. At the clock tree stage nothing is shared either. At the globally
routed stage ports in reads +62.1 ps (shared +51.0 ps with clock gate enables) and
clock gate enables +42.8 ps (shared +41.2 ps with swap control).

Run 26, the A-step, final stage:

==========================  ========  =====  =======  ============
class                       final ps  depth  wire um  R / L / SL
==========================  ========  =====  =======  ============
grant loop                  +25.4     27     132      6 / 17 / 4
head bank select            +631.8    5      139      4 / 1 / 0
refill return               +144.1    12     512      4 / 6 / 2
macro read                  +829.4    2      17       2 / 0 / 0
clock gate enables          +90.2     16     262      7 / 6 / 3
macro write                 +827.9    2      44       2 / 0 / 0
ports in                    +119.2    9      98       8 / 1 / 0
ports out                   +327.9    2      69       2 / 0 / 0
crossing clk to ctl_clk     +335.7    1      135      1 / 0 / 0
crossing ctl_clk to clk     +16.5     5      31       5 / 0 / 0
counters                    +25.8     31     50       11 / 20 / 0
swap control                +32.9     24     45       4 / 20 / 0
any                         +16.5     5      31       5 / 0 / 0
==========================  ========  =====  =======  ============

No worst path of run 26 is shared, at placement or at the final stage, so both
reports equal the earlier ones. The worst path, +16.5 ps, runs from a read data
register of the register port to ``scan_out[15]``, and its slack is the final stage's
own setup WNS.

A report took 8 to 23 s and at most 1.8 GB, against 5 to 14 s and 1.3 GB before.

Not run
-------

The report has not run on the B-step, nor on run 27f, whose tree and global columns
in `grade-closure.rst`_ come from the earlier report. On the grade and run 26 it ran
with the environment of ``make path-classes``, on the clean checkout's databases.
``make path-classes-selftest`` was run with ``CLASS_SELFTEST_DB`` set to run 28f's
placed database there, and ``make signoff`` now runs it.

Later, ``make GRADE=w path-classes`` gave the classes of the 2:1 derivative's runs
30w and 31w at placement and after routing, which `derivative-closure.rst`_ sets
beside run 26's. In none of them did a class's worst path fall into a second class.

.. _grade-closure.rst: grade-closure.rst
.. _derivative-closure.rst: derivative-closure.rst
