Power, clock gating, repair and hold buffers of release 1.0
============================================================

Release 1.0 is run 18. Its sign-off power of 66.27 mW in the workload is
40.27 mW from the cells and the macros' Liberty views, and 26 mW from the
specification's macro estimates (3 mW per 256x64 macro, 2 mW for the two-port
regfile). This record splits that figure by group, shows which registers sit
behind a clock gate and how often the others load, and traces the 4,489 repair
buffers of placement and the 3,693 hold buffers to their causes, as input to
the power and area recovery of release 1.1.

Every table below comes from one command, run on run 18's frozen layout and its
sign-off run::

  make breakdown BREAKDOWN_FLOW=<run 18 flow folder> BREAKDOWN_SIGNOFF=<run 18 sign-off folder> \
    BREAKDOWN_NAME='run 18 (release 1.0)'

It writes ``build/breakdown/breakdown.rpt``, the gate and ungated register
listings beside it, and the picture below. It takes about a minute on four
threads, and it runs the same way on a later layout.

Power by group
--------------

The sign-off power check writes the internal, switching and leakage power of
every instance at the typical corner, with the workload's activity
(``test=workload``, 1108 to 4108 ns) and the typical parasitics. We add these
up by the cell classes of ``make cell-classes``. The register clock pins are
the one estimated group. We load the same layout, parasitics, port loads and
activity into a layout session, take each register's power, then stop every
register pin other than CLK (duty kept, no toggles) and take it again. What
is left is the internal power that the clock alone draws. The session gives
the registers 8.588 mW with the full activity, as the sign-off table does, so
the two agree. The switching power of the clock nets, register CLK pins
included, belongs to the clock tree cells that drive them.

====================================  ======  ========  =========  =======  ======
group                                 cells   internal  switching  leakage  total
====================================  ======  ========  =========  =======  ======
clock tree buffers, inverters, gates  1,204   1.283     2.532      0.004    3.820
register clock pins (estimated)       12,326  6.992     0          0        6.992
registers, data and output            12,326  1.074     0.397      0.003    1.474
combinational logic                   38,115  0.965     1.674      0.020    2.659
hold buffers                          3,693   0.271     0.075      0.001    0.347
repair buffers, placement             4,489   0.187     1.642      0.002    1.830
repair buffers, later stages          60      0.001     0.008      0        0.010
scan enable tree                      669     0         0          0        0
port buffers                          438     0.056     0.142      0        0.199
spares                                824     0.126     0          0        0.126
macros, Liberty clock pins            9       21.597    0.051      1.160    22.809
macros, specification estimate        9       \-        \-         \-       26.000
sum of the groups                     \-      \-        \-         \-       66.265
sign-off figure                       \-      \-        \-         \-       66.265
====================================  ======  ========  =========  =======  ======

All figures are in mW, and the groups leave no remainder. Combinational logic
includes the synthesized buffers and the logic that repair rebuilt. The scan
enable tree does not toggle in the workload. Taps and fillers draw nothing.

The macros are 48.8 mW, or 74% of the sign-off figure, and the Liberty clock
pins alone (1.345 pJ per clock edge) are 22.8 mW of it. These charge every
clock pin on every edge, whether the macro is accessed or not, and the
specification's estimates come on top. The two parts overlap, so the figure
overstates the macros by up to the Liberty part, unless the estimates are
meant to leave the clock out.

Of the 17.46 mW of the standard cells, the clock tree and the register clock
pins draw 10.81 mW (62%). The repair buffers of placement draw 1.83 mW, most
of it switching power of the long nets that they drive. Without them the same
wire would be charged to the original drivers, so removing buffers saves less
than their figure.

Leakage at the typical corner is small against dynamic power:

=================  =========  =======
class              leakage    share
=================  =========  =======
SLVT (``_SL``)     0.0145     1.2%
RVT (``_R``)       0.0081     0.7%
LVT (``_L``)       0.0078     0.7%
macros             1.1601     97.4%
=================  =========  =======

Clock gating
------------

Each register's CLK is traced back through the tree's buffers and inverters to
the first clock gate or to the clock port. Of the 12,326 registers (spares not
counted), 5,412 (43.9%) are behind a clock gate, 6,834 are on the clk root
and 80 on the ctl_clk root. The enable duty is the gate's ENA duty in the
workload. The clock pin column gives the register clock pin power behind each
kind of gate, in mW.

