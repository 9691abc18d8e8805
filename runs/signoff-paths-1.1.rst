Worst sign-off paths of release 1.1
===================================

Release 1.1 signed off both steps at the slow corner with +32.0 ps of setup slack
(``evs``) and +25.7 ps (``evs_b``), and at the fast corner with +9.8 ps of hold
slack in both. This record keeps the worst setup path of the functional mode at the
slow corner and its worst hold path at the fast corner, as the release sign-off run
of each step reports them, in a few lines each.

``make signoff-paths SIGNOFF_PATHS_RUN=FOLDER`` prints them for any sign-off output
folder, so the 900 MHz grade's release run can be read the same way. It reads
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of the folder, takes
the path of least slack in each, and holds that slack to the run's own figure in
``report.json`` (``setup_slack_func_SS_ns``, ``hold_slack_func_FF_ns``). It keeps
the lines that carry the slack: the startpoint's clock pin and output, the
endpoint's data pin, the capture clock pin, uncertainty, common-path credit
(clock reconvergence pessimism), the library check and the required time. The
clock trees and the gates between are left out (``...``). Times are in ns, as
sign-off reports them.

=========  =========================  ============================  =========================================================  ==========
level      run folder                 report                        path                                                       slack (ps)
=========  =========================  ============================  =========================================================  ==========
``evs``    ``build/release11-evs``    ``timing/func/SS/setup.rpt``  ``u_counters.count[288]`` to ``u_counters.count[319]``     +32.0
``evs``    ``build/release11-evs``    ``timing/func/FF/hold.rpt``   ``u_regs.s_axil_rdata[22]`` to ``u_regs.s_axil_rdata[5]``  +9.8
``evs_b``  ``build/release11-evs_b``  ``timing/func/SS/setup.rpt``  ``u_swap.merge_stage_q[9]`` to ``spare_39_flop_1``         +25.7
``evs_b``  ``build/release11-evs_b``  ``timing/func/FF/hold.rpt``   ``u_regs.s_axil_rdata[22]`` to ``u_regs.s_axil_rdata[5]``  +9.8
=========  =========================  ============================  =========================================================  ==========

A-step setup
------------

The worst setup path of ``evs`` is the carry chain of one 32-bit event counter, from
its bit 0 (``count[288]``) to its bit 31 (``count[319]``), mostly OR2 gates with a
NOR2 and NAND2 pair every few bits. Both registers hang below the counter's clock
gate, so the common-path credit is 46.8 ps.

::

    Startpoint: u_counters.count[288]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_counters.count[319]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock clk (rise edge)
        ...
                        0.0158    0.0003    0.3710 ^ u_counters.count[288]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
         5    3.8982    0.0665    0.1090    0.4799 v u_counters.count[288]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
        ...
                        0.0150    0.0000    1.5105 ^ u_counters.count[319]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                                            1.5105   data arrival time
                                  1.2500    1.2500   clock clk (rise edge)
        ...
                        0.0141    0.0003    1.5703 ^ u_counters.count[319]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0380    1.5323   clock uncertainty
                                  0.0468    1.5791   clock reconvergence pessimism
                                 -0.0365    1.5426   library setup time
                                            1.5426   data required time
        ...
                                            0.0320   slack (MET)

A-step hold
-----------

The worst hold path is a scan hop between two read data registers of the register
port on ``ctl_clk``, timed in the functional mode, where ``scan_en`` is held low.
Its two hold buffers are of the class that *Power and area recovery of release 1.1*
(section "Not done") leaves in place.

::

    Startpoint: u_regs.s_axil_rdata[22]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by ctl_clk)
    Endpoint: u_regs.s_axil_rdata[5]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by ctl_clk)
    Path Group: ctl_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock ctl_clk (rise edge)
        ...
                        0.0071    0.0004    0.1827 ^ u_regs.s_axil_rdata[22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3732    0.0170    0.0353    0.2180 v u_regs.s_axil_rdata[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        ...
                        0.0097    0.0000    0.2733 v u_regs.s_axil_rdata[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                            0.2733   data arrival time
                                  0.0000    0.0000   clock ctl_clk (rise edge)
        ...
                        0.0080    0.0006    0.2069 ^ u_regs.s_axil_rdata[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0750    0.2819   clock uncertainty
                                 -0.0239    0.2580   clock reconvergence pessimism
                                  0.0055    0.2635   library hold time
                                            0.2635   data required time
        ...
                                            0.0098   slack (MET)

B-step setup
------------

The worst setup path of ``evs_b`` is new: it ends on a spare flop that the metal
change connected, ``spare_39_flop_1``. The A-step's own worst endpoints keep their
sign-off slack within 0.1 ps (*Flow and sign-off setup timing of runs 26 and 26b*).

::

    Startpoint: u_swap.merge_stage_q[9]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: spare_39_flop_1 (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock clk (rise edge)
        ...
                        0.0304    0.0019    0.3708 ^ u_swap.merge_stage_q[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         5    4.7790    0.0766    0.1204    0.4912 v u_swap.merge_stage_q[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        ...
                        0.1100    0.0038    1.4719 ^ spare_39_flop_1/D (SDFHx1_ASAP7_75t_R)
                                            1.4719   data arrival time
                                  1.2500    1.2500   clock clk (rise edge)
        ...
                        0.0206    0.0015    1.5706 ^ spare_39_flop_1/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0380    1.5326   clock uncertainty
                                  0.0173    1.5500   clock reconvergence pessimism
                                 -0.0524    1.4976   library setup time
                                            1.4976   data required time
        ...
                                            0.0257   slack (MET)

B-step hold
-----------

The metal change leaves the worst hold path of the A-step as it was.

::

    Startpoint: u_regs.s_axil_rdata[22]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by ctl_clk)
    Endpoint: u_regs.s_axil_rdata[5]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by ctl_clk)
    Path Group: ctl_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock ctl_clk (rise edge)
        ...
                        0.0071    0.0004    0.1827 ^ u_regs.s_axil_rdata[22]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.3732    0.0170    0.0353    0.2180 v u_regs.s_axil_rdata[22]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        ...
                        0.0097    0.0000    0.2733 v u_regs.s_axil_rdata[5]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                            0.2733   data arrival time
                                  0.0000    0.0000   clock ctl_clk (rise edge)
        ...
                        0.0080    0.0006    0.2069 ^ u_regs.s_axil_rdata[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0750    0.2819   clock uncertainty
                                 -0.0239    0.2580   clock reconvergence pessimism
                                  0.0055    0.2634   library hold time
                                            0.2634   data required time
        ...
                                            0.0098   slack (MET)

Check
-----

A report that stops inside a path is refused, as is a missing report or one whose
worst slack differs from the run's own figure. ``make signoff-paths-selftest`` runs
the script on ``tests/cases/signoff-paths/truncated``, whose setup report stops
before the data arrival time::

  signoff_paths: tests/cases/signoff-paths/truncated/timing/func/SS/setup.rpt: the path to u_counters.count[1]$_SDFF_PP0_ has no 'data arrival time' line
  signoff-paths-selftest: PASS, the truncated report is refused
