Integration notes for eysturoy-evs
==================================

``evs`` is a flat hard macro of 78.624 x 393.120 um in ASAP7. It sits between the
parser and host-queue block on its west edge and the event processors on its east edge,
with the register port, clocks, resets and scan pins on its south edge. It runs on
``clk`` at 800 MHz and ``ctl_clk`` at 400 MHz, takes its supply from straps on M9, and
uses M1 to M7 for its signals. The behaviour at the ports and registers is specified
in *Interface of eysturoy-evs*, and the derivations behind the figures below are in
*eysturoy-evs specification*.

Pins
----

Every signal pin is a rectangle of 0.024 x 0.084 um on the block's edge. The pin list
``doc/pins.txt`` gives each pin's edge, order along the edge, layer and position, and
the supply straps, and is written from the final layout by ``make pins``. The bits of a
bus are not in index order along the edge. The floorplan places every signal pin at
its place in this list, so the signal pins of release 1.1 are those of release 1.0
exactly. Only the supply straps' lines changed, where the M9 straps now end on the
north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - edge
     - ports
     - pins
     - layer
     - span (um)
   * - west
     - network, application and timer ingress
     - 129
     - M4
     - y 173.676 to 193.356
   * - east
     - feedback ingress and the four issue ports
     - 211
     - M4
     - y 156.588 to 236.556
   * - south
     - register port, clocks, resets, ``scan_en`` and 16 scan pairs
     - 143
     - M5
     - x 18.732 to 77.484
   * - north
     - none
     - 0
     -
     -

On the south edge ``clk`` and ``ctl_clk`` are side by side at x = 47.820 and 47.724 um,
and the scan pins go in pairs, chain 0 westmost.

Clocks
------

Both clocks come from the chip's clock controller, which makes ``ctl_clk`` by dividing
the source of ``clk``. At the pins every rising edge of ``ctl_clk`` must fall on a
rising edge of ``clk``. The block times the paths between the two clocks as
synchronous, in a window of 1.25 ns each way, with 75 ps of uncertainty. The skew
between the two clock pins, jitter included, must therefore stay within 75 ps in either
direction. Beyond that, the crossings of the A-step (run 32) have 22.9 ps of slack for
a ``ctl_clk`` edge that arrives late and 62.6 ps for one that arrives early, by the
flow's final reports. There is no other clock, and no clock leaves the block.

The block assumed 38 ps of setup and 8 ps of hold uncertainty on ``clk`` and 75 ps on
``ctl_clk``. The two trees share no cell. Their insertion delay in run 32, from the pin
to the clock pins of the registers and macros, nominal at each corner (``make
checks``), is:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - slow corner
     - fast corner
   * - ``clk``
     - 265 to 317 ps
     - 166 to 197 ps
   * - ``ctl_clk``
     - 330 to 360 ps
     - 181 to 195 ps

With the block's 5% derates the ``clk`` registers are reached 327 to 369 ps after the
pin at the slow corner, 347 ps on average. Release 1.0 reached them at 417 to 468 ps
nominal, 483 to 518 ps with derates.

The port budgets below count from the mean arrival at the block's registers, so the
chip's tree should deliver the neighbours' clock edge at that time.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ctl_rst_n`` the ``ctl_clk`` domain. Both are
active low and asynchronous at the pins, and each is taken into its domain through a
two-flop synchronizer, so it acts two or three cycles of its clock after the pin
changes, in both directions. The pin is sampled, so the clocks must run during reset
and a reset must stay low for at least three cycles of its clock.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n``
     - Clears the scheduler, its skids, slots, waiting lists, pipelines and counters,
       and drops the events it holds. The issue ports go low. After release the block
       clears its counts memory for 64 cycles and raises the ingress ready signals at
       the 67th ``clk`` edge after the pin rises. The registers of ``ctl_clk`` keep
       their values.
   * - ``ctl_rst_n``
     - Returns ``CTRL``, ``LATENCY`` and ``WAIT_LIMIT`` to their reset values, which
       the scheduler takes up within 4 ``clk`` cycles. Traffic continues and no event
       is lost. A register response that is owed is dropped.

While either domain is in reset the register port accepts no request. The timing
constraint of each reset pin is a maximum delay of one period of its clock to the
synchronizer's first stage, with no hold check.

Port budgets
------------

Every input goes into a register beside its pin and every output comes from one. The
constraints give each port a delay outside the block against the mean clock arrival at
the block's registers. In run 32 the port registers are clocked within 17.3 ps of that
mean (sign-off).

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - ports
     - clock
     - outside, max
     - outside, min
   * - ingress inputs (``<t>_in_valid``, ``<t>_in_flow``, ``<t>_in_field``)
     - ``clk``
     - 500 ps
     - 0
   * - ``<t>_in_ready`` and issue outputs
     - ``clk``
     - 560 ps
     - 0
   * - register port inputs and outputs
     - ``ctl_clk``
     - 1,250 ps
     - 0
   * - ``scan_in`` and ``scan_out`` in functional mode
     - ``clk``
     - 500 ps and 560 ps
     - 0
   * - every data and scan port in shift mode
     - its clock
     - 4,000 ps
     - 0