=================================================================  =====  =========  =========  ==========  ===========
gate                                                               gates  registers  mean duty  duty range  clock pins
=================================================================  =====  =========  =========  ==========  ===========
``g_head_bank[*].u_head_bank.g_slot[*].g_type[*].u_gate.u_icg``    128    4,096      0.028      0.028       0.101
``g_ingress[*].u_ingress.g_entry[*].u_gate.u_icg``                 16     800        0.222      0.222       0.161
``u_counters.g_counter[*].u_gate.u_icg``                           15     480        0.555      0 to 1      0.254
``u_regs.u_latency_gate.u_icg``                                    1      16         0          0           0
``u_regs.u_wait_limit_gate.u_icg``                                 1      16         0          0           0
``u_regs.u_ctrl_gate.u_icg``                                       1      4          0          0           0
=================================================================  =====  =========  =========  ==========  ===========

The 6,914 registers without a gate draw 6.47 mW of the 6.99 mW of register
clock pins. The largest groups are listed below by RTL name, with every
generate and bit index as ``[*]``. The kind is the synthesized register type,
in which E marks a register with a load enable in the RTL. The load rate is
the number of output changes per clock cycle, taken from each register's
output toggle rate in the workload. It counts only loads that change the
value, so it is a lower bound for one bit. For a whole word, the share of
cycles in which it loads is at least the largest bit's rate. We did not trace
the enable logic itself, since synthesis merged it into the data path.

=============================================================================  =========  ============  =========  =========  ===========
group                                                                          registers  kind          mean rate  most rate  clock pins
=============================================================================  =========  ============  =========  =========  ===========
``u_swap.list_q[*]``                                                           2,048      SDFFE         0          0          1.979
``g_backlog_bank[*].g_backlog_type[*].u_backlog.wdata_q[*]``                   512        DFFE          0.170      0.393      0.452
``u_swap.age_q[*]``                                                            512        SDFFE         0          0          0.495
``u_swap.pending_q[*]``                                                        512        SDFFE         0          0          0.495
``g_backlog_bank[*].g_backlog_type[*].u_backlog.capture_q[*]``                 256        DFFE          0.171      0.389      0.226
``g_head_bank[*].u_head_bank.issue_field[*]``                                  256        DFF           0.238      0.394      0.226
``u_slot_ctrl.count_q[*]``                                                     256        SDFF          0.049      0.056      0.245
``g_ingress[*].u_ingress.head_select[*]``                                      128        DFFE          0.056      0.056      0.122
``u_issue.out_field[*]``                                                       128        DFF           0.479      0.779      0.113
``u_slot_ctrl.countdown_q[*]``                                                 128        SDFFE         0.389      0.890      0.115
``u_slot_ctrl.g_refill_bank[*].g_refill_type[*].u_refill_arbiter.above_q[*]``  128        SDFFE         0.051      0.056      0.117
``u_slot_ctrl.g_type_arbiter[*].u_arbiter.above_q[*]``                         128        SDFFE         0.054      0.056      0.116
``u_slot_ctrl.refill_q[*]``                                                    128        SDFFE         0.042      0.056      0.119
``u_slot_ctrl.refill_read_q[*]``                                               128        SDFFE         0.042      0.056      0.121
``u_slot_ctrl.tag_q[*]``                                                       128        SDFFE         0          0          0.124
=============================================================================  =========  ============  =========  =========  ===========

All of these are clk registers. Of the ungated registers, 5,672 have a load
enable in the RTL (5.34 mW of clock pins), and 4,046 never change in the
workload (3.87 mW). The swap control's waiting lists, ages and pending bits
alone are 3,072 registers and 2.97 mW. They stay constant here because the
workload keeps every slot busy with its resident flow and no swap starts. A
workload with swaps will load them, but only on a swap, so gating each slot's
list, age and pending registers on their own write enable keeps their clock
off in nearly every cycle. The backlog write data and capture registers load
in about 40% of cycles at most and have enables, and slot control's tags and
refill state change in under 6% of cycles. The issue output registers and the
in-flight countdowns change too often to gain from a gate.

Repair buffers of placement
---------------------------

