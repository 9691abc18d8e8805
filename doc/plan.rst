eysturoy-evs specification
==========================

eysturoy-evs schedules the events of one transport-offload engine. Events of four
types (network, application, timer and processor feedback) arrive for 512 flows and are
kept per flow and type. In each cycle the block sends the event processors up to one
event of each type. Two events sent in one cycle always belong to different flows, and
a flow waits while one of its events is still inside the processors, whose fixed
latency is set per type in a register. The block is hardened as a single flat block in
ASAP7 at 800 MHz, with about 50,000 placed cells and nine SRAM macros. A metal-only
B-step with two changes follows it, and a 900 MHz grade of the same RTL fits the same
outline and pins (section "900 MHz grade").

What is seen at the pins and through the register port is specified in *Interface of
eysturoy-evs*. This document describes how the block is built and derives its sizes,
rates and budgets.

The structure follows the scheduler in *Towards a High-Speed Programmable Hardware
Architecture for the Network Transport Layer*. A small cache of slots holds the flows
that can issue (section 4.1 there), and the remaining flows wait in SRAM until a slot
takes them in (section 4.2). We differ from it in three places. Each slot offers one
type per cycle to four independent round-robin arbiters, which keeps the grant inside
one cycle where a matching across types would not fit. Only an idle flow leaves its
slot, so no countdown has to follow a flow out of the cache. The temporary holding area
of section 4.2.2 becomes our miss path, which takes the events of flows that are not in
a slot.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``evs_ingress`` (4)
     - The skid of four entries and the port enable. Splits the flow into slot (flow mod
       ``SLOTS``) and tag (flow div ``SLOTS``) at the pins, presents the oldest entry
       for lookup and asks for backlog writes, each of which needs a grant.
   * - ``evs_slot_ctrl``
     - The state of each slot: valid bit and tag, per type the count, refill pending and
       refill read granted, the in-flight countdown, the offer pointer, the swap and
       drain state. Forms the offers and is the one place where a slot's state is
       updated.
   * - ``evs_rr_arbiter`` (4)
     - ``SLOTS``-way round robin, one per type.
   * - ``evs_head_bank`` (2)
     - Head registers, 32 bits for each slot and type, with the first stage of the issue
       mux. The north bank holds the even slots and the south bank the odd ones.
   * - ``evs_issue``
     - Final mux between the banks, flow id, output registers.
   * - ``evs_backlog`` (8)
     - Arbitrates the accesses of one 256x64 macro, holds its address and data
       registers and captures its read data.
   * - ``evs_swap``
     - Waiting lists, pending bits and wait age per slot, swap and fill sequencing, the
       miss path, access to the counts macro, the reset sweep.
   * - ``evs_regs``
     - AXI4-Lite slave on ``ctl_clk`` with the configuration and status registers.
   * - ``evs_counters``
     - Event counters on ``clk``.
   * - ``evs_reset_sync``, ``evs_clock_gate``, ``evs_sram_sp``, ``evs_sram_tp``
     - Wrappers around the reset synchronizers, the clock gate cells and the kit's
       macros.

Normal operation
----------------

An event enters a four-entry skid at its port. The skid's oldest event is looked up in
its slot. If the flow is resident (it holds the slot), the event is committed to the
slot, either into the head register when the flow holds nothing of that type or into
the backlog when it already has a head. If the flow is not resident, the event takes
the miss path into the backlog and the counts macro.

In every cycle each slot that is valid, not counting down, not swapping and holding at
least one head offers one type. Starting at its offer pointer, it picks the first type
that holds a head. For each type an arbiter picks one of the offering slots in
round-robin order, searching from the slot it granted last. Since a slot offers a single
type, a flow cannot win two grants in the same cycle. The grant pops the head, lowers
the count, starts the slot's mask of ``L`` cycles, the type's latency in ``LATENCY`` (0
and 1 both give no mask), and advances the offer pointer to the type after the issued
one. The slot can then be granted again ``L`` cycles later. The popped field goes
through the head bank's 16:1 stage and the final 2:1 stage to the issue port.

When a pop leaves a second event in the backlog, the slot reads it back into the head
register (a refill). Refills take a few cycles and are finished before the countdown
ends, so a busy flow loses no issue slot to them. When a resident flow goes idle and
another flow of its slot is waiting, the slot takes the waiting flow in (a swap).

Storage
~~~~~~~

A flow holds 0, 1 or 2 events of each type. Where they are kept depends on residency.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - resident flow
     - non-resident flow
   * - count per type
     - slot control, 2 bits
     - counts macro, 2 bits
   * - first event
     - head register in its head bank
     - position 0 of its backlog row
   * - second event
     - position 1 of its backlog row
     - position 1 of its backlog row

Each type has two 256x64 backlog macros. The macro is chosen by flow[0] (the bank) and
the row by flow[8:1], so each macro holds 256 flows. Position 0 is bits [31:0] of the
word and position 1 is bits [63:32]. ``SLOTS`` is even, so every flow of a slot has the
slot's parity. Bank 0 then holds the flows of the even slots and bank 1 those of the odd
slots for any allowed slot count, so the two macros of a type share the resident traffic
evenly. The macros have no write mask, so a write always writes both positions. For a
resident flow position 0 is unused. The miss path reads the row first and merges.

The counts macro is a 64x64 two-port register file with a bit mask. Its row is
flow[8:3], and flow[2:0] selects an 8-bit lane, in which bits [2t+1:2t] hold the count
of type t. A masked write changes one flow's lane. A read of a row in the cycle in which
the same row is written returns the stored value for the lanes that are not written. The
design never reads a lane in the cycle in which that lane is written, and our model of
the macro returns unknown data for that lane, so that a breach shows up in simulation.

Pipelines
~~~~~~~~~

Edges count rising edges of ``clk``. An event that reaches an idle resident flow in an
idle block takes this path, from the transfer at edge 0 to the issue port.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - stage
   * - 0
     - Transfer at the port. The event is written into a skid entry, with the slot and
       tag decoded from its flow at the pins. Flow, slot (also one-hot) and tag are
       loaded into the registers of the skid's oldest entry as well.
   * - 1
     - Lookup and commit. Between edges 0 and 1 slot control compares the oldest entry
       with the state of its slot. The count is 0, so at edge 1 the field is written
       into the head register and the count becomes 1.
   * - 2
     - The slot offers the type, the arbiter grants it, and the grant is registered.
       The pop, the countdown load and the move of the offer pointer commit at this
       edge.
   * - 3
     - Head bank. The bank's 16:1 select and the flow id (tag times ``SLOTS`` plus slot)
       are registered.
   * - 4
     - Final 2:1 select into the output registers.
   * - 5
     - ``<t>_out_valid`` is seen high.

This gives 5 cycles against the limit of 6, and simulation measures 5 on all four
types. The grant loop is one cycle. The slot state registered at one edge feeds the
offers, the four arbiters and the commit logic, and the new state (counts, refill bits,
countdown, offer pointer) is registered at the next edge. The countdown is loaded with
L - 1 (0 when L is 0 or 1), and the slot offers again once it reads 0, so a slot
granted at edge n can be granted again at edge n + L. The countdown takes L from the
``clk`` copy of ``LATENCY`` at the grant, so a mask that is running keeps its length.

A refill after a pop at edge g takes these steps without contention.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - stage
   * - g
     - The pop commits with a second event in position 1, and refill pending is set.
   * - g+1
     - The refill request register of the bank and type is loaded, round robin among
       the bank's slots whose refill waits for its read.
   * - g+2
     - The macro has granted the read, and the address register beside it is loaded.
       Slot control marks the read as granted, which lets enqueues to the slot and type
       commit again.
   * - g+3
     - The macro reads position 1. The data is out 240 ps later (derated).
   * - g+4
     - The read data is captured in the register beside the macro.
   * - g+5
     - The field is written into the head register and refill pending clears. The head
       can be offered in the next cycle.
   * - g+L
     - The slot can be granted again (g+8 at the reset value of ``LATENCY``).

This is 5 cycles against the limit of 6. Each write that wins the macro over the
refill read delays the steps from g+2 on by one cycle.

An enqueue to a flow that already holds one event of its type commits at edge 1 after
its transfer, in the cycle in which the macro grants its write. The address and data
registers beside the macro load at that edge, and the macro writes at edge 2.

The miss path takes the oldest event of a port as follows. Edge 0 is the edge at which
the event became the oldest entry of its skid, which is its transfer at an idle port.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - stage
   * - 0
     - The oldest entry is registered. Between edges 0 and 1 the lookup finds the flow
       not resident, and the miss path takes one port per cycle, round robin among the
       ports whose event may enter. An event may enter when no miss-path stage holds its
       flow, its slot is not swapping, no refill request waits at its backlog macro, and
       no swap or sweep holds the counts macro.
   * - 1
     - The read registers of the counts macro and of the flow's backlog macro are
       loaded. The port's oldest entry is marked as being in the miss path.
   * - 2
     - Both macros read.
   * - 3
     - The counts row and position 0 of the backlog row are captured.
   * - 4
     - Merge. With a count of 2 the port's oldest entry is marked full and nothing is
       written. With 0 or 1 the write registers of both macros are loaded (the count
       through the bit mask, the event into position 1, and also into position 0 when
       the count was 0), the flow's pending bit is set, and the skid entry is released.
   * - 5
     - Both macros write.

The port's next event becomes the oldest entry at edge 4 and enters at edge 5 at the
earliest, so a port starts at most one miss every 4 cycles. The rate this gives is
discussed under *Choices made in the RTL*.

