Models of the storage protocol
==============================

The storage protocol decides where each event of a flow and type is held (head
register, backlog row, counts macro, miss-path holding area) and who may change it.
The protocol is checked with two small Murphi models, which come before the swap,
miss-path and backlog RTL. The message model follows the messages between ingress, slot
control, the backlog macros and swap control in any order. The pipeline model follows
one slot cycle by cycle, with its tables and only the holds and stalls of the
specification. It is checked with the A-step macro order and again with the B-step
order. Both models are in ``model/`` and are checked with Rumur.

Running them
------------

``make model`` runs ``make -C model``, which turns each model into C with ``rumur
--threads 2 --pack-state off``, compiles it with ``cc -O2 -mcx16 ... -lpthread`` and runs
it under a five-minute limit. The make fails when the verifier reports an error or a
deadlock, does not print "No error found", or runs out of time. Build files and logs go
to ``build/model/``. Rumur is the Debian package ``rumur`` (version 2025.02.02 here).
The pipeline model runs twice, as written (A-step order) and as the copy
``evs_pipeline-on-REFILL_FIRST`` with the B-step order.

``make -C model fixes`` checks the checks. It copies a model with one or more switches
turned off, and requires each copy to fail. A copy is named after its switches, so
``evs_pipeline-on-REFILL_FIRST-no-REFILL_HOLD`` is the B-step model without the
enqueue hold. It also runs the copies that we found to pass (``DR2_FIX`` off,
``IDLE_RETEST`` off, and in the B-step model ``SKID_THRESHOLD`` off, alone and with
``REFILL_HOLD``), and requires them to pass. These runs take about 10 minutes with
``make -j2`` (four threads) and are not part of ``make model``.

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
     - Per flow and type the issued event is always the oldest owed one. In the
       pipeline model a refill read of an empty position 1 is an error, and so is a
       position-1 write granted while the refill of its slot and type waits for its
       read, so a refill and a write to one row never pass each other.
   * - deadlock
     - Rumur's deadlock check in both models. In the pipeline model, a flow that holds
       events must issue one within 40 cycles, against any input sequence, and a swap
       read or a refill read may be refused its macro in at most 3 cycles in a row. In
       the message model, once a waiting flow is found full, the resident flow of its
       slot must not have one more event accepted before the swap.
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
     - Requested at the pop, read when the macro grants it, and written into the head
       one edge later. The miss-path write and another slot's access go ahead of it,
       and so does an enqueue write in the A-step order.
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
take a macro in every cycle and hold a refill of this slot without limit, which is the
A-step's refill starvation. The B-step order needs less of this assumption (see
below).

A skid entry that empties in a cycle can take a new event in that cycle, so one entry
gives the arrival pattern of the four-entry skid. The model shortens the miss path to
three stages and the swap to one step per type. The design asks for all four row reads
at once, each with its own age, so the model's swap waits longer than the design's. It
leaves out the latency of the counts macro, the sweep, resets and the slot round robin
of other slots. Other slots' miss-path events are not modelled, so neither are the
miss-path writes that may still pass an aged swap read, nor the hold that keeps new
miss-path events off its macro (the slot's own miss-path events are held for the whole
swap).

B-step order
~~~~~~~~~~~~

The switch ``REFILL_FIRST`` gives the B-step order of the specification (section
B-step). A refill read goes ahead of an enqueue write on its macro while the skid of
its type holds two events or fewer, and behind it while the skid holds three or four.
The model's skid has one entry, so the count that the select follows is not in the
model. The select is an input instead, chosen freely in every cycle in which it decides
an outcome, that is, in every cycle in which a refill of this slot waits for its read.
This covers every sequence of selects, including some that a four-entry skid cannot
produce.

With the switch on, another slot's access is either a write or a refill read. Its
refill read keeps the gap, which stands for the round robin in which the design takes
the waiting refills of a bank. Its write comes from the port's oldest event, and this
slot's event in the model's skid is looked up at once, so it stands for the oldest
event. The write therefore cannot come in a cycle in which this slot has an event in
the skid of that type. With the skid at two events or fewer the write goes behind any
refill and may come in every cycle. With three or four it goes ahead of a waiting
refill, and the gap holds for it as in the A-step. A write that goes behind the refills
and finds no event of this slot at its port can only refuse a swap read. In any other
cycle it leads to the same state as no access, so the search skips it there.

