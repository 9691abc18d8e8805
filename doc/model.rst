Models of the storage protocol
==============================

The storage protocol decides where each event of a flow and type is held (head
register, backlog row, counts macro, miss-path holding area) and who may change it.
The protocol is checked with two small Murphi models, which come before the swap,
miss-path and backlog RTL. The message model follows the messages between ingress, slot
control, the backlog macros and swap control in any order. The pipeline model follows
one slot cycle by cycle, with its tables and only the holds and stalls of the
specification. Both are in ``model/`` and are checked with Rumur.

Running them
------------

``make model`` runs ``make -C model``, which turns each model into C with ``rumur
--threads 2 --pack-state off``, compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs
it under a five-minute limit. The make fails when the verifier reports an error or a
deadlock, does not print "No error found", or runs out of time. Build files and logs go
to ``build/model/``. Rumur is the Debian package ``rumur`` (version 2025.02.02 here).

``make -C model fixes`` checks the checks. It copies a model with one or more switches
turned off, and requires each copy to fail. It also runs the two copies that we found
to pass (``DR2_FIX`` off, ``IDLE_RETEST`` off), and requires them to pass. These runs
take about ten minutes and are not part of ``make model``.

Both models use the same sizes: one slot, two flows of that slot (``SLOTS`` apart, so
they share a backlog bank) and two types. The second type is needed for the drain,
because a full flow that holds up one port can only be starved by a resident flow that
is fed through another port. This is the smallest size at which a lookup, a pop, a
refill, the miss path and a swap can all meet on one slot and type.

We track an event by its place among the events owed for its flow and type. An event
is accepted at the port transfer with the number of events of its flow and type then
owed, and every issue lowers the numbers of the remaining ones by one. A correct issue
therefore always carries 0, and a state needs no issue counter. Idle fields are
undefined (Murphi ``undefine``). Reading one is an error, so a model that uses a stale
head, an empty row position or a departed flow's row fails at once.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - how it is checked
   * - ownership
     - One tag per slot, known alike to slot control and swap control. A resident flow
       keeps no counts lane and no pending bit. For every flow and type, the events
       owed equal those held in one place (skid, slot counts when resident, counts
       macro otherwise), so an event that is lost or held twice fails the count.
   * - data
     - The issued head carries 0. An issued event still found anywhere, or an undefined
       head at issue, is an error. A resident count of 1 or 2 has its head in the head
       register or being refilled, and a count of 2 has its second event in position 1.
   * - order
     - Per flow and type the issued event is always the oldest owed one.
   * - deadlock
     - Rumur's deadlock check in both models. In the pipeline model, a flow that holds
       events must issue one within 40 cycles, against any input sequence, and a swap
       read may be refused its macro in at most 3 cycles in a row. In the message
       model, once a waiting flow is found full, the resident flow of its slot must not
       have one more event accepted before the swap.
   * - messages
     - In the message model every receive asserts that its state expects the message,
       and every send asserts that its channel is empty.

Message model
-------------

``model/evs_messages.m`` has one process per unit and one single-place channel per
message kind, and delivers messages in any order. Slot control handles each message in
one atomic step, which is the single commit point. Backlog accesses of slot control and
ingress are messages, because the order of a write and a refill read on one row is what
we want to see. Swap control reaches the backlog and the counts macro in single steps.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - message
     - from, to
     - meaning
   * - lookup
     - ingress, slot control
     - oldest skid event asks to enqueue
   * - answer (accept, retry, miss)
     - slot control, ingress
     - committed, held (refill, swap, drain, full) or not resident
   * - write, write done
     - slot control, backlog
     - position-1 write of a resident flow
   * - refill, refill data
     - slot control, backlog
     - read of position 1 into the head
   * - miss request, miss answer
     - ingress, swap control
     - event enters the miss path, or waits
   * - swap request, swap answer
     - swap control, slot control
     - slot is idle and is marked swapping, or not
   * - load, load done
     - swap control, slot control
     - counts and heads of the arriving flow

