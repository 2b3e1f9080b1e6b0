=========
Run table
=========

1 Runs
======

Every run of the flow that decided something is listed below, with the
stage it reached. Timing is setup and hold at SS in the functional mode,
with 5% OCV and 25 ps of setup uncertainty; before the clock tree the
clocks are ideal, so hold there says little. Routed runs give the
hold of the fast corner, from extracted parasitics. Overflow is that of a global
route (a trial one before routing). Each run has its own record in this
folder, and n/r marks a figure that its record does not give.

==============================  ============  =======  ======  ==========  ===  ===========  ========  ===========  =========================
Run                             Stage         RTL      Cells   Setup WNS   TNS  Hold WNS     Overflow  DRC markers  Record
==============================  ============  =======  ======  ==========  ===  ===========  ========  ===========  =========================
partition, first placement      placed        7de008a  27,414  +237.2 ps   0    -5.0 ps      0         not routed   gbdt_partition_place
partition, derived outline      placed        7de008a  27,475  +217.8 ps   0    -8.8 ps      0         not routed   gbdt_partition_place
partition, pins by distance     placed        7de008a  27,509  +226.3 ps   0    -7.1 ps      0         not routed   gbdt_partition_place
partition, LANES = 3 trial      placed        7de008a  22,699  +161 ps     0    not read     not read  not routed   gbdt_partition_synthesis
partition, LANES = 3            placed        f875d92  22,702  +203.8 ps   0    -7.8 ps      0         not routed   gbdt_partition_clock_tree
partition, routed run 1         routed        f875d92  27,058  +159.7 ps   0    +4.7 ps FF   0         0            gbdt_partition_route
partition, routed run 2         signed off    f875d92  26,852  +161.0 ps   0    +0.2 ps FF   0         0            gbdt_partition_route
partition, routed run 3         signed off    f875d92  27,712  +164.6 ps   0    +15.3 ps FF  0         0            gbdt_partition_route
top, tree arcs as written       placed        f875d92  n/r     -4251.9 ps  n/a  -4390.2 ps   0         not routed   gbdt_cluster_place
top, tree arcs set to zero      placed        f875d92  n/r     +175.0 ps   0    +22.9 ps     0         not routed   gbdt_cluster_place
top, 101.90 x 163.08 partition  placed        f875d92  n/r     +145.5 ps   0    +1.0 ps      0         not routed   gbdt_cluster_place
top, 96.88 x 155.25 partition   placed        f875d92  19,164  +182.0 ps   0    +12.4 ps     0         not routed   gbdt_cluster_place
top, tree and global route      global route  f875d92  n/r     +29.3 ps    n/r  +1.95 ps FF  0         not routed   gbdt_cluster_route
top, routed trial               routed        f875d92  n/r     n/r         n/r  n/r          0         6            gbdt_cluster_route
partition, clean rebuild        routed        f875d92  27,432  +181.5 ps   0    +17.0 ps FF  0         0            gbdt_partition_route
top, clean rebuild              routed        f875d92  27,344  +41.4 ps    0    -4.5 ps FF   0         0            gbdt_cluster_route
partition, M5 at 4.32 um        routed        92df62c  27,420  +160.6 ps   0    +17.3 ps FF  0         0            gbdt_cluster_signoff
top, first full sign-off        routed        92df62c  26,948  +23.2 ps    0    -0.6 ps FF   0         1            gbdt_cluster_signoff
partition, clean rebuild 2      signed off    2bff161  27,446  +172.3 ps   0    +9.0 ps FF   0         0            gbdt_cluster_signoff
top, clean rebuild 2            routed        2bff161  29,006  +9.8 ps     0    -4.4 ps FF   0         0            gbdt_cluster_signoff
top, tree trials to grt         global route  2bff161  n/r     +4.0 ps     0    n/r          0         not routed   gbdt_cluster_clock_tree
partition, clean rebuild 3      signed off    2bff161  26,796  +127.5 ps   0    +12.0 ps FF  0         0            hold_buffers
partition, make signoff         signed off    2bff161  26,796  +127.5 ps   0    +12.0 ps FF  0         0            own_checks
top, make signoff               signed off    2bff161  22,462  +2.6 ps     0    +2.2 ps FF   0         0            own_checks
partition, ECO round            open          2bff161  26,796  +99.5 ps    0    +12.0 ps FF  0         0            eco_rounds
top, ECO round                  open          2bff161  22,500  +14.8 ps    0    +7.7 ps FF   0         0            eco_rounds
partition, two revisions        signed off    2bff161  26,796  +127.5 ps   0    +12.0 ps FF  0         0            release
top, two revisions              signed off    2bff161  22,462  +2.6 ps     0    +2.2 ps FF   0         0            release
partition, ECO, two revisions   open          2bff161  26,796  +99.5 ps    0    +12.0 ps FF  0         0            release
top, ECO, two revisions         open          2bff161  22,500  +14.8 ps    0    +7.7 ps FF   0         0            release
partition, tree trial 1         global route  2bff161  n/r     n/r         n/r  n/r          n/r       not routed   clock_tree_balance
partition, tree trial 2         global route  2bff161  n/r     n/r         n/r  n/r          n/r       not routed   clock_tree_balance
top, tree trial                 global route  2bff161  n/r     n/r         n/r  n/r          n/r       not routed   clock_tree_balance
partition, release 1.1          signed off    2bff161  n/r     +44.3 ps    0    +13.5 ps FF  0         0            release_1_1
partition, release 1.2          signed off    3c77c08  n/r     +43.9 ps    0    +12.8 ps FF  0         0            release_1_2
partition, ECO, release 1.2     open          3c77c08  n/r     +15.9 ps    0    +12.8 ps FF  0         0            release_1_2
top, release 1.2                failed        3c77c08  n/r     +43.7 ps    0    +6.2 ps FF   0         0            release_1_2
partition, release 1.2 build 2  signed off    c1cbe6e  n/r     +43.9 ps    0    +12.8 ps FF  0         0            release_1_2
partition, ECO, 1.2 build 2     open          c1cbe6e  n/r     +15.9 ps    0    +12.8 ps FF  0         0            release_1_2
top, release 1.2 build 2        signed off    c1cbe6e  22,667  +9.6 ps     0    +3.8 ps FF   0         0            release_1_2
top, ECO, 1.2 build 2           open          c1cbe6e  n/r     +11.1 ps    0    +5.7 ps FF   0         0            release_1_2
partition, release 1.3          signed off    a7e164e  n/r     +44.3 ps    0    +13.5 ps FF  0         0            release_1_3
top, release 1.3 touch-up       failed        a7e164e  n/r     n/r         n/r  n/r          0         1 on a net   release_1_3
partition, 1.3 rebuild          signed off    a7e164e  n/r     +44.3 ps    0    +13.5 ps FF  0         0            release_1_3
top, 1.3 rebuild, routed        routed        a7e164e  n/r     -5.6 ps     n/r  +15.0 ps     0         0            release_1_3
top, 1.3 rebuild touch-up       failed        a7e164e  n/r     n/r         n/r  n/r          0         10 on nets   release_1_3
partition, 1.3 build b4ccce4    signed off    a7e164e  n/r     +44.3 ps    0    +13.5 ps FF  0         0            release_1_3
top, 1.3 build b4ccce4          failed        a7e164e  n/r     +20.1 ps    0    -0.5 ps FF   0         0            release_1_3
top, 1.3 touch-up e9dfcbc       signed off    a7e164e  n/r     +20.8 ps    0    +6.8 ps FF   0         0            release_1_3
partition, 1.3 repeat 9f188c3   routed        a7e164e  n/r     n/r         n/r  n/r          0         0            release_1_3
partition, 1.3 build 8e177c6    signed off    a7e164e  n/r     +43.9 ps    0    +12.8 ps FF  0         0            release_1_3
top, 1.3 build 8e177c6          signed off    a7e164e  n/r     +39.1 ps    0    +5.0 ps FF   0         0            release_1_3
partition, 1.3 repeat 00d3404   signed off    a7e164e  n/r     +43.9 ps    0    +12.8 ps FF  0         0            release_1_3
top, 1.3 repeat 00d3404         signed off    a7e164e  n/r     +35.2 ps    0    +5.4 ps FF   0         0            release_1_3
==============================  ============  =======  ======  ==========  ===  ===========  ========  ===========  =========================

