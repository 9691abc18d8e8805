Interface of eysturoy-evs
=========================

The block takes events of four types at four ingress ports and issues them at four
issue ports, one port of each kind per type. Everything here is seen at the pins and
through the register port, and is enough to build a checking testbench. Cycle numbers
count rising edges of ``clk`` unless a line says ``ctl_clk``. A transfer "at edge n"
means that valid and ready were both high when edge n sampled them.

Types are numbered in one order everywhere: 0 network (``net_``), 1 application
(``app_``), 2 timer (``tmr_``), 3 processor feedback (``fbk_``). ``SLOTS`` is the slot
count of the build (read from the ``ID`` register). A flow ``f`` (0 to 511) lives in
slot ``f mod SLOTS``.

Ports
-----

All data ports are synchronous to ``clk`` except the register port, which is
synchronous to ``ctl_clk``.

================================  ===  ======  =======================================
port                              dir  width   meaning
================================  ===  ======  =======================================
``clk``                           in   1       scheduler clock, 800 MHz
``ctl_clk``                       in   1       register clock, 400 MHz, divided from
                                               the same source, rising edges aligned
                                               with ``clk``
``rst_n``                         in   1       ``clk`` domain reset, asynchronous,
                                               active low
``ctl_rst_n``                     in   1       ``ctl_clk`` domain reset, asynchronous,
                                               active low
``<t>_in_valid``                  in   1       event offered, ``<t>`` is ``net``,
                                               ``app``, ``tmr`` or ``fbk``
``<t>_in_ready``                  out  1       event taken when valid is also high
``<t>_in_flow``                   in   9       flow of the event
``<t>_in_field``                  in   32      event field, carried unchanged
``<t>_out_valid``                 out  1       one event issued this cycle
``<t>_out_flow``                  out  9       flow of the issued event
``<t>_out_field``                 out  32      field of the issued event
``s_axil_*``                      \-   \-      AXI4-Lite slave, 12-bit address,
                                               32-bit data
``scan_en``                       in   1       scan shift enable, held low in
                                               functional operation
``scan_in``                       in   16      scan chain inputs
``scan_out``                      out  16      scan chain outputs, low in the RTL
================================  ===  ======  =======================================

The issue ports have no ready. The event processors take one event of each type in
every cycle. ``<t>_out_flow`` and ``<t>_out_field`` are only meaningful while
``<t>_out_valid`` is high.

Every input is registered at the port and every output comes straight from a
register.

Normal operation
----------------

Ingress
~~~~~~~

Each ingress port has a four-entry skid buffer. ``<t>_in_ready`` is high when the skid
has a free entry, the port is enabled in ``CTRL``, and the ``clk`` domain is out of
reset and has finished its sweep. Ready does not depend on valid in the same cycle.
Events of one port leave its skid in arrival order. Only the oldest event of a skid
can move on, so an event that has to wait holds back every later event of its port.

The scheduler holds at most two events of each flow and type (the skid and the
events already issued do not count). When the oldest event of a port belongs to a
flow that already holds two events of that type, it waits in the skid until one of
them issues. This is a full-flow stall. ``STALL`` of its type counts each cycle from
the lookup that finds the flow full (for a flow that is not resident, from the cycle in
which the miss path marks the event full) up to the grant that relieves it, 3 cycles
before that issue is seen.

Issue
~~~~~

In each cycle the block issues at most one event per type, so at most four events.
The following hold at every cycle:

1. No two issue ports carry the same flow in one cycle.
2. Events of one flow and type issue in the order in which they were accepted.
   Events of different flows, or of different types of one flow, have no fixed
   order between them.
3. Every accepted event issues exactly once, with the flow and field that it was
   accepted with, as long as the issue side keeps running. With ``WAIT_LIMIT`` 0, a
   waiting flow that is not full waits for as long as the resident flow of its slot
   stays busy (see Drain).
4. Slot mask. When an event of type ``t`` issues from slot ``s`` at edge n (valid
   seen high at edge n), no event of any flow of slot ``s`` issues at edges n+1 to
   n+L-1, where L is the latency of type ``t`` in ``LATENCY`` (a value of 0 or 1
   acts as 1, so then there is no mask). A latency written while traffic runs
   applies to grants made from 4 ``clk`` cycles after the edge at which the write's
   ``bvalid`` rises; a mask already running keeps its old length.
5. Fairness. Among the slots that offer a type, grants rotate round robin, so a
   slot with an event waiting is granted within ``SLOTS`` grants of its type. Within
   a slot, the types with events waiting take turns.