A swap or fill takes these steps, counted from the edge c at which its slot is
registered as the candidate.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - stage
   * - c
     - Candidate. Round robin over the slots that are empty or hold an idle flow and
       have a pending flow.
   * - c+1
     - Start. Lookups of the candidate's slot are held in the cycle before this edge, so
       no enqueue commits to it here, and the slot is marked swapping.
   * - c+2 or later
     - No miss-path stage holds a flow of the slot. The slot's list and pending bits are
       registered.
   * - c+3
     - Search. The first pending flow in departure order is registered. The swap is
       dropped when there is none or the resident flow is no longer idle.
   * - c+4 or later
     - In a cycle in which the merge stage writes nothing, the counts read is issued
       and the arriving flow's byte lane is cleared at the same edge, since the read
       returns the old row. The four row reads, one per type in the slot's bank, are
       requested from c+3 at the lowest priority, and without contention their address
       registers load at c+4 as well. New miss-path entries wait while the counts step
       waits.
   * - c+5 to c+7
     - The macros read and their data is captured. At c+7 position 0 of each row is
       written into its head register and the arriving flow's counts are registered.
   * - c+8
     - Commit. The slot's valid bit, tag and counts are loaded. The arriving flow leaves
       its list and the departing flow goes to the end. The pending bit and the slot's
       wait age clear, and ``SWAPS`` counts one.

Without contention a swap takes 8 cycles from the candidate to the commit. New lookups
and miss-path entries for the slot wait from the start until the commit. With its
macros busy in every cycle it takes at most about 30 (see *Macro arbitration*).

A register write reaches the scheduler through the ``ctl_clk`` register and its ``clk``
copy beside slot control, at most 4 ``clk`` cycles after the edge at which the write's
``bvalid`` rises. After
``rst_n`` rises, the ingress ready signals rise at the 67th ``clk`` edge (the 68th when
the synchronizer takes three cycles). That is two edges in the synchronizer, 64 edges of
sweep writes to the counts macro and one edge for the ready register.

Slot control commit rules
-------------------------

Slot control is the only place where a slot's state changes. Pops, enqueues, refill
grants and returns and swap steps of one slot are resolved together at one edge, each
on the state after the others, so none of them works from an outdated copy of the
state. The rules, per slot and type, are:

1. The count becomes count - pop + enqueue, with the pop from the grant and the enqueue
   from the lookup of the same cycle.
2. A pop sets refill pending when the count was 2, and also when a position-1 enqueue
   commits in the same cycle. A refill return clears it. A second bit records that the
   macro has granted the refill read. The grant sets it and the return clears it.
3. The head is valid when the count is not 0 and no refill is pending. This is decoded,
   not stored.
4. An enqueue commits only when the slot is valid and holds the event's flow, is not
   swapping, draining or held for a swap start, and no refill of that type waits for its
   read. The enqueue uses the count before any pop in the same cycle. With count 0 it
   writes the head register. With count 1 it writes position 1, and it commits only in
   the cycle in which its backlog write is granted. A count of 2 means the flow is full,
   and the event waits in its skid.
5. A swap commit overrides every other update. It loads the valid bit, the tag and the
   counts, and clears the refill bits and the swapping and draining marks. The start
   sets swapping, and a dropped swap clears it. A drain request sets draining while the
   slot is valid and not swapping.
6. A refill read never passes a write to its row. A position-1 write is granted in the
   cycle in which its enqueue commits, the refill request is registered one edge after
   the pop at the earliest, and later enqueues wait until the read has been granted. A
   write granted before the read reaches the macro before it, and any later one after
   it. This holds under the B-step's arbitration as well.
7. The slot is idle when it is valid, its countdown is 0 and its four counts are 0.

Rule 2 covers the case where a flow with one event gets a new event in the cycle its
head is granted. The new event goes to position 1 and is refilled from there as the
next head, so it costs a refill and issues no earlier than the refill allows.

An enqueue that cannot commit stays at the head of its skid and is looked up again.
Backlog writes need a grant, and a write without one is retried the same way.

Swap and drain
--------------

We call a resident flow idle when its four counts and its countdown are 0 and it has
no refill pending. Each slot keeps the tags of its other flows in a list ordered by the
time they left the slot (in tag order after reset), with a pending bit per tag. The
miss path sets the pending bit when a flow's first event arrives. When the resident
flow is idle, or the slot is empty, and the list has a pending flow, the slot takes in
the first pending flow of the list. This is the policy of section 4.2.1 of the
reference (earliest departure first, using idle memory cycles).

A swap runs as follows.

1. It starts when no enqueue commits to the slot in that cycle. From then on, new
   lookups for the slot and new miss-path events of its flows are held.
2. It waits for the miss path to hold no event of any flow of the slot, and then tests
   idle again. If the flow is no longer idle, the swap is dropped.
3. It reads the arriving flow's counts and clears its counts lane at the same edge, and
   reads the four backlog rows of its bank. Position 0 of each row goes into the head
   register and position 1 stays where it is, which is where a resident flow keeps its
   second event.
4. At the commit it loads the slot, takes the arriving tag out of the list, appends the
   departing tag with its pending bit clear, and clears the swapping state.

Nothing is written back for the departing flow, since it holds no event and its counts
lane was cleared when it came in. A fill of an empty slot is the same swap without a
departing flow.

A resident flow with a steady stream of events does not go idle by itself. A slot is
therefore drained when a waiting flow of the slot is full and holds up a port, or when
the slot's wait age exceeds ``WAIT_LIMIT`` cycles (0 turns this rule off). During a
drain no event of the resident flow is committed, and such events wait in their skids.
The resident flow empties its heads and backlog (eight events at most, about 8 x 8 = 64
cycles plus a refill at latency 8), goes idle and leaves. The swap after a drain takes the
first pending flow in departure order, as after any other idle, so a full flow with
busy flows ahead of it in the list waits for one drain per flow ahead (DR-16). The
testbench has no run with busy flows ahead of the full one. The events held back for the old flow then take the miss path. Port enables act on
the ingress only, so a disabled type cannot keep a slot from draining. Simulation
measured 29 cycles from a full-flow stall behind an always-busy resident flow to its
end, at latency 8.

Macro arbitration
-----------------

A backlog macro takes one access per cycle. In the A-step the order is:

1. miss-path write,
2. enqueue write (position 1 of a resident flow),
3. refill read,
4. miss-path read,
5. swap read.

The miss-path write comes first because the event has already been merged and the
pipeline behind it would otherwise stall. Swap reads come last and use idle cycles. An
enqueue write always wins over a refill, so a type that receives a position-1 write in
every cycle on one macro starves its refills. This is what the B-step changes. There, a
refill read wins over an enqueue write as long as no more than two events wait in that
type's skid. A write that loses waits in its skid, the skid fills, and at three events
the writes take priority again.

A miss-path event enters only in a cycle in which no refill request and no aged swap
read (below) waits at its macro, and no other access of that macro can compete in that
cycle, so its read is granted when it enters.

Swap reads come last, but they age. The writes and refills of other slots' busy flows
can keep a macro busy in every cycle, for example four even slots that each hold two
network events and are popped once every 8 cycles, with the network port feeding them
in turn. A swap on another even slot would then never get its network read, its slot
would stay locked, and an event for that slot would block its port for as long as the
traffic lasts (DR-25). Each backlog controller therefore counts the cycles in which a
swap read waits for it. From the eighth cycle of waiting on, the swap read goes ahead of
enqueue writes, refill reads and miss-path reads, and no new miss-path event for that
macro enters. Only a miss-path write still goes first, and at most three of those are
under way, so the read is served within 12 cycles. A write that loses retries from its
skid, and a refill waits one more cycle. The four reads of a swap run on four macros in
parallel, so a swap or fill finishes within about 30 cycles of its start whatever the
traffic, and the test of DR-25 holds the first event of the arriving flow to 64 cycles
from its transfer to its issue.

The read and write ports of the counts macro are arbitrated separately. The swap's
counts read and lane clear take both ports in one cycle, which must be a cycle in which
the merge stage writes nothing, and new miss-path entries wait meanwhile. The reset
sweep uses the write port alone.

Choices made in the RTL
-----------------------

The RTL settles these points where the plan was silent or said otherwise.

1. An enqueue to a slot and type with a refill pending waits only until the refill read
   has been granted its macro, not until the refill returns. The read reaches the macro
   first, so the order of the row's events holds. In a simulation of the rotating
   workload with one resident flow per slot, this raised the sustained rate from 3.28
   to 4.0 issues per cycle.
2. An enqueue is not held for two cycles after a pop. The head register can be
   rewritten at the earliest at the edge at which the head bank's first mux stage
   captures the popped value, so the issue still reads the old head.
3. Lookups of the registered swap candidate's slot are held for one cycle, the cycle
   before the start edge. This is how a swap starts in a cycle with no enqueue commit
   to its slot (*eysturoy-evs design review*, DR-2).
4. When the miss path finds a non-resident flow full, the port's oldest entry is marked
   full. It then waits without retrying the miss path until its flow is resident. If
   the flow leaves its slot again before the event is taken, the mark is dropped and
   the event retries the miss path.
5. Wait age is kept per slot, not per flow. It counts while the slot has a pending flow,
   restarts at 0 at each swap-in and whenever no flow of the slot is pending, and drains
   the slot once it exceeds a ``WAIT_LIMIT`` that is not 0. The age saturates at 0xFFFF,
   which counts as exceeding every limit, so that the largest limit still drains. Before
   this rule a limit of 0xFFFF never drained (DR-35). ``MAX_WAIT`` is the largest slot
   age, taken through a comparison tree with three registered stages, so it shows the
   ages of 3 cycles before.
