=================
Release 1.3 build
=================

1 Change
========

Release 1.3 lays out the top-level RTL of commit a7e164e. At the ``clk``
edge at which the core reset's delay chain first samples ``rst_n`` low,
``s_axis_tready`` and ``m_axis_tvalid`` are already low through the
synchronizer's asynchronous clear, but the AND of the chain still reads 1.
Release 1.2 took a beat offered at that edge, kept it if it was a table
beat and executed it after the reset, and counted a score taken there.
stream_in now registers each acceptance and, in the first cycle after the
chain's AND falls, drops the newest entry of its input register and skid
register if a beat was taken at the edge before. The document-beat event
of stream_in and the taken-score event of stream_out are masked by the
chain's AND in that cycle. The top gains one register.

The top's Liberty views now include the wire from each input port to its
first cell (commit 21016f8). The partition's RTL, constraints and scripts
are those of release 1.2, and its views are written as before.

2 Run
=====

The build runs in a fresh clone with an empty build folder, on 4 threads a
stage and 8 for detailed routing and the repair stage.
``make partition-final partition-views`` of commit 71a06ac, whose
partition inputs are those of the later commits, built the partition.
``make signoff`` of commit f04e832 then started in the same clone at
13:09. It found every partition stage current, wrote the partition's views
again and started the top from synthesis.

The following table gives the stamp times (hh:mm) of the partition's
stages.

=============  =====  ===================================================
Stage          Done   Note
=============  =====  ===================================================
synthesis      11:18
floorplan      11:20
global place   11:24
placement      11:28
clock tree     11:37
global route   11:54
route          12:58  63 minutes on 8 threads
repair         13:00  nothing to repair: setup +39.9 ps at SS, hold
                      +13.5 ps at FF, no slew, capacitance or fanout miss
final          13:05
views          13:09
=============  =====  ===================================================

The following table gives the stamp times of the top's stages in the same
run.

=============  =====  ===================================================
Stage          Done   Note
=============  =====  ===================================================
synthesis      13:14
floorplan      13:16
global place   13:21
placement      13:25
clock tree     13:33
global route   13:54  with both trims; setup -5.6 ps at SS on
                      ``u_partition1/scan_in[7]``, which the flow's
                      constraints time in one cycle and sign-off's
                      functional mode in two; hold +15.0 ps
route          14:54  60 minutes on 8 threads, 0 violations after five
                      iterations
touch-up       16:16  failed after 82 minutes (below), run again from
                      16:19, stopped at 17:06, run again from 18:25
=============  =====  ===================================================

The touch-up stage (8 threads) read setup -9.1 ps at SS on the stream
inputs ``s_axis_tuser[29]`` and ``[20]`` and 12 pins over their slew
limits. Its first round swapped three hold buffers on those inputs for
plain buffers, resized three drivers and the partitions' clock driver
(7 instances, 14 nets rerouted), and left setup +10.7 ps at SS and seven
pins over. Its second round resized one driver again and split the
partitions' clock leaf (3 instances, 5 nets). Its one router iteration
left a V4 cut spacing violation (Lef58CutSpacingTable) on
``clk_partition_spine`` at (101.11, 157.92) um, beside the moved clock
driver, and the stage stopped (FLW-0994, 1 violation on the nets it had
routed, 902 on other wires). Commit eb9a961 retries such a net once: it
loses its wires and the router runs again with three iterations.

``flow/common/signoff_all.sh`` runs every step even when one fails. After
the touch-up's failure the top's ECO step therefore started the same
stage again, and the top's sign-off started without a layout. That run
was stopped at 16:18. ``make signoff`` of commit eb9a961 then started in
the same clone at 16:19. It found the partition's stages and the top's
stages up to routing current, wrote the partition's views again and
started the touch-up stage again. From commit 789f401 a step whose
inputs come from a failed step is skipped.

The run of commit eb9a961 stopped at 17:06, in the touch-up's first
round, when every job on the machine was stopped. ``make signoff`` was started again at 17:44
and stopped a minute later, while it wrote the partition's views, to
change the touch-up's setup margin from 5 to 15 ps (commit 7429e11). The
stamps of the top's stages were then renewed by hand with
``make build/gbdt_cluster/stamps/touchup.key``. The views folder held
only the SS view at that moment, so the top took the early abstract in
place of the partition's views, its stage keys changed, and make rebuilt
the top's synthesis, floorplan, placement and clock tree on the abstract
(17:46 to 18:09). Global routing had started on them when it was
stopped. The routed databases of 13:54 and 14:54 were not touched.

The partition's views were written again (18:16 to 18:19). With them,
every key of the top from synthesis to routing came out equal to the
keys of the 13:09 run, byte for byte, so the key files and stamps of that
run were put back. ``make signoff`` of commit 7429e11 then started at
18:20 and found the top current up to routing. A second clone of the
same commit, with a copy of the partition's build folder, rebuilt the
top from synthesis to global routing (18:25 to 19:00) to show that the
stages are repeatable:

- the synthesized netlist is the same as the one rebuilt on the
  abstract, apart from the clone's path in its source attributes, so the
  top's synthesis does not read the partition's timing views;
- the floorplan database is the same byte for byte;
- the global route's guides and constraints equal those of the 13:54
  run, and its database, written as DEF, differs only in the order of
  the terminals on 24 lines of the supply nets.

The second clone's floorplan, placement and clock tree results, logs and
reports then replaced those of the rebuild on the abstract. Commit
f9f5762 writes each views folder beside the old one and swaps it in
once every file is written.

The touch-up stage of commit 7429e11 (8 threads, setup margin 15 ps)
started at 18:25 from the same routed database. It read the same misses
as before, with ``skid_user[1]`` at -0.4 ps and ``skid_user[30]`` at
+10.7 ps now inside the margin:

.. code-block:: text

   before  slow    setup WNS    -9.1  hold WNS   -8.9
   before  fast    setup WNS   240.2  hold WNS   -6.7
   swapped hold8608: HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R on u_stream_in.skid_user[29]$_DFF_P_/D, setup 138.1 ps at slow
   swapped hold8614: HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R on u_stream_in.skid_user[20]$_DFF_P_/D, setup 137.4 ps at slow
   swapped hold8660: HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R on u_stream_in.skid_user[1]$_DFF_P_/D, setup 107.2 ps at slow
   swapped hold8607: HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R on u_stream_in.skid_user[30]$_DFF_P_/D, setup 147.9 ps at slow
   round 1: 8 instances changed, 16 nets rerouted
   round 1: router violations on rerouted nets 0, on other wires 450
   round1  slow    setup WNS    29.2  hold WNS   -8.9
   round 2: 3 instances changed, 5 nets rerouted: net5925 net2416 clk_partition_spine clk_partition clk_partition_split
   round 2: router violations on rerouted nets 1, on other wires 902
   round 2: routed again with 3 iterations: clk_partition_spine

The second round left the same V4 violation on ``clk_partition_spine``
as the first run. In the retry's third iteration the router lost the
access point of ``u_binarizer.border_enable[0]$_SDFF_PN0_/SI``
(DRT-1231); route_retry.tcl removed that net's wires and started the
router again, and in the third iteration of that run it lost
``u_broadcast.gen_copy[3].copy_data[88]$_DFF_P_/SI``, which it treated
alike. In the third run it lost
``u_binarizer.table_data[199]$_DFF_P_/SI`` at the same iteration, and the
router started a fourth and last time at 22:10. Each start of the router
costs about 50 minutes here. The fourth run kept its access points and
finished its three iterations, but left the same violation:

.. code-block:: text

   round 2: after the second run, router violations on rerouted nets 1, on other wires 2260
   [ERROR FLW-0994] 1 router violations on the nets that this stage routed
   violation type: Lef58CutSpacingTable
           srcs: net:clk_partition_spine
           bbox = (101.1120, 157.9200) - (101.1360, 157.9440) on Layer V4

The stage failed at 23:00 after 272 minutes. ``make signoff`` skipped
every step that depends on the top (exit status 3), ran the partitions'
sign-off again (``gbdt_partition`` SIGNOFF PASS, ``gbdt_partition_eco``
SIGNOFF OPEN on the frozen 'tool:' row) and exited with status 2.

The violation is a cut spacing rule between two V4 cuts of the clock
spine itself. The spine runs from ``clkbuf_partition_0`` at
(2.05, 157.95) um to ``clkbuf_partition_1`` at (101.84, 204.93) um in the
first round's database. After the split, the driver and its copy
(``clkbuf_partition_1_split``, placed at (101.03, 252.45) um) sit above
one another at x = 101 um, so the spine's two branches leave its
horizontal run through V4 at the same point. Runs of two and four router
iterations left it in place. A split that places the copy away from the
driver's column, or a spine that reaches one buffer only, was not tried.

From 22:11 the second round also ran in a second clone of commit
7429e11, from the first round's database, which the stage saves before
each extraction (``objects/5_5_touchup_round1.odb``), with the touch-up
script of commit 2aff556, ``TOUCHUP_ROUNDS=1`` and 7 threads. That script
reads the SDC after the parasitics and retries a violating net with one
router iteration, at most twice.

The hold figures above are not sign-off's. The stage reads the SDC
before any parasitics, and the SDC picks the register nearest the mean
clock arrival as the reference of the port budgets when it is read.
Timing sessions at SS alone on the routed database
(``5_3_fillcell.odb`` with the stage's own extraction) give the
following figures; the setup figure on the left is the stage's own, with
three corners loaded.

=====================================  ==================  ==================
Figure at SS                           SDC, then SPEF      SPEF, then SDC
=====================================  ==================  ==================
reference clock arrival                380.5 ps            392.5 ps
hold, ``m_axis_tready`` to             -9.5 ps             +2.5 ps
``u_stream_out.transferred``
setup, ``s_axis_tuser[29]`` to         -9.1 ps             -19.5 ps
``u_stream_in.skid_user[29]``
=====================================  ==================  ==================

Sign-off extracts first and then reads the SDC, as in the right-hand
column. The stage's swaps keep 10 ps of hold under its own figures, which
are pessimistic for hold at the inputs, so on this build the error costs
setup margin only. A stage that runs fix_routed.tcl with the sign-off's
order and routes only the changed nets was tried on a copy of the routed
database (hold margin 10 ps, 7 hold buffers, 14 nets, no router violation
on them, hold afterwards +25.0 ps at SS and +9.1 ps at FF). It is not
part of this build.

The partition's database is not the same as release 1.2's, whose build
folder came from commit 9802b5c, and its views differ from release 1.2's
at every corner. Its repair report gives the same figures as that of
release 1.1's build at commit 50f6d19 (record "Release 1.1 build",
section 1).

3 Partition sign-off
====================

``signoff run`` on ``gbdt_partition``, inside ``make signoff``, gives
SIGNOFF PASS (28 checks, 6 not applicable) in 13 minutes: setup
+44.3 ps at SS, hold +13.5 ps at FF, 38.4 mW and 21,967 synthesized
cells, within the recorded figures. The timing figures equal release
1.1's to the tenth of a picosecond. ``signoff run --release`` on the
same build, run beside the top's routing, gives SIGNOFF PASS as well.

``signoff run`` on ``gbdt_partition_eco`` gives SIGNOFF OPEN on the
frozen 'tool:' row only (28 checks pass), with setup +16.3 ps at SS and
hold +13.5 ps at FF at 0.909 ns, and 39.1 mW. Its ECO round found nothing
to repair, so the check stops as in every release before.

The own X check, which needs only the RTL, passes on a7e164e
(``make own-xcheck`` in a separate clone: 1,359 ``clk`` and 127 ``pclk``
cycles, 8 APB accesses, no unknown control output).

4 Rebuild
=========