The B-step model reaches exactly the 1,255,885 states of the A-step model and passes
every check. For one slot, a write of another slot that loses to this slot's refill
leaves the same state as a cycle without it, and another slot's refill read can do all
that the A-step's access of another slot did. The B-step order therefore reaches no
state that the A-step model does not, and the DR-1 commit rules, the order of a row's
refill and write, the event counts and the progress bounds hold under it. What changes
is the assumption about other slots. The A-step model needs the gap for all their
accesses, the B-step model only for their refill reads and for their writes in cycles
with three or four events in the skid.

Three copies show what the select does (see Fixes removed).

* With the select tied low (``REFILL_SELECT`` off), which is the A-step order under
  the B-step's assumption, writes of other slots hold a refill back in every cycle, and
  the refill's bound fails.
* With the select tied high (``SKID_THRESHOLD`` off), the model passes with the same
  states and rules fired as the B-step model. Ownership, data, order and progress do
  not see the threshold. It bounds the wait of an enqueue write that loses, which the
  one-entry skid cannot show.
* Without the enqueue hold (``REFILL_HOLD`` off) the B-step model fails, and the copy
  with the select tied high passes. The hold is needed because a skid of three
  or four events puts a write first again while a refill waits.

The B-step model leaves out the skid count (the select is free), the order of this
slot's and other slots' events in a four-entry skid, the round robin of the refill
request register (the gap stands for it) and the bound on a losing write. A port that
sends one event per cycle into one macro keeps its skid at three events, and the
specification states that refills then wait as in the A-step until the port pauses
(section B-step). The gap for writes with three or four events in the skid excludes
that case from the model.

Results
-------

The three runs are from one ``make -C model`` (Rumur 2025.02.02, ``cc -O2 -mcx16``, 2
threads) on this machine, while other jobs kept its cores busy. Before the B-step
switch and the refill's bound were added, the pipeline model took 200 s for the same
states and rules fired in an earlier run, and 232 s under load like this one.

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
     - 163 s
   * - pipeline, A-step order
     - no error
     - 1,255,885
     - 28,516,113
     - 230 s
   * - pipeline, B-step order
     - no error
     - 1,255,885
     - 29,714,463
     - 254 s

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

The refill's bound of 3 cycles is the least that the A-step model passes. With 2 it
fails on a refill refused by another slot's access, then by a miss-path write already
under way, then by another slot's access again. No new miss-path event enters a macro
at which a refill waits, and the gap keeps other slots to every other cycle. The bound
adds no state to either search.

Fixes removed
~~~~~~~~~~~~~

Each switch is a constant at the top of its model. ``make -j2 -C model fixes`` gave
these results, two searches at a time, except for the ``POP_HOLD`` copy, which is not in
its list and was run alone with the same time limit. In the model column, B-step is the
pipeline model with ``REFILL_FIRST`` on. The states at the first failure vary from run
to run, because two threads share the search.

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
     - 2,657, 0.3 s
   * - ``DR2_FIX`` and ``IDLE_RETEST``
     - pipeline
     - every event held in exactly one place
     - 316,700, 39 s
   * - ``DR3_FIX``
     - pipeline
     - every event held in exactly one place
     - 1,076, 0.1 s
   * - ``DR4_FIX`` and ``FOREIGN``
     - pipeline
     - a flow holds events and issues none
     - 412,019, 31 s
   * - ``MISS_WAIT``
     - pipeline
     - every event held in exactly one place
     - 502, 0.1 s
   * - ``REFILL_HOLD``
     - pipeline
     - a write to position 1 passes the refill read of its row
     - 50,479, 5 s
   * - ``SWAP_AGE``
     - pipeline
     - a swap read waits without limit
     - 776, 0.1 s
   * - ``FOREIGN_GAP``
     - pipeline
     - a refill read waits without limit
     - 100,560, 11 s
   * - ``DR3_FIX``
     - messages
     - every event held in exactly one place
     - 694, 0.0 s
   * - ``DR4_FIX``
     - messages
     - the resident flow is not fed while a waiting flow is full
     - 385,916, 4.2 s
   * - ``MISS_RECHECK``
     - messages
     - resident flow keeps no counts lane
     - 1,969, 0.0 s
   * - ``WRITE_ORDER``
     - messages
     - read of an undefined value in the refill read of position 1
     - 1,219, 0.0 s
   * - ``REFILL_SELECT``
     - B-step
     - a refill read waits without limit
     - 30,752, 3 s
   * - ``REFILL_HOLD``
     - B-step
     - a write to position 1 passes the refill read of its row
     - 161,980, 20 s
   * - ``FOREIGN_GAP``
     - B-step
     - a refill read waits without limit
     - 84,588, 9 s
   * - ``DR2_FIX``
     - pipeline
     - no error (the idle re-test catches the case)
     - 1,304,547, 232 s
   * - ``IDLE_RETEST``
     - pipeline
     - no error (the start rule prevents the case)
     - 1,255,885, 225 s
   * - ``SKID_THRESHOLD``
     - B-step
     - no error, with the rules fired of the B-step model (29,714,463)
     - 1,255,885, 239 s
   * - ``SKID_THRESHOLD`` and ``REFILL_HOLD``
     - B-step
     - no error (refills always go first, so no write passes one)
     - 1,255,885, 254 s
   * - ``POP_HOLD``
     - pipeline
     - no data error, but a waiting flow waits past the 40-cycle bound
     - 1,410,675, 238 s