6. Slot and tag are decoded from the flow at the pins, on the way into the skid (a bit
   slice at 32 slots, comparisons with multiples of ``SLOTS`` at 24 and 40). Flow,
   slot and tag of the oldest entry have their own registers, loaded ahead from the
   next entry or from the pins, so the lookup starts from flops and commits one edge
   after the transfer. The skid still holds exactly four events.
7. Each port has one event in the miss path at a time, and its skid entry is released
   only at the merge, 4 cycles after the event entered. A port therefore starts at most
   one miss every 4 cycles, and the four ports together reach one per cycle only while
   their entries stay interleaved. A cycle in which a port's event may not enter
   (another port is chosen, a refill request waits at its macro, a swap holds its slot
   or the counts macro) is lost, because the other ports are already in flight and
   cannot use it. With
   every port offering an event in every cycle, port t sending to flows
   (37 k + 128 t) mod 512, the testbench measures 0.64 events accepted per cycle, of
   which 0.62 go through the miss path (993 in 1,608 cycles). The plan's figure was one
   per cycle. The specification states 0.64 as the measured miss-path rate and one per
   cycle as its ceiling.
8. Swap reads keep the plan's lowest macro priority until they have waited 8 cycles,
   and then go ahead of everything but a miss-path write (see *Macro arbitration*).
9. The lookup and the miss-path entry of an event happen in the same cycle, from the
   slot state of that cycle. An event that does not enter (another port is chosen, or
   its flow, the counts macro or its backlog macro is busy) stays at the head of its
   skid and is looked up again in the next cycle. An event that waited while its flow
   was being brought in is therefore taken as an enqueue of a resident flow once the
   swap commits, and never enters the miss path after its flow is resident (DR-27).

A few smaller choices complete the picture. ``STALL`` counts the cycles in which the
port's oldest event is known to belong to a full flow, either resident with count 2 or
marked full by the miss path, so the miss-path cycles before the count is known are not
counted. A swap reads all four rows of the arriving flow, whatever its counts, and a
slot keeps its offer pointer across a swap. The waiting-flow count in ``STATUS`` follows
a pending bit by 2 cycles. The resident-slot count counts fills, because a filled slot
stays filled until reset. ``REFILLS`` adds one for every backlog macro that returns a
refill in a cycle, up to eight at once (*eysturoy-evs design review*, DR-23).

Resets
------

Both resets are asynchronous at the pins. Each enters its domain through a two-flop
synchronizer in ``evs_reset_sync`` and acts two or three cycles after its pin
changes. Inside, the registers that need a reset use a synchronous one, because the
kit's scan flop has no asynchronous reset.

``rst_n`` alone clears the scheduler: skids, slot state, waiting lists, counters and
every pipeline. The issue ports go low. After release, the scheduler writes zero into
all 64 rows of the counts macro, one row per cycle, and only then raises the ingress
ready signals, at the 67th ``clk`` edge after the pin rises (see *Pipelines*).
``STATUS[6]`` is 1 during the sweep. The configuration registers keep their values, and
the ``clk`` copies reload from them.

``ctl_rst_n`` alone returns ``CTRL``, ``LATENCY`` and ``WAIT_LIMIT`` to their reset
values. The scheduler keeps running and picks up the reset values through its copies
within 4 cycles. A countdown already loaded keeps its length.

While either domain is in reset the register port raises none of its ready signals, and
an ingress port does not raise ready until the sweep has ended. The bench applies
each reset alone in mid-traffic and sends a request in the first cycle after
release.

Registers
---------

The register map, reset values and access rules are given in *Interface of
eysturoy-evs*, section "Registers". ``evs_regs`` implements the AXI4-Lite slave on
``ctl_clk``. ``LATENCY``, ``CTRL[3:0]`` and ``WAIT_LIMIT`` have ``clk``-domain copies
beside slot control, loaded register to register, so the grant loop never reads a
``ctl_clk`` register. The counters live on ``clk`` in ``evs_counters`` near the south
end and take their event strobes from pipeline registers, at most two cycles behind the
event. A read captures the selected counter register to register into the read data.
This keeps both the 4-cycle effect delay and the 4-cycle staleness of a counter read
that the interface allows. ``CTRL[8]`` reaches the counters as a pulse of one
``ctl_clk`` cycle, two ``clk`` cycles (*Interface of eysturoy-evs*, section
"Registers"). ``REFILLS`` takes one pulse from each backlog macro and adds them, since up to
eight macros can return a refill in the same cycle. Bits outside the listed fields read
0. ``STATUS[31]`` is reserved and is driven by a kept tie-low cell for the B-step.

Sizes, rates and budgets
------------------------

Flops
~~~~~

At 32 slots (tag 4 bits) we count about 12,100 flops.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - flops
     - derivation
   * - ingress (4)
     - 1,120
     - per port: skid 4 x 41 = 164, lookup and commit stages 2 x 53 = 106, pointers and
       flags 10
   * - slot control
     - 1,510
     - per slot 46 (valid 1, tag 4, counts 8, head valid 4, refill pending 4,
       countdown 4, offer pointer 2, swap and drain 3, wait age 16), 32 x 46 = 1,472,
       plus 36 configuration copy bits
   * - arbiters (4)
     - 50
     - pointer 5 and registered grant 6 per type
   * - head banks (2)
     - 4,350
     - 32 x 4 x 32 = 4,096 head bits, plus 2 x 4 x 32 = 256 bank-edge bits
   * - issue
     - 210
     - 4 x 42 output bits, 4 x 10 bits of flow and bank select
   * - backlog (8)
     - 1,200
     - per macro: address 8, write data 64, controls 2, capture 64, request state 12
   * - swap control
     - 2,950
     - lists 32 x 16 x (4-bit tag and pending bit) = 2,560, miss path 3 x 120 = 360,
       sequencing 30
   * - registers
     - 180
     - AXI channels and read data 110, configuration 40, status 30 (``ctl_clk``)
   * - counters
     - 500
     - 15 x 32 = 480, maximum wait 16
   * - resets and sweep
     - 20
     - synchronizers, sweep counter

The head banks and the waiting lists grow with ``SLOTS`` and make up most of the
change across the allowed range. At 40 slots the heads alone add 1,024 flops.

Synthesis of the RTL at 32 slots counts 12,292 flops: head banks 4,352, swap control
3,730 (with the wait ages), slot control 1,312, ingress 1,044, backlog 992, issue 212,
counters and registers 609, and 41 at the top level.

Area and outline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - item
     - count
     - um2
   * - scan flops (SDFHx1, 0.3645 um2)
     - 12,100
     - 4,410
   * - clock gates (ICGx1, 0.262 um2)
     - about 170
     - 45
   * - other cells (mean 0.07 um2, an estimate)
     - about 37,700
     - 2,640
   * - tap cells (0.029 um2)
     - about 4,100
     - 120
   * - spare clusters (0.75 um2 each)
     - 54
     - 40
   * - standard cells
     -
     - 7,255
   * - backlog macros (16.72 x 42.0 um)
     - 8
     - 5,618
   * - counts macro (8.36 x 28.0 um)
     - 1
     - 234
   * - total
     -
     - 13,107

At 47% utilization the core is 13,107 / 0.47 = 27,890 um2. A 5:1 rectangle of that area
is w = sqrt(27,890 / 5) = 74.7 um wide and 373 um tall. We work with a 74 x 368 um core
until RTL freeze, which corresponds to 12,700 um2 and lies within the error of the mean
cell area. The outline is then fixed from the synthesized area.

The netlist of run 8 has 50,759 cells and 12,300 flops. Counted with every flop at the
size of its scan twin, its cells take 8,342.2 um2, 18% more than the 7,095 um2 of flops,
clock gates and other cells estimated above. The floorplan therefore sets a core of
78.624 x 393.120 um, about 6% larger in each direction than the working outline. The
derivation is under *Floorplan*.

The size that the customer's figure of about 50,000 cells describes is the
synthesized netlist: 50,529 cells at the A-step RTL of release 1.1 (51,017 in release
1.0), 1% above it. The layout adds buffers and trees to that netlist, and the routed
A-step of release 1.1 has 57,569 placed cells (run 26, counted by ``make
cell-classes``; release 1.0 had 61,818):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - class
     - cells
   * - synthesized logic
     - 27,407
   * - synthesized buffers and inverters
     - 9,913
   * - flops and clock gates
     - 12,563
   * - synthesized ties, the nine ECO hooks among them
     - 10
   * - hold buffers: macro inputs 758, scan shift 745, functional 365, port inputs 329,
       crossings 226
     - 2,423
   * - repair buffers (placement 1,624, clock tree 13, global route 256, routed ECO 22)
     - 1,915
   * - logic rebuilt by repair, in place of 636 synthesized cells
     - 436
   * - clock trees
     - 1,293
   * - scan enable tree
     - 346
   * - port buffers
     - 438
   * - spares and their ties
     - 824
   * - lockup latch
     - 1
   * - placed cells
     - 57,569

So the placed block is about 58,000 cells, of which about 7,700 come from the layout.
The hold buffers pay for the macros' 50 ps hold requirement, for the zero minimum
delay of the input ports, for the 75 ps uncertainty of the crossings and for the skew
between clock leaves. They were 5,911 before the scan chains followed the clock
leaves and the macros were clocked ahead of their input registers, and 3,693 in
release 1.0, before hold repair could use the kit's hold buffers (*Runs*, records
"Hold buffers at their causes" and "Power and area recovery of release 1.1").

