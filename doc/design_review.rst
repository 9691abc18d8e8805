eysturoy-evs design review
==========================

Before design work the plan was reviewed by reviewers who had no part in it and saw
only the requirements and the plan. Each row below is a fault shown by working a
concrete case through the plan, with its severity, the fix now in *eysturoy-evs
specification* (or the reason for none) and the run that covers it. DR-1 to DR-10 come
from that review. DR-11 to DR-19 were found while the specification was written, by
recomputing the plan's budgets. DR-20 to DR-24 were found later, in the RTL, its
simulation, the first placements and the B-step's flag, and DR-14 now carries the
measured rates. DR-25 to DR-27 come from a second review of the plan after the first
full layout, again by working cases through it. DR-28 to DR-34 come from a review of
the B-step's section of the specification by a reviewer who saw only the requirements
and that section. DR-35 and DR-36 were found by the bench cases that closed the
last gaps of verification. DR-37 was found by the B-step's metal change. R-5 to R-8 come
from the review of release 1.0, R-9 to R-14 from the review of release 1.1, and R-15 to
R-17 from the review of release 1.2. DR-38 to
DR-42 come from a review of the clock gates added after freeze for release 1.1, by a
reviewer who had no part in them and was given the requirements, the specification and
the change. They have one row for each group of gates, and a row of severity none states
a case that was worked and held. DR-43 to DR-45 come from a review of the plan of the
2:1 derivative ``evs_w`` by a reviewer who had no part in it and read it against the
requirements and the specification of the 5:1 block.