The build folders of sections 2 and 3, and the run of the second round
in the second clone, were lost with the machine that held them, before
that run had ended. Release 1.3 was therefore built again from an empty
build folder in a fresh clone, on 4 threads a stage and 8 for detailed
routing and the repair and touch-up stages, as before.

``make partition-final partition-views`` of commit 4bb0546 built the
partition from 23:18 to 00:16 (synthesis 23:19, clock tree 23:30, global
route 23:39, route 00:09 in 30 minutes, repair 00:10, final 00:13). Its
repair report gives the same figures as in section 2 (setup +39.9 ps at
SS, hold +13.5 ps at FF, nothing to repair).

``make signoff`` of commit 4358e63 then started in the same clone at
00:16. It found the partition current and wrote its views again. The
partition's ECO round found nothing to repair (6 minutes). ``signoff
run`` gives SIGNOFF PASS on ``gbdt_partition`` (28 checks, 6 not
applicable: setup +44.3 ps at SS, hold +13.5 ps at FF, 38.4 mW, 21,967
synthesized cells), and SIGNOFF OPEN on ``gbdt_partition_eco`` on the
frozen 'tool:' row only (setup +16.3 ps at SS, hold +13.5 ps at FF at
0.909 ns, 39.1 mW), the same figures as section 3.

The top's stages ran as follows.

=============  =====  ===================================================
Stage          Done   Note
=============  =====  ===================================================
synthesis      00:19
floorplan      00:20
global place   00:23
placement      00:25
clock tree     00:29
global route   00:41  setup -5.6 ps at SS on ``u_partition1/scan_in[7]``
                      and hold +15.0 ps after repair, as in section 2
route          01:13  32 minutes on 8 threads, 0 violations
=============  =====  ===================================================

The touch-up stage of commit 4358e63 reads the SDC after the parasitics,
places a split leaf's copy at least 2 um aside of the driver's column,
and gives an endpoint under 3 ps of hold a delay cell. It read:

.. code-block:: text

   before  slow    setup WNS   -23.0  hold WNS    1.9
   before  typical setup WNS   143.9  hold WNS    1.8
   before  fast    setup WNS   231.3  hold WNS    1.5
   before: 16 pins over

The 16 were the slews of three repeater inputs and ``s_axis_tready``,
the four partitions' clock pins at TT (59.7 to 63.2 ps), four stream
inputs within the 15 ps setup margin (``skid_user[29]`` at -23.0 ps) and
the hold of ``u_stream_out.transferred`` at all three corners. Its first
round resized three repeaters and the partitions' clock driver, swapped
the four stream inputs' hold buffers for plain buffers, and put one delay
cell in front of ``u_stream_out.transferred`` (hold +12.8 ps, setup
+234.3 ps); 9 instances changed and 18 nets were routed again. The
router lost the access point of an untouched scan-enable pin
(``u_score_merge.gen_fifo[2].gen_entry[0].stored[23]``, DRT-1231) and
started again, and its one optimization iteration left nine M3 shorts
between ``net5959``, the net of the resized repeater ``place5960``, and
the untouched ``net5830``, at x = 104.69 um every 4 um from y = 63.8 to
95.9 um, and one M3 short between ``net573`` and ``_02016_``. Two retries
of the two rerouted nets with one iteration kept all ten, and the stage
stopped (FLW-0994) at 02:18.

Beside it, from 02:01, a second clone with a copy of the build folder
ran the stage on a side branch without the hold target (commit e59fae2,
on 82a50c1, whose retry also routes the other net of each short again).
Its first round made the same changes less the delay cell, lost the same
access point and left the same ten shorts, and its retry of all four
nets with one iteration kept them. So the delay cell did not cause them,
and routing the neighbour again did not remove them. That run and
``make signoff`` of commit 82a50c1, which had started the stage again at
02:18, were stopped at 02:57.

Commit f92dd34 gives every router run of the stage two optimization
iterations, as in the stage of release 1.2. ``make signoff`` of that
commit started at 02:57 in the first clone. Beside it, the second clone
ran the stage with three iterations a run (commit 4ccf69f on a side
branch). Its router lost the same scan-enable pin's access point and then,
in the third iteration of its second start, that of
``u_broadcast.gen_copy[3].copy_data[88]`` (DRT-1231), as three runs of
section 2 had; it was stopped at 03:33.

The run of commit f92dd34 lost the same two access points at the same
iterations, and its third start left the same ten shorts and one
violation on ``net6173``, whose wires the restart had removed. Its first
retry with two iterations on those five nets left 12 violations on them,
and it was stopped at 04:56 in its second.

Commit 54e2ab0 makes the stage destroy, on the top, the wires of every
signal net but the untouched clock nets after each round's repairs and
route them again from their guides to the flow's last iteration (12),
as the route stage does. ``make top-touchup`` of that commit ran in the
second clone from 04:00, beside the run of f92dd34 until 04:56. Its
first round made the same changes as that of 4358e63, routed 23,198
nets again and converged much as the route stage had (7,632 violations
after the first pass against 7,250, 1,052 after the next against 788, and
0 after the stubborn tiles), with 0 violations after 48 minutes. Then, in sign-off's order:

.. code-block:: text

   round1  slow    setup WNS    17.6  hold WNS   16.5
   round1  typical setup WNS   171.7  hold WNS   11.6
   round1  fast    setup WNS   232.7  hold WNS    1.2
   round1  slow    slew  place5925/A                                       224.7 (limit 200.0)
   round1  typical slew  u_partition0/clk                                   61.3 (limit 200.0) clock
   round1  typical slew  u_partition2/clk                                   60.3 (limit 200.0) clock
   round1  typical slew  u_partition1/clk                                   60.0 (limit 200.0) clock
   round1  typical slew  u_partition3/clk                                   58.0 (limit 200.0) clock
   round1  fast    hold  u_partition1/bcast_data[61]                         1.2
   round1  fast    hold  u_partition1/bcast_data[141]                        1.6
   round1  fast    hold  u_stream_in.issue_user[30]$_DFF_P_/D                2.9