The miss path holds one event at a time and is two steps, read and merge, then write
back. The age rule of the drain is a step that swap control may take at any time while
a flow waits, since the limit is programmable. The end of the processors' latency is a
step that slot control may take at any time.

With two flows a slot has one waiting flow, so a full flow behind other busy waiting
flows (one drain for each) is not covered. The model leaves out the grant round robin
between slots, the cycle timing (the pipeline model has it), the pop hold, and the
counts macro's separate ports. The
``liveness`` property of Rumur ("from every state all owed events can issue") was
tried, but its proof runs at about 10,000 states per second after the search, about
16 minutes here, so the model uses the checks above instead.

Pipeline model
--------------

``model/evs_pipeline.m`` has one rule per ``clk`` cycle. Each cycle reads the
registers of the cycle and updates them at the edge, with the inputs chosen freely for
every cycle: a new event of either flow (or none) at each port, which port the miss
path prefers when both may enter, and which macro another slot of the bank takes. It
follows the pipelines of the specification (section Pipelines) as below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - step
     - in the model
   * - lookup and commit
     - Slot control resolves pops, enqueues, refill returns and swap steps at one edge
       from the state before it. A count-0 enqueue writes the head at that edge, and a
       count-1 enqueue writes position 1 in the cycle in which its macro grants it.
   * - grant and issue
     - The grant pops at the edge, loads the countdown with L - 1 and sets the issue
       stage, which reads the head register in the next cycle.
   * - refill
     - Requested at the pop, read when the macro grants it (after another slot's write,
       an enqueue write and the miss-path write), written into the head one edge later.
   * - miss path
     - Entry with the counts and row read, merge in the holding area, write back of
       row and counts lane. The skid entry leaves at the write back. A full flow is
       found at the merge, writes nothing and stays in its skid.
   * - swap
     - Start only without an enqueue commit, wait for an empty miss path, test idle
       again (drop the swap when busy), read counts and clear the lane at one edge, one
       row read per type, then commit. A row read has the lowest priority until it has
       been refused its macro for 3 cycles, and then goes ahead of every access but the
       miss-path write.
   * - drain
     - Set by a full waiting flow at the merge, or by a wait age of 3 cycles.

The sizes are a latency of 2, a wait limit of 3, a one-entry skid per port, and a swap
read that moves up in its fourth cycle of waiting where the design waits until the
eighth. With 8 the progress bound has to be raised, and the search then passes the
five-minute limit (see Results). The model assumes that other slots take a macro at
most every other cycle, except while this slot's swap reads its rows. Then another slot
may take the macro of the row being read in every cycle, which is the case that the
swap read's age is for. Without the gap at other times, writes of other slots could
take a macro in every cycle and hold a refill of this slot without limit. That is the
A-step order, which the B-step changes, so the gap stays as an assumption.

A skid entry that empties in a cycle can take a new event in that cycle, so one entry
gives the arrival pattern of the four-entry skid. The model shortens the miss path to
three stages and the swap to one step per type. The design asks for all four row reads
at once, each with its own age, so the model's swap waits longer than the design's. It
leaves out the latency of the counts macro, the sweep, resets, the B-step order and the
slot round robin of other slots. Other slots' miss-path events are not modelled, so
neither are the miss-path writes that may still pass an aged swap read, nor the hold
that keeps new miss-path events off its macro (the slot's own miss-path events are held
for the whole swap).

Results
-------

Both runs are from ``make -C model`` (Rumur 2025.02.02, ``cc -O2 -mcx16``, 2
threads) on this machine.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - model
     - result
     - states
     - rules fired
     - run time
   * - messages
     - no error
     - 9,552,524
     - 54,093,748
     - 148 s
   * - pipeline
     - no error
     - 1,255,885
     - 28,516,113
     - 200 s

