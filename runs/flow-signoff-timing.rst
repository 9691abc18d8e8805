Flow and sign-off setup timing of runs 26 and 26b
=================================================

The flow's final stage times run 26, the A-step of release 1.1, at +16.5 ps of setup
slack at the slow corner, and run 26b, its B-step, at +2.9 ps. Sign-off gives +32.0
and +25.7 ps on the same layouts. The 900 MHz grade will be closed on the flow's own
timing, so we need to know how far the flow reads below sign-off at its worst
endpoints, and why.

How it was measured
-------------------

``make flow-signoff-timing`` times a final database again in layout sessions of its
own, set up as the final stage is (the libraries of ``flow/setup.tcl``, both modes of
``flow/modes.tcl``, four threads), and writes nothing into the flow's folders. Each
session reads one SPEF: the flow's own, sign-off's SPEF of the slow corner, or a new
extraction by the router with the kit's via resistances on the cut layers, as
sign-off's extraction sets them. Sign-off's slack of each endpoint comes from the
run's table of all endpoints, and its full path from its setup report where that
lists one. We ran it on runs 26 and 26b as the clean checkout of release 1.1 built
them (commit 65a550d, updated to d91a366 for the B-step), against the release
sign-off runs of both steps, which read the same DEF files (the same SHA-256 in
their ``report.json``)::

  make flow-signoff-timing COMPARE_FLOW=CLEAN/build/flow COMPARE_SIGNOFF=build/release11-evs
  make flow-signoff-timing COMPARE_LEVEL=evs_b COMPARE_FLOW=CLEAN/build/flow_b \
    COMPARE_SIGNOFF=build/release11-evs_b

The clean checkout's own sign-off folder of the B-step holds no timing, so the
release run stands in for both steps. On the flow's SPEF the sessions give the ten
endpoints of the final stage's ``slow_max.rpt`` (for run 26b, of its ECO stage) with
the same slack to 0.05 ps.

Worst endpoints
---------------

Slack is in ps, functional mode at the slow corner. The rows are the ten worst
endpoints of the flow and the ten worst of sign-off, matched by name. "Sign-off SPEF"
is the flow's timing on sign-off's parasitics. The difference (sign-off minus flow)
splits into extraction (sign-off SPEF minus flow) and timer (sign-off minus sign-off
SPEF). Register names are given without their pin (``D``) and type suffix.

Run 26 (``evs``):

===================================================  ====  ========  ======  ========  ========  ==========  ==========  =====
endpoint                                             flow  sign-off  flow    sign-off  sign-off  difference  extraction  timer
                                                     rank  rank              SPEF
===================================================  ====  ========  ======  ========  ========  ==========  ==========  =====
``scan_out[15]``                                     1               +16.5   +24.2     +74.2     +57.6       +7.7        +49.9
``u_slot_ctrl.g_type_arbiter[1]...above_q[28]``      2     4         +24.4   +40.9     +41.2     +16.8       +16.5       +0.3
``u_slot_ctrl.countdown_q[111]``                     3     3         +25.4   +39.5     +40.4     +15.0       +14.2       +0.8
``u_counters.count[319]``                            4     1         +25.8   +31.9     +32.0     +6.2        +6.1        +0.2
``u_slot_ctrl.countdown_q[78]``                      5               +26.0   +41.1     +46.8     +20.8       +15.1       +5.7
``u_slot_ctrl.countdown_q[77]``                      6               +26.0   +41.2     +47.0     +21.0       +15.2       +5.7
``u_slot_ctrl.pointer_q[48]``                        7               +26.8   +40.8     +46.2     +19.4       +14.0       +5.4
``u_slot_ctrl.g_type_arbiter[2]...above_q[29]``      8     6         +27.4   +43.3     +43.6     +16.2       +15.9       +0.3
``u_counters.count[63]``                             9     2         +27.5   +34.2     +34.3     +6.9        +6.7        +0.1
``u_slot_ctrl.g_type_arbiter[3]...above_q[29]``      10    5         +28.1   +43.3     +43.4     +15.2       +15.1       +0.1
``u_slot_ctrl.g_type_arbiter[3]...above_q[25]``            8         +28.4   +44.1     +44.8     +16.4       +15.6       +0.8
``u_slot_ctrl.g_type_arbiter[2]...above_q[31]``            7         +29.0   +44.3     +44.6     +15.6       +15.3       +0.3
``u_slot_ctrl.g_type_arbiter[3]...above_q[30]``            9         +29.4   +44.8     +44.9     +15.4       +15.3       +0.1
``u_slot_ctrl.g_type_arbiter[3]...above_q[31]``            10        +30.1   +45.4     +45.9     +15.7       +15.2       +0.5
===================================================  ====  ========  ======  ========  ========  ==========  ==========  =====

Run 26b (``evs_b``):

