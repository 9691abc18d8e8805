Supply pins and the drop at the counts macro
============================================

The first estimate of static drop on run 7's placement (default activity,
slow corner, the chip grid feeding every M9 strap) read 2.2% on VDD and 2.0%
on VSS, and warned that most flops drew no current:

.. code-block:: text

   [WARNING PSM-9092] 13125 instances have power and draw no current from VDD: they are unplaced, or their supply pin isn't connected to the net that feeds it. The first is clk_in_reset$_DFF_P_.

The scan swap builds every flop anew, and it ran after the grid's global
connections, so 12,300 scan flops had no supply pins on VDD or VSS. Spares,
the lockup latch and the buffers that repair adds had none either. Sign-off's
grid check would have failed on all of them. The swap now runs before the
power grid, and placement connects the supply pins again after legalization.

With every cell drawing current, the estimate still read 2.2% on VDD (14 mV),
and the map of the drop showed why. Away from the macros no 10 by 40 um area
dropped more than 7 mV (1.1%); the worst point was the counts macro, at twice
that:

.. code-block:: text

   ('u_swap.u_counts.u_regfile', 'M1', 4.18, 208.88, 0.615943)

Its 8.4 um width had only two M5 straps of each net from the core grid, and
so few vias into its M4 pins. A grid of its own for every macro now adds M5
straps every 2.16 um and M6 straps every 5.4 um over the macros, connected
down to M4 and up to M7.

=====================================  =======  ==============  =======
figure (estimate, default activity)    run 7    pins connected  run 8
=====================================  =======  ==============  =======
instances without supply               13,125   0               0
VDD drop, worst                        2.21%    2.23%           1.29%
VSS drop, worst                        2.01%    2.03%           1.01%
=====================================  =======  ==============  =======

These figures rest on the default switching activity and on the macros'
typical-only Liberty power, so they are estimates. Sign-off computes the drop
from the workload's activity with 3 mW for each backlog macro and 2 mW for the
counts macro. Both grids pass the connectivity check, but DRC of the new
macro straps has not been run.
