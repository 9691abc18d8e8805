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
     - four flows of four slots with one event each. Fairness within a type: all 32
       resident flows filled with two events of every type at latency 15, then only
       the network port refilling them, so that about half the slots offer that type
       at once; every slot must be granted within ``SLOTS`` grants of its type once an
       event of its flow is surely waiting and its mask has ended. One slot with two
       events on two, three and four types at once, whose types must issue in turn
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
       16, ``MAX_WAIT`` on every slot. DR-16: four busy waiting flows of one slot,
       six events each, ahead of a full one; they must come in in the order they left,
       each within 256 cycles of the one before, then the full flow. A flow held for
       about 71,000 cycles behind a busy resident flow with the age rule off, while the
       network port issues about one event per cycle: ``MAX_WAIT`` must follow the
       wait up to 0xFFFF and hold there, ``ACCEPTED`` and ``ISSUED`` must count past
       65,535, and a ``WAIT_LIMIT`` of 0xFFFF written then must drain the slot (DR-35)
     -
   * - ``regs``
     - reset values, read and write, ``wstrb``, unmapped addresses, a read and a write
       of one register in one cycle, counters after traffic, counter clear, port
       disable, a latency change in traffic, held responses
     -
   * - ``rst``
     - each reset alone in mid-traffic, with an ingress transfer in the first cycle
       after the sweep and a register access in the first cycle after each reset;
       a read and a write presented at each offset from 0 to 5 cycles after ``rst_n``
       falls, at both ``ctl_clk`` phases, each answered and none accepted once the
       ``clk`` domain is in reset (ready judged from the fourth cycle after the pin)
     -
   * - ``random`` x3
     - random traffic, enables and latencies, seeds 1 to 3
     -

The figures are from the full sign-off of run 18 (``make signoff SIGNOFF_FLAGS=--record``
in a clean checkout of commit 7786075), whose gate simulation also ran every run on
the synthesized and the routed netlist. All twelve runs take about 5 s in the simulator together, the ``drain`` run (81,000 cycles)
about half of it.

The wait of 71,000 cycles failed on the RTL of commit 7d7edb3: the wait age stopped at
0xFFFF, and a ``WAIT_LIMIT`` of 0xFFFF never drained the slot (DR-35). With a saturated
age counted as exceeding every limit (commit 46e4c08) the slot drains 28 cycles after
the write. The fairness case was seen to fail on a scratch RTL whose grant arbiters
never advance (a slot granted only after 35 grants of other slots), and it took a
pile-up over all 32 slots to show that: two gentler versions passed on the same scratch
RTL. The turn-taking case failed on a scratch RTL whose offer pointer never moves, the
DR-16 case on one whose swap search takes the last pending flow of the list, and the
long wait on one without the age's saturation and with 16-bit counters. The 32-bit
counters cannot wrap in a run of this length, so their wrap is not reached.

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

From the sign-off run of run 32, the A-step with the register port's reset gate: lines
100% (543 of 543) and branches 98.6% (217 of 220, bar 90%), control mutants 16 of 20
caught (bar 14) and all mutants 26 of 30 (bar 26). Release 1.1 read 545 of 545 lines,
217 of 220 branches, 16 of 20 and 27 of 30, and release 1.0 546 of 546 lines, 220 of
223 branches, 15 of 20 and 28 of 30. The branches not reached are an aged swap read held back by a miss-path write and
a ``WAIT_LIMIT`` write with one byte strobe in each of its two bytes. The two paths
that dropped a swap, unreachable by any input, were removed from the RTL (DR-36). The
survivors were each examined and are listed with the reason that no test catches them.
The draw follows the RTL, so the numbers differ from the earlier runs'. Mutant 109 of
release 1.0, the enqueue write stuck first over a refill read, is not in the draw of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - why it survives
   * - 9
     - the application type's write grant stuck at 1, so that slot control commits a
       position-1 enqueue of that type in a cycle in which its backlog macro gave the
       write slot to another request
     - not equivalent to the RTL. A probe in a scratch copy of the RTL, printing every
       cycle with a position-1 write request that was not granted, saw two such cycles
       in all 14 runs of the locked bench, both of the network type in the ``swap``
       run, and none of the application type. The bench takes no new case. The draw of
       release 1.3 did not hold this mutant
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
     - bit 2 of the constant 0 that ``swap_wait_q`` restarts from, stuck at 0
     - the constant bit is 0 already, so the mutant is the design itself, and the
       sign-off's proof of that did not finish within its time limit. The register bit
       ``swap_wait_q[2]`` is not constant: it is 1 from the fifth cycle of waiting on,
       and a scratch RTL with it held at 0 never ages a swap read and fails the DR-25
       case of the ``swap`` run (flow 40 not issued within 64 cycles)
   * - 29
     - ``merge_accept`` stuck at 1 in the condition that sets the pending bit of
       slot 5 and tag 15 (flow 485)
     - not equivalent to the RTL. The merge stage's slot and tag load in every cycle,
       valid or not, and follow the network port's head when no miss request is
       made. At a swap commit of slot 5 the bit's gate is open, and the mutant marks
       flow 485 waiting whenever the idle stage still names it. Slot 5 then takes
       flow 485 back with nothing held and the waiting count reads 1023 (*Runs*,
       record "Mutant 29 against the RTL"). No run of the locked bench meets that
       case, and the bench takes no new one. In release 1.0, without the gate, the
       ``random`` run caught it
   * - 106
     - an enqueue waits for the refill to return instead of for its read grant
     - visible only as a later issue of a stalled event, which the interface
       describes but the bench does not judge (105 in release 1.0)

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
are from the layout of run 32), and ``make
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
     - pass: SLVT 1.9%, spares 0.66% and 0.51%, reach 18.9 and 19.5 um over the free
       spares
   * - ``check-scan``
     - 16 chains within one flop, lockup latch at the clock move, no chain ending on a
       synchronizer's first stage
     - pass: 770 to 771 flops
   * - ``check-clock``
     - skew and insertion per clock and corner against a budget of 62.5 ps skew (5% of
       the period) and 625 ps insertion, and the release 1.1 target of 380 ps for the
       ``clk`` insertion at the slow corner
     - pass: clk skew 51.3 ps and insertion 316.5 ps at the slow corner
   * - ``check-scan-shift``
     - a pattern shifted through all 16 chains of the final netlist
     - pass
   * - ``check-xcheck``
     - no control output unknown after reset, four-state, RTL and final netlist
     - pass
   * - ``check-macros``
     - the setup and hold checks at one input of each macro kind under the
       functional SDC, at each corner, 1.10 times the typical view's
       (*eysturoy-evs specification*, section "Timing budget")
     - pass: 55.0 ps of setup and of hold at ``fakeram_256x64/ce_in`` and
       ``fakeregfile_64x64/wen_in``, at both corners