Its second round resized ``place5926`` again (BUFx4 to BUFx5) and split
the partitions' clock leaf: the driver moved to (101.09, 154.17) um and
its copy ``clkbuf_partition_1_split`` to (104.06, 252.45) um, 3 um aside
of the driver's column. After the split the two partition inputs read
+61.6 and +62.0 ps of hold without parasitics on the new nets, and
``issue_user[30]`` got one delay cell (+13.5 ps). The round was routing
23,200 nets when this was written, and was then stopped with the
session's other runs, so the stage has written no database.

6 Gate branch feeders
=====================

Sign-off of the top of commit 16360c7, built by ``make signoff`` from a
clean checkout on two other machines, failed the electrical check at both
revisions on the inputs of two gate branch buffers, ``clkbuf_branch_2/A``
(0.2388 ns at SS, 0.2268 at TT, 0.2241 at FF) and ``clkbuf_branch_0/A``
(0.222, 0.2088 and 0.205 ns), against the Liberty limit of 0.2 ns, with
three more electrical items not listed, and the record check on the cell
area (3,895.7 um2 against the recorded 3,776.4, 3,901.8 against 3,782.3
on the ECO top).

6.1 Cause
---------

A gate that the trim finds late on the earliest fitting tap gets a
branch buffer of its own (``balance_gates.tcl``), a BUFx16f placed at the
gate, whose input hangs on the register tree's first net. At the top,
that net is the output of a BUFx4f repeater (``wire*``, SLVT) beside the
clock port at the west edge, which the flow's repair put on the trunk
ahead of the tree's root buffer. A top built on the early abstract (the
partition's clock-tree database) at commit 16360c7 has three branches
there, ``clkbuf_branch_0``, ``_1`` and ``_2``, at 158.5, 81.2 and
183.0 um from that repeater, whose net then carries about 420 um of wire.
On placement parasitics their inputs read, at SS:

=====================  =========  ==============================
Pin                    Unfed      Fed from a BUFx16f beside the
                                  repeater
=====================  =========  ==============================
``clkbuf_branch_2/A``  257.2 ps   154.9 ps
``clkbuf_branch_0/A``  249.0 ps   120.9 ps
``clkbuf_branch_1/A``  203.4 ps   43.9 ps
feeder inputs          n/a        49.9 ps
=====================  =========  ==============================

The branch ordering and distances match the failing pins. The touch-up
stage judged a clock-net pin only if it was a register or macro clock
pin, against the 60 ps clock target at TT, and skipped every other pin
of a clock net, so it never reported these inputs.

6.2 Change
----------

Commit b4ccce4 gives each gate branch whose input lies more than 30 um
from its input net's driver a BUFx16f feeder (``clkbuf_branch_feed_N``)
beside that driver, before every estimate of the top's trim at the tree
and again on the guides (``flow/gbdt_cluster/branch_feeders.tcl``). The
partition's flow is unchanged: its one branch stands 58.5 um from a
BUFx6f port buffer and passes sign-off. On the early-abstract top, the
tree's trim with feeders made one branch (``clkbuf_branch_0``, fed, 159
um), the trim on the guides ended 10.5 ps off with 0 changes, and the
fed branch input read 117.9 ps at SS on the guides.

The touch-up stage now judges every clock-net pin that is not a register
or macro clock pin at every corner against its Liberty limit, as it
judges a data pin, resizes its driver where it can, and never splits a
tree net above the leaves. Run on the early-abstract top's global-route
database with the margin raised to 50% as a probe, it listed
``clkbuf_branch_0/A`` (117.9 ps), ``clkbuf_0_pclk/A`` (177.2 ps) and the
``pclk`` port (168.9 ps); at the stage's 2% margin none of them is over.

6.3 Build
---------

``make partition-final partition-views`` of commit 16360c7 built the
partition in a fresh clone with an empty build folder from 00:18 to
01:31, and ``make signoff`` of commit b4ccce4 then ran in that clone from
01:31, with the partition's stages current. ``signoff run`` gives SIGNOFF
PASS on ``gbdt_partition`` (setup +44.3 ps at SS, hold +13.5 ps at FF,
38.4 mW, cell area 4,071.9 um2) and SIGNOFF OPEN on ``gbdt_partition_eco``
on the frozen 'tool:' row only (setup +16.3 ps, hold +13.5 ps at
0.909 ns, 39.1 mW), the figures of sections 3 and 4.

The top of the real partition views creates **no** gate branch in this
build: the trim at the tree ended 32.4 ps off after eight rounds, the
trim on the guides 31.5 ps off with 0 changes, and neither made a
branch, so no feeder was placed. The same clock-tree and global-route
stages run at commit 16360c7 on a copy of this build's placed top gave
the same logs and the same global-route report (worst setup -43.0 ps at
SS on ``s_axis_tuser[30]``, 436 hold buffers), so the branches of the
failing builds came from a placement or tree that this machine did not
produce, and the feeders are not exercised on this build.

=============  =====  ===================================================
Stage          Done   Note
=============  =====  ===================================================
synthesis      01:32
floorplan      01:33
global place   01:37
placement      01:39
clock tree     01:44  trim 32.4 ps off after eight rounds, no branch
global route   01:59  trunk ends on ``clkbuf_trunk_0`` with three
                      partition lead stages; 436 hold buffers
route          02:38  39 minutes on 8 threads, 0 violations
touch-up       04:25  two rounds, every signal net routed again, 0 router
                      violations in each; 5 pins over at the end
final          04:29
=============  =====  ===================================================

The touch-up stage read, in sign-off's order:

.. code-block:: text

   before  slow    setup WNS   -18.3  hold WNS    2.4
   before  fast    setup WNS   234.0  hold WNS    2.1
   before: 16 pins over
   round1  slow    setup WNS    20.9  hold WNS   18.7
   round1  fast    setup WNS   232.1  hold WNS    1.2
   round1: 9 pins over
   round2  slow    setup WNS    21.0  hold WNS   18.6
   round2  fast    setup WNS   231.9  hold WNS   -0.5
   round2  slow    slew  place5925/A                                       221.4 (limit 200.0)
   round2  fast    hold  u_partition1/bcast_data[141]                       -0.5
   round2  fast    hold  u_partition1/bcast_data[61]                        -0.5
   round2: 5 pins over

Its first round resized three repeaters and the partitions' clock driver
(BUFx16f to BUFx24), swapped four stream inputs' hold buffers for plain
buffers and put one delay cell in front of ``u_stream_out.transferred``
(hold +2.4 to +13.4 ps), the repairs of section 4. No clock-net pin other
than the partitions' clock pins was over. Its second round resized
``place5926`` again (BUFx4 to BUFx5) for ``place5925/A`` (224.7 ps at SS)
and split the partitions' clock leaf, whose pins were 58.2 to 61.7 ps at
TT. It then read the hold of ``u_partition1/bcast_data[141]`` and
``[61]``, +1.2 and +1.3 ps after the first round, as +61.7 and +61.8 ps,
with the split's nets not yet routed, so it put no delay cell there;
routed, they read -0.5 ps at FF. The slew at ``place5925/A`` fell only
from 239.5 to 221.4 ps over three driver sizes, so it is the wire's, and
the stage has no repeater repair. The stage's two rounds were used up.

``signoff run`` on the top in ``make signoff`` ran from 04:40 to 05:00
and gives SIGNOFF FAIL on two checks, 27 passing (DRC, LVS, equivalence,
gate-level simulation, power, drop, levels and the record among them):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 1 pins over; worst place5925/A 0.2214 ns (at most 0.2)
           fail slew/func/TT: 1 pins over; worst place5925/A 0.209 ns (at most 0.2)
           fail slew/func/FF: 1 pins over; worst place5925/A 0.2025 ns (at most 0.2)
           (and the same three in the shift mode)
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.000533 ns (at least 0), u_broadcast.gen_copy[1].copy_data[141]$_DFF_P_/QN
                to u_partition1/bcast_data[141]; 2 of 13670 endpoints miss, by 0.001042 ns in all
           (and the same in the shift mode)
   PASS  record       17 of 17 items passed
   figures: bench_batch_cycles=129 synth_cells=17363 cell_area_um2=3827.3 wire_length_um=2.4679e+05
            power_mw=177.43 period_ns=0.937 setup_slack_ns=0.020109 hold_slack_ns=-0.000533
   SIGNOFF FAIL gbdt_cluster (not signed off): 27 passed; failed: slack, electrical

Both failing checks are listed in signoff/pending with their figures.
``signoff run --only electrical,slack`` with those rows gives both OPEN.
The cell area is 3,827.3 um2, within 2% of the recorded 3,776.4, so
runs/signoff.csv is unchanged; the failing builds' 3,895.7 um2 is 1.8%
over this build's.

The base's own checks ran from 05:00 to 05:25. The scan flush, the
isolation proof at both levels, the four-state check, the reset window
(17,506 trials in two delay draws, none mixed), the counts (110,868
placed cells, 2,601 hold buffers at the top and 3,580 in the partition,
SLVT 5.21% and 2.93%) and the floorplan check pass. Flat timing fails:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   func   SS            7.4          0.0       23.9          0.0
   func   FF          205.9          0.0       -2.0         -3.5
   shift  SS         3489.4          0.0       33.7          0.0
   shift  FF         4873.7          0.0       13.5          0.0

Its two misses end on ``u_partition1/bcast_data_q[61]`` (-2.0 ps) and
``[141]`` (-1.5 ps), behind the partition pins of the top's hold miss.

The top's ECO round (``make top-eco``) started at 04:40 and was stopped
four minutes in, since with its whole reroute and touch-up it could not
end within the session; the ECO top, its sign-off and own checks, the
hand-off SDCs and ``make views-check`` did not run.

7 Touch-up repairs
==================

7.1 Cause
---------

The top of section 6.3 failed sign-off on two faults of the touch-up
stage. ``place5925/A`` is the input of a repeater on the scan path from
``scan_in[17]`` to ``u_partition2/scan_in[1]``, at the end of a vertical
wire of 113.7 um and 24 fF from ``place5926``. The driver's output slew
was 35.3 ps at SS and the far end's 221.4 ps, so the slew is the wire's,
and the stage could only give its driver more strength. Within a round
the stage mended slew first, then setup and hold, so its second round
split the partitions' clock leaf and then read the hold of
``u_partition1/bcast_data[61]`` and ``[141]`` on the split's unrouted
nets.

7.2 Change
----------

Commits 6162b8b and e9dfcbc change the touch-up stage
(``flow/common/touchup_routed.tcl``, specification section 9):

- Within a round, hold misses are mended first, then setup, then slew,
  so that every timing figure is read on the extracted routing before
  any clock change of the round.
- A data pin over its slew limit more than 60 um from its driver gets a
  BUFx4f repeater halfway along the line from the driver, driving that
  pin alone.
- A setup miss through a hold buffer takes the fastest of BUFx2 and the
  lighter hold buffers (HB1xp67 to HB3xp67) that keeps 10 ps of hold at
  every corner; before, only BUFx2 was tried.
- A register or macro clock pin over the clock limit behind an x16 or
  stronger leaf driver splits the leaf at once; before, the driver was
  first made stronger (BUFx16f to BUFx24 took the partitions' clock pins
  from 64.1 to 61.4 ps at TT), and the split came a round later.
- The top's hold target is 5 ps, where it was 3, and the stage runs at
  most three rounds. The ECO top's touch-up routes every signal net again
  and mends hold to the same target.

