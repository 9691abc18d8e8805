Closure of the 2:1 derivative
=============================

The derivative ``evs_w`` lays out the A-step's synthesized netlist (50,529 cells) in a
2:1 outline, with the macros along the south edge (*eysturoy-evs specification*,
section "2:1 derivative"). Run 29w is its first pass through the flow and run 30w the
same flow with the spare clusters moved. Run 31w adds placement boxes for the ingress
skids' registers, from what the grade's clock tree taught (`grade-clock-tree.rst`_), and
is the layout signed off. All three run the A-step's settings, constraints and repair
margins unchanged, with ``GRADE=w`` in ``build/flow_w``.

Outline and floorplan
---------------------

The floorplan built 119 of the 1,238 outlines within 1% of 2:1 in order of area before
one held 47% with its taps as placed::

  outline: smallest of 1238 candidates after 119 built, 4610 sites by 458 rows,
    248.940 x 123.660 um, 30783.9 um2, width over height 2.0131
  macros: south row, channels 12.0 um a pin edge, middle channel 43.18 um
  pins: 129 on the south edge, 117.756 to 131.196 um
  pins: 211 on the north edge, 113.580 to 135.276 um
  pins: 143 on the west edge, 54.972 to 68.604 um
  floorplan: core 248.940 x 123.660 um, 3763 taps (109.7 um2), utilization with spares 47.00%

Paths at the first placement
----------------------------

At placement, with ideal clocks, every class meets the period with at least 47.6 ps,
against the 62 ps that the specification allows to be missed before routing.
``make path-classes`` gives each class's own worst path, beside the 5:1 block's run
26 at the same stage. Wire is the summed half perimeter of the path's nets, and R / L
/ SL its cells by threshold.

==========================  ========  =====  =======  ============  ==========  =======
class                       30w ps    depth  wire um  R / L / SL    26 ps       26 wire
==========================  ========  =====  =======  ============  ==========  =======
grant loop                  +59.2     32     120      0 / 9 / 23    +60.7       129
head bank select            +760.3    5      88       5 / 0 / 0     +683.1      124
refill return               +219.9    12     361      8 / 2 / 2     +218.2      538
macro read                  +850.8    2      17       2 / 0 / 0     +848.7      17
macro write                 +921.7    1      57       1 / 0 / 0     +935.2      51
clock gate enables          +256.4    10     230      7 / 0 / 3     +226.5      227
ports in                    +196.2    8      111      6 / 1 / 1     +196.9      80
ports out                   +343.5    2      117      2 / 0 / 0     +352.0      71
crossings, ctl_clk to clk   +452.4    2      7        1 / 1 / 0     +411.7      29
counters                    +47.6     24     48       16 / 8 / 0    +54.4       44
swap control                +62.8     30     115      2 / 3 / 25    +60.5       124
==========================  ========  =====  =======  ============  ==========  =======

The 2:1 outline shortens what runs along the strip in the 5:1 block. The head banks
stand above their macros on either side of slot control, and the select's wire falls
from 124 to 88 um. The farthest refill return, from a macro at the outer end of the row
to slot control, falls from 538 to 361 um of summed wire. The grant loop stays inside
slot control at the middle of the band, 120 um against 129 um. What the outline
lengthens are the ports: the south ingress pins sit 42 um below their skids, and the
issue pins reach the output registers across the band, so ports in and out gain 31 and
46 um. Both keep nearly 200 ps.

Closure plan
------------

No class needs a change before routing. The tightest are the grant loop, swap control
and the counters, all within 5 ps of the 5:1 block's, whose tree and repair closed them
at +25.4, +32.9 and +25.8 ps after routing. We therefore kept the A-step's tree and
repair settings, and planned to watch three things at the tree and global route:
the clock's spread over the 249 um width, the hold buffers along the macro row, whose
pins need 50 ps of hold, and the congestion north of the counts macro, where slot
control, the skids and swap control meet. The last violations, if any, were to go to
the routed ECO stage.

Runs 29w and 30w
----------------

