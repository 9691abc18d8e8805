B-step: the metal-only change of run 18
=======================================

The B-step is made by ``make bstep`` (``flow/bstep.tcl``) on the routed A-step of
run 18. It connects spare cells and the hook nets, and changes no instance. Its RTL
is ``eco/rtl.patch`` on the frozen A-step RTL.

The first attempt ran on the A-step of run 17 and missed setup by 34.9 ps at the slow
corner, on the paths from the application skid's new select into the skid's count and
ready. Those paths run through the arbiters' refill-first input, which the A-step ties
low, and the timer had taken them as constants in every A-step session, so no repair
had seen them (DR-37). The A-step flow now times the hooks' loads as unknown in both
modes and keeps each hook as one tie and one net. Run 18 is the A-step built that way,
and the same change on it meets every scene with the A-step's own margins.

Spares and routing
------------------

The change takes 22 spares (``doc/spares_b.txt`` lists each with its net, change and
distance, and what stays free in every cluster):

* refill first: an AO21 and a scan flop beside each of the four skids, 7 to 18 um from
  the point they serve. The select drives its two arbiters directly.
* stall flag: two of the four flops beside the register block, an AND2, a NAND3, two
  inverters, two OA21 and one OR2 repeater, from clusters 33 to 37.
* hold: five spare buffers and OR2 gates in series on ``status_pending``'s inverted
  output, which crosses from ``ctl_clk`` to ``clk`` with 75 ps of uncertainty and
  missed hold by 51 ps before them.

The six new flops join the scan chains, each into a different chain of 770 flops,
which then has 771. 62 nets were routed again. The detailed router also moved the wires
of 2 nets outside the change (``_026449_`` and ``_045815_``) to make room, and left no
DRC marker.

Timing, extracted, in ps:

=========================  ========  ========
scene                      before    after
=========================  ========  ========
slow setup WNS             37.0      37.0
slow hold WNS              42.7      42.7
fast setup WNS             361.3     361.4
fast hold WNS              9.8       9.8
shift slow setup WNS       4746.2    4746.1
shift fast hold WNS        13.4      13.4
=========================  ========  ========

The new paths have at least 67.6 ps of setup and 18.8 ps of hold in every scene.

Checks
------

``make xor`` compares the two steps' GDS on every layer of the kit's layer map. Every
layer below M1 is equal, fill included, and so is M1. The metal that changed is, as
XOR area in um2: M2 2.6, M3 10.5, M4 9.1, M5 14.6, M6 6.0, M7 11.9, and under 0.3 on
each via layer V1 to V6. ``make xor-selftest`` fails the XOR on the A-step's GDS with
one flop moved by one site, as it must (12 layers below M1 differ).

``make bstep-equiv`` proves the B-step netlist equal to the patched RTL (EQUIVALENT,
exit 0), with the six new registers paired with their spare flops. With one of the
change's AND2 gates made an OR2 it reports NOT-EQUIVALENT.

``make checks-b`` passes on the B-step layout: 16 chains of 770 or 771 flops (12,331),
shift through every chain, spare reach 18.9 um for gates and 19.6 um for flops over the
614 gates and 124 flops still free, clock skew 51.4 ps, and the four-state reset check
on the patched RTL and the B-step netlist.

Sign-off
--------