The first pipeline model had a separate head-write cycle, no other slots and Rumur's
``liveness`` property. Its search took 29 minutes for 11.76 million states, and the
liveness proof that followed ran at about 20 states per second, so we stopped it. We cut
it to the model above, with values counted from the oldest owed event and the progress
bound in place of ``liveness``. With a bound of 24 the cut model failed on a wait of
24 cycles, a drain and a swap with refills delayed by other slots, which is long but
finite. The bound then was 32. The swap read's age lets each row read of a swap wait up
to 3 cycles behind other slots, and a waiting flow then waited more than 36 cycles
behind a fill, a drain and its own swap. The bound is now 40. With the design's age of
8 and a bound of 56 the model also passes, but the search takes 494 s for 3,386,625
states, so ``make model`` runs the age of 4.

Fixes removed
~~~~~~~~~~~~~

Each switch is a constant at the top of its model. ``make -C model fixes`` gave these
results, except for the ``POP_HOLD`` copy, which is not in its list and was run alone
with the same time limit.

.. list-table::
   :header-rows: 1
   :widths: 26 12 44 18

   * - switches off
     - model
     - first failure
     - states, time
   * - ``DR1_FIX``
     - pipeline
     - a counted head is in the head or being refilled
     - 2,442, 0.2 s
   * - ``DR2_FIX`` and ``IDLE_RETEST``
     - pipeline
     - every event held in exactly one place
     - 213,124, 22 s
   * - ``DR3_FIX``
     - pipeline
     - every event held in exactly one place
     - 664, 0.1 s
   * - ``DR4_FIX`` and ``FOREIGN``
     - pipeline
     - a flow holds events and issues none
     - 345,893, 23 s
   * - ``MISS_WAIT``
     - pipeline
     - every event held in exactly one place
     - 543, 0.1 s
   * - ``REFILL_HOLD``
     - pipeline
     - a second event sits in position 1
     - 74,696, 6 s
   * - ``SWAP_AGE``
     - pipeline
     - a swap read waits without limit
     - 1,740, 0.1 s
   * - ``DR3_FIX``
     - messages
     - every event held in exactly one place
     - 1,062, 0.0 s
   * - ``DR4_FIX``
     - messages
     - the resident flow is not fed while a waiting flow is full
     - 395,849, 3.9 s
   * - ``MISS_RECHECK``
     - messages
     - resident flow keeps no counts lane
     - 634, 0.0 s
   * - ``WRITE_ORDER``
     - messages
     - read of an undefined value in the refill read of position 1
     - 2,469, 0.0 s
   * - ``DR2_FIX``
     - pipeline
     - no error (the idle re-test catches the case)
     - 1,304,547, 206 s
   * - ``IDLE_RETEST``
     - pipeline
     - no error (the start rule prevents the case)
     - 1,255,885, 195 s
   * - ``POP_HOLD``
     - pipeline
     - no data error, but a waiting flow waits past the 40-cycle bound
     - 1,403,959, 216 s

The DR-4 copy also drops the other slots' accesses, because with them the search
passed the time limit before the starving flow reached the bound. DR-5 to DR-10 concern
rates, wires, timing, spares and the B-step, which these models do not cover.

With ``FOREIGN_GAP`` off, other slots may take a macro in every cycle at any time, and a
refill can then wait without limit. This is the A-step behaviour that the B-step
changes. With the swap read's age in place, this search had neither failed nor finished
after 600 s (about 3.2 million states), so the case is not shown, and the variant is not
in ``make -C model fixes``.

Decisions the models forced
---------------------------

Items 1 to 4, 7, 9, 10 and 12 to 14 agree with the specification (sections Pipelines,
Slot control commit rules, Swap and drain, and Macro arbitration). Items 5, 6 and 8 are
decisions that the specification does not yet state, and item 11 is a difference
between the plan and the specification.

1. A pop and a position-1 enqueue of the same slot and type at one edge leave refill
   pending, and the refill returns the new event as the next head (DR-1). The enqueue
   uses the count before the pop.