===================================================  ====  ========  ======  ========  ========  ==========  ==========  =====
endpoint                                             flow  sign-off  flow    sign-off  sign-off  difference  extraction  timer
                                                     rank  rank              SPEF
===================================================  ====  ========  ======  ========  ========  ==========  ==========  =====
``spare_39_flop_1``                                  1     1         +3.0    +25.4     +25.7     +22.7       +22.4       +0.3
``scan_out[15]``                                     2               +16.5   +24.1     +76.3     +59.8       +7.6        +52.2
``u_slot_ctrl.g_type_arbiter[1]...above_q[28]``      3     5         +24.4   +40.9     +41.2     +16.8       +16.5       +0.3
``u_slot_ctrl.countdown_q[111]``                     4     4         +25.3   +39.5     +40.3     +15.0       +14.2       +0.8
``u_counters.count[319]``                            5     2         +25.8   +31.9     +32.0     +6.2        +6.1        +0.2
``u_slot_ctrl.countdown_q[78]``                      6               +25.9   +41.0     +46.7     +20.8       +15.1       +5.7
``u_slot_ctrl.countdown_q[77]``                      7               +25.9   +41.1     +46.9     +20.9       +15.2       +5.7
``u_slot_ctrl.pointer_q[48]``                        8               +26.8   +40.7     +46.1     +19.4       +13.9       +5.4
``u_slot_ctrl.g_type_arbiter[2]...above_q[29]``      9     7         +27.4   +43.3     +43.6     +16.2       +15.9       +0.3
``u_counters.count[63]``                             10    3         +27.5   +34.2     +34.4     +6.9        +6.7        +0.1
``u_slot_ctrl.g_type_arbiter[3]...above_q[29]``            6         +28.2   +43.3     +43.4     +15.2       +15.1       +0.1
``u_slot_ctrl.g_type_arbiter[3]...above_q[25]``            9         +28.4   +44.1     +44.9     +16.4       +15.7       +0.8
``u_slot_ctrl.g_type_arbiter[2]...above_q[31]``            8         +29.0   +44.3     +44.6     +15.5       +15.3       +0.3
``u_slot_ctrl.g_type_arbiter[3]...above_q[30]``            10        +29.5   +44.8     +44.9     +15.4       +15.3       +0.1
===================================================  ====  ========  ======  ========  ========  ==========  ==========  =====

The B-step's path into ``spare_39_flop_1`` reads +3.0 ps here and +2.9 ps in the ECO
stage's report, which rounds 2.95 ps down. Sign-off's ten worst output ports besides
``scan_out[15]`` (``fbk_in_ready``, ``fbk_out_field[*]`` and ``scan_out[14]``, all
over +368 ps in sign-off) differ by +36.9 to +44.0 ps in run 26 and +39.2 to +46.3 ps
in run 26b. Of that, +32.7 to +32.9 and +34.9 to +35.2 ps is the timer's.

Extraction
----------

The router's extraction and sign-off's read the same wires with the same rules file,
but the router's gives 8.7% more capacitance, with far more of it to ground and less
as coupling. From ``make flow-signoff-timing`` on run 26::

  capacitance (pF): flow 90.7, sign-off 83.5, flow over sign-off 1.087
  to ground (pF): flow 64.2, sign-off 41.3, flow over sign-off 1.552
  coupling (pF): flow 26.6, sign-off 42.2, flow over sign-off 0.630
  resistance (kohm): flow 22180.1, sign-off 22579.4, flow over sign-off 0.982

==============================  ======  ==================  ==================
net capacitance in sign-off     nets    capacitance, flow   resistance, flow
                                        over sign-off       over sign-off
==============================  ======  ==================  ==================
under 0.5 fF                    34,549  1.199               0.978
0.5 to 1 fF                     9,226   1.138               0.981
1 to 2 fF                       5,588   1.114               0.983
2 to 5 fF                       3,762   1.104               0.983
5 to 20 fF                      4,106   1.065               0.983
over 20 fF                      411     1.026               0.988
==============================  ======  ==================  ==================

Relative to the net, the excess is largest on the short nets that data paths are made
of, so data arrives later in the flow. The top of the ``clk`` tree carries a little
more capacitance in sign-off's extraction (``clknet_0_clk`` 12.2 against 11.3 fF, and
likewise the two levels below it), so both clock edges come about 6 ps later there,
and most of that cancels. For the worst arbiter path of run 26:

=====================  ======  ======  =======  ===========  =====  =====
timing                 launch  data    capture  common path  setup  slack
                                                credit
=====================  ======  ======  =======  ===========  =====  =====
flow                   362.5   1120.5  313.3    16.9         -34.9  +24.4
flow, sign-off SPEF    368.2   1104.6  319.6    17.4         -35.3  +40.9
sign-off               368.1   1104.3  319.6    17.4         -35.3  +41.2
=====================  ======  ======  =======  ===========  =====  =====