On the final database of section 6.3, the new order gives each of the two
partition inputs one HB1xp67 (hold +12.1 ps, setup +570 ps) and the wire a
repeater at its middle. On the first round's database of the build below,
the hold buffer of ``u_stream_in.skid_user[30]`` goes to HB1xp67 under a
60 ps hold margin (setup +96.9 ps, hold +62.1 ps).

7.3 Build
---------

The clone of section 6.3, with the partition and the top up to routing
as built there, went to commit 6162b8b at 06:34 and to e9dfcbc at 07:51,
when ``make top-final top-views`` ran the touch-up stage again from
``5_3_fillcell.odb`` (8 threads, beside the ECO round of the previous
base in another clone). It ran two rounds, each routing every signal net
again with 0 router violations (the second in 40 minutes), and ended at
09:34 with no pin over:

.. code-block:: text

   before  slow    setup WNS   -18.3  hold WNS    2.4
   before  fast    setup WNS   234.0  hold WNS    2.1
   before: 16 pins over
   round1  slow    setup WNS    20.9  hold WNS   18.9
   round1  fast    setup WNS   233.0  hold WNS    7.0
   round1  slow    slew  place5952/A                                       198.0 (limit 200.0)
   round1: 1 pins over
   round2  slow    setup WNS    21.4  hold WNS   18.9
   round2  fast    setup WNS   233.0  hold WNS    7.0
   round2: 0 pins over

Its first round put one delay cell in front of
``u_stream_out.transferred`` (hold +2.4 to +13.4 ps), BUFx2 in place of
three stream inputs' HB4xp67 and HB1xp67 in place of the fourth's
(``skid_user[30]``, where BUFx2 would have left hold under 10 ps), one
BUFx4f repeater each for ``place5925/A`` and ``place5959/A`` (113.7 and
120.0 um from their drivers), a BUFx3 for the ``s_axis_tready`` port
buffer, and split the partitions' clock leaf, 10 instances in all. The
second round put a repeater in front of ``place5952/A`` (198.0 ps at SS,
126.2 um from its driver), which was within the limit but not within the
stage's 2% margin. ``u_partition1/bcast_data[61]`` and ``[141]`` did not
come under the hold target in either round.

``make signoff`` of commit e9dfcbc then ran in the same clone from 09:49,
with every stage current up to the top's ECO round. The partition gives
SIGNOFF PASS and its ECO revision SIGNOFF OPEN on the frozen 'tool:' row
only, as in section 6.3. The top's run failed only on the pending rows of
section 6.3, under which nothing failed any more:

.. code-block:: text

   FAIL  electrical   19 of 25 items passed
           fail pending/slew/func/SS: nothing fails under the pending row gbdt_cluster:electrical:slew/func/SS: remove the row
           (and five more such rows)
   FAIL  slack        42 of 44 items passed
           fail pending/hold/func/FF: nothing fails under the pending row gbdt_cluster:slack:hold/func/FF: remove the row
           (and the same in the shift mode)
   figures: bench_batch_cycles=129 synth_cells=17363 cell_area_um2=3827.4 wire_length_um=2.4674e+05
            power_mw=177.42 period_ns=0.937 setup_slack_ns=0.02075 hold_slack_ns=0.006767

Commit 90e2869 removed those rows.

7.4 ECO revision and hand-off
-----------------------------

The top's ECO round ran in the same ``make signoff``, from 10:13 to 11:32
on 8 threads, on the partition's ECO views (the partition's round finds
nothing to repair, as in section 3). At 0.909 ns, on sign-off's
extraction of the base top:

.. code-block:: text

   before  slow  setup WNS    -1.9 TNS      -1.9  hold WNS   22.2 TNS      0.0
   before  fast  setup WNS   207.4 TNS       0.0  hold WNS    7.0 TNS      0.0
   instances 26911: 47 added, 8 resized, 1 moved, 0 removed, 55 changed (0.20%)
   after   slow  setup WNS    -0.3 TNS      -0.3  hold WNS   22.3 TNS      0.0
   after   fast  setup WNS   207.6 TNS       0.0  hold WNS    9.3 TNS      0.0

The round then routed every signal net again (60 minutes). Its touch-up
read setup -5.7 ps at SS on ``u_partition0/scan_in[7]``, a scan input that
the flow's constraints time at the core clock and that sign-off's
functional mode holds at 0, with no hold buffer on the path, and so found
nothing to repair (hold +6.6 ps at FF). ``signoff run`` on the ECO top
gives SIGNOFF OPEN on the levels check only, which follows the ECO
partition's open verdict; the other 29 checks pass, the frozen check
(ports, pins, pin order, outline, clock tree and logic unchanged), DRC,
LVS, equivalence and gate-level simulation among them:

.. code-block:: text

   OPEN  levels       0 of 1 items passed
           fail gbdt_partition: .../signoff/gbdt_partition_eco/report.json says OPEN [open: listed at the block's level]
   figures: bench_batch_cycles=129 synth_cells=17363 cell_area_um2=3832.4 wire_length_um=2.4667e+05
            power_mw=180.95 period_ns=0.909 setup_slack_ns=0.005463 hold_slack_ns=0.007644
   SIGNOFF OPEN gbdt_cluster_eco (not signed off): 29 passed; open: levels

``make handoff-sdc handoff-sdc-selftest`` passes for all four view
folders, and ``make views-check views-check-selftest`` passes: every view
is within 3 ps of its routed database at every port, the partition's at
most 1.96 ps of setup and 1.54 ps of hold, the top's at most 1.22 ps of
setup and 1.74 ps of hold, at both revisions.

The ECO revision's own checks pass: the scan flush, flat timing at
0.909 ns (setup +1.5 ps at SS, hold +9.6 ps at FF), the counts (132,213
routed cells, SLVT 5.21% and 2.97%, at most 28%) and the change count
(0 of 29,333 partition instances and 55 of 26,911 top instances changed,
no macro moved).

``make signoff`` ended at 12:02 with exit status 1: every step exited 0
but the top's first sign-off, which failed on the stale rows above.
``signoff run --release`` gives SIGNOFF PASS on the partition (28 checks)
and, with those rows removed, on the top (29 checks), both on this build.
``signoff run --record`` on the top of this build gives SIGNOFF PASS (28
checks) and wrote its figures to runs/signoff.csv (cell area 3,827.37
um2, setup +20.75 ps, hold +6.77 ps, 177.42 mW). ``signoff run
--record`` on the ECO top of this build gives SIGNOFF OPEN on the levels
check only (28 checks pass) and wrote its figures there too (cell area
3,832.35 um2, setup +5.46 ps, hold +7.64 ps, 180.95 mW).

8 Repeatability
===============

A fresh clone of commit 9f188c3, whose partition and top flow up to
routing are those of the build above, built the partition from an empty
build folder (``make partition-final partition-views``) and the top up to
global routing (``make top-global-route``), from 06:34 to 09:40, at low
priority beside the runs of section 7. ``scripts/checks/compare_builds.sh``
against the build of sections 6.3 and 7.3 gives:

.. code-block:: text

   gbdt_partition: 1_synth to 6_final, all 10 stages the same
   gbdt_cluster:   1_synth, 2_floorplan, 3_3_place_gp, 3_place, 4_cts: same
                   5_1_grt: same content, in another order

The partition's Liberty views, abstract and netlist compare equal byte
for byte. The top's tree trim gave the same figures in both (eight rounds,
32.4 ps off the target at the tree, no gate branch). Two builds on this
machine, hours apart, one of them from an empty build folder, therefore
give the same partition through its final database and the same top
through global routing. The builds of commit 16360c7 on other machines
made gate branches, and with them a tree that this machine does not
build; section 9.3 gives what differs between builds.

9 Build from an empty folder
============================

9.1 Run
-------

``make signoff`` of commit 8e177c6 ran in a fresh clone with an empty
build folder and an empty HOME, from 13:13 to 16:43, beside probes at
low priority. Its steps, from
``build/make-logs``:

=============================  ====  ======================================
Step                           Min   Result
=============================  ====  ======================================
partition                      71    synthesis 13:14 to views 14:24
partition_eco                  6     round finds nothing to repair
signoff_gbdt_partition         7     SIGNOFF PASS (28 checks)
signoff_gbdt_partition_eco     7     SIGNOFF OPEN, frozen ('tool:' row)
top                            101   synthesis 14:25, routed 15:21,
                                     touch-up 15:57, views 16:05
signoff_gbdt_cluster           11    SIGNOFF PASS (29 checks)
top_eco                        11    round finds nothing to repair
own                            11    all pass
handoff_sdc                    4     pass, self-test refuses the altered SDC
views_check                    1     pass, self-test refuses the late view
signoff_gbdt_cluster_eco       11    SIGNOFF FAIL on frozen, levels open
own_eco                        3     all pass
=============================  ====  ======================================

``make signoff`` exited 1, on the ECO top's sign-off alone (section 9.4).

9.2 Top
-------

The top's tree trim ended 15.9 ps off its target at the tree and 10.5 ps
off on the guides, and made two gate branches, each fed from a BUFx16f
beside the trunk repeater at the west edge (``flow/gbdt_cluster/
branch_feeders.tcl``):

========================  ==================  ============  ===============
Branch                    Feeder              Feeder to     Input slew at
                                              branch        SS on the guides
========================  ==================  ============  ===============
``clkbuf_branch_0``       ``clkbuf_branch_    130 um        97.3 ps
                          feed_0``
``clkbuf_branch_1``       ``clkbuf_branch_    225 um        199.2 ps
                          feed_1``
========================  ==================  ============  ===============

On sign-off's extraction of the routed top the touch-up read no branch
input over the stage's 2% margin, and needed one round:

.. code-block:: text

   before  slow    setup WNS    34.9  hold WNS   -1.6
   before  fast    setup WNS   233.9  hold WNS   -4.1
   before: 29 pins over
   round1  slow    setup WNS    33.3  hold WNS   12.9
   round1  fast    setup WNS   233.3  hold WNS    5.0
   round1: 0 pins over

The round put five delay cells on hold misses down to -4.1 ps at FF,
BUFx4f repeaters on ``place5948/A``, ``place5911/A``, ``place5944/A`` and
``place5931/A`` (232.0 to 206.7 ps at SS, 112.6 to 126.0 um from their
drivers), AO21x2 for ``_20726_``, and split the partitions' clock leaf
and one doc-assembler slot gate's leaf (62.9 and 62.1 ps at TT), 14
instances in all, and routed 23,352 nets again with 0 router violations.

``signoff run`` on the top gives SIGNOFF PASS, 29 checks:

.. code-block:: text

   slew/func/SS   0 pins over; worst u_stream_in.issue_data[81]$_DFF_P_/D 0.1843 ns (at most 0.2)
   slew/func/TT   0 pins over; worst clkbuf_branch_1/A 0.1776 ns (at most 0.2)
   slew/func/FF   0 pins over; worst clkbuf_branch_1/A 0.1769 ns (at most 0.2)
   hold/func/FF   0.005046 ns, u_binarizer.bits[2]$_DFF_P_/QN to u_doc_assembler.gen_slot[7].slot[2]$_DFF_P_/D
   figures: synth_cells=17363 cell_area_um2=3844.4 wire_length_um=2.4847e+05 power_mw=177.47
            period_ns=0.937 setup_slack_ns=0.039083 hold_slack_ns=0.005046

9.3 Repeatability
-----------------

``scripts/checks/compare_builds.sh`` against the build of sections 6.3
and 7.3 gives:

.. code-block:: text

   gbdt_partition: 1_synth, 2_floorplan, 3_3_place_gp, 3_place, 4_cts: same
                   5_1_grt: same content, in another order
                   5_2_route: differs
   gbdt_cluster:   1_synth, 2_floorplan: same
                   3_3_place_gp: differs