2. A refill read never passes a write to its row. In the pipeline this holds by timing,
   because the position-1 write is granted at its commit and the refill read comes one
   edge after the pop at the earliest. Between units that do not share a clock edge it
   needs a rule, and the message model fails without one (``WRITE_ORDER``).
3. An enqueue waits while a refill of its slot and type waits for its read. After the
   read is granted a position-1 write is safe, because the read has already taken the
   old event. The pipeline model holds enqueues only until the read, as the
   specification does, and passes. Without the hold a refill delayed by one miss-path
   write loses its event to an enqueue write, which wins the macro.
4. The idle re-test of a swap needs an outcome. When it finds the flow busy, the swap is
   dropped and the slot offers again. Our first model only waited. The swapping slot
   does not offer, so the flow could never become idle and the slot deadlocked.
5. Either the start rule of DR-2 or the idle re-test alone is enough in the pipeline
   model. We keep both, because the start rule saves a dropped swap.
6. The miss path must refuse an event of a flow that became resident after its lookup
   answered "not resident". In the RTL the lookup and the miss-path entry use the state
   of one cycle, which gives the same result. Any register between them needs the check
   again (``MISS_RECHECK``).
7. A second miss-path event of a flow waits whatever its type, because the counts lane
   holds all four types and the write back of one event would restore the other types'
   old counts (``MISS_WAIT``).
8. The drain request must act on the resident flow's next lookup. As a message with any
   delay, the resident flow could be fed without limit after the stall, so both models
   treat it as a level that slot control reads.
9. A full flow found by the miss path writes nothing and stays in its skid, so the skid
   entry is released only at the write back.
10. The departing flow's rows are never read again before they are rewritten. Both
    models undefine them at the swap and no read of them occurred.
11. The pop hold of the plan (two cycles after a pop) protects no data at the
    specification's timing. The head is read for issue in the cycle after the grant,
    and a head write from a lookup in that cycle lands at the following edge. The
    specification leaves it out. Without it the model finds no data error, but a
    waiting flow then waited more than 32 cycles behind a drain and a swap, past the
    bound, because the resident flow takes new events sooner after each pop. We did not
    search for the new worst case.
12. The counts read of a swap may clear the lane at the same edge only while the miss
    path is held, which the swap's wait ensures.
13. The wait age of a slot clears only at a swap commit. Our model first cleared it
    whenever a swap began. With the start rule off, a dropped swap then restarted the
    age, and an event that met every swap start kept the waiting flow out past the
    bound.
14. A swap read needs an age. At the lowest priority it can be refused its macro in
    every cycle, because other slots' writes and refills can take a macro in every
    cycle while this slot's swap reads. The slot then stays in its swap, and a port
    whose oldest event is for that slot stops. Each macro now counts the cycles in which
    a swap read waits for it, and from the eighth such cycle the read goes ahead of
    everything but a miss-path write. No new miss-path event enters on that macro
    meanwhile, so only writes already in the miss path can pass it. The count restarts
    at the grant (DR-25, ``SWAP_AGE``). The model checks the rule with an age of 4.

Counterexamples and their resolution
------------------------------------

The runs with a fix removed show the cases of DR-1 to DR-4 and DR-25 as the review
describes them, and each passes again with its fix in place. In the DR-25 run
(``SWAP_AGE`` off) both flows of an empty slot send an event through the miss path, and
the fill of one of them starts. From its first row read on, another slot takes the
network macro in every cycle, so the read is refused past the bound, while later events
of the arriving flow wait at the heads of the network and application ports.

Two counterexamples came up against our first reading of the plan while the pipeline
model was written.

* Swap deadlock at the idle re-test (decision 4), with ``DR2_FIX`` off. The plan did
  not say what a failed re-test does. Resolved by dropping the swap, as the
  specification now states.
* Wait age cleared by a dropped swap (decision 13), with ``DR2_FIX`` off. Resolved by
  clearing the age at the commit only, as the specification states.