The first ``signoff run signoff/evs_b.toml`` on this layout ran before the B-step bench
existed and ended SIGNOFF FAIL with 22 checks passed. Every layout check passed, and
the checks that run the bench failed, because the A-step bench expects ``STATUS[31]``
to read 0: ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``power`` and ``ir``
(which take the workload's activity), ``goals`` and ``record``.

With the bench patch (``eco/tb.patch``) the same layout ended SIGNOFF PASS. ``make
signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 9aaa36f rebuilt both
steps, with the same netlists, and recorded the same figures for both, and ``signoff
run --release`` passed on both at commit 59562b0. From the clean checkout::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS evs_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=========================  ==========  ==========
figure                     A-step      B-step
=========================  ==========  ==========
setup slack, SS ``func``   +92.2 ps    +82.2 ps
hold slack, FF             +9.5 ps     +9.5 ps
drop VDD / VSS             1.25/0.83%  1.25/0.83%
power                      66.3 mW     66.3 mW
synthesized cells          51,017      51,154
routed nets changed        \-          74
``refill_wait_cycles``     8           8 (at most 8)
mutants caught             28/30       28/30
control mutants caught     15/20       16/20
=========================  ==========  ==========

The sign-off's setup slack is 10 ps lower than the A-step's. Its worst path now ends
at a select register, the spare flop that takes ``count > 2`` of the timer skid's
next count. ``frozen`` counts 74 nets and 9 removed cells. Of the nets, 22 are new nets
of the change, 43 existing nets have new wiring (the spares' tie nets, the reconnected
loads and the 2 nets that the router moved), and 9 are the hook ties' nets, which are
gone. The 9 cells are the hook tie cells. They stay placed, so placement and base
layers read 0 changes, but their outputs are now open. The synthesized count is that
of the patched RTL.

Burst workload
--------------

The refill goal did not show the B-step's change. ``refill_wait_cycles`` read 8 on
both steps at one event in every second cycle and 16 on both at one per cycle. A
position-1 write needs a head that its flow holds back, and with network traffic
alone a flow holds its head only inside its 8-cycle mask, after a pop that left a
refill. So every writer has had its own refill served shortly before its write, and
a flow whose refill still waits blocks the skid with its next event, which frees the
macro. A steady line rate keeps the skid at three, where both steps let the writes
go first.

We first ran bursts of 16 network events at one per cycle and 16 idle cycles into the
even slots, network traffic only. With 16 flows every event found its flow empty,
because each flow is granted twice in 16 idle cycles, so the macro saw neither a write
nor a refill. With two to four flows the flows filled, the port stalled (ready low in
260 of 832 cycles with four flows) and both steps read 8.

The bench patch now has a workload in which the heads are held by other types. In
every 48 cycles the network port sends 16 events at one per cycle and idles for 32.
Six flows hold their first network event behind an application event of latency 15
and a timer event, so their second events are position-1 writes in six cycles in a
row. Flows 0 and 2 hold two network events behind a feedback event of latency 12 and
pop the first as those writes begin. The bench checks that aim in every judged period,
that ready never drops, and that no refill keeps its flow beyond the 8-cycle window.
On the A-step the two refills wait for the writes to end. On the B-step the skid holds
one event during the burst and each refill that goes first adds one, so both refills
pass before the skid reaches three. A variant with three popping flows and five
writers, run once and not kept, read 9 cycles on the B-step, since the third refill
meets a skid of three.

The B-step ran in ``build/bstep`` after ``make bstep-sources``, and the A-step in a
copy of ``rtl/`` and ``tb/`` with only ``eco/tb.patch`` applied, both with ``+test=popenq``
in the simulator. On the A-step::

    refill bursts, 16 events then 32 idle cycles: 208 refills judged, longest wait 11 cycles, ready low in 0 cycles
    FIGURE refill_wait_burst_cycles 11
    ERROR at edge 9167: refill bursts: a refill kept its flow 11 cycles after the pop, bound 8

``signoff run signoff/evs_b.toml --only lock,design,bench --out build/so-b -j 4`` on the
B-step::

    PASS  bench        16 of 16 items passed, 87 s
    figures: ... bench_refill_wait_cycles=8 bench_refill_wait_line_rate_cycles=16 bench_refill_wait_burst_cycles=8

=====================================  ==========  ==========
figure                                 A-step RTL  B-step RTL
=====================================  ==========  ==========
``refill_wait_cycles``                 8           8
``refill_wait_line_rate_cycles``       16          16
``refill_wait_burst_cycles``           11          8
=====================================  ==========  ==========

``signoff/evs_b.toml`` takes ``bench_refill_wait_burst_cycles`` as a second goal of at
most 8 cycles. The full B-step sign-off with its ``goals`` check, gate simulation,
coverage and mutants has not been run with the new case.

Release 1.1
-----------

Release 1.1 made the same change on run 26, the A-step with the clock gates of DR-38
to DR-42 and the shallower clock tree (`release-1.1.rst`_). Its first layout passed
sign-off but failed ``make checks-b`` on the reach of the free spare flops (21.8 um),
and the change now leaves every cluster one free flop where it can. The second layout
uses 21 spares and routes 62 nets again, with no router violation. In the clean
checkout of commit 65a550d, updated to commit d91a366 for the spare choice, it ended
SIGNOFF PASS, and ``signoff run --release`` passed at commit 58907b9 (30 passed, record
26 of 26)::

    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    SIGNOFF PASS evs_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

=========================  ==========  ==========  ===========
figure                     A-step      B-step      B-step, 1.0
=========================  ==========  ==========  ===========
setup slack, SS ``func``   +32.0 ps    +25.7 ps    +82.2 ps
hold slack, FF             +9.8 ps     +9.8 ps     +9.5 ps
drop VDD / VSS             0.76/0.72%  0.76/0.72%  1.25/0.83%
power                      53.2 mW     53.2 mW     66.3 mW
synthesized cells          50,529      50,543      51,154
placed cells               57,569      57,569      61,818
``refill_wait_cycles``     \-          8           8
burst refill wait          \-          8           \-
mutants caught             27/30       27/30       28/30
control mutants caught     16/20       16/20       16/20
=========================  ==========  ==========  ===========

In the same checkout ``make checks-b`` passed: 16 chains of 770 or 771 flops (12,331),
shift through every chain, spare reach 19.1 um for gates and 19.5 um for flops over the
615 gates and 124 flops still free, clock skew 38.7 ps, and the four-state reset
check. ``make xor`` found every layer below M1 equal and M2 to M7 with V1 to V6
changed, and its self-test found the moved cell. ``make bstep-equiv`` ended
EQUIVALENT, and both read-backs passed with every shape of the abstract inside the
outline.

.. _release-1.1.rst: release-1.1.rst