The partition's global-route databases differ only in the order of six
clock buffers' connections on VDD and VSS (``clkbuf_macro_0`` to ``_4``
and ``clkbuf_port5616``); the detailed routing then
differs, and the partition signs off at setup +43.9 ps and hold +12.8 ps
against +44.3 ps and +13.5 ps. Its Liberty views differ from the earlier
build's in 1,449 of 8,993 lines of the SS view, by 0.57 ps at the median
and up to 6.0 ps (the setup constraint of ``bcast_data[248]``). The top's
timing-driven global placement reads those views, so the top differs from
global placement on: this build's tree has two gate branches where the
earlier one had none, its base top meets 0.909 ns where the earlier one
missed it by 1.9 ps before the ECO round, and its round changed no
instance where the earlier one changed 55. The builds of commit 16360c7
on other machines, whose trees had gate branches, fit this: a partition
routed otherwise gives other views, and the top's tree follows them.

The stage keys of the two builds differ from the partition's floorplan
on, because the synthesized netlist names its source files by their path
in the clone; the netlists and every stage up to global routing compare
equal.

Two probes on this machine bear on the cause. The top's global placement
run again from the earlier build's ``3_2_place_iop.odb``, once as the
flow runs it and once with glibc's AVX, AVX2 and FMA code paths turned off
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX``, which left only the
x86-64-v2 library paths active), gave the earlier build's database both
times, byte for byte. The partition's detailed routing run
again on 8 threads from this build's own ``5_1_grt.odb`` gave this
build's ``5_2_route.odb`` byte for byte (27.5 minutes), while the two
builds' global-route databases, whose DEF differ only in the order of
those supply connections and whose routing guides are the same, gave two
routings. The
detailed router is therefore repeatable from one database, and what
differs between the builds lies in the global-route database. Which
step of the clock-tree or global-route stage connects those buffers in
another order was not found.

9.4 ECO revision
----------------

At 0.909 ns, on sign-off's extraction of the base top, the top's round
finds nothing to repair:

.. code-block:: text

   before  slow  setup WNS    11.0 TNS       0.0  hold WNS   12.9 TNS      0.0  slew   0 over
   before  fast  setup WNS   208.1 TNS       0.0  hold WNS    5.0 TNS      0.0  slew   0 over, worst clkbuf_branch_1/A 176.9
   nothing to repair: the routed database is kept as it is

Its touch-up found no pin over its targets (setup +11.3 ps at SS, hold
+5.0 ps at FF), so the ECO top's final database is the base's byte for
byte (the same SHA-1). ``signoff run`` on the ECO top gives SIGNOFF FAIL
on the frozen check, which stops with "frozen.start is the final layout
itself", as it does on the partition, and the levels check is open on the
partition's verdict; the other 28 checks pass (setup +11.1 ps at SS, hold
+5.0 ps at FF, 180.99 mW). The ECO revision's own checks pass: flat timing
at 0.909 ns gives setup +0.2 ps at SS and hold +4.2 ps at FF, and the
change count 0 of 29,333 partition and 0 of 27,087 top instances, no
macro moved.

Commit 00d3404 lists the ECO top's frozen check as a 'tool:' row in
signoff/pending, with the own change check in its place. The row holds
only while the round changes nothing: on a build whose base top misses
0.909 ns, as the earlier build's did, the round changes the top, the
check runs, and nothing fails under the row.

9.5 Sign-off at commit 00d3404
------------------------------

``make signoff`` of commit 00d3404 then ran in the same clone and build
folder, from 17:00 to 18:03, beside a second build from an empty folder
in another clone. Every stage was current, so it rebuilt nothing: it
wrote the views of both levels and revisions again, with the same
content, and ran every sign-off and own check. It exited 0:

.. code-block:: text

   gbdt_partition: SIGNOFF PASS gbdt_partition: 28 passed
   gbdt_cluster: SIGNOFF PASS gbdt_cluster: 29 passed
   gbdt_partition_eco: SIGNOFF OPEN gbdt_partition_eco (not signed off): 28 passed; open: frozen
   gbdt_cluster_eco: SIGNOFF OPEN gbdt_cluster_eco (not signed off): 28 passed; open: frozen, levels
   exit 0

The own checks of both revisions, ``make handoff-sdc
handoff-sdc-selftest`` and ``make views-check views-check-selftest``
passed again with the figures of sections 9.2 and 9.4. The views are
within 1.95 ps of setup and 1.61 ps of hold of their databases at every
port, at both levels and revisions.

``signoff run --record`` at commit 00d3404 on this build, one
configuration at a time, wrote the figures of all four to
runs/signoff.csv: SIGNOFF PASS on both base levels, SIGNOFF OPEN on the
partition's ECO revision (frozen) and on the ECO top (frozen, levels). The
top's recorded setup slack moves from +20.75 ps to +39.08 ps, its cell
area from 3,827.37 to 3,844.44 um2.

10 State
========

Release 1.3 is the build of section 9. Its partition is signed off
(setup +43.9 ps at SS, hold +12.8 ps at FF), and the partition's ECO
revision is open on the frozen 'tool:' row only. Its top is signed off
(29 checks, setup +39.1 ps at SS, hold +5.0 ps at FF, 177.47 mW), with
two fed gate branches whose inputs read at most 0.1776 ns. The ECO top at
0.909 ns is the base's database; it is open on its frozen 'tool:' row
and on the levels check, and passes the other 28 checks. The own checks
of both revisions, the hand-off SDCs and ``make views-check`` pass.
``make signoff`` of commit 8e177c6 from an empty build folder exited 1 on
the ECO top's frozen check alone; ``make signoff`` of commit 00d3404,
which lists that check, exited 0 on the same build folder with every
stage current.

The layout is not the same from one build to the next (section 9.3), so
a build elsewhere is judged on its own figures. Where its base top misses
0.909 ns, the ECO round changes the top and the row of section 9.4 no
longer holds.