The release target of the clock check was seen to fail on the layout of release 1.0
(run 18), where it reads 468.2 ps against 380 ps and the check exits 1. The macro check
was seen to fail on the functional SDC of release 1.3, without the ``-cell_check``
derates, at 50.0 ps, 1.00 times the view, as its self-test shows. It times the
functional SDC only: in the shift mode ``scan_en`` holds the macro clock gates' test
enable at 1, such a gate passes no edge in the layout tools' timer, and a session of
the shift SDC finds no timed macro input. The sign-off command times those.

The 900 MHz grade takes the same scripts with ``make checks-f``, on its own layout
and with the clock budgets of its period: 55 ps of skew and 556 ps of insertion, and
the same 380 ps target for ``clk`` at the slow corner. ``make pins-f`` writes the
grade's pin list from its final layout and fails on any line that differs from
``doc/pins.txt``, and ``make pins-f-selftest`` shows it failing on a list with ``clk``
moved by one track. ``make grade-sources-check`` writes the grade's functional SDC and
design description again from the 800 MHz ones and fails on any difference from the
committed files, and ``make grade-sources-selftest`` shows it failing on a moved clock
period and on a budget edited by hand. On run 33f every check passed: SLVT 2.9%,
spares 0.66% and 0.51% with reach 18.9 and 19.4 um, chains of 770 to 771 flops
shifted through, ``clk`` skew 39.9 ps and insertion 339.2 ps at the slow corner, no
control output unknown after reset, the macros' checks at 55.0 ps, and 483 pins and 78
straps equal to the list.

The 2:1 derivative takes the same scripts with ``make checks-w``, on its own layout,
with the A-step's clock budgets. The floorplan check reads the level's settings over
the common ones and, for the macro row of ``MACRO_ARRANGEMENT = south_row``, holds a
2:1 die and core within 1%, a die of at most 30,909 um2, the south pins inside the
middle channel, the north pins centred at mid-width, no pin on the east edge, backlog
macros in R0 or MY only, flush with the south edge in four touching back-to-back pairs,
bank 0 west and bank 1 east, and every pin edge facing a channel of at least 9.4 um
(the register strip, its keep-out and 139 wires at two tracks over M3 and M5). CI runs
it on the floorplan alone (``CHECK_STAGE=floorplan``), where the three chain items
are left for the placed design and a line names them. ``make GRADE=w
selftest-floorplan`` shows it failing on a macro turned to FS, a south pin moved into an
edge channel and a pin moved to the east edge, each on its own item. ``make pins-w``
and ``make derivative-sources-check`` hold the pin list and the generated sign-off
configuration to the layout, and their self-tests fail on ``clk`` moved by one track,
on straps moved by one pitch and on a source edited by hand. On run 34w every check
passed: die 1.983:1 and core 1.987:1, SLVT 4.3%, spares 0.67% and 0.51% with reach
18.9 and 19.4 um, chains of 770 to 771 flops shifted through, ``clk`` skew 47.4 ps and
insertion 280.6 ps at the slow corner, no control output unknown after reset, the
macros' checks at 55.0 ps, and 483 pins and 246 strap lines equal to the list. The
floorplan's outline search holds the core within 1% as well, as this check does.