How much a path gains follows how much load it loses. On sign-off's SPEF the
counters' carry chain (``u_counters.count[319]``) loses 1.0 fF over its 32 stages
(67.9 against 66.9 fF) and gains 6 ps, and the arbiter path loses 2.8 fF over 31
stages and gains 16 ps. The countdown paths gain 14 to 15 ps. The B-step's new path
ends in two nets of 7 to 8 fF into the spare gate and flop that the metal change
connected, and gains 22 ps.

With the kit's via resistances on the cut layers, the router's extraction gave the
same capacitance and resistance on every net and the same slack at every endpoint
as the flow's SPEF. It does not read the cut layers' resistance, so this setting,
the one in which sign-off's extraction differs from the final stage, is not a cause.
Its resistance stays 2% below sign-off's.

Timer
-----

On sign-off's SPEF the flow's timer comes within 1 ps of sign-off at most register
endpoints. The derates (5% on cells and nets, 10% on the macro views) come from the
same SDC in both, and none of these paths passes a macro. On the paths that
sign-off's setup report lists, uncertainty, setup times and the common-path credit
agree to 0.5 ps (table above). Two things differ.

**Output ports.** Each port budget is measured from the clock of a register that
``at_mean_arrival`` chooses. For the setup check of an output, the flow's timer
takes that register's early clock arrival (320.5 ps on sign-off's SPEF, with the
0.95 derate) and gives back the common-path credit of paths launched by ``clk``
(17.4 ps). Sign-off's timer takes the register's late arrival, 370.5 ps at its own
reference register, the same arrival with which that register launches data. That is 50 ps at
``scan_out[15]``, which ``ctl_clk`` launches with no common path, and 33 to 35 ps at
the ``clk`` outputs. Sign-off's setup report lists no output port, so we timed sign-off's
layout, its slow SPEF and the functional SDC with propagated clocks in a scratch
OpenROAD session, which gave sign-off's 74.16 ps at ``scan_out[15]``::

                  1250.00 1250.00   clock clk (rise edge)
    ...
    13.61   30.15   40.85 1618.46 ^ clkbuf_leaf_161_clk/Y (BUFx8_ASAP7_75t_L)
            30.56    2.02 1620.47 ^ g_backlog_bank[1].g_backlog_type[3].u_backlog.wdata_q[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                   -75.00 1545.47   inter-clock uncertainty
                  -560.00  985.47   output external delay

The flow and sign-off choose different reference registers (the flow before its
session reads parasitics), but on the same SPEF the early clocks of the two differ by
under 3 ps, so the choice is not a cause.

**AO332x1.** The paths to ``countdown_q[77]``, ``countdown_q[78]`` and
``pointer_q[48]`` end through an ``AO332x1_ASAP7_75t_R``. In the path to
``countdown_q[78]`` it is driven on its A1 input, and at the same slew (61.4 ps) and
load (0.67 fF) the flow's timer gives it 68.8 ps and sign-off's timer, in the scratch
session, 63.6 ps. That is most of the 5.4 to 5.7 ps of these rows. The cell's Liberty
view holds 27 arcs from A1 to Y, one for each state of the other inputs, so we take
this to be a different choice among them. The other two paths were not timed in the
scratch session, and the rest, 0.1 to 0.8 ps at the other endpoints, was not traced.

Known pessimism for the grade
-----------------------------

Sign-off slack minus flow slack, over the flow's ten worst endpoints of each run and
sign-off's ten worst output ports of each run, with both runs' tables of ``make
flow-signoff-timing`` taken together:

======================================  =========  ======  ======  ======
endpoints                               count      mean    min     max
======================================  =========  ======  ======  ======
registers, difference                   18         +15.7   +6.2    +22.7
registers, of which extraction          18         +13.6   +6.1    +22.4
registers, of which timer               18         +2.1    +0.1    +5.7
output ports, difference                20         +43.0   +36.9   +59.8
======================================  =========  ======  ======  ======

At register endpoints the flow reads 6.2 to 22.7 ps below sign-off, and only the
minimum holds at every endpoint: a short, local path like the counters' chain gains
no more than 6 ps. Output ports gain 37 ps or more, most of it from the timers'
reading of the port budget, which follows the spread between early and late clock
arrival rather than the wires.

Not checked
-----------

Hold, the typical and fast corners and the shift mode were not compared, nor were
input ports (one, ``s_axil_wvalid`` to ``u_regs.write_addr[9]``, agreed within 1 ps
in a first session on sign-off's SPEF). Why the router's extraction splits ground
and coupling capacitance this way, and which arc of ``AO332x1`` each timer takes,
were not found out. Run 18 of release 1.0 was not timed again. The scratch OpenROAD
session is not part of the repository, since it only repeats sign-off's timing of
two paths.