=====================================  ==========  ==========  ==========
figure                                 run 26      run 29w     run 30w
=====================================  ==========  ==========  ==========
setup WNS, placement (ps)              +54.4       +47.6       +47.6
setup WNS after the tree (ps)          \-          +10.1       +24.4
``clk`` insertion after the tree (ps)  \-          325 to 342  329 to 346
setup, global route after repair (ps)  \-          +21.5       +19.4
hold, global route after repair (ps)   \-          +9.7        +9.4
setup WNS, final (ps)                  +16.5       +23.8       +22.2
hold WNS, final, fast (ps)             +10.6       +11.0       +10.8
``clk`` insertion, final, derated      348 to 375  302 to 322  300 to 327
placed cells                           57,569      57,277      57,673
hold buffers                           2,423       \-          2,479
clock tree buffers                     1,285       \-          1,353
utilization, final                     49.5%       49.7%       49.7%
spare reach, gates and flops (um)      19.0, 19.5  18.9, 20.1  18.9, 19.3
DRC after detailed routing             0           0           0
=====================================  ==========  ==========  ==========

Run 29w closed timing on the first pass. Its spares missed their reach: with the clusters of the rest of the core in a plain
grid, a flop stood 20.4 um from the middle of the 43 um middle channel and from the
band's corners. Run 30w puts two clusters down the middle channel and the other 26 in
three rows over the band, which brings the flops' reach to 19.3 um at the same count
of 63 clusters. Its placement timing equals run 29w's, and the tree, repair and routing
differ from there through the spares' new places. After detailed routing one path
missed hold by 2.5 ps at the fast corner, and the routed ECO stage mended it (+10.8 ps).
Its ``clk`` tree is 48 ps shorter than run
26's, since the farthest register is about 310 um from the pin of the 2:1 outline
against 430 um in the 5:1, and its skew is 26 ps.

After routing the classes read, on the flow's extraction:

==========================  ==========  =====  =======  ==========  ==========
class                       30w ps      depth  wire um  31w ps      26 ps
==========================  ==========  =====  =======  ==========  ==========
grant loop                  +33.0       28     148      +26.3       +25.4
refill return               +166.6      15     433      +185.0      +144.1
clock gate enables          +142.1      11     212      +86.3       +90.2
ports in                    +116.3      9      124      +108.8      +119.2
ports out                   +300.0      2      114      +258.2      +327.9
crossings, ctl_clk to clk   +85.1       4      10       +142.5      +16.5
counters                    +330.3      27     49       +26.4       +25.8
swap control                +22.2       25     46       +20.6       +32.9
==========================  ==========  =====  =======  ==========  ==========

The worst path of both runs is in swap control's wait-age compare (``u_swap.age_q``
and ``group_max_q``), a logic path of 25 levels and under 50 um of wire that no
floorplan change touches. In run 31w the worst port path starts at the feedback
ingress, whose skid now stands in its box 14 um below the north edge, 60 um of wire
from its pins.

Clock gate groups and run 31w
-----------------------------

The grade's clock tree grew by 271 buffers because its placement split clock gate
groups over two clumps, and each split group took two or three buffer levels below its
gate (`grade-clock-tree.rst`_). ``make clock-groups`` on run 30w's placement shows the
same in the 2:1 outline, for another reason. Every one of the 16 skid entry groups
spreads over 55 to 64 um in y, against 27 um in run 26. Each entry's registers sit
partly at the bottom of the middle channel, near the south pins, and partly up by the
lookups and slot control, 42 um higher. The feedback skid spreads the same way
between the north pins and slot control. Nine head bank groups spread over 40 um too.

``SKID_BOXES`` gives each skid's registers a box of its own at half density, 13.7 x 14
um. The three south skids stand side by side at mid-width just above the macro row,
where the specification puts them (DR-43), and the feedback skid at mid-width 14 um
below the north edge. The boxes hold only the skids' registers, so they cannot crowd
the logic around them as the head bank bands of run 2 did.

=========================================  ===========  ===========  ===========
figure                                     run 26       run 30w      run 31w
=========================================  ===========  ===========  ===========
skid entry groups over 40 um, mean span    2, 26.9 um   16, 58.0 um  0, 11.9 um
head bank groups over 40 um, mean span     0, 21.3 um   9, 29.2 um   13, 30.9 um
``clk`` tree buffers after the tree        1,265        1,328        771
head bank groups driven from their gate    14           1            104
``clk`` tree buffers, final                1,285        1,353        809
hold buffers, final                        2,423        2,479        2,863
repair buffers (rebuffer), final           \-           148          444
placed cells                               57,569       57,673       57,728
setup WNS, global route before repair      \-           +13.0        -69.1
setup WNS, final (ps)                      +16.5        +22.2        +20.6
hold WNS, final, fast (ps)                 +10.6        +10.8        +10.8
``clk`` insertion, final, derated (ps)     348 to 375   300 to 327   307 to 333
workload power, own figure (mW)            53.4         53.57        53.43
clock tree and gates, own figure (mW)      4.21         4.65         4.48
=========================================  ===========  ===========  ===========