Two rules were put into the message model from the start, and removing them gives
these counterexamples.

* Stale miss answer (decision 6), ``MISS_RECHECK`` off. A lookup answers "not
  resident", the fill of that flow commits, and the miss path then writes the event
  into the counts lane of a resident flow, where it is lost. Resolved by the check at
  the miss-path entry, or by lookup and entry in one cycle.
* Refill overtaken by a write (decision 2), ``WRITE_ORDER`` off. A pop from count 2
  follows a position-1 enqueue, and the refill read reaches the row before the write.
  Resolved by the timing of rule 6 of the commit rules.

Tests derived from the models
-----------------------------

**Pop meets a position-1 enqueue (DR-1).** Make a flow resident and idle, then send two
events of that flow on the network port so that the second one's lookup falls in the
cycle of the first one's grant, and repeat with the gap between the two transfers swept
from 0 to 4 cycles. Both events must issue in order with their own fields, and the
second must issue L cycles after the first. Repeat on each type.

**Swap start meets an enqueue (DR-2).** Make flow A resident and idle with flow A +
``SLOTS`` pending (one event sent through the miss path). Send an event of A timed
so that its lookup falls in each cycle from 2 before to 4 after the point at which the
slot becomes a swap candidate. Every event of both flows must issue once, and
``SWAPS`` must count one swap (a dropped swap restarts and is counted when it commits).
Then send an event of A in every cycle in which the slot could start the swap. The
waiting flow must still come in within the drain bound, since its wait age keeps
running through dropped swaps.

**Fill meets a miss-path event of the arriving flow (DR-3).** With an empty slot, send
two events of one flow and type back to back, so that the fill starts while the second
one is in the miss path. Sweep the gap from 0 to 6 cycles, and repeat with the two
events on two types. Both must issue, and a later third and fourth event of the flow
must not stall as full.

**Drain behind a busy resident flow (DR-4).** Keep flow A resident with an
application event every L cycles, and send three network events of flow A + ``SLOTS``.
The third stalls the network port. The stall must end within the bound of the
interface specification, every event must issue once, and A's later events must take
the miss path and issue. Repeat with only one waiting event and ``WAIT_LIMIT`` set to 16.

**Two types of one flow in the miss path.** With the slot held by flow A, send events
of flow A + ``SLOTS`` on the network and timer ports in the same cycle, and again one
cycle apart. The miss path must take them one after the other. After the swap both
must issue, and ``MISSES`` must count 2.

**Refill delayed by a miss-path write.** Give a resident flow two network events so its
count is 2, and arrange for a miss-path write to the same backlog macro (an event of a
non-resident flow of a slot of the same parity) in the cycle after its grant. Send a
third network event of the resident flow right after the grant. All three must issue in
order with their own fields.

**Stale miss answer.** Send an event of a non-resident flow on one port in the same
cycle as the fill of its slot commits for that flow (the fill triggered by an earlier
event of the same flow on another port). Sweep the cycle over the fill. The event must
issue once, and the flow's later events must not stall as full.

**Refill after a position-1 write.** Give a resident flow one event, then send a second
event and let the first be granted one cycle later, so that the pop from count 2 comes
right after the position-1 write. The second event must issue as the next head. Repeat
with the grant in the same cycle as the write and one cycle before it.

**Swap read behind other slots' traffic (DR-25).** Let four even slots hold flows with
two network events each, and feed them in turn on the network port, so that their
position-1 writes and refill reads take the bank-0 network macro in every cycle. Then
bring a new flow into a fifth even slot, empty or with an idle resident flow, by sending
its first event on the application port, and send a second application event of that
flow right behind it. The swap or fill must finish while the network traffic goes on,
``SWAPS`` must count it, and both events must issue, the first within the bound of the
specification (section Macro arbitration). Repeat with the busy traffic on the timer
port, and on bank 1 with odd slots.