The database of the placement stage holds 4,585 repair buffers, of which 4,489
are still in the final layout. The placement log in the tools folder shows
where they come from. The timing-driven global placement runs a design repair
of its own at an early, spread-out placement, and grew the cell area by 402 um2
(5.0%), which at the 0.067 um2 mean area of these buffers is room for about
6,000 buffers. The repair after the port buffers then found seven slew
violations and inserted 50 buffers, and the timing repair removed 1,557
buffers and inserted 932. The database keeps no record of which step made a
buffer, so we did not split them by step.

We reconstruct the cause from the nets instead. A layout session on the
placement database follows each repair buffer up its chain of repair buffers
to the original driver, collects the loads past the chain, puts every load back
onto the original net, removes the buffers and estimates the wires from the
placement. It then reads the timer's slew, load and fanout checks on these
nets and compares the distance from the driver to its farthest load with the
repair's maximum wire length, which is 174 um for these cells. The constraints
and the kit set no fanout limit, so fanout is never a cause here. The loads
sit where the end of placement put them, not where they were when the global
placement's repair ran, and the drivers have the size that timing repair gave
them, so the reconstruction shows which limits the nets would miss now. It does
not tell which step buffered a net that misses none.

=================================  =====  =======  ===============
limit missed without the buffers   nets   buffers  in final layout
=================================  =====  =======  ===============
none (buffered for setup)          1,499  1,983    1,922
slew                               638    1,345    1,326
capacitance, slew and wire length  42     540      540
capacitance and slew               109    468      459
slew and wire length               84     246      239
wire length                        2      3        3
=================================  =====  =======  ===============

The nets split into two halves. 875 nets with 2,602 buffers miss slew,
capacitance or the wire length without them, and most of those run the
strip's length (227 original nets over 175 um carry 1,194 buffers). The
largest is the synchronized reset ``u_reset_sync.rst_n_sync``, which drives
4,260 registers over 419 um through 350 buffers. The other 1,499 nets, with
1,983 buffers, meet every limit without their buffers. They were buffered for
setup, by the timing repair or by the global placement's repair on a placement
that was still spread out.

=====================  =============  =============  =====================
half-perimeter         original nets  their buffers  nets driven by buffers
=====================  =============  =============  =====================
under 10 um            276            312            1,102
10 to 20 um            148            183            477
20 to 40 um            476            649            1,335
40 to 80 um            669            1,066          1,353
80 to 175 um           578            1,181          318
175 um and more        227            1,194          0
=====================  =============  =============  =====================

By RTL unit, 2,498 buffers sit on nets whose driver and loads are synthesized
gates with generated names, so their unit cannot be told from the names. The
named ones are slot control (463 buffers, and 47 more on nets that end in it),
the reset synchronizer (350), the top level with the port buffers (599), the
backlog units (195), ingress (162), the head banks (137), swap control (84) and
the counters (14). The full table is in ``breakdown.rpt``.

.. figure:: repair-buffers-1.0.png

   Repair buffers of the placement stage in run 18, made by ``make breakdown``.
   The strip lies on its side, with south at the left and the west edge, with
   the macro column in grey, at the bottom. Red buffers sit on nets that miss
   slew, capacitance or wire length without them, and blue ones on nets that
   miss no limit.

The blue buffers gather over the central band of slot control and the head
banks, where the grant loop's setup paths are. The red ones spread along the
strip and line the macro column.

Hold buffers
------------

Each hold buffer's chain is followed back to the cell that drives it and
forward to its loads, and each register's leaf clock buffer is the cell that
drives its CLK. A scan hop is under one leaf when both flops' CLK come from
the same leaf buffer. The scan inputs from a port are the first hop of each
chain, from ``scan_in``. The other classes are those of ``make
cell-classes``.

========================  =========  ==========  ============  ==========  =====
class                     placement  clock tree  global route  routed ECO  all
========================  =========  ==========  ============  ==========  =====
macro input               21         1,055       132           15          1,223
port input                0          616         67            4           687
functional                0          410         121           35          566
scan hop, two leaves      0          332         169           42          543
crossing clk and ctl_clk  1          389         30            0           420
scan hop, one leaf        0          164         0             0           164
scan input from a port    0          59          31            0           90
all                       22         3,025       550           96          3,693
========================  =========  ==========  ============  ==========  =====

