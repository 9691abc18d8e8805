Verification of eysturoy-evs
============================

The block is verified at three levels. The storage protocol was model-checked before
its RTL was written (*Models of the storage protocol*). A self-checking top-level
testbench, written from *Interface of eysturoy-evs* apart from the RTL and by another
author, runs on the RTL, on the synthesized netlist and on the routed netlist. The
sign-off command then adds coverage, mutants, equivalence, gate simulation and the
layout checks, and the project's own scripts in ``checks/`` cover the targets that the
command does not measure.

Testbench
---------

``tb/evs_tb.sv`` instantiates the block as ``dut`` and drives every port. A scoreboard
checks the rules of the interface specification at every cycle of every run: never
two issue ports with one flow, per-flow and per-type order, flow and field carried
unchanged, every accepted event issued exactly once (checked by a drain at the end),
the slot mask of the latency in force, ports quiet in reset, ready low in reset, in
the sweep and when disabled, and the AXI4-Lite rules (responses and read data held
until taken). Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does
     - figure
   * - ``workload``
     - every slot busy with its resident flow, each port offering flows in rotating
       order at latency 8, measured over 3,000 ns after warm-up; gives the activity
       for power
     - ``FIGURE sustained_rate`` 3.56 (bar 3.0)
   * - ``latency``
     - one event to an idle resident flow of an idle block, on each type, and the
       first event of a flow brought into its empty slot and by a swap, on every slot
     - ``FIGURE idle_issue_cycles`` 5 (bar 6), ``FIGURE fill_issue_cycles`` 17
       (exactly 17 on every slot)
   * - ``peak``
     - four flows of four slots with one event each
     - ``FIGURE peak_issues`` 4
   * - ``miss``
     - more flows than slots on every port, and the model-derived cases of two types
       of one flow in the miss path and of a lookup swept around a fill commit
     - ``FIGURE miss_rate`` 0.64
   * - ``popenq``
     - DR-1: two events of one flow and type with the grant of the first on the lookup
       of the second, spacing swept, and the model-derived refill cases
     -
   * - ``swap``
     - DR-2 and DR-3: swaps and fills under back-to-back traffic, a swap while the
       backlog macro is busy on every type and bank, and the model-derived cases.
       DR-25: a fill and a swap of slot 8 while 15 even slots keep network bank 0 busy
       in every cycle for 600 cycles; the arriving flow's events must issue within 64
       cycles and the application port must not stop for longer. DR-27: a second
       event of the arriving flow swept over 20 offsets around the swap start, with
       and without other ports' miss-path events, then a leave and return of the flow
       that must not stall
     -
   * - ``drain``
     - DR-4: an always-busy resident flow and a full waiting flow of its slot, the
       stall bound, held events taking the miss path, the age rule at ``WAIT_LIMIT``
       16, ``MAX_WAIT`` on every slot
     -
   * - ``regs``
     - reset values, read and write, ``wstrb``, unmapped addresses, a read and a write
       of one register in one cycle, counters after traffic, counter clear, port
       disable, a latency change in traffic, held responses
     -
   * - ``rst``
     - each reset alone in mid-traffic, with an ingress transfer in the first cycle
       after the sweep and a register access in the first cycle after each reset
     -
   * - ``random`` x3
     - random traffic, enables and latencies, seeds 1 to 3
     -

The figures are from the full sign-off of run 14 (``signoff run signoff/evs.toml
--record`` on the files of commit 6ceb716), whose gate simulation also ran every run on
the synthesized and the routed netlist. All twelve runs take about 2.5 s in the simulator together.

The DR-25 case failed on the RTL before the swap-read aging (commit 154d728): the
arriving flow's network and application events issued only after the busy traffic
stopped, 592 and 590 cycles after their transfers, and the application port took
nothing for 566 cycles. With the aging they issue after 26 and 36 cycles, and the
application port stops for at most 11. The bench checks that the traffic keeps the
port busy in every cycle, from the pins only, and that check was seen to fail on a
variant with single events. The DR-27 case passes at every offset on both RTL versions,
and it was seen to fail on a scratch copy of the RTL that lets miss-path events enter
during a swap (wrong order, lost events and a false stall). The
bench also passes in the four-state simulator. Its runs are not cycle for cycle the same
as in Verilator (the swap run counts 294 swaps there against 285), because the two
simulators draw random traffic differently.

Figures of the reference model
------------------------------

