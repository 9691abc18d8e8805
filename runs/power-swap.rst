Power of run 26 under the swap test
===================================

The sign-off power figure of run 26, 53.2 mW, comes from the testbench's workload,
which keeps every slot busy with its resident flow. That window holds no swap, so the
clock gates that release 1.1 added to swap control's lists, pending bits, wait ages
and counts registers (`release-1.1.rst`_) stay closed in it, and the figure says
nothing about them open (R-13). ``make power-swap`` gives the project's own power
figure where the testbench's swap test swaps most, beside the workload computed the
same way. It is not a sign-off figure.

Method
------

The swap test prints no window of its own. We run the RTL under the locked testbench
with a small second top (``flow/power_swaps.sv``) that prints the time of every swap
commit, fills of empty slots included. The swap window is the stretch of the
workload window's length (2,400 cycles) that holds the most commits. It starts a
quarter cycle before a commit's clock edge, where neither the registers nor the
testbench's inputs change. The workload window is the one that the testbench prints
(``workload_start_ns``, ``workload_end_ns``), which sign-off also uses.

The activity comes from the routed netlist, not from the RTL. The netlist holds the
clock tree and the clock gates, and their gated clocks are what the finding asks
about, so we take every net's toggles from the run rather than let the timer
propagate them from the registers. The simulator runs the final netlist with the
locked testbench, the cells modelled from their Liberty functions and the macros
from ``tb/models``. Each test runs twice, with activity counted from the window's
start and from its end, both to the end of the test. Both runs must pass and last as
many cycles as the RTL run, and their difference is the window's SAIF. A layout
session then reads the typical views, the final database, its SPEF, the final SDC
(port drivers taken from the typical library) and the SAIF. It stops when fewer than
99% of the signal pins carry the run's activity. The pins of the clock tree above the
gates take the clock's own activity. Groups are the timer's, and the specification's
macro estimates from the level's limits are added, as sign-off adds them.

On run 26, with ``build/flow/final`` linked to the final stage whose DEF release 1.1
signed off, the whole target took 2.5 to 2.7 minutes on four threads, most of it the two
netlist runs of the swap test at about 50 s each::

  make power-swap POWER_NAME='run 26 (release 1.1)'

``make power-swap-selftest`` stops the figure on three bad inputs: a swap run without
its commit lines (``no swap, so no swap window``), activity whose cell names are not
the layout's (``4745 of 255185 pins annotated (1.86%)``, the clock pins alone), and
the limits of ``evs_f`` against the layout's 1.25 ns clock.

Figures
-------

From ``build/power-swap/evs/power.rpt``, in mW at the typical corner:

==============================  ============  ==================  =======
                                workload      swap test           change
==============================  ============  ==================  =======
macros, Liberty views           12.997        4.375               -8.621
macros, specification estimate  26.000        26.000              0
clock tree and clock gates      4.271         3.920               -0.351
registers                       5.547         4.068               -1.479
combinational logic             4.582         0.879               -3.703
total                           53.396        39.241              -14.154
swap control, registers         0.473         0.690               +0.217
swap control, clock gates       0.037         0.091               +0.055
window (ns)                     1108 to 4108  12795.3 to 15795.3  \-
swap commits in the window      0             205                 \-
issues per cycle                3.555         0.297               \-
net time unknown (X)            0.83%         5.47%               \-
pins annotated                  100.00%       100.00%             \-
==============================  ============  ==================  =======

The swap window covers the part of the test that sends bursts to three flows on each
of eight slots. An extra probe of the register port, outside the target, put that
part's wait-limit writes at 12.77, 13.48 and 14.22 us. The window commits a swap
about every 12 cycles but issues 0.3 events per cycle, a twelfth of the workload's
rate, so the macros, registers and logic draw far less and the block draws 39.2 mW
against 53.4 mW. Swap control's registers and gates rise from 0.51 to 0.78 mW. That
is the cost of the swap gates opening, and it is small against the 14.2 mW by which
the lighter traffic lowers the total. A run that swapped this often at the
workload's rate would draw about 53.7 mW by adding the two, still under the 62.0 mW
goal. The testbench has no such run, and the miss path's one event per cycle limits
the rate once slots have waiting flows (DR-5), so that sum is an estimate.

Our workload figure is 0.17 mW above sign-off's:

==================================  ========  ==========
group                               sign-off  this target
==================================  ========  ==========
macros, Liberty and estimate        38.994    38.997
clock                               4.214     4.271
registers                           5.530     5.547
combinational logic                 4.491     4.582
total                               53.229    53.396
==================================  ========  ==========

Both runs have the same workload window and cycle count. In a one-off comparison of
the workload window's SAIF with sign-off's activity file, 251,989 of the 253,893 pins
that both name had the same toggle count, and the rest differ both ways. We did not
trace the difference further.

The 900 MHz grade
-----------------

On run 28f, the grade of release 1.2, ``make power-swap POWER_LEVEL=evs_f`` runs the
testbench at 1.111 ns and adds the grade's scaled macro estimates. Its swap window
falls at 11.38 to 14.05 us, again 2,400 cycles with 205 swap commits, and every pin
is annotated in both windows::

  make power-swap POWER_LEVEL=evs_f POWER_NAME='run 28f (900 MHz grade)'

==============================  ===========  ==================  =======
run 28f, mW                     workload     swap test           change
==============================  ===========  ==================  =======
macros, Liberty views           14.463       4.778               -9.684
macros, specification estimate  29.250       29.250              0
clock tree and clock gates      5.288        4.809               -0.479
registers                       6.225        4.581               -1.644
combinational logic             5.421        1.033               -4.388
total                           60.646       44.451              -16.196
swap control, registers         0.533        0.779               +0.246
swap control, clock gates       0.040        0.102               +0.062
net time unknown (X)            0.84%        5.72%               \-
==============================  ===========  ==================  =======

The workload reads 0.20 mW above the grade's sign-off figure of 60.45 mW. The swap
gates open cost swap control 0.31 mW, about 1.125 times run 26's 0.27 mW, as the
clock would give. A run that swapped this often at the workload's rate would draw
about 61.0 mW by the same sum as above, under the grade's envelope of 62.0 mW, and
that sum is again an estimate.

Not covered
-----------

- The B-step is not covered, since it needs the patched testbench.
- The simulation has no cell delays, so glitch power is left out, as in sign-off.
- The run has four states. Head-bank fields of slots that were never loaded after
  the test's resets hold X, and with the nets and cells that carry them they make up
  most of the 5.47% of unknown net time in the swap window. They hold still, but the
  issue muxes that read them count no toggles there, so the swap figure's logic is
  slightly low.
- Only the densest window of the swap test's one seed is measured. The test's other
  parts, the other corners and other seeds were not run.
- The macro figures rest on typical-only views and on the specification's power
  estimates, so they are estimates.

.. _release-1.1.rst: release-1.1.rst
