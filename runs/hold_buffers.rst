======================================
Hold buffers, clock insertion and skew
======================================

1 Runs
======

``report_hold_buffers.tcl`` was run on the routed databases of the clean
rebuild: the partition built at commit 2bff161 (27,446 standard cells) and
the top routed at commit 160be22 on that partition's hand-off views
(31,709 standard cells). Each database was read with its own
``6_final.spef``, in one session for SS and one for FF, through the flow's
``run`` target with the results folder of the build and the logs and
reports written elsewhere:

.. code-block:: text

   for corner in slow fast; do
     make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/gbdt_cluster/config.mk \
       WORK_HOME=$OUT RESULTS_DIR=$PWD/build/gbdt_cluster/results \
       LOG_DIR=$OUT/logs REPORTS_DIR=$OUT/reports OBJECTS_DIR=$OUT/objects \
       NUM_CORES=2 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*' \
       STAGE_DB=6_final.odb CORNERS=$corner \
       RUN_SCRIPT=$PWD/flow/common/report_hold_buffers.tcl \
       RUN_LOG_NAME_STEM=6_hold_buffers_$corner run
   done

The partition ran the same way with its own ``config.mk`` and results. A
session takes about 20 s. The script stops with an error, and ``make``
with a non-zero exit, when the database or its SPEF is missing, when more
than one corner is loaded, or when it finds no hold buffer at all:

.. code-block:: text

   STAGE_DB=4_cts.odb     [ERROR FLW-0972] cannot read .../gbdt_partition/results/4_cts.spef      exit 2
   STAGE_DB=7_none.odb    [ERROR FLW-0972] cannot read .../gbdt_cluster/results/7_none.odb        exit 2
   CORNERS="slow fast"    [ERROR FLW-0971] the report takes exactly one corner, not 'slow fast'   exit 2

One corner is loaded in each session because the flow's own clock tree
report, which holds both, gave fast-corner arrivals 7 to 9 ps earlier than
a session with the fast corner alone (partition register mean 139.3
against 146.9 ps, top 209.7 against 218.9 ps). The slow corner agreed.

2 Hold buffers
==============

Repair names its hold buffers ``holdN``, and every such instance is a
buffer. The counts agree with the repair logs, except for one line at the
top:

==========  ======================  ======================  ==========
Level       After the tree          After global routing    Total
==========  ======================  ======================  ==========
partition   3,987 (HB4xp67, R)      101 (BUFx2, R)          4,088
top         8,657 (BUFx2, R)        2,548 (BUFx2, R)        11,205
==========  ======================  ======================  ==========

The top's log reports ``Inserted 827 hold buffers`` after the tree. The
repair ran two passes there, and its progress table restarts its buffer
count near iteration 5,960 after reaching 7,814, so the message gives the
last pass only. The stage databases (``4_cts.odb`` 8,657, ``5_1_grt.odb``
11,205) confirm the total. Hold buffers are thus 14.9% of the partition's
cells and 35.3% of the top's. The top in the earlier record had 8,481 of
29,006, so the present one has 2,724 more.

Each buffer is followed forward through further buffers, and through up to
six logic gates, to the register, SRAM, partition or port that it serves,
and back in the same way to its source. A buffer that serves several
classes is counted once, in the first of SRAM input, partition input,
output port, register data, clock gate enable, scan enable and scan input.
Functional sinks come before the scan input, so that the scan-input row
counts only buffers that serve no functional path. The source order is
partition output, input port, SRAM output, register. The report gives, for
the partition:

.. code-block:: text

   hold buffers 4088 (HB4xp67_ASAP7_75t_R 3987, BUFx2_ASAP7_75t_R 101)
   serving several sink classes 866, a scan input among them 3570, through logic 889

   sink \ source        endpoints   total partition      port      SRAM  register     other
   SRAM input                  23      23         0         0         0        23         0
   partition input              0       0         0         0         0         0         0
   output port                  0       0         0         0         0         0         0
   register data             1225    1356         0       478        15       863         0
   clock gate enable            0       0         0         0         0         0         0
   scan enable               4814       2         0         2         0         0         0
   scan input                2687    2707         0        13         0      2694         0
   other                        0       0         0         0         0         0         0
   total                             4088         0       493        15      3580         0

and for the top:

.. code-block:: text

   hold buffers 11205 (BUFx2_ASAP7_75t_R 11205)
   serving several sink classes 2412, a scan input among them 8264, through logic 4279

   sink \ source        endpoints   total partition      port      SRAM  register     other
   SRAM input                 170      93         0         0         0        93         0
   partition input              0       0         0         0         0         0         0
   output port                  0       0         0         0         0         0         0
   register data             2705    5166       448      1136         0      3582         0
   clock gate enable            0       0         0         0         0         0         0
   scan enable                  0       0         0         0         0         0         0
   scan input                3129    5946         0         5         0      5941         0
   other                        0       0         0         0         0         0         0
   total                            11205       448      1141         0      9616         0