The first clean rebuilds ran from a fresh checkout of commit 8f889a7, and
their top figures are the flow's final report. The second ran from commits
2bff161 (partition) and 5c04d3f (top), and its figures, like those of the
two runs before it, are sign-off's. The third ran in a fresh checkout
that followed the commits from e856ec4 to aadf564, with the frozen RTL;
its partition figures are sign-off's. The runs named make signoff are
the whole ``make signoff`` in a fresh checkout of commit a483d29 with an
empty build/; the partition's database is the same, byte for byte, as that
of clean rebuild 3, and the top's sign-off passed once its two stale
pending rows were removed and its figures recorded. The ECO rounds ran on
copies of that build, and their slack is at the ECO revision's 0.909 ns;
their sign-off is open, as their record says. The runs named two
revisions are one whole ``make signoff`` at commit 82b648c, in a fresh
checkout with an empty build/ and HOME, which built both revisions of
both levels and signed them off; every sign-off figure repeats the
runs before it. The release 1.1 partition is the partition step of a
``make signoff`` of commit 50f6d19 in a fresh checkout. The release 1.2
runs are the ``make signoff`` of commit 3c77c08, and the top's sign-off
there failed on five slew pins. The release 1.2 build 2 runs laid out the
RTL of commit c1cbe6e: the top was routed at e167f9e, touched up and
finished at e45942e to b2dfd8c, and signed off with ``--record`` at
b2dfd8c; the partitions' sign-off ran in the ``make signoff`` of e45942e.
The top's ECO round of build 2 ran on that base at c910b0c to 1fc293c, at
0.909 ns. The release 1.3 rebuild ran from an empty build folder on a new
machine, with ``make signoff`` at 4358e63; the routed top's figures are
the flow's at global routing, and its touch-up row is that of 4358e63
(section 4 of its record gives the later runs). The touch-up e9dfcbc
row is the top of the b4ccce4 build with the touch-up stage and the
finishing steps run again at e9dfcbc, and its figures are sign-off's. The
repeat row is a clean partition build of 9f188c3 whose every stage
database equals that of the b4ccce4 build. The tree
trials ran in scratch folders from release 1.0's placement. The setup of
the tree trials is the
flow's own at global routing. Cell counts are standard cells without taps
and fill.

The area of each level is given in its record. The partition's outline is
96.88 x 155.25 um at ``LANES`` = 3 (47.8% utilization by the specification's
definition) and the top's die is 203.69 x 410.13 um.
