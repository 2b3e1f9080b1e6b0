=============================
Clock trees and hold, reworked
=============================

1 Runs
======

The clock-tree stage of each level was run again on a copy of its placed
database from the rebuild at commit 160be22, with the stage's scripts
changed one step at a time. Each trial ran ``do-4_1_cts`` (the tree, the
taps, the repair after it and detailed placement) on 2 or 3 threads.
Figures are from placement parasitics with clock wires estimated on M5, at
SS late and FF early. The hold buffer table of the routed databases, by
class, is in the hold buffer record.

2 Partition
===========

Two causes were found. Stitching by location put only 41% of the scan links
on a shared clock leaf, and one level-4 branch buffer
(``clkbuf_4_14__f_clk_regs``) stood 94 um from its eleven leaves, which put
about 200 registers 45 to 50 ps behind the rest. Registers on any one leaf
lie within 2 ps of each other, and the buffer list, the layer and the
cluster size were not the cause.

======================  ==============  =======  =========  ===========  ===================
Trial                   Under margin    Hold     Setup WNS  Skew SS/FF   Scan links on a
                        (SI / D / SRAM  buffers                          shared leaf
                        / port)
======================  ==============  =======  =========  ===========  ===================
flow at 160be22         4,630 (3,469 /  3,987    +70.3 ps   73.2 / 56.0  1,972 of 4,806
                        858 / 20 / 283)
chains by leaf          3,670 (2,521 /  3,067    +67.9 ps   73.2 / 56.0  4,363
                        846 / 20 / 283)
and buffers relocated   3,700 (2,511 /  2,596    +30.6 ps   35.2 / 22.8  4,363
                        791 / 110 / 288)
and gates trimmed       3,724 (2,510 /  2,457    n/r        30.9 / 25.5  4,363
                        793 / 133 / 288)
======================  ==============  =======  =========  ===========  ===================

"Under margin" counts the endpoints below the 20 ps hold margin before
repair, as the resizer finds them. Relinking costs 11 to 20% more scan
wire. About 2,500 scan inputs stay under the margin with 91% of the links
on a shared leaf: the SDFH scan input needs about 28 ps of hold at FF with
the uncertainty and margin, more than a flop's own clock to output. The
setup of the third row recovered to +80.6 ps in a repeat with a 18 ps
margin, so its drop is repair variation, not the tree.

3 Top
=====

The top's 5,802 ``clk`` registers sit behind 65 clock gates. Before the
rework the groups behind the gates lay 73 ps apart in their means at SS,
the tree's skew was 88 ps at SS and 51 ps at FF, and the repair used BUFx2
alone (1.9 buffers for each hold endpoint), because only the partition
freed the HB delay cells. The trials added one change each:

========================================  ============  =======  ================  ================
Trial                                     Under margin  Hold     SS late min-max   FF early min-max
                                                        buffers  (ps)              (ps)
========================================  ============  =======  ================  ================
flow at 160be22                           5,263         8,657    393.9 to 481.7    208.5 to 259.4
gates trimmed, first rule                 5,023         8,140    412.2 to 481.5    217.5 to 258.1
and chains by leaf, buffers relocated,    2,569         1,880    401.9 to 476.4    210.0 to 250.1
HB cells, leaves of at most 24
and the trimming rule settled at 21 ps    2,152         1,700    421.2 to 471.0    218.0 to 259.3
========================================  ============  =======  ================  ================

The arrivals are those of the top's own ``clk`` registers, gated or not,
with both corners loaded (FF read 7 to 9 ps early that way). The endpoint
counts use the 15 ps margin. In the first trial 2,778 endpoints had
negative hold before repair even without a margin, so the margin alone was
not the main cost. The first trimming rule stopped a branch whenever its
error changed sign, which left branches up to 70 ps off after a tap moved
a tree level; the rule that stopped only within 21 ps (one and a half delay
buffers) left the worst branch 20 to 34 ps off, with two branches whose tap
moves shift the ungated registers' mean by 10 ps between rounds.

The same changes, with the scan-out repeaters, were taken to global
routing on the floorplan of 160be22 (with its partition views, so the old
M3 track workaround was put back for that trial alone):

.. code-block:: text

   [INFO FLW-0992] 80 scan-out repeaters placed every 75.0 um
   [INFO RSZ-0046] Found 2441 endpoints with hold violations.      (after the tree)
   [INFO RSZ-0032] Inserted 1959 hold buffers.
   [INFO RSZ-0046] Found 556 endpoints with hold violations.       (after global routing)
   [INFO RSZ-0032] Inserted 506 hold buffers.
   worst slack max 4.00                                            (flow constraints, SS)
   Total overflow 0 on M2 to M7

This gives 2,465 hold buffers against 11,205 in the rebuild at 160be22.

4 Partition and top clocks
==========================

The hold buffer record shows that the partitions' clocks are not the cause
it was taken to be. No top hold buffer serves a partition input, and 448
(4%) start at a partition output. The 44 ps lead at FF compared the top's
register mean with the partition view's min arc, which is an SRAM clock pin
tapped ahead of the registers. Against the partition's own register mean
the two levels are clocked within 2 ps of each other at FF, and 24 ps apart
at SS, so the trunk's balance to the max arc at SS was kept.

5 Not checked
=============

The trials were not routed. The first trial of the scan-out repeaters
chained them behind the buffers that timing-driven placement had left on
the same wire, which sent the wire from the last repeater back north. The
repeaters now replace those buffers (72 on that placement).