The block was closed with a load of 5 fF on every output (10 fF on the register
port's outputs), with a ``BUFx2_ASAP7_75t_R`` driving each data input and a
``BUFx4_ASAP7_75t_R`` each clock, reset and scan input. That leaves the block 712 ps
from an ingress pin to its register, 652 ps from a register's clock edge to an ingress
or issue output, and 1,175 ps each way on the register port. ``scan_en`` is held low in
functional mode and high in shift mode.

Some register port pins reach nothing. The two low address bits of each channel,
``s_axil_wdata[31:16]`` and ``s_axil_wstrb[3:2]`` drive no register, since no register
has writable bits above bit 15, and ``s_axil_bresp`` and ``s_axil_rresp`` are tied
low. None of them has a timing arc.

Supply
------

The block's supply pins are its M9 straps, which run north to south over the full
height, 1.6 um wide and 6 um apart for each net. There are 13 straps of each net, with
the first VSS strap centred at x = 3.0 um and the first VDD strap at 5.6 um, and the
pin list gives every one. Each strap ends on the north and south edges, where the grid
also draws a pin shape 0.04 um long, so each strap has three lines in the list. The supply pins also carry the shapes of the block's grid on
the layers below, which are not meant for connection.

The chip must feed each rail in rows across the block, 50 um apart, with the VSS rows
halfway between the VDD rows, and every row must connect to every M9 strap of its net.
This is the feed that the block's static drop analysis assumes (*eysturoy-evs
specification*, section "Supply feed"). Between two rows the current runs along the
straps. By the specification's estimate that run costs 1.3 mV of the rail's 14 mV at
50 um, and 5.1 mV with rows 100 um apart. The sign-off analysis of run 32 reads 0.83%
on VDD and 0.77% on VSS with rows 50 um apart. With rows 100 um apart release 1.0 read
1.85% and 1.53% (``make ir-feed``), which was not run again for release 1.1, whose
block draws less. In the workload the block draws about 76 mA at 0.7 V (52.9 mW),
against 95 mA (66.3 mW) in release 1.0.

The drop limit is 2% of the supply on each rail, and the block uses all of it,
measured from its M9 pins. The drop in the chip's grid above those pins adds to it and
belongs to the chip's own budget.

Routing over the block and keep-outs
------------------------------------

The block's signals stay on M1 to M7, and M8 and M9 carry its supply mesh. The abstract
LEF blocks every metal layer over the whole outline, so the chip routes no signal across
the block. It reaches the block's supply from above M9, on the straps, which run the
full height of the block and end exactly on the north and south edges. Every shape of
the abstract, blockages and pins alike, lies inside the 78.624 x 393.120 um outline, so
a neighbour can be placed against any edge. The read-back of the views fails on any
shape outside the outline.

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. In the
A-step (run 32) chains 0 to 3 hold 771 flops and chains 4 to 15 hold 770, 12,324 in
all. The 116 ``ctl_clk`` flops sit at the tail of chain 15, behind the block's one
lockup latch, which is clocked by ``clk``. The kit's scan flop has only an inverted
output, so each flop passes the data inverted and a chain of odd length inverts it.

In shift mode ``scan_en`` is high, both clocks run at 100 MHz with aligned rising
edges, and every clock gate is open. ``scan_out`` is low in functional operation.

Register port
-------------

The register port is an AXI4-Lite slave on ``ctl_clk`` with a 12-bit byte address and
32-bit data, and without the protection signals. It takes one write and one read at a
time and always responds OKAY. The register map and the access rules are given in
*Interface of eysturoy-evs*, section "Registers". The fabric behind the port is
distant, so each direction has 1.25 ns outside the block.

A-step and B-step
-----------------

The B-step is a metal-only change of the A-step. Its layers below M1 are those of the
A-step, and it adds, moves or resizes no instance and keeps the clock tree. It makes
two changes, which are always on.

1. Refill first. While a type's skid holds two events or fewer, a pending refill read
   of that type takes its backlog macro ahead of an enqueue write. In the A-step the
   enqueue write always goes first.
2. Stall flag. ``STATUS[31]`` becomes a sticky flag that is set when an enqueue stalls
   on a full flow, and a read of ``STATUS`` returns and clears it. In the A-step the
   bit reads 0.

No pin changes, and ``make pins`` requires both steps to give the same pin list. The
B-step's new logic loads the ingress skid counts. ``make handoff-check-b`` reads the
B-step's views back against its own flat timing in the same way as the A-step's; the
two steps' models were not compared arc by arc.