The backlog macros form a single column of eight, 8 x 42.0 = 336 um tall, which leaves
368 - 336 = 32 um at mid-height. The west ingress ports need 129 pins. At two M4 tracks
(2 x 0.048 = 0.096 um) per pin they take 12.4 um, so the gap holds them 2.6 times over
on M4 alone. With 2 um of clearance above and below the pins, the column fits only while
the core is at least 336 + 12.4 + 2 x 2 = 352.4 um tall. A 5:1 core of that height is
70.5 um wide and has 24,840 um2, which at 47% needs 11,670 um2 of cells and macros. That
is 11% below our estimate, and the outline rule at RTL freeze has to keep this height
(*eysturoy-evs design review*, DR-12). With the counts macro in the gap, as built, the
minimum height becomes 384.3 um (see *Floorplan*).

Rates and latencies
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - figure
     - derivation
     - value
   * - peak
     - four arbiters, one grant each
     - 4 per cycle, 3.2 G events/s
   * - sustained ceiling
     - a slot issues once per ``L`` cycles, so ``SLOTS`` / ``L``, at most 4
     - 32 / 8 = 4.0
   * - sustained bar
     - 0.75 of the ceiling
     - 3.0
   * - sustained, measured
     - the testbench's rotating workload below, latency 8
     - 3.56
   * - backlog accesses per macro
     - 3.0 / 4 = 0.75 issues per type, at most one write and one refill per event,
       over two macros
     - at most 0.75 per cycle
   * - miss path, ceiling
     - one counts read per event on a single read port
     - 1 per cycle
   * - miss path, measured
     - one event of each port at a time, 4 cycles each, with entries lost to swaps,
       refills and other ports (*Choices made in the RTL*, item 7)
     - 0.64 per cycle
   * - miss path on one macro
     - each event reads and writes its single-port backlog macro
     - 0.5 per cycle
   * - idle latency
     - pipeline above, measured on all four types
     - 5 (limit 6)
   * - refill
     - pipeline above, without contention
     - 5 (limit 6), inside ``L`` = 8
   * - drain
     - at most 8 events x 8 cycles, then a swap, 29 measured behind one busy flow
     - about 80, bound 256

The ceiling and bar at the allowed slot counts are:

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - ceiling
     - 0.75 bar
   * - 24
     - 3.0
     - 2.25
   * - 32
     - 4.0
     - 3.0
   * - 40
     - 4.0 (5.0 capped)
     - 3.0

The specification's limit for the sustained rate is 3.0 at any slot count. A build
below 32 slots could meet it only at 100% of its ceiling, so we keep ``SLOTS`` between
32 and 40.

The sustained figure depends on the order of flows at the ports, because a full flow at
the head of a skid holds its port until that flow issues the type, which can take 4 x
``L`` cycles. The bench measures it at latency 8 on all types, after the ``SLOTS`` flows
with tag 0 have been brought into their slots, with every port offering an event in
every cycle. Port t sends to flows t x ``SLOTS`` / 4, t x ``SLOTS`` / 4 + 1 and so on,
modulo ``SLOTS``. Each slot then receives one event of each type every ``SLOTS`` cycles.
On this workload the testbench measures 3.56 issues per cycle at commit bcb123f. With
flows drawn at random among the resident flows the rate falls well below the bar. A
simulation of the RTL gave 2.55 at 32 slots (2.12 at 24 and 2.94 at 40), with the ports
stalled behind full flows in about 30% of their cycles, and the specification states no
rate for such traffic. The miss path reaches one event per cycle only when successive
miss events use different backlog macros and the four ports' entries stay interleaved.

A refill takes 5 cycles after its pop without contention, so 3 cycles of the 8-cycle
mask are left for contention. At latencies below 6 a flow with two events of a type can
wait for its refill, which the sustained figure does not cover.

Timing budget
~~~~~~~~~~~~~

The slow corner is SS at 0.63 V and 100 C with a 5% derate on cells and wires. The
macros are characterized at the typical corner only, with 218 ps from clock to output
and 50 ps of setup and hold. Sign-off applies a 10% derate to them, and every macro
figure here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - path
     - budget
     - derivation
   * - ``clk`` register to register
     - 1,212 ps
     - 1,250 - 38 setup uncertainty, hold uncertainty 8 ps
   * - grant loop
     - one cycle, wires under 41 um
     - slot control and arbiters in about 27 x 55 um of the central logic
   * - head bank select
     - one cycle, about 115 um round trip
     - select into a 30 um deep bank and back to its edge
   * - refill return
     - one cycle, up to 180 um
     - farthest macro's capture register to the far corner of its head bank
   * - macro read
     - 240 ps clock to output
     - 218 x 1.10, captured beside the macro, which leaves about 970 ps
   * - macro inputs
     - 55 ps setup and hold at the pin
     - 50 x 1.10, fed by a register placed next to the macro
   * - ingress input to skid register
     - 712 ps
     - 1,250 - 500 - 38
   * - output register to issue or ready pin
     - 652 ps, less the clock insertion delay
     - 1,250 - 560 - 38
   * - register port, each way
     - 1,175 ps
     - 1,250 - 75, registered on both sides
   * - ``clk`` and ``ctl_clk`` crossings
     - 1,175 ps
     - 1,250 window - 75, no common-path credit
   * - ``shift``
     - 10 ns on both clocks
     - 100 MHz

Before routing, the placed design may miss the slow corner by at most 5% of the period
(about -62 ps), counted with scan flops, clock gates, uncertainty and derates in place.
Run 8 meets it with 77.5 ps of positive slack, with ideal clocks. At most 28% of the
cells may be SLVT. Hold is checked at SS and FF. The minimum input delay
is 0 ps, so the port registers miss hold by about the clock insertion delay and get
hold buffers. The macro inputs miss hold at FF by about 28 ps and get them too
(*eysturoy-evs design review*, DR-18).

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - edge
     - ports
     - pins
     - placement
   * - west
     - network, application and timer ingress, 3 x 43
     - 129
     - lower part of the mid-height gap, y 170.62 to 193.42 um, M4, 12.4 um needed
   * - east
     - feedback ingress 43, four issue ports 4 x 42
     - 211
     - mid-height, y 156.56 to 236.56 um, M4, 20.3 um needed
   * - south
     - register port 106, clocks and resets 4, scan 33
     - 143
     - east of the macro column, x 18.72 to 77.62 um, M5, 13.7 um needed
   * - north
     - none
     - 0
     -

Every input goes straight into a register beside its pin and every output comes from
one.

Static IR drop
~~~~~~~~~~~~~~

The limit is 2% of the supply on each rail. Sign-off computes the static drop at the
typical corner (0.7 V), which gives 14 mV for VDD and 14 mV for VSS. The block is one
flat level, so the whole 14 mV belongs to it, measured from its M9 pins. The chip's drop
above those pins is counted in the chip's budget.

The load is 8 x 3 + 2 = 26 mW in the macros (the specification's estimate) and about 15
mW in the cells (clock about 9, data about 4, leakage and other about 2, an estimate).
That is 4.29 mA per backlog macro, and 21.4 mA of cell current over about 21,000 um2,
which is 1.0 uA/um2. We budget the cells at twice that, for the central band.

Resistances of M1 to M7 are the kit platform's correlated values. M1 and M2 rails in
parallel give 27.9 ohm/um, a 0.12 um M5 strap 3.9 ohm/um, single vias 17.2 ohm (V2, V3),
11.8 ohm (V4, V5) and 8.2 ohm (V6, V7). M8 and M9 are about 0.35 ohm per square in the
kit's extraction rules.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - element
     - current
     - drop
   * - M1 and M2 rail between M5 straps 10.8 um apart
     - 1.08 uA/um
     - 0.45 mV
   * - rail to M5 via stack (46 ohm)
     - 11.7 uA
     - 0.55 mV
   * - M5 strap between M8 straps 10.8 um apart
     - 21.6 uA/um
     - 1.24 mV
   * - M5 to M8 via stack, four-cut arrays (7 ohm)
     - 233 uA
     - 1.68 mV
   * - M8 and M9 over cells
     -
     - about 0.3 mV
   * - cells, total
     -
     - about 4.2 mV
   * - macro: M4 stripes and V4 under seven M5 straps
     - 0.61 mA per strap
     - 0.15 mV
   * - macro: M5 strap and its four M8 crossings
     - 0.61 mA per strap
     - 1.9 mV
   * - macro: M8 to the nearest M9 strap
     - 1.07 mA per M8 strap
     - up to 3.0 mV
   * - macros, total
     -
     - about 5 mV

Both paths stay below 14 mV with room for the cell power to be off by a factor of two.
A macro reached by a single M5 strap would see about 15 mV, which is why the straps over
the macros are 2.16 um apart (*eysturoy-evs design review*, DR-17).

The grid as built is denser than the one assumed above (see *Power grid*). The
estimate of run 8, with default switching activity and the macros' typical-only power,
drops 1.29% on VDD and 1.01% on VSS at the worst point. Before the macros had a grid of
their own, the counts macro, reached by only two M5 straps of each net, dropped 2.2%.
Sign-off computes the drop from the workload's activity.

Supply feed
^^^^^^^^^^^

The estimate above starts at the M8 straps and leaves out how the current reaches
them. The chip's grid connects to the block's M9 straps, which run north to south, 1.6
um wide and 6 um apart per net. Each rail is fed in rows across the block, and every
row connects to every M9 strap of its net. Between two rows the current of a strap's
share of the block runs along the strap, up to half the row pitch each way.

At the workload's 66 mW (run 13) the block draws about 95 mA at 0.7 V, or 3.1 uA per
um2, so each M9 strap collects about 18 uA per um of its length. An M9 strap has about
0.22 ohm per um (0.35 ohm per square over 1.6 um). Fed in rows a distance L apart, the
largest drop along the strap is r j L^2 / 8:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - row pitch per rail
     - drop along M9 (estimate)
     - sign-off drop, VDD and VSS
   * - 50 um
     - 1.3 mV
     - 1.25% (8.7 mV) and 0.83% (5.8 mV), run 18
   * - 100 um
     - 5.1 mV
     - 1.85% (12.9 mV) and 1.53% (10.7 mV), run 18

We ask for rows 50 um apart for each rail, with the VSS rows halfway between the VDD
rows. That keeps the run along M9 under a tenth of the 14 mV budget, so the block's own
layers keep the rest. With every other row the drop grows by 4.2 mV on VDD and 4.9 mV
on VSS, a little more than the estimate above, and still passes, with 1.1 mV left on
VDD. The sign-off configuration places the sources exactly so, on
every M9 strap at each row. The 100 um row is the block's sensitivity (``make
ir-feed``, a static-drop run with every other row removed), and shows how much of the
budget a coarser chip grid would take. Chip integration must provide the 50 um rows.