With the skids held together the tree needs 544 fewer buffers: the skid groups take 30
buffers where they took 105, and 104 of the 128 head bank groups are driven straight
from their gates. The clock's own power falls by 0.16 mW in the project's figure
(``make power-swap``, the workload window, not a sign-off figure). The boxes cost the
paths between the skids and the lookups some margin. Before its repair global routing
read -69.1 ps, the repair added 296 more buffers, and hold took 384 more, so the cell
count stays level and the final slack is 1.6 ps lower. We keep the boxes, since they
put the skids where the specification places them, halve the tree and lower the
power, at no cost in cells.

Sign-off
--------

``signoff run signoff/evs_w.toml -j 6 --out build/so-w31 --record`` on run 31w, at
commit 7528128, with the memory monitor beside it (`signoff-memory.rst`_)::

  SIGNOFF PASS evs_w: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: die_area_um2=30784 cell_area_um2=9249.9 wire_length_um=5.0751e+05
    power_mw=53.244 setup_slack_ns=0.035196 hold_slack_ns=0.009401
  ir: VDD 1.10 %, VSS 1.02 % (7.7 mV); clock skew 26.0 ps; port registers 10.4 ps

Run 30w had passed the same way (setup +38.6 ps, hold +9.9 ps, 53.39 mW). Its record
was replaced by run 31w's. The worst paths of run 31w's run, by ``make signoff-paths
SIGNOFF_PATHS_RUN=build/so-w31``::

  worst setup path, func at SS (timing/func/SS/setup.rpt), slack +35.2 ps

    Startpoint: u_swap.age_q[385]$_SDFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_swap.group_max_q[109]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock clk (rise edge)
        ...
                        0.0205    0.0013    0.3154 ^ u_swap.age_q[385]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
         6    3.2077    0.0588    0.1060    0.4213 v u_swap.age_q[385]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        ...
                        0.0230    0.0001    1.4419 ^ u_swap.group_max_q[109]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                            1.4419   data arrival time
                                  1.2500    1.2500   clock clk (rise edge)
        ...
                        0.0192    0.0010    1.5222 ^ u_swap.group_max_q[109]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 -0.0380    1.4842   clock uncertainty
                                  0.0295    1.5137   clock reconvergence pessimism
                                 -0.0366    1.4771   library setup time
                                            1.4771   data required time
        ...
                                            0.0352   slack (MET)

  worst hold path, func at FF (timing/func/FF/hold.rpt), slack +9.4 ps

    Startpoint: u_regs.s_axil_rdata[13]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by ctl_clk)
    Endpoint: u_regs.s_axil_rdata[15]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by ctl_clk)
    Path Group: ctl_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
                                  0.0000    0.0000   clock ctl_clk (rise edge)
        ...
                        0.0071    0.0005    0.1708 ^ u_regs.s_axil_rdata[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.2962    0.0165    0.0350    0.2058 v u_regs.s_axil_rdata[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        ...
                        0.0101    0.0000    0.2607 v u_regs.s_axil_rdata[15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
                                            0.2607   data arrival time
                                  0.0000    0.0000   clock ctl_clk (rise edge)
        ...
                        0.0078    0.0007    0.1934 ^ u_regs.s_axil_rdata[15]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0750    0.2684   clock uncertainty
                                 -0.0225    0.2460   clock reconvergence pessimism
                                  0.0054    0.2513   library hold time
                                            0.2513   data required time
        ...
                                            0.0094   slack (MET)

The worst setup path is the wait-age compare of the path classes, and the worst hold
path a scan input of the register block in functional mode, as in the 5:1 block.

.. _grade-clock-tree.rst: grade-clock-tree.rst
.. _signoff-memory.rst: signoff-memory.rst