The B-step takes its cells from the spare clusters. It uses six spare scan flops, the
four refill selects and the two flops of the stall flag, and gates from the nearest
clusters (each refill select's decode gate beside its flop), and its ECO lists every
spare that it connects (``doc/spares_b.txt``). The six flops join chains of
770 flops, which then hold 771 and invert their data, so the scan patterns of the two
steps differ.

900 MHz grade
-------------

The grade ``evs_f`` drops into the same place as the A-step. It has the same outline,
the same signal pins in the same order and the same supply straps, so ``doc/pins.txt``
serves both, and ``make pins-f`` fails on any difference between the grade's final
layout and that list. Its function is the A-step's, without the B-step's changes.
Only the clocks and the abutting edges' budgets change.

.. list-table::
   :header-rows: 1
   :widths: 42 14 22 22

   * - ports
     - clock
     - outside, max
     - outside, min
   * - ingress inputs (``<t>_in_valid``, ``<t>_in_flow``, ``<t>_in_field``)
     - ``clk``, 1.111 ns
     - 444 ps
     - 0
   * - ``<t>_in_ready`` and issue outputs
     - ``clk``
     - 498 ps
     - 0
   * - register port inputs and outputs
     - ``ctl_clk``, 2.222 ns
     - 1,250 ps
     - 0
   * - ``scan_in`` and ``scan_out`` in functional mode
     - ``clk``
     - 444 ps and 498 ps
     - 0
   * - every data and scan port in shift mode
     - its clock, 10 ns
     - 4,000 ps
     - 0

That leaves the grade 629 ps from an ingress pin to its register, 575 ps from a
register's clock edge to an ingress or issue output, and 897 ps each way on the
register port. The uncertainties, derates, loads and drivers are those of the A-step,
and ``ctl_clk`` must again be divided from the source of ``clk`` with its rising
edges on rising edges of ``clk``.

Its trees, nominal at each corner (``make checks-f`` on run 33f), are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - slow corner
     - fast corner
   * - ``clk``
     - 299 to 339 ps
     - 180 to 207 ps
   * - ``ctl_clk``
     - 315 to 346 ps
     - 177 to 191 ps

``make views GRADE=f`` builds the grade's views in ``build/flow_f/views``, with the
same files as the A-step's, and ``make handoff-check-f`` reads them back. On run 33f
every pin and supply strap agreed with the pin list, every abstract shape lay inside
the outline, and the models' port figures were within 1.0 ps of the flat block's at
the slow corner and 0.6 ps at the fast corner. The models' clock arrivals differ from
the flat block's by the 5% derate, as for the A-step (``clk`` 299 to 339 ps in the slow
model, 284 to 356 ps flat).

The power budget of the grade is 62.0 mW in the workload, with the macro estimates
scaled to 3.375 mW for each 256x64 macro and 2.25 mW for the two-port. Its static drop
is held to 2% per rail with the same supply feed.

2:1 derivative
--------------

``evs_w`` is the A-step for a socket twice as wide as it is tall, a flat hard macro of
247.320 x 124.740 um. The parser and host queues abut its south edge and the event
processors its north edge. Its function, clocks, constraints, port budgets, supply and
routing layers are the A-step's, and only its outline, pins and layout differ, so the
sections above hold for it except where this one says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - edge
     - ports
     - pins
     - layer
     - span (um)
   * - south
     - network, application and timer ingress
     - 129
     - M5
     - x 117.132 to 130.188
   * - north
     - the four issue ports and feedback ingress
     - 211
     - M5
     - x 112.812 to 134.508
   * - west
     - register port, clocks, resets, ``scan_en`` and 16 scan pairs
     - 143
     - M4
     - y 55.548 to 69.180
   * - east
     - none
     - 0
     -
     -

The pin list is ``doc/pins_w.txt``, written from the final layout by ``make
pins-w-list``, and ``make pins-w`` fails on any difference from it. The south pins
stand in the middle channel of the macro row, between the two banks' network macros,
and the ports of each side go in a fixed order on every other track: on the south edge
network, application and timer from west to east, on the north edge the network and
application issue ports, feedback ingress, and the timer and feedback issue ports, and
on the west edge the register port's address and write channels, ``clk``, ``ctl_clk``,
``rst_n`` and ``ctl_rst_n`` at y = 61.884 to 62.172 um, the response and read channels,
and the scan pins. Each bus is in index order along its edge.

Both clocks enter at mid-height on the west edge, and the ``clk`` tree spans the
width. Its trees, nominal at each corner (``make checks-w`` on run 34w), are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - clock
     - slow corner
     - fast corner
   * - ``clk``
     - 233 to 281 ps
     - 141 to 178 ps
   * - ``ctl_clk``
     - 292 to 315 ps
     - 161 to 172 ps