``model/evs_ref.py`` is a cycle-level model of the scheduler's rules as the
specification states them. ``python3 model/evs_ref.py figures`` prints the figures
that the specification derives (sustained 4.00 at 32 slots and latency 8, idle 5,
peak 4, miss path 1.00 per cycle). The RTL's miss path reaches 0.64 because each port
holds one event in it at a time (*eysturoy-evs specification*, section "Choices made
in the RTL").

Coverage and mutants
--------------------

From the sign-off run named above: lines 99.3% and branches 97.3% (bar 90%), control
mutants 15 of 20 caught (bar 14) and all mutants 28 of 30 (bar 26). The lines and
branches not reached are the two paths that drop a swap whose resident flow turned busy
again, an aged swap read held back by a miss-path write, a ``WAIT_LIMIT`` write with
only one byte strobe, and a wait age at its saturation. The survivors were each examined and are
listed with the reason that no test catches them. The draw follows the RTL, so the
numbers differ from the earlier runs'.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - why it survives
   * - 16
     - ``latency > 1`` in place of ``latency > 0`` in the countdown load
     - equal for every latency: at 1 both load 0
   * - 22
     - ``count == 2`` tested with bit 0 of the count stuck at 0
     - no count reaches 3, the only value that the change would also match
   * - 92
     - the counters' clear register loses its reset
     - the counters are cleared in reset anyway, and no pulse is pending in the first
       cycle after it
   * - 97
     - the miss path's write stage valid bit loses its reset
     - a flow that enters the miss path again reads one edge after the earlier write
       has landed, so the stage bit is redundant by one cycle
   * - 98
     - bit 2 of the zero that restarts a swap read's wait count stuck at 0
     - the bit is 0 already, so the design is unchanged
   * - 105
     - an enqueue waits for the refill to return instead of for its read grant
     - visible only as a later issue of a stalled event, which the interface
       describes but the bench does not judge
   * - 107
     - the enqueue write always first over a refill read
     - in the A-step the refill-first select is tied to write-first by its ECO tie
       cell, so the two are the same; a B-step bench catches it

The sign-off of the same layout with the bench before the fill latency was judged
(commit 5929c5f) caught 14 of 20 control mutants. Mutant 94 there, one more masked cycle
after a swap into one slot, is now caught by the ``latency`` run.

Model checking
--------------

``make model`` runs both Murphi models (about six minutes on two threads) and ``make
-C model fixes`` shows each fix of DR-1 to DR-4 and the swap-read aging of DR-25
failing when switched off. Their size,
results and what they leave out are in *Models of the storage protocol*. Each
counterexample is a directed case in the runs named above.

Own checks
----------

``make checks`` runs the scripts in ``checks/`` on the routed design (the results below
are from the layout of run 14), and ``make
checks-selftest`` shows each of them failing on a bad input made from the good layout
by ``tests/cases/checks/make_cases.py``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - check
     - what it holds
     - result on the routed design
   * - ``check-floorplan``
     - utilization, 5:1 outline, halos, pin sides, macro column and orientation,
       chains, routing layers
     - pass
   * - ``check-utilization``
     - SLVT share, spare gate and flop area, distance of each spare kind to every core
       point
     - pass: SLVT 2.3%, spares 0.64% and 0.49%, reach 18.9 and 19.6 um
   * - ``check-scan``
     - 16 chains within one flop, lockup latch at the clock move, no chain ending on a
       synchronizer's first stage
     - pass: 770 to 771 flops
   * - ``check-clock``
     - skew and insertion per clock and corner against a budget of 62.5 ps skew (5% of
       the period) and 625 ps insertion
     - pass: clk skew 53.7 ps and insertion 356 ps at the slow corner
   * - ``check-scan-shift``
     - a pattern shifted through all 16 chains of the final netlist
     - pass
   * - ``check-xcheck``
     - no control output unknown after reset, four-state, RTL and final netlist
     - pass

B-step test plan
----------------

The B-step's bench runs every run above on the patched RTL and adds these cases. It is
not written yet.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - what it checks
   * - refill first
     - one type's position-1 writes on one macro in every cycle with two events or
       fewer in its skid, where refills must now win, and with three or four, where
       the writes win again (the A-step's order)
   * - flag around a read
     - a single-cycle stall pulse at each ``clk`` edge from T - 3 to T + 3 around the
       capture edge T of a ``STATUS`` read, with the flag clear and with it set before
       the read. A pulse before T must be in the value read, and a pulse at T or
       later must be in the next read. DR-10, DR-24 and DR-26
   * - flag at the read rate
     - ``STATUS`` reads at the fastest rate the read channel takes, with stalls in
       every cycle and in no cycle, and a stall that lasts across several reads
   * - flag and resets
     - the flag after each reset alone, and a ``STATUS`` read in the first cycle after
       each reset ends

Not covered
-----------

The bench does not judge fairness within a type or the turn-taking of types within a
slot, which the pins do not show directly; only the watchdogs cover starvation.
Counter wrap and ``MAX_WAIT`` saturation need more than 65,535 cycles and are not
reached. The drain with several busy waiting flows ahead of a full one (DR-16) has no
run. The paths that drop a swap because its resident flow turned busy again are never
reached. Equivalence covers functional mode only, with scan held off. The B-step changes
have no bench yet.