Floorplan
---------

The core is 78.624 x 393.120 um, a 5:1 rectangle. The west edge faces the parser and
host-queue block and the east edge the event processors. The clock, reset, scan and
register-port pins are on the south edge. The macro column runs along the west edge as
below, from north to south, with x measured from the west edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - y (um)
     - west edge, from x = 0
   * - 351.12 to 393.12
     - feedback, bank 0
   * - 308.58 to 350.58
     - timer, bank 0
   * - 266.04 to 308.04
     - application, bank 0
   * - 223.50 to 265.50
     - network, bank 0
   * - 194.96 to 222.96
     - counts macro, 8.36 x 28.0 um
   * - 169.62 to 194.42
     - west ingress pins, from 170.62 to 193.42
   * - 127.62 to 169.62
     - network, bank 1
   * - 85.08 to 127.08
     - application, bank 1
   * - 42.54 to 84.54
     - timer, bank 1
   * - 0 to 42.00
     - feedback, bank 1

Outline
~~~~~~~

The outline follows from the synthesized netlist. Its cells take 8,342.2 um2 with every
flop counted at the size of its scan twin, which replaces it in the floorplan. To that
we add 2% for spares (166.8 um2), the macros (8 x 16.72 x 42.0 + 8.36 x 28.0 = 5,852.0
um2) and the tap cells. The width is a whole number k of 0.054 um sites. A row is 0.27
um, five sites, so a 5:1 core is exactly k rows tall. The floorplan takes the smallest k
at which the estimated utilization is at most 47%, which is k = 1,456, or 78.624 x
393.120 um and 30,908.7 um2. With the 4,419 taps as placed (128.9 um2) the starting
utilization is (8,342.2 + 166.8 + 128.9 + 5,852.0) / 30,908.7 = 14,489.9 / 30,908.7 =
46.9%. One site less would give 47.02% by the floorplan's estimate of the taps.

That outline was frozen at RTL freeze and is set in the flow (``CORE_WIDTH`` and
``CORE_HEIGHT``), so a later netlist keeps it. The floorplan still prints the outline
that its rule would give and stops if the utilization with the taps as placed exceeds
47%. The netlist with the swap-read aging of DR-25 has 8,374.1 um2 of cells, for which
the rule would take one site more, and in the frozen outline it starts at 46.98%.

The column is 8 x 42.0 + 6 x 0.54 = 339.24 um tall, with 0.54 um between the macros of
one half, so the gap at mid-height is 393.12 - 339.24 = 53.88 um, from y = 169.62 to
223.50 um. The counts macro takes the upper 28.0 um of the gap with 0.54 um of clearance
at each end, and 24.8 um remain below it for the 129 west pins, which need 12.4 um. The
floorplan stops when fewer than 16 um are left for them. That happens below a core
height of 339.24 + 0.54 + 28.0 + 0.54 + 16 = 384.3 um, which at 47% corresponds to
13,880 um2 of cells, spares, taps and macros, 4% less than the present netlist. This
rule replaces the 352.4 um of *eysturoy-evs design review*, DR-12, which did not place
the counts macro in the gap.

The outline is fixed at RTL freeze. Until then the floorplan recomputes it from each
netlist, and from then on a netlist change moves the utilization, not the outline.
The RTL is frozen at ``SLOTS`` = 32 (the choice is recorded in the run record on the
slot count). The frozen RTL gives a die and core of 78.624 x 393.120 um, 30,908.7 um2,
at 46.9% starting utilization.

Macros and logic
~~~~~~~~~~~~~~~~

All nine macros are flush with the west edge and mirrored (MY), so that their pins face
east toward the logic. Bank 0 (even slots) fills the north half and bank 1 (odd slots)
the south half, with the types in port order from the middle outward. The network
macros, which see the highest event rate, are next to the gap, and each type's refill
return is the same length in both halves. The counts macro closes the column in the
upper part of the gap, with its pins facing swap control. We first planned it 8 um east
of the column in front of the gap. There it forced every skid output of the west ports
north or south around it within 7 um, and that corridor was the most crowded spot of the
die (*eysturoy-evs design review*, DR-20). Rows keep 1 um clear of the macros' pin
edges and 0.54 um above and below them, and tap cells stand in a checkerboard at 25 um.

The logic is not fenced. With the head banks held in placement regions, the placer kept
every other cell out of them, and global routing overflowed (DR-21). The only regions
are strips 2.7 um wide along the pin edge of each backlog macro, for its full height,
which hold the macro's address, data and capture registers (about 125 flops) within
about 4 um of its pins. The rest is placed by the timing-driven placer at a target
density of 0.50, which spreads the central logic over more rows than 0.60 did. The skids
of the west ports sit in the gap, and each head bank settles in its own half (in run 3,
the even-slot bank from y = 252 to 327 um and the odd-slot bank from 90 to 237 um, see
the run record *Backlog registers beside their macros*). The banks spread over more
height than the 30 um planned, so the select round trip is longer than the 115 um in
*Timing budget*. The placed design still meets the period with 77.5 ps to spare (run 8),
and routed timing will show whether that holds.

The east pins (issue and feedback) are at mid-height, within 40 um of the middle. The
west ingress pins use the lower part of the gap on M4. The south pins stay east of the
macro column on M5, with both clocks side by side at the middle of the logic's south
edge and the scan pins in pairs, chain 0 westmost.

Spares
~~~~~~

Spares take at most 2% of the cell area. They are grouped in clusters of ten small gates
(inverter, buffer, NAND2, NOR2, AND2, OR2, AO21, OA21, AOI22, NAND3), two scan flops and
a tie cell that holds their inputs low. No core point, including points over the macros,
may be farther than 20 um from a spare gate or from a spare scan flop. The worst point
is on the west edge beside a macro. A cluster at distance x from the west edge covers it
only when the vertical pitch p satisfies (p/2)^2 + x^2 <= 400 um2, which at x = 17.72 um
(macro width plus the 1 um halo) gives p <= 18.5 um. The clusters stand in three
columns:

* beside the macro column at x = 17.72 um, every 12 um in y from y = 4.56 um, which
  puts the worst west-edge point at sqrt(17.72^2 + 6^2) = 18.7 um and leaves room for
  legalization,
* at 0.5 and 0.84 of the logic's width (x = 48.17 and 68.88 um), every 28 um in y from
  y = 0.56 um (worst point sqrt(9.74^2 + 14^2) = 17.1 um, at the east edge).

That is 33 + 2 x 15 = 63 clusters. Four more scan flops stand at the centre of the
``ctl_clk`` register flops for the B-step flag, and the clusters beside the column
supply the flops that the B-step needs at each backlog arbiter. A cluster that lands in
a backlog strip joins its region, or legalization would push it out. In run 8 the 824
spare cells take 111.7 um2, 1.25% of the cell area, and the farthest core point is 19.0
um from a spare gate and 19.6 um from a spare flop. In the A-step the spare flops
already hang on the clock tree.

