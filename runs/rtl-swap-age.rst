Swap-read aging and the second full layout
==========================================

A second review of the plan found a case that the first layout's RTL could
not leave: other slots' writes and refills keep one backlog macro busy in
every cycle, and a swap read, last in the macro's order, is never served
(*eysturoy-evs design review*, DR-25). The new bench case of the ``swap`` run
showed it on the RTL of commit 154d728. With 15 even slots feeding network
bank 0 for 600 cycles, the arriving flow's network and application events
issued only after the traffic stopped (592 and 590 cycles after their
transfers), and the application port took nothing for 566 cycles:

.. code-block:: text

   fill of slot 8 behind a busy network macro: network event of flow 40 at 21, issued at -1; application event at 31, issued at -1; application port without a transfer from 34 for 566 cycles
   ERROR at edge 28753: fill of slot 8 behind a busy network macro: network event of flow 40 not issued within 64 cycles of its transfer
   ERROR at edge 28753: fill of slot 8 behind a busy network macro: application event of flow 40 not issued within 64 cycles of its transfer
   ERROR at edge 28753: fill of slot 8 behind a busy network macro: application port took no event for 566 cycles

Each backlog controller now counts the cycles in which a swap read waits, and
from the eighth on the read goes ahead of everything but a miss-path write
(commit 074653b). The same case then reads:

.. code-block:: text

   fill of slot 8 behind a busy network macro: network event of flow 40 at 21, issued at 47; application event at 31, issued at 67; application port without a transfer from 34 for 11 cycles

The change added 246 cells to the netlist (51,005 against 50,759), enough for
the floorplan's rule to take one site more. The outline was frozen at RTL
freeze, so the flow now holds it (commit 3c5462c) and checks that the
utilization with the placed taps stays at 47% (46.98%). The same commit's RTL
also has the register ``status_pending``, a hook for the B-step flag.

Run 14 is the whole flow on that netlist with the flow files of run 13,
through GDS. Global routing ended without overflow after its extra
iterations, and detailed routing with no violation.

====================================  ============  ============
figure                                run 13        run 14
====================================  ============  ============
synthesized cells                     50,759        51,005
placed setup WNS, slow (ps)           +77.5 (8)     +48.8
setup WNS after global route (ps)     +72.5 (10)    +23.6
flow's setup WNS, extracted (ps)      +40.9         +36.3
sign-off setup, slow, ``func`` (ps)   +61.7         +46.2
sign-off hold, fast (ps)              +10.4         +10.1
static drop VDD / VSS                 1.25% / 0.84% 1.25% / 0.80%
clock slew, typical (ps)              42.7          39.2
port registers off the mean (ps)      12.9          14.1
placed cells                          64,273        64,422
SLVT share of cells                   0.5%          2.3%
clk skew, slow (``make checks``)      61.7 ps       53.7 ps
====================================  ============  ============

The worst placed path moved from slot control to a 32-bit event counter's
increment (+48.8 ps), a change of synthesis's mapping rather than of the new
logic, whose paths are short. The sign-off's worst setup path runs from a
count register to a grant arbiter's priority register (+46.2 ps).

``signoff run signoff/evs.toml --record`` on this layout, with the bench of
commit 5929c5f, ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 1413 s
   PASS  exceptions   3 of 3 items passed, 2575 s
   SIGNOFF PASS evs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant draw changed with the RTL. Control mutants came to 14 of 20, at the
bar, with two new survivors that no test can catch (a stuck-at-0 on a bit that
is already 0, and the refill-first select, which the A-step ties to
write-first) and one that a bench check of the fill latency would catch. The
bench now judges that latency (commit 6ceb716), and the same command on the
same layout with that bench ended SIGNOFF PASS again, with 15 of 20 control
mutants caught and every other figure unchanged (*Verification of
eysturoy-evs*, section "Coverage and mutants").
