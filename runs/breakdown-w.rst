Breakdown of the 2:1 derivative against run 26
===============================================

The derivative lays out the A-step's netlist, so every difference from run 26 comes
from the 2:1 outline and what the flow did with it. ``make breakdown`` split run 31w's
workload power by group, with its clock gating and its repair and hold buffers by
class, on its sign-off run (`derivative-closure.rst`_)::

  make breakdown BREAKDOWN_FLOW=build/flow_w BREAKDOWN_SIGNOFF=build/so-w31 \
    BREAKDOWN_OUT=build/breakdown-w31 BREAKDOWN_LIMITS=signoff/evs_w.limits.toml

Run 26's figures are those of its own breakdown (`breakdown-1.0.rst`_ gives the
method). The sums of the groups equal sign-off's totals on both layouts.

Power
-----

In mW at the typical corner, over the workload's window.

=====================================  ======  ======  =======  ============
group                                  run 26  31w     change   cells
=====================================  ======  ======  =======  ============
macros, specification estimate         26.000  26.000  0        9
macros, Liberty views (clock pins)     12.994  12.989  -0.005   9
clock tree cells and clock gates       4.214   4.429   +0.215   1,531/1,053
register clock pins                    3.858   3.843   -0.015   12,326
registers, data and output             1.545   1.493   -0.052   12,326
combinational logic                    2.724   2.691   -0.033   37,766/37,799
repair buffers, placement              1.267   0.992   -0.275   1,624/1,564
repair buffers, later stages           0.121   0.202   +0.081   291/526
hold buffers                           0.210   0.236   +0.026   2,423/2,863
port buffers                           0.170   0.242   +0.072   438
spares                                 0.127   0.127   0        824
total                                  53.229  53.244  +0.015
=====================================  ======  ======  =======  ============

The total is within 0.02 mW of the 5:1 block's, and 2.66 mW under the derivative's
cap of 55.9 mW. The outline moves power between groups but adds none.

**Clock tree.** The ``clk`` tree has 809 buffers against 1,285, and 25,613 um of wire
at the tree stage against 29,177, yet it draws 0.215 mW more. Two things in the 2:1
outline cause that. Its spine runs 249 um along the width, so the tree is deeper, 10
to 13 levels against 8 to 10. And with the skids in their boxes, 104 of the 128 head
bank gates drive their 32 registers straight, where run 26 put a leaf buffer under
all but 14. An ``ICGx8DC`` that drives 32 clock pins switches more capacitance
internally than the leaf buffer it replaces, and the largest slew at a register rose
from 47.2 to 58.7 ps. Run 30w, with the skids free, had 1,353 tree buffers and the
project's own power figure put its clock at 0.16 mW above run 31w's, so the boxes did
lower the clock's power; the wide outline raises it.

**Repair.** The placement stage's repair buffers fall from 1,624 to 1,564 and their
power by 0.275 mW. In the 5:1 block 50 nets needed 156 buffers for their wire length
along the strip, against one net and 9 buffers here, since the head banks and the
refill returns are shorter (`derivative-closure.rst`_, path classes). The later stages
add 235 more repair buffers than run 26. Global routing read -69.1 ps before its
repair in run 31w, against +13.0 ps in run 30w, whose skids were free, so the boxes
cost that repair; we did not trace its paths.

**Ports.** The port buffers draw 0.072 mW more with the same count. The south ingress
pins stand about 50 um below their skids, and their buffers most likely drive longer
wires than on the 5:1 block's west edge, where the skids sat in the gap beside the
pins. This was not checked net by net.

Hold buffers
------------

======================  ======  =====  ================================
class                   run 26  31w    of which at the tree (26 / 31w)
======================  ======  =====  ================================
macro input             758     883    699 / 817
functional              365     522    202 / 480
port input              329     478    193 / 435
crossing                226     303    141 / 300
scan hop, two leaves    604     495    275 / 293
scan hop, one leaf      93      123    75 / 122
scan input from a port  48      59     19 / 54
all                     2,423   2,863  1,604 / 2,501
======================  ======  =====  ================================

The derivative takes 440 more hold buffers, all of them and more at the tree stage
(2,501 against 1,604), while global route adds fewer (301 against 727). The classes
that grew are functional (+157), port input (+149), macro input (+125) and crossing
(+77). Fewer scan hops span two leaves (495 against 604), which fits a tree with
fewer leaves (622 against 1,073). We did not trace the hold buffers path by path, so
which change of the tree asks for the others is open. Their power is 0.026 mW more.

Not checked
-----------

The breakdown was not run on run 30w, so the split of the clock's 0.16 mW saving
between the skid groups and the head bank groups rests on the project's own power
figure of ``make power-swap`` for both layouts, not on sign-off.

.. _derivative-closure.rst: derivative-closure.rst
.. _breakdown-1.0.rst: breakdown-1.0.rst