Rates and latencies
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - peak issue rate
     - 4 events per cycle
   * - sustained rate, every slot busy with its resident flow, each port offering an
       event in every cycle to the resident flows in rotating order (port t to flows
       t x SLOTS/4, t x SLOTS/4 + 1 and so on, modulo SLOTS), latency 8 on every type
     - at least 0.75 x min(SLOTS/8, 4) per cycle (3.0 at 32 slots)
   * - ingress to issue, idle resident flow, idle block
     - at most 6 cycles from the transfer edge to the edge at which ``<t>_out_valid``
       is seen (5 by design)
   * - first event of a flow that is not resident, into its empty slot or by a swap
       with the idle resident flow of its slot, idle block
     - 17 cycles from the transfer edge to the edge at which ``<t>_out_valid`` is
       seen, by design, on every slot and type
   * - events of non-resident flows (miss path)
     - at most one per cycle over all four ports, with one event of each port in the
       miss path at a time
   * - full-flow stall behind a resident flow that never goes idle (drain)
     - ends within 256 cycles, latency 8, when the full flow is the only waiting flow
       of its slot and other slots are quiet. Each waiting flow that left the slot
       earlier takes its turn first, at up to 256 cycles each

A flow is resident when it holds its slot. After reset every slot is empty. The
first event of a flow that is not resident goes through the miss path and the flow is
then brought into its slot when the slot is empty or its resident flow is idle. A
resident flow stays until another flow of its slot has events waiting and it becomes
idle (no events held, none in the processors' latency window). The first event of a
flow therefore takes longer than the idle figure above. The idle figure applies to a
flow that is already resident and holds nothing.

Drain
~~~~~

A resident flow that keeps receiving events never becomes idle. A slot is therefore
drained when a waiting flow of that slot stalls a port because it is full, or when
the slot's wait age exceeds ``WAIT_LIMIT`` cycles (a limit of 0 turns the age rule
off). A slot's wait age counts the cycles for which the slot has had waiting flows
since it last had none or last took a flow in. The age stops at 0xFFFF, and an age of
0xFFFF exceeds every limit, so a limit of 0xFFFF drains the slot after 65,535 cycles
rather than 65,536. While a slot drains, events for its
resident flow are not taken from the skids, so they stall their ports, the resident
flow issues what it holds and then leaves the slot, and the waiting flow that left
the slot earliest comes in. The events that were held back for the old flow then
take the miss path.

Port enables
~~~~~~~~~~~~

A port that is disabled in ``CTRL`` holds its ready low. Events already accepted from
it, in the skid or beyond, still issue. Disabling a port never blocks issue.

Registers
---------

The register port is an AXI4-Lite slave on ``ctl_clk``. It takes one write (address
and data together) and one read at a time. A write is accepted when ``awvalid`` and
``wvalid`` are both high, and both ready signals rise together for that one cycle.
Responses are always OKAY (``bresp`` and ``rresp`` are 0). Addresses are byte
addresses of 32-bit registers, and the low two address bits are ignored. An address
not in the table reads 0 and ignores writes. ``wstrb`` selects the bytes written.

========  ==============  ======  ===========  ==========================================
offset    name            access  reset        fields
========  ==============  ======  ===========  ==========================================
0x000     ``ID``          RO      0x4556_01xx  [31:16] 0x4556, [15:8] revision 1,
                                               [7:0] ``SLOTS``
0x004     ``CTRL``        RW      0x0000_000F  [3:0] port enables, bit t for type t.
                                               [8] counter clear: writing 1 clears
                                               every counter, reads 0
0x008     ``LATENCY``     RW      0x0000_8888  [3:0] network, [7:4] application,
                                               [11:8] timer, [15:12] feedback, in
                                               ``clk`` cycles
0x00C     ``WAIT_LIMIT``  RW      0x0000_0100  [15:0] drain age limit in ``clk``
                                               cycles, 0 turns the age rule off
0x010     ``STATUS``      RO      see text     [5:0] resident slots, [6] sweep running,
                                               [25:16] waiting flows (pending, not
                                               resident), [31] reserved, see text
0x014     ``MAX_WAIT``    RO      0            [15:0] largest wait age of any slot
                                               (see Drain), saturating at 0xFFFF,
                                               up to 3 cycles old
0x020+4t  ``ACCEPTED``    RO      0            events taken at port t
0x030+4t  ``ISSUED``      RO      0            events issued at port t
0x040+4t  ``STALL``       RO      0            cycles of full-flow stall at port t
0x050     ``SWAPS``       RO      0            flows brought into a slot (fills and
                                               swaps)
0x054     ``REFILLS``     RO      0            heads refilled from the backlog
0x058     ``MISSES``      RO      0            events taken by the miss path
========  ==============  ======  ===========  ==========================================

Bits outside the fields listed read 0 and ignore writes. ``STATUS[31]`` is reserved in
the A-step and reads 0. In the B-step it is a sticky full-flow stall flag. It is set at
every edge at which a ``STALL`` counter counts a stall cycle, and a read of
``STATUS`` clears it at the edge at which ``rvalid`` rises with that read's data (a
``ctl_clk`` edge, and so also a ``clk`` edge). The read returns the flag as it stood
before that edge. A set at that same edge wins over the clear, so the flag stays set
for the next read. Every stall is thus reported by exactly one read, the first read
captured after its set.