B-step test plan
----------------

The B-step's bench is ``eco/tb.patch``, which ``make bstep-sources`` applies to a copy
of the bench. On the B-step RTL all twelve runs pass with every A-step figure
unchanged. Apart from its own cases, the bench judges ``STATUS[31]`` on every ``STATUS``
read from the pins alone: a stall needs three events of one flow and type accepted and
not yet issued, so a read whose window holds no such cycle must return 0, and a read
after a stall that a case plans must return 1. The flag cases in ``regs`` and ``rst``
place single stalls at each edge from T - 3 to T + 3 around the capture edge T, with
the flag clear and set, read at the fastest rate (one read every 6 ``clk`` edges), and
apply each reset alone with the flag set, around a read (DR-31, DR-32). The refill
cases in ``popenq`` are a directed refill meeting position-1 writes at network latency
1, where the flow must be granted again 6 edges after its pop while the skid holds two
events or fewer, and a workload of position-1 writes into one macro. The workload reads
``FIGURE refill_wait_cycles`` 8 at one event in every second cycle (bound 8) and
``FIGURE refill_wait_line_rate_cycles`` 16 at one per cycle.

On the A-step RTL the same workload reads 8 and 16 as well, so the workload does not
show refills starved on the A-step. Every position-1 write needs a refill before its
flow can take another write, so the writes cannot run ahead of the refills, and at one
event per cycle the macro holds both steps to half the rate, where the required
threshold of two events makes the B-step behave like the A-step (DR-29). The refill
order shows in the directed case, which grants the flow again at g + 6 on the B-step
and at g + 14 on the A-step, and in the refill bursts of ``popenq`` (R-6). There, in
every 48 cycles, six position-1 writes in a row follow two pops of the same macro, and
``FIGURE refill_wait_burst_cycles`` reads 8 on the B-step (bound 8) and 11 on the
A-step. Each new check was seen to fail on a scratch copy of
the RTL: the flag's clear moved one edge after T in both forms of DR-24 and DR-26, a set
one edge late, a flag kept through ``rst_n`` or cleared by ``ctl_rst_n``, the select
tied low or high, and the select loaded from the current count (DR-28). The bound was
seen to fail on a workload of five events per 8-cycle frame. A ``ctl_clk`` reset that
acts at the capture edge itself is not reached, and the flag model judges no read in
the random runs.

In the B-step's full sign-off of release 1.1 (``signoff run signoff/evs_b.toml``, on
the ECO of run 26, clean checkout of commit 65a550d) the bench passed on the RTL and
in gate simulation of the routed netlist (24 items), with lines 100% (557 of 557) and
branches 98.7% (221 of 224), the same three branches as in the A-step unreached.
Mutants: 27 of 30 caught and 16 of 20 in control logic. The survivors are 16, 22, 29,
92, 97, 98 and 106 of the table above, at the same lines of the patched RTL. In
release 1.0 the B-step read 28 of 30 and 16 of 20, and its ``peak`` run caught the
enqueue write stuck first at a backlog arbiter, which the draw of release 1.1 does not
contain.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - what it checks
   * - refill first
     - one type's position-1 writes on one macro in every cycle with two events or
       fewer in its skid, where refills must now win, and with three or four, where
       the writes win again (the A-step's order)
   * - refill bursts
     - two pops of one macro as six position-1 writes in a row begin, where no refill
       may keep its flow beyond the 8-cycle window (R-6)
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

The 32-bit counters do not wrap in any run, which would take about 4 x 10^9 cycles.
Turn-taking of the types within a slot is judged at latency 8 only: at shorter
latencies a refill can outlast the mask, and the pins cannot show whether a type is
waiting. Fairness is judged in one pile-up over all 32 slots on the network type. An
aged swap read held back by a miss-path write, and a ``WAIT_LIMIT`` write with one
byte strobe, are not reached. Equivalence covers functional mode only, with scan held
off. The bench brings a flow into a slot while the idle merge stage names another
flow of that slot that is not waiting in 196 of 3,030 swap commits over its twelve
runs, which reach 56 of the 512 pending bits, and never with flow 485 in slot 5
(``make mutant29-reach``). A change of that bit's load, such as mutant 29, goes
unseen there although the bench checks the waiting count that it breaks.

For the 2:1 derivative, the floorplan check holds the outline to its aspect, its area
cap and the utilization with the taps as placed, but not to being the smallest such
outline. That rests on the floorplan's own search, whose log lists the candidates it
built and the one it took. The derivative's pin order along each edge is fixed by its
settings and compared with ``doc/pins_w.txt``, so a change of order in the settings
fails ``make pins-w`` until the list is written again.