Severity is high when an event can be lost, duplicated or held without end, medium when
a stated figure, target or rule is missed, and low when the fault costs area or effort
but no target is missed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 31 18

   * - DR
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Flow f is resident with count 1. A second event of the same type is looked up in
       the cycle in which f's head wins its grant. The pop leaves count 0 and asks for
       no refill, and the new event goes to position 1 on the count of 1 it read. The
       slot ends with count 1, no head and nothing pending, so the event is never
       offered and the next event overwrites it.
     - high
     - All updates of a slot are committed in slot control at one edge. A pop that
       meets a position-1 write of its slot and type sets refill pending, and a refill
       read cannot overtake a write to its row.
     - ``test=popenq``, pipeline model
   * - 2
     - Resident flow 0 becomes idle in cycle n while one of its events is in lookup with
       count 0, so its head is written at n+1. A swap that starts at n loads flow 32
       and the event is lost under it.
     - high
     - A swap starts only when no enqueue commits to its slot in that cycle, and later
       lookups for the slot are held.
     - pipeline model, ``test=swap``
   * - 3
     - The second event of flow 0 is still in the miss path when the fill of flow 0
       reads count 1 and clears the lane. The miss path then writes count 2. The event
       is never issued, and once flow 0 has left, its lane says 2 and its next event
       is taken for a full flow.
     - high
     - A swap first holds lookups and miss-path events for its slot, waits until the
       miss path has no event of the slot's flows, tests idle once more, and then reads.
     - pipeline model, ``test=swap``
   * - 4
     - Flow 0 receives an application event every 8 cycles and never goes idle. Flow 32
       of its slot fills up, and its third network event blocks the network port for
       all 512 flows for good. Disabling a type while heads of it wait gives the same
       result.
     - high
     - A slot drains when one of its waiting flows is full and blocks a port, or when
       its oldest pending flow is older than the wait limit. The resident flow takes no
       new event until it has left. The enables act on the ingress only.
     - ``test=drain``, message model (deadlock)
   * - 5
     - With two flows in each slot (64 flows), about half of the events miss. The miss
       path serves one event per cycle for all four ports, because the counts macro has
       a single read port, so no more than 2.0 events per cycle get in.
     - medium
     - The sustained figure is given for slots busy with their resident flows, and the
       miss-path rate of one event per cycle is given as a figure of its own. As built,
       each port has one event in the miss path at a time, and the measured rate is
       0.64 per cycle (*eysturoy-evs specification*, section "Choices made in the
       RTL").
     - ``test=workload``, ``test=miss`` (``FIGURE miss_rate``)
   * - 6
     - The bank was flow[4]. At 40 slots a slot holds flows s, s + 40 and so on, and the
       resident flows can all fall into bank 0. Each type then issues 0.5 per cycle at
       most (2.0 in total against 3.0), and half of the refills cross the strip, about
       330 um in one cycle.
     - medium
     - The bank is flow[0] and the row flow[8:1], with ``SLOTS`` even. Bank 0 and the
       even slots are in the north half, bank 1 and the odd slots in the south half.
     - ``test=workload`` at the chosen ``SLOTS``, floorplan check script
   * - 7
     - Latencies and enables are registers of the ``ctl_clk`` block, 120 to 180 um from
       the one-cycle grant loop, and they feed the offer, arbiter and countdown path
       with 75 ps of uncertainty and no credit for a common clock path.
     - high
     - Slot control reads ``clk`` copies of the latencies, the enables and the wait
       limit kept beside it. Each crossing goes from register to register.
     - placed timing report at SS
   * - 8
     - Head banks spread over each half put about 170 um of wire on the grant select
       and another 170 um on the data coming back, in one cycle.
     - medium
     - Each head bank is placed against the central band, and the refill return from
       the farthest macro is given a cycle of its own.
     - placed timing report, floorplan check script
   * - 9
     - Clusters cannot be placed over the 16.72 um wide macros. At a 28 um pitch in y
       the worst point on the west edge is sqrt(16.72^2 + 14^2) = 21.8 um from the
       nearest cluster.
     - medium
     - Along the macro column, clusters at most 22 um apart in y. This is not enough,
       see DR-11.
     - spare-distance script
   * - 10
     - A reserved bit that reads 0 has no read path left after synthesis. A ``clk``
       flag cleared by a ``ctl_clk`` read strobe, which lasts two ``clk`` cycles, can
       lose a set that the read did not see.
     - medium
     - Tie-low cells marked to be kept drive a refill-first input of each backlog
       arbiter and the reserved status bit. The flag is a spare ``clk`` flop in which a
       set beats a clear, and the clear is a single ``clk`` pulse on the first ``clk``
       edge after the read has been captured.
     - ``test=regs`` on the B-step netlist with stalls in each ``clk`` phase around
       status reads, B-step equivalence proof
   * - 11
     - With DR-9's 22 um pitch, a cluster touching the macro edge leaves the west-edge
       point between two clusters at sqrt(16.72^2 + 11^2) = 20.01 um, and 20.9 um with a
       1 um halo. A cell at x from the west edge needs (p/2)^2 + x^2 <= 400 um2, so
       p <= 18.5 um at x = 17.72 um and p <= 14.1 um at x = 18.72 um.
     - medium
     - A 1 um halo, and clusters beside the column every 16 um with their cells in the
       first sites east of the halo, the end ones within 8 um of the north and south
       edges (worst point 19.4 um). Two more columns at x = 40 and 62 um every 26 um
       (worst point 17.7 um). 54 clusters, 0.6% of cell area. As built on the larger
       core, the column beside the macros has a cluster every 12 um and the other two
       every 28 um, 63 clusters in all, and run 8 measures 19.0 um to a spare gate and
       19.6 um to a spare flop.
     - spare-distance script, measured to the nearest cell of each kind
   * - 12
     - The macro column is 336 um tall, and the 129 west pins need 12.4 um at two M4
       tracks plus 2 um of clearance on each side, so the core must be 352.4 um tall. A
       5:1 core at 47% reaches that only with 11,670 um2 of cells and macros, 8% under
       the 12,700 um2 estimate. At 11,000 um2 it is sqrt(5 x 11,000 / 0.47) = 342 um
       tall, which leaves 6 um of gap for 12.4 um of pins.
     - medium
     - At RTL freeze the height is the larger of sqrt(5 A / 0.47) and 352.4 um, and the
       width is a fifth of it. Utilization then falls below 47%, and the run record
       states it. The counts macro stays off the west edge. DR-20 later moved the counts
       macro into the gap, above the pins, which raises the minimum height to 384.3 um.
     - floorplan check script
   * - 13
     - Trial synthesis picks 24 slots, which the requirements allow. The ceiling is
       24 / 8 = 3.0 and the requirements' bar 2.25, but the specification's limit for
       the sustained rate is 3.0 at any slot count, so the build must run at 100% of its
       ceiling. At 28 slots it needs 86%.
     - medium
     - ``SLOTS`` stays even and between 32 and 40.
     - ``test=workload`` at the chosen ``SLOTS``
   * - 14
     - Every port offers an event in every cycle, with flows drawn at random from the 32
       resident flows. A port's oldest event often belongs to a flow that already holds
       two events of its type, and it holds the whole port until that flow issues the
       type, up to 4 x 8 = 32 cycles. A cycle model of the plan's rules (32 slots,
       latency 8, four-entry skids, refill in 5 cycles) gives about 2.5 issues per cycle,
       against 4.0 when each port cycles through the slots in order. The plan left the
       workload open. The RTL gives 3.56 on the testbench's rotating workload (commit
       bcb123f) and 2.55 with random flows in a separate simulation.
     - medium
     - The specification defines the sustained workload (latency 8, rotating flow order,
       port t starting at t x ``SLOTS`` / 4) and states no rate for random flows.
     - ``test=workload`` (``FIGURE sustained_rate``, 3.56). ``test=random`` prints no
       rate, so the random figure rests on the separate simulation
   * - 15
     - Network events only, every flow non-resident and even. Each event reads and
       writes the network macro of bank 0, a single-port macro, so at most one event per
       two cycles passes the miss path, against the stated one per cycle.
     - low
     - The specification gives one per cycle when successive miss events use different
       backlog macros, and 0.5 on one macro. The interface's figure is a ceiling and
       holds.
     - ``test=miss``, spread over all macros. The run on one macro is not in the
       testbench yet
   * - 16
     - In slot 0, flow 0 receives an application event every 8 cycles. Flows 32, 64, 96
       and 128 left the slot before flow 160 and keep receiving events, and flow 160 is
       full and stalls the network port. In departure order each drain (about 80 cycles)
       brings in the next earlier flow, which stays busy until the stall drains it in
       turn. The port waits about 5 x 80 = 400 cycles, past the 256-cycle bound of
       *Interface of eysturoy-evs*, section "Rates and latencies".
     - medium
     - None in the design. The departure order is the swap policy of the
       requirements and of the reference scheduler, and a flow that jumps the list
       can starve the earlier ones. The interface states the bound per waiting flow
       ahead of the full one instead of as one figure.
     - ``test=drain`` (one waiting flow). The case with busy flows ahead is not in the
       testbench.
   * - 17
     - The plan sized no strap. A 3 mW backlog macro draws 4.29 mA at 0.7 V. Reached by
       one 0.12 um M5 strap per net (a uniform 10.8 um pitch leaves one over some
       macros), it drops 7.6 mV in its four M5 to M8 via stacks, 5.7 mV along the strap,
       0.9 mV in V4 and 0.8 mV in the M4 stripes, about 15 mV against 14 mV.
     - medium
     - The specification gives the grid and its budget. M5 straps every 2.16 um over the
       macros and 10.8 um over the cells, M8 and M9 straps every 10.8 um, the M9 straps
       as supply pins. The estimate is about 5 mV at a macro and 4.2 mV over the cells.
     - sign-off static IR figure, floorplan check script (strap pitch)
   * - 18
     - Short boundary paths miss hold. The register beside a macro has about 35 ps clock
       to output at FF against 55 ps of derated macro hold and 8 ps, so about 730 macro
       input pins miss by some 28 ps. With a minimum input delay of 0 ps, about 230
       registered inputs miss by the clock insertion delay (some 150 ps at SS, an
       estimate). ``ctl_clk`` to ``clk`` crossings carry 75 ps and the insertion
       difference of the two trees.
     - low
     - None in the architecture. Hold repair adds about 2,500 delay cells (some
       150 um2), inside the margin of the area estimate.
     - placed timing report, hold at SS and FF
   * - 19
     - The ``clk`` tree drives about 11,900 flops and the ``ctl_clk`` tree about 180, so
       ``ctl_clk`` flops are likely to be clocked earlier, by some 100 ps at SS (an
       estimate). A chain stitched by location that passes from a ``ctl_clk`` flop to a
       ``clk`` flop then misses hold in shift, and the plan put lockup latches only on
       moves from ``clk`` to ``ctl_clk``.
     - low
     - The ``ctl_clk`` flops sit at the tail of their chains, so the only move between
       trees is from ``clk`` to ``ctl_clk``, which gets a lockup latch.
     - scan shift simulation, placed timing report in ``shift``
   * - 20
     - Run 4 placed the counts macro 8 um east of the macro column, in front of the
       mid-height gap, as the plan had it. The west ingress pins and the skids of the
       network, application and timer ports sit in the gap, and every skid output had
       to turn north or south around the macro, which blocks M1 to M4, within the 7 um
       between it and the column. That corridor was the most crowded spot of the die,
       117% of what detailed routing can fill at (18.2, 188.1) um, with 2.4% of the die
       over capacity.
     - medium
     - The counts macro moves into the upper part of the gap, flush west and mirrored
       like the backlog macros, with its pins facing swap control. The west pins take
       the lower 24.8 um of the gap, and the floorplan stops if fewer than 16 um are
       left. A placement density of 0.50 spreads the central logic. Run 7 has 0.1% of
       the die over capacity, 105% at the tightest spot.
     - placed congestion report, run record *Counts macro and the west ingress gap*
   * - 21
     - Run 2 put each head bank's registers in a 30 um placement region beside a 50 um
       central band, and each backlog controller's registers in a 10 um region along its
       macro. The placer keeps every cell that is not a member out of a region, so the
       banks' registers sat alone while their write and read multiplexers piled up at
       the region edges. Global routing overflowed by 13,912 tracks, with 19.7% of the
       die over what detailed routing can fill and 183% beside the even head bank.
     - medium
     - No region for the head banks. Only each backlog macro's address, data and capture
       registers are held beside it, in a strip 2.7 um wide sized for them alone, and
       spare clusters that land in a strip join its region. Run 3 has no overflow, 0.4%
       of the die over capacity, and those registers within 24 um of their macro.
     - global routing of the placed design, run record *Backlog registers beside their
       macros*
   * - 22
     - The scan swap builds every flop anew and ran after the power grid's global
       connections. On run 7's placement 13,125 instances (the scan flops, spares, the
       lockup latch and the repair buffers) had no supply pin on VDD or VSS, drew no
       current in the drop estimate, and would have failed sign-off's grid check.
     - medium
     - The scan swap runs before the power grid, and placement connects the supply
       pins again after legalization. Run 8 has no instance without supply.
     - static drop estimate of the placed design, which names unsupplied instances,
       and sign-off's grid check, run record *Supply pins and the drop at the counts
       macro*
   * - 23
     - Slot 0's network head and slot 2's application head are both popped from count
       2 at one edge, and their refills return in the same cycle from two macros. The
       counters took one refill pulse per cycle, so ``REFILLS`` counted cycles with at
       least one refill and rose by 1 instead of 2. Up to eight macros can return a
       refill together, so the counter falls behind under load.
     - medium
     - One refill pulse per backlog macro, eight in all, added into the counter in the
       same cycle.
     - ``test=regs`` checks a single refill. No bench run yet checks ``REFILLS`` when
       several macros return refills in one cycle
   * - 24
     - The B-step flag is clear, and a stall sets it at the ``ctl_clk`` edge at which
       the register block captures a ``STATUS`` read. The read returns 0, and the clear
       pulse at the next ``clk`` edge, as DR-10 placed it, clears the flag, so the stall
       is never reported.
     - medium
     - The clear pulse is given only when the read returned the flag set. *Interface of
       eysturoy-evs*, section "Registers", states the rule.
     - the B-step bench run of DR-10, with a read that returns 0 and a stall at its
       capture edge

   * - 25
     - Even slots 0, 2, 4 and 6 hold flows with two network events each, and the
       network port feeds them in turn. Their refill reads and position-1 writes take
       network bank 0 in every cycle. A swap on slot 8 must read that macro too, and
       its read, last in the macro's order, is never served. Slot 8 stays locked, an
       application event for it blocks the application port, and the wait limit,
       which only starts drains, does not help.
     - high
     - A swap read that has waited 8 cycles for its macro goes ahead of everything but
       a miss-path write, and no new miss-path event for that macro enters until it
       is served. A swap then ends within about 30 cycles of its start.
     - ``test=swap``, busy-macro case (failed on the earlier RTL, passes now),
       pipeline model switch ``SWAP_AGE``
   * - 26
     - The B-step flag is set and a ``STATUS`` read captured at edge T returns 1. A
       one-cycle stall in the ``clk`` cycle that ends at T sets the flag again at T.
       The clear one ``clk`` edge after T, given because the read returned 1 (DR-24),
       then clears a stall that the returned value does not contain, and the next
       read returns 0. The case with the flag clear before the read was DR-24.
     - medium
     - The clear acts at the capture edge T itself and a set at T wins. The ``clk``
       domain finds T from the register ``status_pending``, an A-step hook, and a spare
       flop that samples it.
     - B-step bench, case "flag around a read" (not built yet)
   * - 27
     - Flow 8 is resident and idle in slot 8 and flow 40 waits with one network event.
       A second event of flow 40 misses and waits to enter the miss path while the
       swap that brings flow 40 in starts. If the entry then went on as a miss, it
       would write the event to position 0 with a count of 1 in the counts macro.
       Later events of flow 40 would issue before it, and flow 40 would leave with a
       non-zero counts lane. The plan held new lookups but did not say that a waiting
       entry is looked up again.
     - high
     - None needed in the RTL, where the lookup and the miss-path entry happen in the
       same cycle and an event that does not enter is looked up again in the next.
       The specification now states this.
     - ``test=swap``, held-entry case, swept over the swap start; pipeline model,
       which takes lookup and entry in one step

   * - 28
     - The refill-first select, registered from the skid count, lags the skid by one
       cycle. When the skid falls from three events to two, the write still wins in
       the next cycle, and when it rises from two to three, a refill still wins and the
       skid can reach four and drop ready.
     - medium
     - The select register is loaded from the skid's next count, so it follows the
       skid in the same cycle. It stands beside the skid, where the next count is
       known in time, and its output crosses to the arbiters in the following cycle.
     - equivalence of the B-step netlist with the patched RTL; B-step bench, refill
       workload
   * - 29
     - One event per cycle into one macro. After two refills the skid holds three
       events, and from then on every cycle takes one event and brings one, so the
       select stays 0 and the later refills wait as in the A-step until the port
       pauses.
     - medium
     - None in the design, because this follows from the required threshold of two
       events. The specification states the behaviour, and the B-step bench measures
       the refill wait both below that rate and at exactly one event per cycle.
     - B-step bench, refill workload at both rates (``FIGURE refill_wait_cycles``),
       which reads 8 and 16 cycles on both steps, and the directed refill case of
       ``popenq`` (g + 6 on the B-step, g + 14 on the A-step)
   * - 30
     - A miss-path event enters its macro, and in the next cycle a pop raises a
       refill of another flow of that macro. The miss-path read then meets the refill,
       which the plan's table said cannot happen.
     - low
     - The table now gives the outcome: the refill is granted and the miss-path read
       waits, under both selects, as the A-step RTL already does.
     - ``test=random`` runs on the B-step, against the reference model
   * - 31
     - A ``STATUS`` read with the flag set is captured at T, and ``ctl_rst_n`` acts
       after T while ``rready`` is low. The flag was cleared at T, and the response that
       carried it is dropped by the reset, so the stall is never reported.
     - low
     - None. A reset of the register domain drops the response it interrupts. The
       specification states this and that software treats the flag as unknown after
       such a reset.
     - B-step bench, ``ctl_rst_n`` around a ``STATUS`` read
   * - 32
     - ``rst_n`` falls one cycle after a ``STATUS`` read is accepted. The plan did not
       say what the read returns.
     - low
     - The read is still captured at T and returns the ``clk``-domain fields as they
       stand in the cycle that ends at T, which are their reset values once the
       synchronized reset has acted.
     - B-step bench, ``rst_n`` around a ``STATUS`` read
   * - 33
     - The B-step's spare flops were not said to be on the clock tree or in the scan
       chains. If they were off the chains the B-step would lose full scan.
     - medium
     - The spare flops are on ungated ``clk`` leaves from the A-step on, and the ECO
       stitches the six that it uses into the chains of 770 flops, which keeps the
       chains within one flop of each other.
     - sign-off ``frozen`` (clock tree), ``make checks`` on the B-step layout (chains,
       scan shift)
   * - 34
     - The feedback port's skid sits at the east edge, not in the west gap, so its
       select runs farther than the 190 um the plan gave.
     - low
     - Every select is registered at its skid. The arbiters' grant logic stands in the
       central band beside the skids, not at the macros, so in the layout the longest
       select wire is 67 um.
     - B-step sign-off ``slack`` in both modes at every corner

   * - 35
     - A flow waits behind a busy resident flow for more than 65,535 cycles, and
       ``WAIT_LIMIT`` is then set to 0xFFFF. The wait age stops at 0xFFFF and is
       compared with the limit alone, so the slot never drains, although the wait
       exceeds the limit.
     - medium
     - A saturated age counts as exceeding every limit (RTL, commit of this finding).
       A limit of 0xFFFF drains after 65,535 cycles rather than 65,536, and the
       interface states this.
     - ``test=drain``, wait of 71,000 cycles
   * - 36
     - The swap control drops a swap whose slot turned busy again or whose pending
       flow is not in the list. No input sequence reaches either: a swap starts only
       while its slot's lookups are held and its flow is idle, from then on the slot
       neither offers nor takes an event, and its pending flows always lie in the
       searched part of its list. The drop logic served no function.
     - low
     - The drop is removed from swap control and slot control. The pipeline model had
       already shown the re-test of the flow redundant (its switch IDLE_RETEST off
       still passes).
     - ``make model``; every ``swap`` and ``drain`` case; coverage, where the two
       paths had been the only unreached lines of swap and slot control

   * - 37
     - The B-step's metal change on the A-step layout of run 17 missed setup by 34.9 ps
       at the slow corner, from the application skid's select into its count and
       ready. The hook ties had made the timer take every path through the hooks as
       constant, so no repair of the A-step had seen them, and spares alone cannot
       mend them.
     - medium
     - Every A-step session times the hooks' loads as unknown in both modes, and the
       floorplan keeps each hook as one tie and one net (run 18).
     - B-step sign-off ``slack`` at every corner in both modes
   * - 38
     - The eight backlog macros now take their clock from a gate in their wrapper. The
       clock tree stage picks the macro clock pins that it hangs beside their own
       registers, ``MACRO_CLOCK_LEAD`` ahead of them, by the name of their net (``clk``
       or ``ctl_clk``). On the synthesized netlist of this change it picks none of the
       ten macro clock pins, where release 1.0's netlist gives all ten, and it reports
       no error. Each macro is then clocked through its gate wherever the tree builder
       puts the gate, without the lead that runs 15 and 16 set because a macro clocked
       after its registers took two or three hold buffers on most of its 75 inputs.
       The function holds. The gate latches ``ce_q``, which also drives ``ce_in``, so
       the macro gets an edge exactly when ``ce_in`` is 1, and the read data is
       captured only in the cycle after a read.
     - medium
     - The clock tree stage follows each macro clock pin back to its gate, takes the
       gate off the tree, hangs its clock input beside the nearest register of the
       macro's unit that no other gate clocks, and taps and sizes it for the lead
       measured at the macro pin. It stops when it finds other than ten gates. Run 21
       hangs all ten.
     - clock tree stage log (``macro clock pins taken off the tree``), sign-off
       ``slack`` in both modes at both corners
   * - 39
     - The counts macro's read and write clocks have the fault of DR-38, and the clock
       tree stage leaves ``rclk`` and ``wclk`` on their gates. The function holds. After
       a ``clk`` reset alone the sweep keeps ``write_enable_q`` high for 64 cycles and
       the write gate opens for each of them, so row 63 is written at the edge after
       ``sweep`` falls. A reset in mid-traffic lets a write already registered complete,
       as before. The read gate opens with ``read_enable_q`` and the capture reads the
       data one cycle later.
     - medium
     - Fixed with DR-38. Both gates hang beside the nearest ungated register of the
       swap unit; the counts registers next to the macro are now behind gates of their
       own and are passed over.
     - as DR-38; locked bench on this RTL (``test=rst``, ``test=miss``)
   * - 40
     - The list and pending bits of slot s load at reset, at a swap commit of s (the
       list moves up behind the entry taken and the departing tag goes to its end, and
       the pending bit of the flow brought in clears) and at a merge of a flow of s (its
       pending bit sets). Their gate's enable is exactly the union of these, so a closed
       gate removes only edges at which nothing loads. A merge cannot meet a commit of
       its own slot, because a swapping slot makes no miss request and the swap waits
       until the miss path holds none of its flows. If it did, both terms would open
       the gate. The enable has 559 ps of slack in synthesis with ideal clocks. It
       holds.
     - none
     - None needed.
     - simulation of the release 1.0 RTL beside this RTL on the same random inputs, ten
       seeds of 300,000 cycles with 301,491 swap commits, ports and swap state compared
       in every cycle; locked bench (``test=swap``, ``test=drain``, ``test=random``)
   * - 41
     - ``pending_q[s]`` clears only at reset and at a swap commit of s, so
       ``pending_any[s]`` falls only there. At that edge the age gate is still open,
       because its enable was latched before the edge, and the commit term clears the
       age. At reset the gate opens through ``!rst_n`` and the age clears with the
       pending bits. A stopped age is therefore 0, as the old clear made it. It holds
       in every cycle of the simulation beside release 1.0, through 736 ``clk`` resets,
       615 of them during a swap, and with ages up to 658 cycles.
     - none
     - None needed.
     - simulation beside release 1.0 as for DR-40, which also checks in every cycle
       that no age stands above 0 without a pending flow; locked bench (``test=drain``)
   * - 42
     - The counts write registers load only under ``sweep``, ``merge_accept`` or
       ``counts_op``, which is their gate's enable, and the read capture only under
       ``read_macro_q``. With ``scan_en`` high in operation the open gate also loads
       the last branch in other cycles, but ``write_enable_q`` is low then and the
       registers load again at the edge that sets it, so no port changes. Before reset
       the write data register now takes 0 where it was unknown, and no output is
       unknown after reset. It holds.
     - none
     - None needed.
     - simulation beside release 1.0 as for DR-40, and once with ``scan_en`` high in 30%
       of the cycles (ports equal); four-state check on the RTL
   * - 43
     - With each south skid in the channel nearest its type's macros, and every type
       having one macro in each half, the application and timer skids of ``evs_w`` sit
       about 56 um off mid-width and 62 um below slot control, 118 um away (175 um for
       an outermost type). The lookup and commit and the skid release, the B-step's
       worst path at +25.7 ps on the 5:1 wiring, then go 236 to 350 um and back in one
       cycle.
     - high
     - All 129 south pins enter in the middle channel. The three south skids stand at
       mid-width just above the macro row beside the lookups, slot control, swap control
       and the counts macro, and the feedback skid between the north pins and slot
       control (*eysturoy-evs specification*, section "2:1 derivative").
     - path classes at the first placement, run 30w (ports in +196.2 ps, grant loop
       +59.3 ps, swap control +62.8 ps); the floorplan check of the south pin window
   * - 44
     - With slot control in the middle of the 81.7 um band and the four arbiters of
       ``evs_w`` under the north edge, every offer and grant gains at least 74 um,
       about 128 um of loop wire against 40 um planned, where the 5:1 loop's nets
       already sum to 164 to 193 um and the loop is the grade's worst class.
     - high
     - The arbiters and grant registers stay inside slot control. Only the final issue
       stage, the flow id and the output registers stand under the north edge.
     - grant-loop class at placement (run 30w, +59.2 ps, 119.8 um of wire) and after
       routing (run 31w, +26.3 ps, 175.3 um)
   * - 45
     - A derivative with both B-step changes always on and its hook ties removed has no
       A-step behaviour, and a rejected or changed threshold would need new base masks,
       while both changes wait for the customer's qualification.
     - medium
     - ``evs_w`` is the A-step RTL with its hooks and spares, as the grade is, and can
       take the same metal-only B-step later.
     - the sign-off equivalence of ``evs_w`` with the A-step RTL, and its spare checks
   * - R-5
     - The abstract LEF of release 1.0 carries its blockages 0.023 um and its M9 straps
       0.009 um beyond the north and south edges. Chip-level LEF and DEF checks reject
       geometry outside a macro's size, and a neighbour placed against those edges
       would meet it. The outermost rows lay on the outline, so half of each edge rail
       and the via stacks from those rails up to M5 stood outside it, and the M9 straps
       ended half a rail width beyond the core.
     - medium
     - The floorplan leaves out the rows along the north and south edges, and the M9
       straps are drawn to the outline exactly. The grid keeps every strap and
       connection, and every shape of the abstract lies inside the outline. The
       read-back now fails on any pin or blockage shape outside the outline and lists
       each one.
     - ``make handoff-check``, run on the 1.0 abstract, which fails with 45 shapes
       outside (26 M9 straps, 4 rail pins on M1 and M2, 15 blockages), and on the
       abstract written from the new floorplan and from a routed layout with the
       change, where all shapes lie inside; ``make handoff-check-selftest``, with one
       blockage and one strap pushed outside
   * - R-6
     - The B-step's goal does not show its change. ``refill_wait_cycles`` reads 8 on
       both steps at one event in every second cycle and 16 on both at one per cycle.
       Evenly spaced position-1 writes leave the A-step an idle macro cycle after each
       one, and a steady line rate holds the skid at three, where both steps give the
       writes the macro.
     - medium
     - The B-step bench adds a burst workload. In every 48 cycles the network port
       sends 16 events at one per cycle, the last six of them position-1 writes of
       flows whose heads wait behind other types, while two flows of the same macro
       pop with a second event behind the head. The A-step holds both refills until
       the writes end and reads 11 cycles. The B-step serves them at once and reads 8,
       and its sign-off takes this figure as a second goal of at most 8 cycles.
     - B-step bench, ``popenq``, refill bursts (``FIGURE refill_wait_burst_cycles``);
       B-step sign-off ``goals``
   * - R-7
     - The record of the hold buffers leaves run 18's one level deeper ``clk`` tree
       (insertion 468 ps against 356 ps at the slow corner) and its 487 more hold
       buffers untraced.
     - low
     - Traced on run 17's placement, rebuilt from its commit. With the same tree
       settings it gives 10 to 11 levels and run 18 12 to 13, and on run 18's placement
       the depth steps with the spacing of the spine's buffers against the far leaf
       clusters. The latest path ran through an ``ICGx1`` gate with two buffer levels
       below it, to which every register was padded. The deeper tree raised the hold
       violations before repair from -25.6 ns to -32.7 ns in total. Release 1.1 sizes
       the gates, spaces the spine at a quarter of the strip and builds the tree of
       BUFx8 and larger, and ``make checks`` holds the ``clk`` insertion at the slow
       corner to 380 ps.
     - *Runs*, record "Power and area recovery of release 1.1"; ``make checks``
       (``clk slow insertion target``, seen to fail on run 18 at 468.2 ps)
   * - R-8
     - The README gives the utilization as 46.96% at the floorplan and 49.8% routed,
       and ``make checks`` on the same layout prints 48.1% (14,881 of 30,909 um2), with
       no basis named for any of them.
     - low
     - Each figure names its basis. The floorplan's 46.87% (46.96% in release 1.0)
       counts the synthesized cells with every flop as its scan twin, the spares, the
       taps and the macros before placement. ``make checks`` gives 48.1% for the placed
       database after placement repair, before the clock tree and hold buffers. Both
       are taken over the 30,909 um2 of the outline. The sign-off's 49.6% (49.8%)
       counts every cell of the routed layout with the taps and macros, fillers left
       out, over the rows' 30,866 um2, which is the outline less the two edge rows of
       R-5 (the whole outline in release 1.0).
     - README, table of targets; ``make checks`` (``utilization with spares``)
   * - R-9
     - The README names the tags ``v1.0`` and ``v1.1``, but the repository holds no tags,
       so a reader cannot find the releases by those names.
     - low
     - The README names each release by its commit alone.
     - README, section "Status"
   * - R-10
     - The A-step of release 1.1 gave up 60 ps of sign-off setup margin (+92.2 to
       +32.0 ps), its B-step's flow reads +2.9 ps on its new paths, and the flow reads
       15 to 23 ps below sign-off with no explanation on record.
     - low
     - The worst ten endpoints of runs 26 and 26b were timed again on the flow's SPEF
       and on sign-off's, so that each gap splits into extraction and timer. At
       register endpoints the flow reads 6.2 to 22.7 ps low (mean 15.7 ps), 13.6 ps of
       it from its extraction, which carries 8.7% more capacitance. At output ports it
       reads 37 to 60 ps low, because its timer counts the port budget from the
       reference register's early clock arrival. The 900 MHz grade counts the register
       figure as the known pessimism of its flow slack. ``evs`` and ``evs_b`` are
       unchanged.
     - *Runs*, record "Flow and sign-off setup timing of runs 26 and 26b"; ``make
       flow-signoff-timing`` and its self-test
   * - R-11
     - Mutant 29 survives since the pending bits got their clock gate, and the README
       calls the term that it changes redundant.
     - low
     - The term is not redundant. The merge stage's slot and tag registers load in
       every cycle, valid or not, so at a swap commit the mutant can mark a flow
       waiting that the idle stage still names. A sequential equivalence check of the
       swap unit from reset finds the difference, and a pin-level stimulus shows it at
       the register port (``STATUS`` reads 1,023 waiting flows against 0). The locked
       testbench never meets the one pending bit that the mutant changes, which is
       listed as its weakness. The mutant list and its threshold are unchanged.
     - *Runs*, record "Mutant 29 against the RTL"; ``make mutant29-proof``,
       ``make mutant29-selftest`` (the RTL against itself), ``make mutant29-reach``
   * - R-12
     - The run records give sign-off figures without any lines of the sign-off timing
       reports behind them.
     - low
     - The worst setup path at the slow corner in ``func`` and the worst hold path at
       the fast corner of each level's release sign-off are committed as short
       excerpts, checked against the run's own figures.
     - *Runs*, records "Worst sign-off paths of release 1.1" and "Worst sign-off paths
       of release 1.2"; ``make signoff-paths`` and its self-test
   * - R-13
     - The workload never swaps, so the power figure does not show the swap gates open.
     - low
     - ``make power-swap`` computes the project's own power figure, not a sign-off one,
       in the window of the testbench's swap test that holds the most swap commits,
       beside the workload computed the same way. On run 26 the swap test reads 39.2 mW
       against 53.4 mW for the workload, and swap control rises from 0.51 to 0.78 mW.
       The grade's figures are in the same record.
     - *Runs*, record "Power of run 26 under the swap test"; ``make power-swap`` and
       ``make power-swap-selftest``
   * - R-14
     - ``duplicates`` reports 54 pairs, up from 42, mostly the loading of the kit's
       views copied into the breakdown scripts.
     - low
     - The kit's views are read by one sourced file, ``flow/kit.tcl``, in the layout
       stages and in every script that copied them. The stages, views, pictures and
       checks give byte-identical outputs on run 26's data.
     - ``duplicates`` (45 pairs after the change); the A-step rebuilt in the clean
       checkout of release 1.2 gives release 1.1's sign-off figures
   * - R-15
     - ``make signoff`` with two sign-off runs at a time has never run end to end, and
       release 1.2's clean-checkout run ended SIGNOFF FAIL on ``evs`` when a routing
       check was killed out of memory.
     - medium
     - The A-step's sign-off run was measured beside a memory monitor: 20.1 GiB at its
       peak, 8.6 GiB of it one routing rule run, in 59 minutes. Two runs side by side
       would leave about 5 GiB of the machine's 47 GiB, so ``make signoff`` runs the
       four levels' sign-off runs one at a time and builds the next level and runs the
       project's checks beside them. The monitor records every run's wall time and
       peak. The release run of 1.3, one ``make signoff SIGNOFF_FLAGS=--release`` from
       a clean checkout of commit f4d96a9, ended SIGNOFF PASS on all four levels with
       every project check passing in 3 hours 54 minutes; its runs peaked at 19.5 to
       24.0 GiB and the machine at 27.6 GiB, which keeps one run at a time.
     - *Runs*, records "Memory of the sign-off runs" and "Sign-off of release 1.3";
       ``make memory-monitor-selftest``
   * - R-16
     - The path classes overlap. In run 28f "ports in" and "clock gate enables" show
       the same path, so no path that is only a port path is shown.
     - low
     - Each class reports its own worst path, that of its class alone, and a line under
       it names the other classes where the class's worst path is shared. A pattern
       that matches nothing stops the report.
     - *Runs*, record "Path classes that share a path"; ``make path-classes-selftest``; the
       classes of runs 28f, 26, 30w and 31w
   * - R-17
     - The grade's ``clk`` tree has 271 more buffers than release 1.1's with the same
       settings, which costs 1.0 mW of its 1.55 mW margin, and the cause was not
       traced.
     - low
     - Traced to the grade's placement, which splits 28 clock gate groups over two
       clumps, each then taking two or three buffer levels below its gate. The period
       does not enter the tree builder's targets. ``make clock-groups`` reports each
       gate's register span and tree. ``evs_f`` is unchanged. In ``evs_w`` every skid
       entry's group was split, and the skids' registers now stand in boxes of their
       own, which takes the tree from 1,353 to 809 buffers.
     - *Runs*, records "Clock tree of the 900 MHz grade" and "Closure of the 2:1
       derivative"

