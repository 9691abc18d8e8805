First full sign-off
===================

Run 11 was the first layout to reach GDS: setup +24.2 ps and hold +7.6 ps on
extracted parasitics, no router violation and no DRC marker in the flow's own
check. The full sign-off of that layout passed timing in both modes at all
three corners (setup +34.8 ps, hold +4.6 ps), DRC, LVS, equivalence and the
gate-level runs, and failed on five checks:

.. code-block:: text

   FAIL  structure    fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1], s_axil_wdata[16] and 17 more
   FAIL  crossings    fail other/rst_n: rst_n, ctl_rst_n: matches no crossing that an earlier entry has not taken
                      note: mode shift only shifts scan chains, and was not searched
   FAIL  ir           fail drop/VDD: 3.0731 % (at most 2), 21.5 mV at u_swap.u_counts.u_regfile (4.18, 208.848)
                      fail drop/VSS: 2.28 % (at most 2), 16 mV at u_swap.u_counts.u_regfile (4.18, 208.848)
   FAIL  clocks       fail slew/func/TT: 102.57 ps (at most 60), u_swap.write_mask_q[52]$_SDFFE_PP1P_/CLK; 271 of 12431 pins over
   FAIL  electrical   fail slew/func/SS: 4 pins over; worst rebuffer4298/A 0.3825 ns (at most 0.32), rebuffer4297/A 0.3793 ns (at most 0.32)
   ERROR record       error run: runs/signoff.csv has no row for evs: run once with --record, and commit it
   SIGNOFF FAIL evs (not signed off): 23 passed; failed: structure, crossings, ir, clocks, electrical, record

Each was taken in turn.

**Unread inputs.** The register port ignores the low two address bits, as
the interface specification states, and no register has a writable bit above
15, so write data bits 31 to 16 and byte strobes 3 and 2 go nowhere. These 22
inputs are now listed under an ``[[allow]]`` entry with that reason.

**Reset crossing in scan shift.** The configuration had a second reset entry
for the shift mode, but the sign-off searches no crossings in that mode, so
the entry matched nothing. The reset entry now names the functional mode
alone.

**Static drop at the counts macro.** The supply is fed at the bump rows
that the sign-off configuration states (each rail every 50 um along every M9
strap). The counts macro draws 6.4 mW there, its Liberty power at the
workload's activity plus the 2 mW estimate, on 8.4 by 28 um, and its M4
supply pins had M6 straps every 5.4 um above them and the core grid's M7
alone. The drop elsewhere stayed under 11 mV (1.5%). The flow's own supply
analysis, with the same sources, the sign-off's layer resistances and the
macros' power, read 2.95% at the macro with the cells at a default activity,
and compared macro grids:

=======================================================  ===============
macro grid (at the counts macro, VDD, macros' power)     drop
=======================================================  ===============
M5 every 2.16 um, M6 every 5.4 um (run 11)               2.95%
M5 every 1.08 um                                         2.51%
M6 every 2.7 um                                          1.91%
M7 straps of its own every 2.7 um                        1.85%
M6 and M7 every 2.7 um (run 12)                          1.28%
all three                                                1.15%
M8 and M9 straps 2.0 um wide instead of 1.6              2.73%
=======================================================  ===============

The macro grid now has M6 and M7 straps every 2.7 um, connected up to M8.
Sign-off read 2.23% there in run 12, because the cells around the macro
column draw their workload power (17.6 mW in all, against the 3 mW of the
default activity), which the model above left out. With every instance's
sign-off power, the same model read 1.35% for run 12's grid and 0.88% with
the M8 and M9 straps every 6 um instead of 12. Both layers carry supply
alone, and M9 carries the current up to 25 um along a strap between two bump
rows, so run 13 has the denser mesh, and the sources in the sign-off
configuration follow it onto every strap.

**Clock slew beside the macros.** Each macro clock pin (25 fF) had been hung
on the leaf net of its nearest register, which then drove the load of forty
more registers, and the edge at the 30 registers of each such net slowed to
103 ps at the typical corner. Each macro pin now gets a buffer of its own, of
the leaf buffer's cell, driven from the leaf buffer's input, so the macro is
clocked at the registers' depth of the tree and no leaf net carries a macro.

**Slew after setup repair.** Setup repair on the global routes had left an
INVx1 driving three buffers over a long wire, 382 ps at the slow corner
against the library's 320 ps. The global-route stage now repairs slew once
more after timing repair, with 10% of each limit in hand. Run 12's sign-off
still found ten pins at 323 to 326 ps, all on the buffer tree of scan_en.
That port is held by case analysis in both modes, so the flow's timing saw
its tree as a constant and every design repair after placement passed it by,
while the sign-off's electrical check counts it. Each design repair now runs
with the case analysis on scan_en lifted. With it lifted, the flow's own
extraction read the worst pin of that tree at 258 ps, a quarter below the
sign-off's reading, so the routed ECO stage (``flow/eco.tcl``) repairs slew
and load with 30% of each limit in hand. On run 13 it resized five cells and
added two buffers for slew, its hold step padded 1,220 endpoints that the
layout tool holds too close to failing (752 buffers), and it routed 1,822 nets
again with no violation. No pin of the flow's
extraction is then over 224 ps. The stage repairs setup and hold on
extracted parasitics too, and routes again only the nets whose pins changed
or moved.

**Record.** The run table of the sign-off command (``runs/signoff.csv``) gets
its row from a run with ``--record``, as run 12's and run 13's sign-offs
were.

Run 13's full sign-off passed every check (``SIGNOFF PASS``, 28 passed, the
rest not applicable), with setup +61.7 ps at the slow corner, hold +10.4 ps
at the fast corner and a static drop of 1.25% on VDD and 0.84% on VSS.

=====================================  =========  =========  =========
figure                                 run 11     run 12     run 13
=====================================  =========  =========  =========
flow: setup WNS, extracted (ps)        +24.2      +44.9      +40.9
flow: hold WNS, extracted (ps)         +7.6       +9.9       +10.8
cell area after fill (um2)             9,619      9,552      9,628
sign-off setup slack (ps)              +34.8      +59.1      +61.7
sign-off hold slack (ps)               +4.6       +9.4       +10.4
sign-off VDD drop                      3.07%      2.23%      1.25%
sign-off VSS drop                      2.28%      1.60%      0.84%
sign-off clock slew, typical (ps)      102.6      44.6       42.7
sign-off slew violations               4          10         0
sign-off clock skew (ps)               43.0       33.0       35.0
sign-off port skew (ps)                24.5       12.5       12.9
power, workload (mW)                   66.4       66.3       66.4
failed checks                          5 and      ir,        none
                                       record     electrical
=====================================  =========  =========  =========
