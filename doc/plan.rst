eysturoy-evs specification
==========================

eysturoy-evs schedules the events of one transport-offload engine. Events of four
types (network, application, timer and processor feedback) arrive for 512 flows and are
kept per flow and type. In each cycle the block sends the event processors up to one
event of each type. Two events sent in one cycle always belong to different flows, and
a flow waits while one of its events is still inside the processors, whose fixed
latency is set per type in a register. The block is hardened as a single flat block in
ASAP7 at 800 MHz, with about 50,000 placed cells and nine SRAM macros. A metal-only
B-step with two changes follows it.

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
     - The skid of four entries and the port enable. Splits the flow into slot
       (flow mod ``SLOTS``) and tag (flow div ``SLOTS``), looks the slot up and asks for
       backlog writes, each of which needs a grant.
   * - ``evs_slot_ctrl``
     - The state of each slot: valid bit and tag, per type the count, head valid and
       refill pending, the in-flight countdown, the offer pointer, the swap and drain
       state and the age of the oldest waiting flow. Forms the offers and is the one
       place where a slot's state is updated.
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
     - Waiting lists and pending bits per slot, swap and fill sequencing, the miss path,
       access to the counts macro.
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
round-robin order, searching from the slot it granted last. Since a slot offers a
single type, a flow cannot win two grants in the same cycle. The grant pops the head,
lowers the count, loads the slot's countdown with the type's latency (``LATENCY``,
where 0 and 1 both load 1) and advances the offer pointer to the type after the issued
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
     - Transfer at the port. The event is written into a skid entry.
   * - 1
     - Lookup. The skid head's slot state (valid, tag, count, holds) is read and
       registered with the event.
   * - 2
     - Commit. The count is 0, so the field is written into the head register and the
       count becomes 1.
   * - 3
     - The slot offers the type, the arbiter grants it, and the grant is registered.
       The pop commits at this edge.
   * - 4
     - Head bank. The 16:1 select of the bank is registered where the bank meets the
       central band.
   * - 5
     - Final 2:1 select and flow id (tag times ``SLOTS`` plus slot) into the output
       register. ``<t>_out_valid`` is seen at this edge.

This gives 5 cycles against the limit of 6. The grant loop is one cycle. The slot state
registered at one edge feeds the offers, the four arbiters and the commit logic, and the
new state (count, head valid, countdown, offer pointer) is registered at the next edge.

A refill after a pop at edge g follows the steps below. The steps up to the address
register depend on the request path that the RTL chooses.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - edge
     - stage
   * - g
     - The pop commits with a second event in position 1, and refill pending is set.
   * - a (to be filled from the RTL)
     - The request reaches the bank's arbiter, is granted, and loads the address
       register beside the macro. Without contention a is at most g+3.
   * - a+1
     - The macro samples the address. The data is out 240 ps later (derated).
   * - a+2
     - The read data is captured in the register beside the macro.
   * - a+3
     - The field is written into the head register and refill pending clears. This
       must be no later than g+6.
   * - g+L
     - The slot can be granted again (g+8 at the reset value of ``LATENCY``).

The other pipelines have stage orders fixed by this specification and cycle numbers
that come from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - pipeline
     - stages in order
     - cycles
   * - position-1 write (count 1)
     - commit with the write grant, write data registered beside the macro, macro write
     - to be filled from the RTL
   * - miss path
     - choice among the four ports, counts and row read, capture, merge into position 0
       or 1, counts and row write
     - to be filled from the RTL
   * - swap or fill
     - start, wait for the miss path to clear the slot, idle test, counts read, four row
       reads, head and count load, counts lane cleared, list update
     - to be filled from the RTL
   * - register write to scheduler
     - ``ctl_clk`` register, ``clk`` copy beside slot control
     - at most 4 ``clk`` cycles after the write response
   * - ``rst_n`` release to ready
     - two-flop synchronizer, 64-cycle sweep of the counts macro, ready high
     - 2 or 3 plus 64, the exact edge to be filled from the RTL

Slot control commit rules
-------------------------

Slot control is the only place where a slot's state changes. Pops, enqueues, refill
returns and swap loads of one slot are resolved together at one edge, each on the state
after the others, so none of them works from an outdated copy of the state. The rules,
per slot and type, are:

1. A grant pops a valid head. The count falls by one. Refill pending is set when the
   count was 2, and also when a position-1 enqueue commits in the same cycle.
2. An enqueue commits only when the slot is valid and holds the event's flow, is not
   swapping or draining, has no refill pending for the type, and its head of that type
   was not popped in the two previous cycles (the head bank still reads the popped
   register). The enqueue uses the count before any pop in the same cycle. With count 0
   it writes the head register. With count 1 it writes position 1, and it commits only
   in the cycle in which its backlog write is granted. A count of 2 means the flow is
   full, and the event waits in its skid.
3. A refill return writes the head and clears refill pending. It does not change the
   count.
4. A swap load writes the tag, the four heads and the four counts. It happens only
   when no enqueue commits to the slot in the same cycle.
5. A refill request for a row is raised only after every write to that row accepted
   before it has been granted, so a refill read cannot overtake a write to the same
   row. This holds under the B-step's arbitration as well, because the write is
   granted in the cycle in which its enqueue commits.

Rule 1 covers the case where a flow with one event gets a new event in the cycle its
head is granted. The new event goes to position 1 and is read back as the next head, as
if the grant had come first.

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
3. It reads the arriving flow's counts, then the four backlog rows of its bank.
   Position 0 of each row goes into the head register and position 1 stays where it is,
   which is where a resident flow keeps its second event.
4. It writes zero into the arriving flow's counts lane, takes the arriving tag out of
   the list, appends the departing tag with its pending bit clear, and clears the
   swapping state.

Nothing is written back for the departing flow, since it holds no event and its counts
lane was cleared when it came in. A fill of an empty slot is the same swap without a
departing flow.

A resident flow with a steady stream of events does not go idle by itself. A slot is
therefore drained when a waiting flow of the slot is full and holds up a port, or when
the slot's oldest pending flow has waited more than ``WAIT_LIMIT`` cycles (0 turns this
rule off). During a drain no event of the resident flow is committed, and such events
wait in their skids. The resident flow empties its heads and backlog (eight events at
most, about 8 x 8 = 64 cycles plus a refill at latency 8), goes idle and leaves. A drain
takes in the flow that caused it, ahead of the list order, so that one drain frees the
stalled port. The events held back for the old flow then take the miss path. Port
enables act on the ingress only, so a disabled type cannot keep a slot from draining.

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

The read and write ports of the counts macro are arbitrated separately. The miss-path
read goes before the swap read, and the miss-path write before the swap's lane clear.
The reset sweep uses the write port alone.

Resets
------

Both resets are asynchronous at the pins. Each enters its domain through a two-flop
synchronizer in ``evs_reset_sync`` and acts two or three cycles after its pin
changes. Inside, the registers that need a reset use a synchronous one, because the
kit's scan flop has no asynchronous reset.

``rst_n`` alone clears the scheduler: skids, slot state, waiting lists, counters and
every pipeline. The issue ports go low. After release, the scheduler writes zero into
all 64 rows of the counts macro, one row per cycle, and only then raises the ingress
ready signals. ``STATUS[6]`` is 1 during the sweep. The configuration registers keep
their values, and the ``clk`` copies reload from them.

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
that the interface allows. ``CTRL[8]`` reaches the counters as a one-cycle ``clk``
pulse. ``STATUS[31]`` is reserved and is driven by a kept tie-low cell for the B-step.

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

The backlog macros form a single column of eight, 8 x 42.0 = 336 um tall, which leaves
368 - 336 = 32 um at mid-height. The west ingress ports need 129 pins. At two M4
tracks (2 x 0.048 = 0.096 um) per pin they take 12.4 um, so the gap holds them 2.6
times over on M4 alone. With 2 um of clearance above and below the pins, the column
fits only while the core is at least 336 + 12.4 + 2 x 2 = 352.4 um tall. A 5:1 core of
that height is 70.5 um wide and has 24,840 um2, which at 47% needs 11,670 um2 of cells
and macros. That is 11% below our estimate, and the outline rule at RTL freeze has to
keep this height (*eysturoy-evs design review*, DR-12).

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
   * - backlog accesses per macro
     - 3.0 / 4 = 0.75 issues per type, at most one write and one refill per event,
       over two macros
     - at most 0.75 per cycle
   * - miss path
     - one counts read per event on a single read port
     - 1 per cycle
   * - miss path on one macro
     - each event reads and writes its single-port backlog macro
     - 0.5 per cycle
   * - idle latency
     - pipeline above
     - 5 (limit 6)
   * - refill
     - pipeline above, without contention
     - at most 6, inside ``L`` = 8
   * - drain
     - at most 8 events x 8 cycles, then a swap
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
With flows drawn at random the rate falls well below the bar, and the specification
states no rate for such traffic. The miss path reaches one event per cycle only when
successive miss events use different backlog macros.