Endpoints are the distinct sink pins of each row. The two scan-enable
buffers of the partition sit ahead of the buffer tree of ``scan_en``, so
their row reaches all 4,814 SE pins. Most buffers that pass logic pass one
inverter, since the scan flop has only QN. Of the partition's 866 mixed buffers, 863 drive a scan input and the
inverter that makes a register's functional output.

3 Clock insertion and skew
==========================

Arrivals at the register clock pins are given below in ps, late and early
at each corner, with the flow's constraints and the tree propagated. Skew
is the spread over all registers of the clock, gated or not.

==================  =====================  =====================  =====================  =====================
Registers (clk)     SS late                SS early               FF late                FF early
==================  =====================  =====================  =====================  =====================
partition, 4,814    249.8 / 273.7 / 323.6  211.4 / 230.4 / 270.5  155.0 / 173.5 / 229.4  132.4 / 146.9 / 191.6
partition skew      73.8                   59.2                   74.4                   59.3
top, 5,802          369.9 / 418.4 / 464.7  312.0 / 352.7 / 390.7  224.6 / 256.9 / 289.6  191.9 / 218.9 / 246.1
top skew            94.8                   78.8                   65.0                   54.3
==================  =====================  =====================  =====================  =====================

Each entry is min / mean / max. The top's 143 pclk registers lie within
5.6 ps of each other. The four partition clock pins lie within 1 ps of one
another, and the view of each corner gives its clock tree arcs:

==========  ==========  ==========  ================  ================
Corner      pin late    pin early   max arc (view)    min arc (view)
==========  ==========  ==========  ================  ================
SS          120.7       103.6       297.3             157.6
FF          82.2        71.6        213.7             99.1
==========  ==========  ==========  ================  ================

The partition registers at the top, less the top register mean, then come
out as follows, in ps. The first two rows are what the report prints. The
third adds the partition's own register mean from its session instead of
an arc.

===================================  =======  ========  =======  ========
Partition clock taken as             SS late  SS early  FF late  FF early
===================================  =======  ========  =======  ========
pin + max arc                        -0.4               +39.0
pin + min arc                                 -91.5              -48.2
pin + partition register mean        -24.0    -18.7     -1.2     -0.4
===================================  =======  ========  =======  ========

The min arc is the earliest clock sink of the partition, an SRAM clock pin
that ``MACRO_CLOCK_LEAD`` taps ahead of the registers (at FF the descriptor
table's, 98.2 ps early in the partition's own session against 99.1 in the
view). The max arc is 26 ps (SS) and 16 ps (FF) short of the latest
register in the partition's own session, whose clock port is driven by the
SDC's BUFx2, so the last row carries an uncertainty of that size.

4 Findings
==========

The boundary explains few of the buffers. No hold buffer at the top serves
a partition input, and 448 (4%) start at a partition output. Measured
against the partition's own register mean, the partition and top
registers are clocked within 2 ps of each other at FF. The 44 ps lead at
FF in the earlier record compares the top's register mean with the
partition's SRAM clock pin (the min arc), not with its registers, and the
trunk balanced at SS to the max arc puts the top registers about 20 ps
after the partition's at SS.

Scan chains cause most of them. At the top 5,946 buffers (53%) serve only
scan inputs and 8,264 (74%) serve a scan input among other sinks. In the
partition the figures are 2,707 (66%) and 3,570 (87%). Register-to-register
data paths take 3,582 at the top and 863 in the partition, and input ports,
whose minimum input delay of 0 counts from the register mean, take 1,136
and 478.

The top's tree has 94.8 ps of skew at SS late and 54.3 ps at FF early,
against 73.8 and 59.3 ps in the partition. With the 8 ps uncertainty and
the 15 ps margin, the early spread alone asks for up to 77 ps at FF on a
path from the earliest to the latest top register, less its clock to
output. The top's repair also uses
BUFx2 alone, because only the partition's ``cts_done.tcl`` frees the HB
delay cells. The partition fixes about one scan input per buffer with
HB4xp67 (2,707 buffers for 2,687 endpoints), while the top needs 1.9 BUFx2
for each (5,946 for 3,129).

5 After
=======

The partition was rebuilt from a clean checkout with the reworked tree
stage: chains relinked by clock leaf, stranded branch buffers moved onto
their loads, gate branches trimmed and taps held under the fanout limit
(run record of the clock trees). Its routed database was reported in the
same way, at commit aadf564:

.. code-block:: text

   hold buffers 3294 (HB4xp67_ASAP7_75t_R 3157, BUFx2_ASAP7_75t_R 137)
   serving several sink classes 1003, a scan input among them 2589, through logic 1106

   sink \ source        endpoints   total partition      port      SRAM  register     other
   SRAM input                 404     219         0         0         0       219         0
   register data             1255    1414         0       526         0       888         0
   scan enable               4814       5         0         5         0         0         0
   scan input                1648    1656         0        16         0      1640         0
   total                             3294         0       547         0      2747         0

The rows that stay at zero are left out. The partition's buffers fell from
4,088 to 3,294. Buffers that serve only scan inputs fell from 2,707 to
1,656, while register data rose from 1,356 to 1,414 and SRAM inputs from
23 to 219. The SRAM rise comes from two leaf banks whose clock buffers
landed 21 ps ahead of the register mean at FF instead of about 45 ps.