Power grid
~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry power only. The grid is built by
``flow/pdn.tcl`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - layer
     - straps (per net)
     - reason
   * - M1, M2
     - rails on every row
     - the cells' supply pins
   * - M5
     - 0.12 um every 5.4 um
     - rail current to the upper layers, 2.7 um between VDD and VSS
   * - M6, M7
     - 0.288 um and 0.544 um every 10.8 um
     - carry the M5 straps up to the mesh
   * - M8, M9
     - 1.6 um every 6 um
     - the mesh and the block's supply pins (M9)
   * - macro grid M5
     - 0.12 um every 2.16 um over the macros
     - reach the macros' M4 supply pins (DR-17)
   * - macro grid M6, M7
     - 0.288 um and 0.544 um every 2.7 um over the macros, connected to M8
     - carry the counts macro's current up without crowding a few vias

The mesh and the macro grid were made denser after the first full sign-off (run 11),
which read 3.07% on VDD at the counts macro, where M6 straps every 5.4 um and the core's
M7 alone carried the macro's current up. With M6 and M7 every 2.7 um over the macros
(run 12) the flow's own analysis read 1.28% there, against 1.91% for M6 alone, and
sign-off read 2.23%, because the cells beside the macro column draw their workload
power. M8 and M9 straps every 6 um instead of 12 (run 13) halve the run of the current
along M9 between feed points, and sign-off then read 1.25% on VDD and 0.84% on VSS
(*Runs*, record "First full sign-off"). The M9 straps are the block's supply pins,
where the chip's grid connects (see *Static IR drop* for the feed that the analysis
assumes). The scan swap, which builds every flop anew, runs before the grid's supply
connections, and placement connects the supply pins of added cells again after
legalization (DR-22).

The grid lies wholly inside the outline, so that the abstract does too (R-5). The rows
along the north and south edges are left out, because a rail on the edge would put half
its width and its via stack up to M5 beyond the outline. That leaves 1,454 rows, from
y = 0.27 to 392.85 um. Left to the core, the M9 straps would end half a rail width
(0.009 um) beyond the edges, so they are drawn to the outline exactly.

Clocking, clock gating and scan
-------------------------------

``clk`` (800 MHz) and ``ctl_clk`` (400 MHz) both come from the chip's clock controller,
which makes ``ctl_clk`` by dividing the source of ``clk``. At the pins each rising edge
of ``ctl_clk`` falls on a rising edge of ``clk``. Both enter at the south edge. The
constraints create each clock on its port and time paths between them as synchronous,
with a 1.25 ns window each way. The uncertainty of ``clk`` is 38 ps for setup and 8 ps
for hold, and that of ``ctl_clk`` is 75 ps for both, which we also apply to the
crossings. There is no asynchronous clock.

The two trees are built separately and have no cell in common, so timing gives the
crossing paths no credit for a common path. The ``clk`` tree runs a spine from the
south pin to the middle of the strip, with its buffers a quarter of the strip apart,
and is built of BUFx8 and larger buffers. Each clock gate of more than ten registers
is sized to ``ICGx8DC``, so that its group hangs one leaf level below it, like an
ungated leaf. In the A-step of release 1.1 (run 26) the ``clk`` tree reaches its
registers 348 to 375 ps after the pin at the slow corner with derates (mean 365 ps),
and the ``ctl_clk`` tree, with its matching buffers, 377 to 393 ps (mean 379 ps).
Release 1.0's tree had 13 levels and ended at 483 to 518 ps (*Runs*, record "Power
and area recovery of release 1.1"). The chip may deliver the two edges a little
apart. The crossings are timed with the 75 ps uncertainty of ``ctl_clk``, so the skew
between the two clock pins, jitter included, must stay within 75 ps each way. Beyond
that the crossings have 16.5 ps of slack for a ``ctl_clk`` edge that arrives late and
77.1 ps for one that arrives early (run 26). The flow's final reports give both figures
for every layout. Every crossing is register to register. The scheduler reads only
the ``clk`` copies of the configuration beside slot control, and the register block
reads the counters and status through a ``ctl_clk`` register.

The RTL instantiates its clock gates through ``evs_clock_gate`` (an ICG cell with its
test enable on ``scan_en``). They gate the head registers (one gate per slot and
type), the skid entries, the counters and the configuration registers. The tree builder
keeps instantiated gates.

Release 1.1 adds 76 gates for power. A macro draws the energy of its clock pin on every
edge, enabled or not, and in the sustained workload the backlog macros are idle in 11%
to 61% of the cycles and the counts macro in all of them. Each macro clock pin therefore
gets a gate in its wrapper (``u_clock_gate`` in ``evs_sram_sp``, ``u_read_gate`` and
``u_write_gate`` in ``evs_sram_tp``), enabled by the registered access enable that the
macro already takes. The macro thus sees an edge in every cycle in which it reads or
writes and in no other. Its models show that a cycle without enable changes nothing,
because the read data is held and no row is written. In swap control, one gate per slot
holds the slot's list and pending bits, which change only at reset, at a swap commit of
the slot and when the miss path marks one of its flows pending. A second gate per slot
holds the slot's wait age, which counts only while the slot has a pending flow, and two
more hold the counts macro's write registers and its read capture. The lists, pending
bits and ages keep their own load conditions, so their gates only remove edges at which
they would not change. The gates of the counts registers open exactly when they load,
so those registers take no condition of their own, as the counters do. The figures below are estimates from the activity of the release 1.0
workload at the typical corner, at 1.21 fJ per cycle for an idle scan flop, 1.35 pJ
per edge for a macro clock pin and 0.35 uW for a closed gate.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - group
     - gates
     - flops
     - saving (mW)
   * - backlog macro clocks
     - 8
     -
     - 5.5
   * - counts macro read and write clocks
     - 2
     -
     - 4.3
   * - swap lists and pending bits
     - 32
     - 2,560
     - 2.5
   * - wait ages
     - 32
     - 512
     - 0.5
   * - counts macro write registers and read capture
     - 2
     - 198
     - 0.2

The macro read data now starts at a gated clock. The clock tree stage takes the ten
macro gates off the tree, hangs each beside the nearest register of the macro's unit
that no other gate clocks, and taps and sizes it so that the macro pin is clocked up
to 15 ps before the mean of its input registers, as the macro clock buffers of
release 1.0 were.

The block has full scan in 16 chains, balanced to within one flop (about 760 flops each
at 12,100 flops), stitched by location after the first global placement. In mode
``shift`` both clocks run at 10 ns and every clock gate is open. No chain ends on the
first stage of a synchronizer. The ``ctl_clk`` flops (about 180) sit at the tail of
their chains, so that the only move between trees is from ``clk`` to ``ctl_clk``, and a
lockup latch clocked by ``clk`` joins each such move. ``scan_en`` gets its own buffer
tree.

B-step
------

Two changes wait for the customer's congestion-control qualification. They are made as
a metal-only change to the routed A-step database, which keeps the base masks. The
B-step adds, moves and resizes no instance, and the clock tree is not touched. Both
changes are always on. There is no configuration bit that selects the A-step behaviour.

1. Refill first. While no more than two events wait in a type's skid, a pending refill
   read of that type gets its macro before an enqueue write.
2. Stall flag. ``STATUS[31]`` becomes a sticky bit that records that some enqueue
   stalled on a full flow. A read of ``STATUS`` returns it and clears it.

The A-step has the signals that both changes use: the skid fill level of each ingress,
the write grant with its retry path, the registered stall pulses of the ``STALL``
counters, and the synchronized ``clk`` reset. Three hooks are built in as well. Every
backlog arbiter has an input ``refill_first`` that puts refills first, and
``STATUS[31]`` has a path into the read data. Both are held low by tie cells marked to
be kept, so synthesis does not remove the logic behind them. The third hook is the
``ctl_clk`` register ``status_pending``, which is high for exactly the ``ctl_clk`` cycle
that ends at the capture edge of a ``STATUS`` read and gates ``STATUS[31]`` into the
read data. In the A-step ``STATUS[31]`` therefore always reads 0.

Refill first
~~~~~~~~~~~~

The select of type t is a register beside the skid of port t. It is loaded from the
skid's next count, so in every cycle it is 1 exactly when the skid holds two events or
fewer in that cycle, and 0 when it holds three or four. The count register holds 0 to 4
events, and the decode ``count > 2`` of its next value is one gate in front of the
select's flop. During ``rst_n`` the counts are 0 and every select is 1.

A backlog macro still takes one access per cycle. With the select at 1 the order is:

1. miss-path write,
2. swap read that has waited 8 cycles (DR-25),
3. refill read,
4. enqueue write,
5. miss-path read,
6. swap read.

With the select at 0 refill read and enqueue write change places, which is the A-step
order. The other rules stay as they are. A miss-path event enters only in a cycle in
which no refill request and no aged swap read waits at its macro, and its read is
granted only in a cycle without a write. The table gives the outcome where accesses
meet on one macro in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - requests in the cycle
     - select 1 (B-step, skid at most 2)
     - select 0 (A-step, or skid 3 or 4)
   * - refill read and enqueue write
     - refill granted, write retries
     - write granted, refill waits
   * - miss-path write with a refill or an enqueue write
     - miss-path write granted, the other waits or retries
     - the same
   * - aged swap read with a refill or an enqueue write
     - swap read granted
     - the same
   * - aged swap read and miss-path write
     - miss-path write granted, swap read waits
     - the same
   * - young swap read with any other access
     - the other access granted
     - the same
   * - miss-path read with a refill
     - refill granted, miss-path read waits (a pop after the event entered can raise
       the refill)
     - the same
   * - miss-path read with an enqueue write
     - write granted, miss-path read waits
     - the same

Several refills of one macro are taken one at a time, as in the A-step: slot control
keeps one refill request per bank and type in a register and picks the next waiting
slot in round-robin order once the register is free or its read is granted. Only one
swap runs at a time, so at most one swap read waits at a macro. A swap read is aged
from the eighth cycle in which it waits.

An enqueue write that loses does not commit. The event stays at the head of its skid
and is looked up again in the next cycle, as after any lost write grant. The refill and
the write are always for different rows, because rule 4 of *Slot control commit rules*
holds every enqueue to a slot and type whose refill waits for its read, and two flows
of one row sit in different banks. The order of a row's events (rule 6) is therefore
the same under both orders.

Enqueue writes cannot starve. A write that loses leaves its event in the skid, and in
a cycle in which the skid holds three or four events the select is 0 and the write wins.
With fewer events in the skid, the refills that can pass the write are bounded. Each
needs a pop of a resident flow of the macro's bank with an event in position 1, such an
event comes only from an enqueue write or a swap, and a flow pops at most once per
latency window. The cost is backpressure. A port
that sends in every cycle to flows whose position-1 writes lose fills its skid to three
events, and with one more transfer in that cycle to four, which drops its ready until
the write is granted.

The threshold decides what the change buys. On the A-step, an enqueue write in every
cycle on one macro holds every refill of that macro back for as long as the writes
last, and the slot's next head is not issued meanwhile. On the B-step a waiting refill
is served in every cycle in which the skid holds two events or fewer, which is every
cycle in which the port has sent fewer events than the writes have taken. At exactly
one event per cycle into one macro the skid reaches three events after two refills and
then stays there, because every cycle takes one event and brings one, so the later
refills wait as in the A-step until the port pauses. The B-step bench measures the
longest wait of a pending refill (``FIGURE refill_wait_cycles``) in a workload that
sends one type's position-1 writes to one macro at the highest rate that still lets the
skid drain, and in the same workload at exactly one event per cycle.

The select is registered at its source, by a spare flop of the cluster nearest the
skid, and drives the ``refill_first`` inputs of its type's two backlog arbiters. A
register at the arbiter would have to take either the count, and then lag the skid by
one cycle, or its next value, which arrives only 111 ps before the edge at the worst
skid (run 14). The arbiters' grant logic is not at the macros: the placer puts it in
the central band beside the skids, where the requests come from, and only the macro's
address, data and enable registers stand at the macro. In the layout of run 17 the
select's wires to its two arbiters are 25 to 67 um long and need no buffer. The paths
from the hooks into the skid counts and ready were timed as constants in the first
A-step layouts and were 32 ps short at the slow corner once the hooks toggle, so every
A-step session now times the hooks as unknown (run 18).

Stall flag
~~~~~~~~~~

The flag is a spare flop on ``clk`` next to the register block. A ``STALL`` counter
counts a cycle in which the oldest event of its port belongs to a full flow, one cycle
after that cycle, from a registered pulse. The counters have no enable and do not
saturate, so the pulse is there for every stall cycle, and the flag takes the same
pulse. The flag is set at the same edge at which any
of the four ``STALL`` counters counts, so in cycle n + 2 for a stall in cycle n.

The register block captures the read data of ``STATUS`` at a ``ctl_clk`` edge T, which
is also a ``clk`` edge, and ``rvalid`` rises there. The read returns the flag as it
stood in the ``clk`` cycle that ends at T, and the flag is cleared at T. A set at T wins
over the clear. For a stall pulse that sets the flag at edge e:

* e before T: the read returns 1, and the flag is cleared at T,
* e equal to T: the read returns the earlier value, and the flag stays set for the next
  read,
* e after T: the next read returns 1.

Every stall is therefore in the value of exactly one read, the first read captured
after the edge that sets the flag. Two clears placed one edge after T lose a stall: an
unconditional clear at T + 1 clears a flag that the read returned as 0 (DR-24), and a
clear at T + 1 only after a read that returned 1 drops a set at T (DR-26).

The clear needs the ``ctl_clk`` phase in the ``clk`` domain. A second spare ``clk`` flop
samples ``status_pending``. It is high from the middle of that ``ctl_clk`` cycle, one
``clk`` edge before T, so the AND of the two is high only in the ``clk`` cycle that ends
at T. The read channel takes a new read at the earliest three ``ctl_clk`` cycles after
the last, so ``status_pending`` is never high in two ``ctl_clk`` cycles in a row, and
reads at that rate clear at edges 6 ``clk`` cycles apart. The flag's next value is

``flag = rst_n_sync and (stall_pulse[0] or ... or stall_pulse[3] or (flag and not clear))``

with ``clear = status_pending and status_seen``. The logic takes two spare flops beside
the register block and gates from the two nearest clusters.

Spare flops
~~~~~~~~~~~

The B-step uses six spare flops: the four selects and the two flops of the flag. They
are scan flops (``SDFHx1``) that the A-step already hangs on ungated ``clk`` leaves, so
the clock tree keeps its cells and sinks. The ECO also stitches them into the scan
chains, each into a chain of 770 flops next to it, so the chains stay within one flop
of each other (771 or 770), and connects their scan enable to the ``scan_en`` tree.

Resets
~~~~~~

Both resets are asserted and released through their synchronizers, two or three
cycles of their clock after the pin, so the flag and ``status_pending`` see them as
synchronous resets.

``rst_n`` alone clears the flag with the rest of the scheduler, while ``ctl_rst_n``
stays high. A flag that was set before the reset reads 0 afterwards unless a stall
happens after the reset, which needs an event, so not before the sweep has ended.

A read accepted before ``rst_n`` takes effect is still captured at T. It returns the
flag and the other ``clk``-domain fields as they stand in the ``clk`` cycle that ends at
T, which are their reset values once the synchronized reset has acted. The register
port accepts no new read while either domain is in reset.

``ctl_rst_n`` alone clears ``status_pending`` and keeps the flag. The first ``STATUS``
read after the reset returns the flag as the stalls left it and clears it. A ``ctl_clk``
reset that acts before T drops the read and leaves the flag alone. One that acts after
T but before the response has been taken drops the response, and the flag, already
cleared at T, is lost with it. Software that resets the register domain therefore
treats the flag as unknown.

The refill selects follow the skid counts, which ``rst_n`` clears, and ignore
``ctl_rst_n``.

Implementation and checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model of the storage protocol checks the B-step order with a select that
is free in every cycle in which a refill waits, so it covers every skid count and also
a select that lags the skid. With the B-step order it reaches the same 1,255,885 states
as with the A-step order and passes every check, among them the DR-1 commit rules, the
order of a refill read and a write to one row, and a refill read refused its macro in
at most 3 cycles in a row. Rule 4 of the commit rules stays necessary: in a cycle in
which the skid holds three or four events the enqueue write goes first again, and
without the hold it would replace the unread event in position 1. A select tied low
lets other slots' writes hold a refill back, which the model finds at once. A select
tied high passes the same checks, so the threshold only bounds the wait of a write
that loses, which the model does not cover (*Models of the storage protocol*).

The RTL of the B-step is a patch to the A-step RTL, applied to a copy, with the same
registers as the netlist change. Equivalence is proved between the B-step netlist and
that patched RTL. The B-step has a sign-off configuration of its own with the same
limits and a frozen table against the A-step database, and its layers below M1 must
show an empty XOR against the A-step.

900 MHz grade
-------------

The grade ``evs_f`` is the A-step's function one speed grade faster, for the same socket
in the engine. It is built from the release 1.1 RTL without change, in the same outline
(78.624 x 393.120 um) and with the same signal pins in the same order, so that a chip
can take either block. The 800 MHz steps stay as released. The grade keeps the ECO
hooks and spares, so that it can take the same metal-only B-step later.

Its clocks are ``clk`` at 900 MHz (1.111 ns) at the slow corner, with 38 ps of setup and
8 ps of hold uncertainty, and ``ctl_clk`` at 450 MHz, divided by two from ``clk``, with
75 ps. Scan shift stays at 100 MHz. The abutting edges keep their share of the cycle
(input 40%, output 44.8%), which gives 444 ps and 498 ps. The register port keeps its
1.25 ns each way, because the wires to the distant fabric do not get faster. The
functional SDC of the grade is written from the 800 MHz one by ``flow/grade.py``, which
changes only the periods, the one-cycle reset bounds and the abutting edges' budgets,
and ``make grade-sources-check`` compares the committed file with a fresh one.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - path
     - budget
     - derivation
   * - ``clk`` register to register
     - 1,073 ps
     - 1,111 - 38 setup uncertainty, hold uncertainty 8 ps
   * - grant loop
     - one cycle, wires under 41 um
     - as at 800 MHz
   * - head bank select
     - one cycle, about 115 um round trip
     - as at 800 MHz
   * - refill return
     - one cycle, up to 180 um
     - as at 800 MHz
   * - macro read
     - 240 ps clock to output
     - 218 x 1.10, captured beside the macro, which leaves about 830 ps
   * - macro inputs
     - 55 ps setup and hold at the pin
     - 50 x 1.10
   * - ingress input to skid register
     - 629 ps
     - 1,111 - 444 - 38
   * - output register to issue or ready pin
     - 575 ps, less the clock insertion delay
     - 1,111 - 498 - 38
   * - register port, each way
     - 897 ps
     - 2,222 - 1,250 - 75, registered on both sides
   * - ``clk`` and ``ctl_clk`` crossings
     - 1,036 ps
     - 1,111 window - 75, no common-path credit
   * - ``shift``
     - 10 ns on both clocks
     - 100 MHz

The other targets are those of the A-step, with these changes. The macro estimates
scale with the clock to 3.375 mW for each 256x64 macro and 2.25 mW for the two-port,
both for the static drop and for power. Power in the workload must stay within 62.0 mW,
the envelope of the release 1.1 target, and the layout may hold at most 60,000 placed
cells. The ``clk`` tree may reach 380 ps of insertion at the slow corner, and its skew
may be at most 55 ps, 5% of the period, in the grade's own checks. Before routing the
placed design may miss by at most about 56 ps.

2:1 derivative
--------------

The derivative ``evs_w`` is the A-step for a second engine socket, which is twice as
wide as it is tall. The parser and host queues abut its south edge and the event
processors its north edge. It is the release 1.1 A-step RTL without change, with its
ECO hooks and spares, so that the B-step's two changes can reach it by a metal-only
change later, as they reach the A-step (*eysturoy-evs design review*, DR-45). The
layout starts from the A-step's synthesized netlist, so the bench, its goals, the
constraints and the equivalence are the A-step's, and only the floorplan and what
follows from it differ. The 5:1 block, its B-step and the grade stay as released.

Its own targets are power in the workload of at most 55.9 mW (the 5:1 block's 53.2 mW
plus 5%) and a die of at most 30,909 um2, both goals of its limits. The rest are the
A-step's: the same timing budgets and port budgets, at most 58,000 placed cells with
the spares at their release 1.0 count, ``clk`` insertion of at most 380 ps and skew
within 62.5 ps, SLVT at most 28% of cells, a static drop of at most 2% per rail, and
signals on M1 to M7.

Outline
~~~~~~~

The rule is that of the 5:1 block. The A-step's cells take 8,369.9 um2 with every flop
at the size of its scan twin, to which we add 2% for spares (167.4 um2), the macros
(5,852.0 um2) and the taps as placed, and the sum may fill at most 47% of the core. The
outline is 2:1 (width over height) within 1%, on the 0.054 um site and 0.27 um row
grid. With s sites across and r rows up the ratio is s x 0.054 / (r x 0.27) = s / 5r.
The core, the rows and macros together, leaves out the die's top row, and is held to
2:1 within 1% as well.

The taps depend on the outline, because the macro row cuts the rows beside it into
short pieces that take two end caps each. The floorplan therefore searches. It lists
every s and r within 1% of 2:1 whose area could hold the cells with two end caps a row,
1,291 candidates, and builds them in order of area, each with its macros and taps, until
one holds 47% with its core within 1% of 2:1. The 124th does, after 15 whose core fell
outside: 4,580 sites by 462 rows, 247.320 x 124.740 um, 30,850.7 um2, a ratio of 1.983
(core 1.987). Its 3,789 taps take 110.5 um2, so the starting utilization is
(8,369.9 + 167.4 + 110.5 + 5,852.0) / 30,850.7 = 47.00%. That is within 1 um2 of the
outline of 4,600 sites by 460 rows that we first estimated (248.4 x 124.2 um, 30,851
um2). The derivative has 14% fewer taps than the 5:1 block (4,412), since its rows are
longer.

Macro row
~~~~~~~~~

The backlog macros keep R0 and MY only, because their pins lie on M4 along one 42 um
side and would face north or south only if turned. They stand along the south edge in
four back-to-back pairs. In each pair the west macro is unmirrored, with its pins facing
west, and the east one is mirrored, with its pins facing east, so that every pin edge
faces a channel of standard cells. Bank 0 (even slots) takes the west half and bank 1
the east half, which turns the 5:1 block's north and south halves into west and east.
As there, the types go in port order from the middle outward, so each type's refill
return is the same length in both banks.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - x (um)
     - width
     - content
   * - 0 to 11.99
     - 11.99
     - channel: feedback registers of bank 0
   * - 11.99 to 45.43
     - 33.44
     - pair, bank 0: feedback (R0), timer (MY)
   * - 45.43 to 69.44
     - 24.02
     - channel: timer and application registers of bank 0
   * - 69.44 to 102.88
     - 33.44
     - pair, bank 0: application (R0), network (MY)
   * - 102.88 to 146.07
     - 43.19
     - middle channel: network registers of both banks, the 129 south pins
   * - 146.07 to 179.51
     - 33.44
     - pair, bank 1: network (R0), application (MY)
   * - 179.51 to 203.53
     - 24.02
     - channel: application and timer registers of bank 1
   * - 203.53 to 236.97
     - 33.44
     - pair, bank 1: timer (R0), feedback (MY)
   * - 236.97 to 248.94
     - 11.97
     - channel: feedback registers of bank 1

Each pin edge gets 12 um of channel (``MACRO_CHANNEL_WIDTH``), an inner channel between
two facing pin edges twice that, and the middle channel the rest. One pin edge needs its
register strip (2.7 um), the strip's 1 um keep-out, and room for the macro's 139 signal
wires to leave upward at two tracks a wire. Over M3 and M5 together (0.036 and 0.048 um
pitch) that is 139 x 2 / (1/0.036 + 1/0.048) = 5.7 um, so a pin edge needs 9.4 um and
has 12. The middle channel also takes the south pins, 12.4 um of M5 at two tracks a
pin, and the ingress wires up to the skids.

The counts macro (8.36 x 28.0 um) stands mirrored on top of the bank 0 network macro,
flush with its pin edge (x 94.50 to 102.86, y 42.53 to 70.53), so that its pins face the
middle channel, the skids and the lookups. Rows keep 1 um clear of every pin edge and
0.54 um above and below the macros, as in the 5:1 block, and the only placement regions
are again the 2.7 um strips along each backlog macro's pin edge.

Logic and pins
~~~~~~~~~~~~~~

The logic is not fenced, except the ingress skids. Left to the placer in run 30w, each
skid entry's registers spread over 55 to 64 um, part of them by the south pins at the
bottom of the middle channel and part by the lookups 42 um higher, and every entry's
clock gate took two or three buffer levels below it (*Runs*, record "Closure of the 2:1
derivative"). Each skid's registers therefore get a box of their own at half density,
13.7 x 14 um: the three south skids side by side at mid-width just above the macro row,
the feedback skid at mid-width 14 um below the north edge (``SKID_BOXES``). The boxes
hold only registers, so the logic around them places freely. With them the placer puts
the units where the data flow asks (run 31w, medians of each unit's registers):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - unit
     - x, y (um)
     - why there
   * - skids of the south ports
     - 110 to 137, 50
     - in their boxes at mid-width just above the macro row, over the south pins
   * - feedback skid
     - 124, 102
     - in its box between the north pins and slot control
   * - slot control with its arbiters
     - 109, 87 (arbiters 94, 118)
     - the middle of the band, so the grant loop stays short
   * - head banks
     - 66, 49 and 171, 47
     - each above its bank's macros, against slot control
   * - issue stage and output registers
     - 129, 109 to 122
     - under the north pins at mid-width
   * - swap control
     - 167, 94
     - spread over the upper band, beside slot control
   * - register block, counters
     - 4, 64 and 23, 71
     - the west end, beside their pins

The 129 south pins (network, application and timer ingress) stand in the middle channel
from x = 117.76 to 131.20 um on M5, the 211 north pins (the four issue ports and
feedback ingress) at mid-width from x = 113.58 to 135.28 um on M5, and the 143 west pins
(clocks, resets, register port and scan) at mid-height from y = 54.97 to 68.60 um on M4,
with ``clk`` and ``ctl_clk`` at the middle. The east edge has no pin. The floorplan
places each side's ports in a fixed order on every other track, skipping tracks under
a supply strap, and ``doc/pins_w.txt`` is the list written from the final layout
(``make pins-w-list``), which ``make pins-w`` compares with a fresh one.

Spares, grid and clock
~~~~~~~~~~~~~~~~~~~~~~

The spares are the 5:1 block's 63 clusters and four register-block flops, 824 cells.
Along every macro pin edge a cluster stands every 12 um in y in the register strip (35
clusters), so that points over a back-to-back pair, 16.7 um from either pin edge, are
within 20 um. West of a macro the cluster's flops take its east end, next to the macro.
The middle channel, too wide for the clusters at its two pin edges, gets two clusters
down its middle. The other 26 stand in three rows over the band above the macro row
(9, 8 and 9 clusters at 0.22, 0.54 and 0.86 of its height, the outer ones 0.4 of the
row's pitch in from the edges), which reached every point within 18.9 um before
legalization. Placed, the farthest core point is 18.9 um from a spare gate and 19.4 um
from a spare flop (run 34w, ``make checks-w``).

The grid is the 5:1 block's, ``flow/pdn.tcl`` unchanged. Over the macro row only M5 and
up cross the macros, and the macro grid brings M5 to M7 down to their M4 supply pins.
The chip feeds the block from bump rows 50 um apart for each rail, VDD rows at y = 25
and 75 um and VSS rows halfway between, at 50 and 100 um, each meeting every M9 strap
of its rail (41 a rail, 6 um apart). ``flow/derivative.py`` writes these sources into
the derivative's sign-off configuration from the floorplan's straps. With only two rows
a rail, the strip above the last VDD row (50 um) and below the first VSS row (50 um)
hang on one row each. Sign-off reads 0.88% on VDD and 1.05% on VSS for run 34w,
against 0.83% and 0.77% on the 5:1 block (run 32), within the 2% limit.

Both clocks enter at mid-height on the west edge. The ``clk`` spine runs along the
width, with its buffers a quarter of the width (62 um) apart, and the leaf clusters span
at most 20 um as in the 5:1 block. The farthest register is about 310 um of Manhattan
distance from the pin, against 430 um in the 5:1 block. The ``ctl_clk`` matching chain
starts at its pin and goes east. Scan chains are cut south to north along the west
edge, where their pins are, and each runs east and back.

Verification
------------

Before the swap, miss and backlog RTL is written, the storage protocol is checked in two
small Murphi models, both with one slot, two flows and two types (the second type lets
a flow stay busy through a drain). The message model covers ingress, slot control, the
backlog and swap control. The pipeline model follows the same size cycle by cycle, with
the stalls and bypasses stated here. Each counterexample becomes a bench test, and
*Models of the storage protocol* gives their results and what they leave out.
The top-level testbench checks itself against this specification and the interface
specification, and its author is not the author of the RTL. It prints ``FIGURE
sustained_rate``, ``FIGURE idle_issue_cycles`` and ``FIGURE peak_issues``, and its
many-flow run prints ``FIGURE miss_rate``. At commit bcb123f they read 3.56, 5, 4 and
0.64, and the sign-off of run 18 (commit 7786075) read the same. The review of this
plan, with the run that covers each finding, is kept in *eysturoy-evs design review*.

References
----------

* *Towards a High-Speed Programmable Hardware Architecture for the Network Transport
  Layer*, sections 4.1 (Next Event Selection) and 4.2 (Queue Swapping, with 4.2.1
  Replacement Policies and 4.2.2 Temporary Holding Area).
* *Interface of eysturoy-evs*, sections "Normal operation", "Registers", "Resets" and
  "Where requests meet".