The counters are 32 bits, count ``clk`` events, wrap, and are cleared by the ``clk``
domain reset or by ``CTRL[8]``. A write of 1 to ``CTRL[8]`` clears every counter at the
second and third ``clk`` edges after its ``bvalid`` rises, and counts that would land on
those two edges are lost. A counter or ``STATUS`` read returns a value that was current
no more than 4 ``clk`` cycles before ``rvalid`` rises. After traffic has stopped for 16
cycles the counters are exact: ``ACCEPTED`` equals the transfers at the port and
``ISSUED`` the events seen at the issue port since the last clear.

``LATENCY``, ``CTRL[3:0]`` and ``WAIT_LIMIT`` take effect in the scheduler no later
than 4 ``clk`` cycles after the edge at which the write's ``bvalid`` rises, however
long ``bready`` holds the response back.

Resets
------

Both resets are asynchronous at the pins and are taken into their domains through
two-flop synchronizers, so each acts on its domain two or three cycles after the pin
changes, in both directions. The clocks keep running during reset.

``rst_n`` alone
  Clears the scheduler: skids, slots, waiting lists, backlog counts, pipelines and
  counters. Issue ports go low and stay low. When ``rst_n`` is released the scheduler
  sweeps the counts memory for 64 cycles (``STATUS[6]`` is 1 meanwhile) and only then
  raises the ingress ready signals. Events accepted before the reset are lost. The
  registers of ``ctl_clk`` keep their values.

``ctl_rst_n`` alone
  Returns ``CTRL``, ``LATENCY`` and ``WAIT_LIMIT`` to their reset values, which the
  scheduler then uses within 4 ``clk`` cycles. The scheduler keeps running and loses
  no event. A response owed on the register port when the reset starts is dropped.

Register port during reset
  While either domain is in reset, ``awready``, ``wready`` and ``arready`` stay low,
  so no request is accepted. ``bvalid`` and ``rvalid`` are low while ``ctl_clk`` is in
  reset. A request presented in the first ``ctl_clk`` cycle after both domains are out
  of reset is accepted normally. A request presented in the first ``clk`` cycle after
  the sweep ends at an ingress port is accepted normally.

Where requests meet
-------------------

Each case below gives the outcome. Only what the pins show is promised, and the
rules inside are given so that a test can aim at them.

Pop and enqueue on one slot and type
  An event of a resident flow may be looked up in the same cycle as that flow's head
  of the same type is granted. The new event is kept: it is written to position 1 of
  the backlog and refilled from there as the next head, so ``REFILLS`` counts one and
  it issues after the popped one, no earlier than the refill allows, which can be later
  than an event of the flow that arrives one cycle after the grant.

Swap and enqueue
  A swap starts only in a cycle in which no event is written to its slot. From then
  on, new events for that slot wait in their skids until the incoming flow is
  resident. No event of the leaving flow or of the incoming flow is lost.

Refill and write on one backlog row
  A refill read and an enqueue write to the same row are ordered so that the refill
  returns the event written before it. An enqueue to a slot and type with a refill
  pending waits until the refill read of that slot and type has been granted its
  macro, not until the refill returns. With no other traffic on its type, an event in
  a full-flow stall therefore moves on at the edge at which the issue that relieves
  it is seen at the issue port. In the A-step an enqueue write wins the memory over a refill
  read on different rows.

Miss path and swap
  A flow whose events are still in the miss path is not brought into a slot until
  they are written. A swap waits for it. An event enters the miss path only in the
  cycle of its lookup. One that cannot enter then stays at the head of its skid and is
  looked up again in the next cycle, so an event that waited while its flow was brought
  in is taken as an event of the resident flow and keeps its order.

Swap read on a busy macro
  A swap or fill reads the arriving flow's row in each type's backlog macro. Such a
  read that has waited 8 cycles for its macro goes ahead of enqueue writes, refill
  reads and miss-path reads (only a miss-path write still goes first), and no new
  miss-path event for that macro enters until it is served. Traffic of other slots
  therefore cannot hold a swap for ever. The first event of a flow that comes into an
  empty slot or one with an idle resident flow issues within 64 cycles of its
  transfer when no other slot is taking a flow in, however busy the macros are.

AXI read and write of one register
  A read and a write of one register accepted in the same ``ctl_clk`` cycle: the read
  returns the value before the write. Otherwise they take effect in the order
  accepted.

Register write while traffic runs
  See the effect delays above. Disabling a port while its valid is high ends
  transfers at that port within 4 ``clk`` cycles of the edge at which the write's
  ``bvalid`` rises. A transfer already made is kept.

Two resets at once, or a reset of one domain during a register access, follow the
rules of the reset section.