Every scan hop under one leaf that still has hold buffers, 45 in all, is in
the register block ``u_regs`` on ctl_clk. Together they hold 219 buffers (164
in this class, and 55 that ``make cell-classes`` files under crossing or
functional because their chain also feeds such loads). We timed these hops on
the routed layout with its extracted parasitics at the fast corner, in both
modes. The tightest hop reads:

::

  Mode: func
  Corner: fast
     0.5   11.3   31.8  266.5 v u_regs.cfg_latency[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     0.6    4.9   13.4  279.8 v hold12534/Y (BUFx2_ASAP7_75t_R)
     ...
     1.2    6.4   12.4  326.4 v hold12538/Y (BUFx2_ASAP7_75t_R)
            6.4    0.1  326.5 v u_regs.cfg_latency[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    ...
           10.5    1.4  266.8 ^ u_regs.cfg_latency[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                  75.0  341.8   clock uncertainty
                 -31.8  310.0   clock reconvergence pessimism
                   6.7  316.7   library hold time
                         9.8   slack (MET)

  Mode: shift
  Corner: shift_fast
                   8.0  274.8   clock uncertainty
                 -31.8  243.0   clock reconvergence pessimism
                   6.7  249.7   library hold time
                        76.8   slack (MET)

Both flops hang under the same leaf buffer after the register block's clock
gate, so their clock paths are one path down to that buffer, and the timer
gives the early and late spread of that shared path back as 31.8 ps of
reconvergence pessimism. The
clock to output of 31.8 ps and the hold time of 6.7 ps leave room to spare in
the shift mode. The functional mode times the same QN to SI hop as well, since
the scan flop's hold check on SI holds whatever scan_en is, and there ctl_clk
has the specification's 75 ps uncertainty for hold as for setup. Without its
five buffers (59.9 ps) the hop would miss hold by about 50 ps, and the clock
tree stage's repair added buffers to 10 ps above the limit
(``CTS_HOLD_MARGIN``). The second tightest hop (``s_axil_rdata[24]`` into
``s_axil_rdata[5]``) reads the same way, at 10.6 ps in func and 77.6 ps in
shift. All 45 hops lie between 9.8 and 21.8 ps in func, and between 76.8 and
88.8 ps in shift.

Every one of these buffers was placed by the clock tree stage, before routing,
and neither global routing nor the routed ECO added any, so they do not pay
for skew that routing made. They pay for the functional mode's timing of a
path that carries data only in shift.

We then timed every scan hop that has hold buffers in both modes, and took the
mode with the smaller slack as the one that binds it:

=============  ==========  ======  ====  =======  =================
hop            registers   mode    hops  buffers  hold slack (ps)
=============  ==========  ======  ====  =======  =================
one leaf       ``u_regs``  func    45    219      9.8 to 21.8
two leaves     ``u_regs``  func    68    329      12.0 to 32.4
two leaves     others      func    2     9        17.9 to 24.0
two leaves     others      shift   228   269      18.9 to 52.9
=============  ==========  ======  ====  =======  =================

So 548 hold buffers, 15% of all, sit on ctl_clk scan hops in ``u_regs`` and
are there for the functional mode's 75 ps, and the 228 clk hops between
leaves that the shift mode binds hold 269, about one buffer each, for the skew
between neighbouring leaves. A written exception on the SI pins of ctl_clk
flops in the functional mode would free the 548. We did not try it, and it
must not cover the shift mode.

What was not checked
--------------------

The mode that binds a scan hop is the one with the smaller slack on the final
layout, which need not be the one that the repair saw when it placed the
buffers. We did not re-run the global placement from the
floorplan to watch its repair. The repair causes therefore rest on the
reconstruction above, which is sure for the limits that the nets miss at the
end of placement, but cannot tell apart the 1,499 nets buffered for setup from
nets that missed a limit only on the earlier, spread-out placement. The load
rates of ungated registers are lower bounds from output toggles, not from their
enables. The macros' power rests on their typical-only Liberty views and the
specification's estimates, and is an estimate. The sessions of ``make
breakdown`` that list the cells of each stage pin the layout tool to four
threads. With the flow's eight, the session on the final database ended on a
termination signal three times and gave no listing.