==================  =====================  =====================  =====================  =====================
Partition (clk)     SS late                SS early               FF late                FF early
==================  =====================  =====================  =====================  =====================
before, 160be22     249.8 / 273.7 / 323.6  211.4 / 230.4 / 270.5  155.0 / 173.5 / 229.4  132.4 / 146.9 / 191.6
skew                73.8                   59.2                   74.4                   59.3
after, aadf564      267.6 / 300.2 / 329.2  226.5 / 250.3 / 271.2  171.9 / 197.5 / 222.0  146.4 / 165.1 / 183.7
skew                61.5                   44.7                   50.1                   37.4
==================  =====================  =====================  =====================  =====================

The skew misses the specification's target of 35 ps at SS and 25 ps at FF.
The six gates of the batch buffer, 1,536 registers, hang on the tree's
first net, 37 ps of wire from its driver, and their registers still arrive
20 to 25 ps after the ungated mean. Trimming can only delay a branch or
move it to an earlier net, and no earlier net on the register tree is
nearer the target, so the step left them where they were. A tap ahead of
the tree's root buffer was not tried.

The top was then built on that partition's views in the same checkout,
with the same tree changes, the HB delay cells freed for its repairs, leaves
of at most 24 sinks and the scan-out repeaters. Its routed database, after
the fix stage at commit a9173d2, gives:

.. code-block:: text

   hold buffers 2076 (HB4xp67_ASAP7_75t_R 2018, BUFx2_ASAP7_75t_R 58)
   serving several sink classes 117, a scan input among them 535, through logic 1447

   sink \ source        endpoints   total partition      port      SRAM  register     other
   SRAM input                 196     119         0         0         0       119         0
   register data             1706    1460        61       529         0       870         0
   scan input                 486     497         0         1         0       496         0
   total                             2076        61       530         0      1485         0

The top's hold buffers fell from 11,205 to 2,076, and those that serve
only scan inputs from 5,946 to 497. Its arrivals are as follows.

==================  =====================  =====================  =====================  =====================
Top (clk)           SS late                SS early               FF late                FF early
==================  =====================  =====================  =====================  =====================
before, 160be22     369.9 / 418.4 / 464.7  312.0 / 352.7 / 390.7  224.6 / 256.9 / 289.6  191.9 / 218.9 / 246.1
skew                94.8                   78.8                   65.0                   54.3
after, a9173d2      416.4 / 446.8 / 482.5  350.7 / 377.3 / 408.0  243.5 / 268.4 / 303.6  209.4 / 229.5 / 260.9
skew                66.1                   57.3                   60.1                   51.5
==================  =====================  =====================  =====================  =====================

The partition clock pins plus the view's arcs, less the top register
mean, came out at -5.5 to -9.5 ps (SS late, max arc) and +33.3 to +37.3 ps
(FF late), and at -77.0 to -80.7 ps (SS early, min arc) and -28.8 to
-32.4 ps (FF early). The trunk took two stages where the balance asked for
one and a half, which put the top's registers about 20 ps late at SS.
The cell counts of both levels, placed and routed, are in the own checks
record.

6 Clean rebuild
===============

``make hold-report`` on the databases of the whole ``make signoff`` at
commit a483d29 gave the following. The partition's database is the one of
section 5, byte for byte. The top's repair stage after routing held hold to
10 ps and added 63 hold buffers there (59 endpoints at -5.5 ps and above).

==========  ============  =====================================  =====================================
Level       Hold buffers  clk registers, SS late min/mean/max    clk registers, FF early min/mean/max
                          and skew (ps)                          and skew (ps)
==========  ============  =====================================  =====================================
partition   3,294         267.6 / 300.2 / 329.2, 61.5            146.4 / 165.1 / 183.7, 37.4
top         2,220         397.9 / 433.5 / 496.7, 98.8            202.4 / 222.2 / 253.7, 51.3
==========  ============  =====================================  =====================================

The top's skew at SS late is 98.8 ps against 66.1 ps in section 5, with
the same scripts and settings except the keep-out's routing blockage,
whose edges moved out by up to 17 nm. Sign-off passes with it: setup
+2.6 ps at SS and hold +2.2 ps at FF. The two-revision ``make signoff`` at
82b648c gave the same arrivals to 0.1 ps, and "Top clock skew at SS,
traced" gives the cause: the routed nets around the stage-1 binarizer's
clock gate, which stands at the keep-out's south-west corner.

7 Not covered
=============

The hold endpoints below the margin before repair were not classified.
The top's partition-to-top balance is read from the views' arcs, not from
flat timing.
The flow repairs inside the tree stage's own hook, so no database holds
them, and the logs give only their number: 4,630 in the partition and
5,263 at the top after the tree, then 98 and 1,755 after global routing.
The partition registers' arrival at the top was not measured in flat
timing, and the last row of the gap table rests on the partition's own
session as described in section 3. The SRAM views are typical only, so
the SRAM clock figures are estimates.