A refill takes at most 6 cycles after its pop, so 2 cycles of the 8-cycle mask are left
for contention. At latencies below 6 a flow with two events of a type can wait for its
refill, which the sustained figure does not cover.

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
     - slot control and arbiters in one 27 x 55 um region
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
(about -62 ps), counted with scan flops, clock gates, uncertainty and derates in
place. At
most 28% of the cells may be SLVT. Hold is checked at SS and FF. The minimum input delay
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
     - mid-height gap, M4, 12.4 um
   * - east
     - feedback ingress 43, four issue ports 4 x 42
     - 211
     - mid-height, M4, 20.3 um
   * - south
     - register port 106, clocks and resets 4, scan 33
     - 143
     - east of the macro column, M5, 13.7 um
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

Floorplan
---------

The core is a 74 x 368 um rectangle. The west edge faces the parser and host-queue block
and the east edge the event processors. The clock, reset, scan and register-port pins
are on the south edge. The layout below runs from north to south, with x measured from
the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - y (um)
     - macro column, x 0 to 16.72
     - logic, x 17.72 to 74
   * - 326 to 368
     - feedback, bank 0
     - backlog control and waiting lists of the even slots
   * - 284 to 326
     - timer, bank 0
     - as above
   * - 242 to 284
     - application, bank 0
     - as above
   * - 200 to 242
     - network, bank 0
     - north head bank (even slots) from 212 to 242
   * - 168 to 200
     - gap with the west ingress pins
     - central band from 156 to 212, across the full width in the gap
   * - 126 to 168
     - network, bank 1
     - south head bank (odd slots) from 126 to 156
   * - 84 to 126
     - application, bank 1
     - backlog control and waiting lists of the odd slots
   * - 42 to 84
     - timer, bank 1
     - as above
   * - 0 to 42
     - feedback, bank 1
     - register block, counters, clock and reset entry

The backlog macros are flush with the west edge and flipped so that their pins face
east. The north macros are placed MY and the south macros R180, which puts their
read-data pins at the end nearer the central band. The network macros, which see the
highest event rate, sit next to the band. Each macro has a 1 um halo.

The central band holds the ingress skids and lookups, slot control, the arbiters, the
miss path, swap sequencing and the last issue stage. We estimate 3,300 flops and 14,000
other cells there, 2,410 um2 with the counts macro, or 3,710 um2 at 65% density. The gap
row gives 32 x 74 = 2,370 um2 and the rest takes 24 um of 55 um wide strip, so the band
is about 56 um tall. The counts macro sits in the band east of x = 18.7 um, so that the
gap's west edge stays free for pins. Slot control and the arbiters fill a region of
about 27 x 55 um in the middle of the band, so no grant-loop wire is longer than about
41 um.

Each head bank holds 2,176 flops, a load mux per head bit and the 16:1 stage, about
1,250 um2, or 30 um of strip height at 70% density. It sits against the central band, so
the select and its return stay near 115 um. The farthest refill return runs from the
capture register of an end macro (its read pins are near y = 335 um) to the far corner
of its head bank at y = 212 um, about 56 + 123 = 179 um in one cycle. Backlog
controllers sit beside their macros, and the waiting lists take the remaining area of
each half.

The east pins (issue and feedback) are at mid-height, next to the band and the final
stage. The west ingress pins use the gap on M4. The south pins stay east of the
macro column.

Spares take at most 2% of the cell area and are grouped in clusters of one scan flop and
five small gates. No core point, including points over the macros, may be farther than
20 um from a spare gate or from a spare scan flop. The worst point is on the west edge
beside a macro. A cluster cell at distance x from the west edge covers it only when the
vertical pitch p satisfies (p/2)^2 + x^2 <= 400 um2. With x = 17.72 um (macro width plus
halo) this gives p <= 18.5 um. We use three columns of clusters:

* beside the macros, with cells in the first sites east of the halo, every 16 um in y,
  the end clusters within 8 um of the north and south edges (worst point
  sqrt(17.72^2 + 8^2) = 19.4 um),
* at x = 40 um and x = 62 um, every 26 um in y (worst point 17.7 um, at the east edge).

That is 54 clusters, about 40 um2 or 0.6% of cell area. A few more scan flops are placed
next to the register block for the B-step flag, and the clusters beside the macros
supply the flops that the B-step needs at each backlog arbiter. In the A-step the spare
flops already hang on the clock tree.

Signals route on M1 to M7, and M8 and M9 carry power only. Power reaches the cells
through M1 and M2 rails on every row, M5 straps 0.12 um wide every 10.8 um per net over
the cells and every 2.16 um per net over the macros (where they reach the macros' M4
pins), M8 straps 1 um wide every 10.8 um per net, and M9 straps 1 um wide every 10.8 um
per net. The M9 straps are the block's supply pins, where the chip's grid connects.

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
crossing paths no credit for a common path. Every crossing is register to register. The
scheduler reads only the ``clk`` copies of the configuration beside slot control, and
the register block reads the counters and status through a ``ctl_clk`` register.

The RTL instantiates its clock gates through ``evs_clock_gate`` (an ICG cell with its
test enable on ``scan_en``). They gate the head registers (one gate per slot and
type), the skid entries, the counters and the configuration registers. The tree builder
keeps instantiated gates.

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
B-step adds, moves and resizes no instance, and the clock tree is not touched.

1. Refill first. While no more than two events wait in a type's skid, a pending refill
   read of that type gets its macro before an enqueue write.
2. Stall flag. A sticky bit in ``STATUS[31]`` records that some enqueue stalled on a
   full flow, and a read of ``STATUS`` clears it.

The A-step has the signals that both changes use. Each ingress has the write grant with
its retry path, the skid fill level and the full-flow stall of its type. Two hooks are
built in as well. Every backlog arbiter has an input that puts refills first, and
``STATUS[31]`` has a path into the read data. Both are held low by tie cells marked to
be kept, so synthesis does not remove the logic behind them, and the B-step connects
them to spare cells instead.

For change 1, spare gates next to each skid decode a fill level of two or fewer, and a
spare flop next to each backlog arbiter registers the result. The register gives the
wire from the central band to the end macros (up to about 190 um, driven by spare cells)
a whole cycle. The patched RTL has the same register.

For change 2, the flag is a spare flop on ``clk`` next to the register block, and a set
has priority over a clear. It is cleared by a single-cycle ``clk`` pulse on the first
``clk`` edge after the register block has captured a ``STATUS`` read. A stall in any
cycle is then either part of the value read or still set afterwards. The strobe of a
``STATUS`` read is a named net with a kept buffer, so that the B-step can find it.

Equivalence is proved between the B-step netlist and the patched RTL. The B-step has a
sign-off configuration of its own with the same limits, and its base layers must show
an empty XOR against the A-step.

Verification
------------

Before the swap, miss and backlog RTL is written, the storage protocol is checked in two
small Murphi models. The message model covers ingress, slot control, the backlog and
swap control. The pipeline model follows one slot, two flows and one type cycle by
cycle, with the stalls and bypasses stated here. A counterexample becomes a bench test.
The top-level testbench checks itself against this specification and the interface
specification, and its author is not the author of the RTL. It prints ``FIGURE
sustained_rate``, ``FIGURE idle_issue_cycles`` and ``FIGURE peak_issues``. The review of
this plan, with the run that covers each finding, is kept in *eysturoy-evs design
review*.

References
----------

* *Towards a High-Speed Programmable Hardware Architecture for the Network Transport
  Layer*, sections 4.1 (Next Event Selection) and 4.2 (Queue Swapping, with 4.2.1
  Replacement Policies and 4.2.2 Temporary Holding Area).
* *Interface of eysturoy-evs*, sections "Normal operation", "Registers", "Resets" and
  "Where requests meet".
