Worst sign-off paths of release 1.2
===================================

``make signoff-paths SIGNOFF_PATHS_RUN=FOLDER`` reads the worst setup path of the
functional mode at the slow corner and the worst hold path at the fast corner of a
sign-off run, as *Worst sign-off paths of release 1.1* describes. For release 1.2 we
ran it on the three release runs in the clean checkout of commit 4a5ead6.

=========  ===========================  ============================  ===============================================================  ==========
level      run folder                   report                        path                                                             slack (ps)
=========  ===========================  ============================  ===============================================================  ==========
``evs``    ``build/release12-evs``      ``timing/func/SS/setup.rpt``  ``u_counters.count[288]`` to ``u_counters.count[319]``           +32.0
``evs``    ``build/release12-evs``      ``timing/func/FF/hold.rpt``   ``u_regs.s_axil_rdata[22]`` to ``u_regs.s_axil_rdata[5]``        +9.8
``evs_b``  ``build/release12-evs_b``    ``timing/func/SS/setup.rpt``  ``u_swap.merge_stage_q[9]`` to ``spare_39_flop_1``               +25.7
``evs_b``  ``build/release12-evs_b``    ``timing/func/FF/hold.rpt``   ``u_regs.s_axil_rdata[22]`` to ``u_regs.s_axil_rdata[5]``        +9.8
``evs_f``  ``build/release12-evs_f``    ``timing/func/SS/setup.rpt``  ``u_slot_ctrl.countdown_q[4]`` to ``u_swap...above_q[31]``       +35.2
``evs_f``  ``build/release12-evs_f``    ``timing/func/FF/hold.rpt``   ``u_regs.s_axil_rdata[1]`` to ``u_regs.s_axil_rdata[1]``         +9.8
=========  ===========================  ============================  ===============================================================  ==========

The excerpts of ``evs`` and ``evs_b`` are line for line those of release 1.1, since
their layouts are the same, and are not repeated here.

Grade setup
-----------

The grade's worst setup path runs from a slot's countdown through the swap unit's
candidate arbiter, which picks the idle resident slot that a waiting flow may take.
The countdown's mask and the round-robin search over 32 slots make it 27 cells deep
after the launching flop, 19 of them SLVT, 4 LVT and 4 RVT. Its common-path credit is
18.4 ps.

::

    Startpoint: u_slot_ctrl.countdown_q[4]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_swap.u_candidate_arbiter.above_q[31]$_SDFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock clk (rise edge)
        ...
                        0.0223    0.0010    0.3669 ^ u_slot_ctrl.countdown_q[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
         4    2.8592    0.0592    0.1019    0.4688 ^ u_slot_ctrl.countdown_q[4]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        ...
                        0.0344    0.0000    1.3422 v u_swap.u_candidate_arbiter.above_q[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                            1.3422   data arrival time
                                  1.1110    1.1110   clock clk (rise edge)
        ...
                        0.0179    0.0002    1.4239 ^ u_swap.u_candidate_arbiter.above_q[31]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0380    1.3859   clock uncertainty
                                  0.0184    1.4043   clock reconvergence pessimism
                                 -0.0269    1.3774   library setup time
                                            1.3774   data required time
        ...
                                            0.0352   slack (MET)

Grade hold
----------

The worst hold path is the read data register of the register port holding its own
value while the port waits, on ``ctl_clk``, with that clock's 75 ps of hold
uncertainty and 22.6 ps of common-path credit.

::

    Startpoint: u_regs.s_axil_rdata[1]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by ctl_clk)
    Endpoint: u_regs.s_axil_rdata[1]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by ctl_clk)
    Path Group: ctl_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock ctl_clk (rise edge)
        ...
                        0.0063    0.0002    0.1738 ^ u_regs.s_axil_rdata[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.1212    0.0218    0.0388    0.2126 ^ u_regs.s_axil_rdata[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        ...
                        0.0095    0.0000    0.2588 v u_regs.s_axil_rdata[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                            0.2588   data arrival time
                                  0.0000    0.0000   clock ctl_clk (rise edge)
        ...
                        0.0068    0.0003    0.1964 ^ u_regs.s_axil_rdata[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0750    0.2714   clock uncertainty
                                 -0.0226    0.2488   clock reconvergence pessimism
                                  0.0003    0.2491   library hold time
                                            0.2491   data required time
        ...
                                            0.0098   slack (MET)
