Slot count from the first synthesis
===================================

The plan sets ``SLOTS`` at 32 and allows any even value from 24 to 40 after a trial
synthesis, choosing the one that comes nearest 50,000 placed cells. We synthesized the
RTL of commit 4e91f55 at 32, 28 and 24 slots with the project's synthesis script
(``make synth``, slow corner, eight threads) and ran the testbench on each
(``signoff run signoff/evs.toml --only design,bench``).

======  ===========  =====  ==========  ============  ==========  ==================
SLOTS   std. cells   flops  area um2    synth. slack  sustained   placed cells
                                        (ideal) ps    rate
======  ===========  =====  ==========  ============  ==========  ==================
32      50,759       12,300 13,178.6    -77           3.56        63,993 (routed)
28      50,080       12,260 not kept    not kept      3.50        not placed
24      46,430       11,490 12,585.1    -188          3.00        not placed
======  ===========  =====  ==========  ============  ==========  ==================

Area includes the nine macros (5,852 um2). Placed cells are the sign-off command's
``placed_cells`` on the routed layout of run 11 (taps and fill not counted).

The size hardly follows the slot count. The head banks and slot control shrink with
fewer slots, but each slot then serves more flows, so the waiting lists grow (15 tags a
slot at 32, 18 at 28, 21 at 24) and the divide by a slot count that is not a power of
two adds logic at the pins. From 32 to 28 slots the design loses 679 cells (1.3%).

At 24 slots the placed design would be the nearest to 50,000 cells, but two things rule
it out. The 5:1 outline at 47% starting utilization would be about 383 um tall, below
the 384.3 um that the macro column and its pin gap need (*eysturoy-evs specification*,
section "Floorplan"), and the sustained rate of 3.00 sits exactly on the
specification's limit, with nothing to spare.

By the count alone 28 slots come nearest, 679 cells (1.3%) below 32. We kept 32 and
froze the RTL there, for three reasons. The difference is smaller than what placement
adds and varies between layout runs (about 13,000 cells at 32 slots, from the clock
tree, hold buffers on the macro inputs, repair buffers and spares). At 32 every slot
serves exactly 16 flows and the slot and tag are bit fields of the flow, while at 28
slots eight slots serve 19 flows and twenty serve 18, and a divide by 28 sits behind
every ingress pin. And 32 slots keep the sustained rate at the four-issue cap of the
plan (3.56 measured, 4.00 in the reference model), where 28 would cap it at 3.50.
The placed count stays well above 50,000 at every allowed slot count, and that miss is
listed in ``signoff/pending``.