The supply pins are 41 M9 straps of each net, 1.6 um wide and 6 um apart, running
south to north over the full height, with the first VSS strap centred at x = 3.0 um and
the first VDD strap at 5.6 um. The chip feeds each rail in rows across the block, 50 um
apart, VDD at y = 25 and 75 um and VSS at 50 and 100 um, and every row must meet every
strap of its net. That is the feed of the derivative's static drop analysis. Every
abstract shape lies inside the outline, so a neighbour can abut any edge.

The derivative keeps the A-step's ECO hooks (the refill-first select of each of the
eight backlog arbiters and ``STATUS[31]``, each held low by a kept tie cell) and its
spares, so that the
B-step's two changes can reach it by a metal-only change, as they reach the A-step.
The spares are the A-step's 63 clusters and four register-block flops, 824 cells.
Along every macro pin edge a cluster stands every 12 um in y, so the clusters nearest
each backlog arbiter are in its macro's channel, and the four flops for the stall flag
stand by the register block at the west end. A B-step of the derivative would route
its changes on the derivative's own layout. None has been made.

``make views GRADE=w`` builds the derivative's views in ``build/flow_w/views``, with
the same files as the A-step's, and ``make handoff-check-w`` reads them back against
``doc/pins_w.txt``.

Hand-off views
--------------

``make views`` builds the A-step's views in ``build/flow/views`` and ``make views-b``
the B-step's in ``build/flow_b/views``, from each step's final layout.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``evs.odb``, ``evs.def``
     - the final layout
   * - ``evs.gds``
     - the layout merged with the kit's cells; the nine SRAM macros are empty cells,
       since the kit's macros have no drawing
   * - ``evs.lef``
     - the abstract, with the pins and a blockage on every layer
   * - ``evs_slow.lib``, ``evs_typical.lib``, ``evs_fast.lib``
     - timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C
   * - ``evs.v``, ``evs_physical.v``
     - the netlist, and the netlist with taps, fillers and supply connections
   * - ``evs.spef``
     - the parasitics, for every corner, since the kit has one set of extraction
       rules
   * - ``evs_func.sdc``, ``evs_shift.sdc``
     - the constraints of the functional and the shift mode
   * - ``evs_pins.txt``
     - the pin list

Each model is written in a session of its own. Its setup and hold checks already hold
the block's 5% derate on the paths inside, while its clock-to-output arcs and clock
tree delays are nominal and take the chip's derates. The SRAM macros have a typical
view only, so every figure that passes through them is an estimate.

Read-back
---------

``make handoff-check`` reads the views of the slow and the fast corner, each in a fresh
session, with the kit's technology LEF, the block's LEF and its Liberty, as the chip
would. The typical model is not read back. It checks every LEF
pin against the pin list (edge, direction, layer, position and order) and fails on any
difference. It then times the model in a wrapper, and the routed block flat on its
parasitics, both with the clocks, derates, case analysis and loads of the block's SDC,
no uncertainty and zero delay outside every port, and sets the two side by side port by
port. The timing differences are reported and not judged. The resets are timed as
inputs of their clock, as the model gives them.

On the A-step layout of run 32 every pin agreed,
every shape of the abstract lay inside the outline, and the model's figures less the
flat block's were:

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - figure
     - ports
     - largest difference, slow
     - largest difference, fast
   * - input setup
     - 229
     - +1.05 ps (``s_axil_arvalid``)
     - +0.02 ps (``s_axil_arvalid``)
   * - input hold
     - 227
     - 0.00 ps
     - 0.00 ps
   * - output, latest change
     - 225
     - +1.00 ps (``s_axil_rdata[18]``)
     - +0.41 ps (``fbk_in_ready``)
   * - output, earliest change
     - 225
     - -0.71 ps (``scan_out[15]``)
     - -0.25 ps (``s_axil_rdata[24]``)
   * - ``clk`` arrival, earliest and latest
     -
     - +13.26 and -15.83 ps
     - +8.27 and -9.82 ps
   * - ``ctl_clk`` arrival, earliest and latest
     -
     - +16.51 and -18.00 ps
     - +9.07 and -9.77 ps

The B-step's views of row 32b give the same pin list, and the same figures against
its own flat block within 0.1 ps. The two steps' models were not compared arc by arc.

The ports agree within 1.05 ps. The clock arrivals differ by the derate, which the
model's clock tree delays do not carry: at the slow corner the model gives ``clk`` 265
to 317 ps, and the flat block 252 to 332 ps. A chip that balances its tree to the
model's latency should allow for the block's 5% derate. Ports without a figure in
either session are left out: ``scan_en``, which is constant in functional mode, the 22
register port inputs that reach no register and the four tied response bits. The two
resets have no hold figure.