The review also recomputed these figures and found that they hold.

* About 12,100 flops and 50,000 cells at 32 slots, and 13,100 um2 of cells and macros,
  which gives a 75 x 373 um core at 47%. The working 74 x 368 um core is 2% smaller,
  within the error of the mean cell area.
* West 129 pins in the 32 um gap (12.4 um needed on M4), east 211 pins (20.3 um), south
  143 pins (13.7 um on M5).
* The derated macro read of 240 ps leaves about 970 ps to the capture register. Port
  budgets are 712 ps in, 652 ps out less the insertion delay, and 1,175 ps on the
  register port.
* At 3.0 issues per cycle each backlog macro sees at most 0.75 accesses per cycle.
* Idle latency is 5 cycles against 6, and a refill ends within 6 cycles, inside the
  8-cycle mask.
* The grant loop's wires stay under about 41 um. A head bank is about 30 um tall at 70%
  density rather than 26 um, which puts the select round trip near 115 um, still one
  cycle. The farthest refill return is about 179 um rather than 170 um, also one cycle.
* With the grid of DR-17 the static drop is about 5 mV at a macro and 4.2 mV over the
  cells, against 14 mV per rail.

The netlist came out larger than these figures. Its cells take 18% more area than
estimated, so the core is 78.624 x 393.120 um at 46.9% (*eysturoy-evs specification*,
section "Outline").