The DR-4 copy also drops the other slots' accesses, because with them the search
passed the time limit before the starving flow reached the bound. DR-5 to DR-10 concern
rates, wires, timing, spares and the B-step's hooks, which these models do not cover.
The B-step order is covered by the B-step copy of the pipeline model. Its select is
free in every cycle, so it also covers a select that lags the skid by a cycle (DR-28),
as far as ownership, data, order and progress go.

With ``FOREIGN_GAP`` off, other slots may take a macro in every cycle at any time. In
the A-step model their writes then hold a refill back without limit, which is the
refill starvation that the B-step changes. Before the model had a bound on the refill's
wait, this search had neither failed nor finished after 600 s (about 3.2 million
states), and now the bound fails at once. The B-step model also fails without the gap,
with another slot's refill read in every cycle, which the round robin of the refill
request register rules out in the design.

Decisions the models forced
---------------------------

Items 1 to 4, 7, 9, 10 and 12 to 15 agree with the specification (sections Pipelines,
Slot control commit rules, Swap and drain, Macro arbitration and B-step). Items 5, 6
and 8 are decisions that the specification does not yet state, and item 11 is a
difference between the plan and the specification.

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
15. The B-step order keeps the enqueue hold of item 3. While a refill of the slot and
    type waits for its read, a cycle with three or four events in the skid puts an
    enqueue write first again, and without the hold that write replaces the event in
    position 1 before the read takes it. A select that put refills first in every
    cycle would make the hold redundant in the model, but the specification keeps the
    threshold, which bounds the wait of a write that loses.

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

The B-step copies give two more.

* Refill behind other slots' writes, select tied low (``REFILL_SELECT`` off). Flow 0
  is filled into the empty slot with one network event, while a second network event
  waits at the port. The first grant pops the head, and in the same cycle the
  second event is written to position 1, which raises the refill (DR-1). No event of
  flow 0 is left at the network port, so the port's skid holds two events or fewer,
  and other slots' position-1 writes take the network macro in the next three cycles,
  then another slot's refill read in the fourth. With the select low every write goes
  ahead of the refill, which is refused four times in a row. With the select connected
  the writes wait behind the refill, which is read in the first of those cycles.
* Write ahead of a waiting refill, hold removed (``REFILL_HOLD`` off). Flow 0 is filled
  with two network events, so its count is 2, and its first grant raises a refill.
  Another slot's refill read and then flow 1's miss-path write take the network macro,
  so the refill waits. A third network event of flow 0 arrives with a count of 1, and
  in the next cycle the network skid holds three events, so the select puts writes
  first. Without the hold the event's position-1 write is granted and replaces the
  second event before the refill has read it. With the hold the event waits in its
  skid until the read is granted.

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

**Refill ahead of other slots' writes (B-step).** Give a resident flow of an even slot
two network events. From the cycle of its first grant, send network events of flows
of other even slots that hold one network event each, so that their position-1 writes
meet the refill on the bank-0 network macro while the network skid holds two events or
fewer. The second event must issue ``L`` cycles after the first, as without the writes,
and every written event must issue in order. Repeat with the second event's write in
the cycle of the first grant (DR-1).

**Write behind a waiting refill (B-step).** Let a resident flow hold two network
events and delay its refill read with a miss-path write to the same macro, as in the
test of the refill delayed by a miss-path write. Send a third network event of the
flow right after the grant, with the network skid holding three or four events, so that
writes go first. The third event must wait in its skid until the refill read is
granted, and all three must issue in order with their own fields.
