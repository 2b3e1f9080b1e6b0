=================
Release 1.2 build
=================

1 Change
========

Release 1.2 lays out the top-level RTL repairs of commit 2229c77 (reset
and idle handling in stream_in, broadcast, core_reset, cdc and apb_regs).
The partition's RTL, constraints and scripts are those of release 1.1. The
top's RTL adds 15 registers. On ``clk`` these are three more delay flops
of the core reset, a synchronizer of ``presetn`` with two flops behind it,
the registered table clear and stream_in's registered idle flag. On
``pclk`` they are two flops behind each of the two reset synchronizers and
two request delay flops.

2 Run
=====

``make partition-final partition-views`` of commit 9802b5c ran in a fresh
clone with an empty build/ and HOME (1 h 43 min, beside other work).
``make signoff`` of commit 3c77c08, whose partition inputs are the same,
then ran in a fresh clone with an empty HOME and a copy of that build
folder. It found every partition stage current, wrote the partition's
views again, and built the top from synthesis.

The top's stages ended as follows (stamp times, hh:mm): synthesis
18:29, floorplan 18:31, global placement 18:35, placement 18:39, clock
tree 18:49, global routing with both trims 19:11, detailed routing 20:16
(59 minutes on 8 threads, 0 violations after five iterations), then the
repair stage, which routes the whole block again (section 4).

3 Partition
===========

The partition's repair stage after routing found nothing to repair:

.. code-block:: text

   before  slow  setup WNS    43.4 TNS       0.0  hold WNS   30.7 TNS      0.0  slew   0 over
   before  fast  setup WNS   272.7 TNS       0.0  hold WNS   12.8 TNS      0.0  slew   0 over
   nothing to repair: the routed database is kept as it is

``signoff run`` on it, as ``make signoff`` calls it, passed every check,
the record among them, since its figures lie within the recorded ones'
tolerance:

.. code-block:: text

   figures: ... cell_area_um2=4071.9 wire_length_um=2.2933e+05 power_mw=38.379
            period_ns=0.937 setup_slack_ns=0.043853 hold_slack_ns=0.01284 ...
   SIGNOFF PASS gbdt_partition: 28 passed; not applicable: lock, frozen, antenna,
     rebuilt, levels, faults

The partition's ECO round found nothing to repair at 0.909 ns (setup
+15.4 ps at SS, hold +12.8 ps at FF before the round), so its database is
the base's, and its sign-off stops on the frozen check as in releases 1.0
and 1.1 (the 'tool:' row in signoff/pending):

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself
   figures: ... power_mw=39.127 period_ns=0.909 setup_slack_ns=0.015853 hold_slack_ns=0.01284 ...
   SIGNOFF OPEN gbdt_partition_eco (not signed off): 28 passed; open: frozen;
     not applicable: lock, antenna, rebuilt, levels, faults

4 Top
=====

The top's global-routing step trimmed the tree on the guides as in
release 1.1 and ended with the partitions' clock within 2.5 ps of the
registers:

.. code-block:: text

   [INFO FLW-0946] trunk ends on clkbuf_trunk_0 with 2 partition lead stages, registers 481.1 ps, partitions 483.6 ps on the guides
   [INFO FLW-0944] 5811 registers on the guides: late 467.3 / 481.1 / 496.4 ps, spread 29.1 ps

The release 1.1 build read a spread of 37.8 ps at the same point. The
flow's hold repair inserted 1,903 buffers at the tree stage, 78 at global
routing and 11 in the repair stage. Routed skew and hold buffers by
category (``make hold-report``) were not measured on this build.

The repair stage after routing found five slew misses at SS. It resized 10
cells and inserted 39 buffers and 11 hold buffers, then routed the whole
block again (about 85 minutes, 0 violations), and left one slew miss:

.. code-block:: text

   before  slow  setup WNS    43.5 TNS       0.0  hold WNS   15.0 TNS      0.0  slew   5 over
   before  fast  setup WNS   244.8 TNS       0.0  hold WNS    5.2 TNS      0.0  slew   0 over
   after   slow  setup WNS    42.1 TNS       0.0  hold WNS   29.7 TNS      0.0  slew   1 over, worst place6011/A 206.3
   after   fast  setup WNS   229.3 TNS       0.0  hold WNS    6.1 TNS      0.0  slew   0 over

``make signoff`` was stopped once the top's build and views had ended,
before its third step, so that the top's sign-off could run alone.
``signoff run signoff/gbdt_cluster.toml --record`` then ran on that build
in a checkout of commit 92c034e, whose top inputs are those of 3c77c08:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 106 s
           fail slew/func/SS: 1 pins over; worst place6011/A 0.2063 ns (at most 0.2)
           fail slew/shift/SS: 1 pins over; worst place6011/A 0.2063 ns (at most 0.2)
   PASS  slack        42 of 42 items passed, 112 s
   PASS  crossings    11 of 11 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 120 s
   FAIL  clocks       14 of 16 items passed, 364 s
           fail slew/func/TT: 64.907 ps (at most 60), u_score_merge.arrived_score[3][3]$_DFF_P_/CLK; 4 of 5960 pins over
           fail slew/shift/TT: 64.907 ps (at most 60), u_score_merge.arrived_score[3][3]$_DFF_P_/CLK; 4 of 5960 pins over
   PASS  gatesim      24 of 24 items passed, 388 s
   PASS  routing      6 of 6 items passed, 455 s
   PASS  ir           2 of 2 items passed, 604 s
   PASS  lvs          7 of 7 items passed, 749 s
   PASS  mutants      2 of 2 items passed, 783 s
   PASS  rtl          6 of 6 items passed, 1001 s

   PASS  drc          3 of 3 items passed, 1746 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=3794.9 wire_length_um=2.4828e+05 power_mw=177.32
            period_ns=0.937 setup_slack_ns=0.043694 hold_slack_ns=0.006181 ...
   SIGNOFF FAIL gbdt_cluster (not signed off): 26 passed; failed: clocks, electrical;
     not applicable: lock, frozen, antenna, rebuilt, faults, record

Placement, grid, size, structure, parasitics, corners, macros, design,
bench, coverage, exceptions, constrained, sdc, power and goals passed as
well. The figures written to runs/signoff.csv in that checkout were not
committed, since the run failed.

The electrical miss is the input of a repeater, ``place6011``, that a
BUFx3 (``place6012``) drives over a 126 um vertical wire. The clock slew
miss is at TT on four register clock pins behind one leaf of the tree,
whose nets the repair stage leaves alone. Both need an ECO on the routed
database, which the second build's touch-up stage provides (section 6).

5 Not run
=========

On the first build the following were not run: the top's ECO round and its
sign-off, the own checks of both revisions, ``make views-check``, the
hand-off SDCs, ``signoff run --release``, and ``make hold-report``.

6 Second build
==============

6.1 Change
----------

The second build lays out the cdc mend of commit c1cbe6e. A short core
reset could end before the ``pclk`` side saw it, and the core then answered
the still-raised request a second time while the ``pclk`` side sampled the
first answer. The core side now answers each request once and holds its
acknowledge through a core reset until it sees the request fall, and its
copy of the request is cleared only at power-up. The reset window check
sweeps a short core reset across that window. On the RTL of commit 42a3a01
it failed with reads that returned part of the counter with
``apb_pslverr`` = 1 (122 and 103 faults in the two delay draws), and it
passes on the mended RTL.

6.2 Run
-------

``make top-route`` of commit e167f9e ran in a fresh clone with an empty
HOME and a copy of the first build's partition folders, whose inputs are
unchanged (every partition stage was found current). Synthesis to global
routing took 36 minutes and detailed routing 55 minutes on 8 threads,
ending with 0 violations after iteration 0 had read 356.

``make signoff`` of commit 6bf5874 then started the repair stage, which
found setup 24.8 ps short at SS on the stream inputs and one slew miss.
Each of those input paths carried two HB4xp67 hold buffers (174 and 105
ps at SS) from the hold repair of earlier stages, with about 90 ps of hold
to spare at FF. The repair stage does not touch hold buffers, and its
whole reroute takes over an hour on the top, so it was stopped. From
commit e45942e the top's routed database goes to a touch-up stage
instead (section 6.3), and ``make signoff`` ran again at that commit.

6.3 Touch-up stage
------------------

The touch-up stage (``flow/common/touchup_routed.tcl``) reads the routed
database with sign-off's extraction at SS, TT and FF. It counts slew at
sign-off's limits less 2%, register and macro clock pins at TT against the
60 ps clock limit less 5%, and setup within 5 ps. A slew miss gets a
stronger driver of the same kind, or, on a clock net whose buffer is
already the strongest, a split leaf. A setup miss gets a plain buffer in
place of the slowest hold buffer on its path, kept only where hold keeps
10 ps at every corner, at the endpoint and over the design. Only the nets
that it touches are routed again, for two router iterations, and a router
violation on one of them stops the stage.

Its first round, on the routed database of this build:

.. code-block:: text

   before  slow    setup WNS   -26.3  hold WNS    9.9
   before  fast    setup WNS   233.0  hold WNS    3.8
   before  slow    slew  place5904/A                                       215.8 (limit 200.0)
   before  typical slew  u_partition2/clk                                   61.4 (limit 200.0) clock
   before  slow    setup u_stream_in.skid_user[29]$_DFF_P_/D               -26.3
   before  slow    setup u_stream_in.skid_user[2]$_DFF_P_/D                -24.5
   before  slow    setup u_stream_in.skid_user[26]$_DFF_P_/D               -16.5
   resized place5905: BUFx3_ASAP7_75t_L -> BUFx4_ASAP7_75t_L (for place5904/A, 215.8 ps)
   resized place5857: BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L (for _21418_/C, 197.2 ps)
   resized clkbuf_partition_1: BUFx16f_ASAP7_75t_L -> BUFx24_ASAP7_75t_L (for u_partition2/clk, 61.4 ps)
   swapped hold8422: HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R on u_stream_in.skid_user[29]$_DFF_P_/D, setup 123.5 ps at slow
   (three more hold buffers swapped the same way)
   round 1: 7 instances changed, 14 nets rerouted
   round 1: router violations on rerouted nets 0, on other wires 465
   round1  slow    setup WNS     7.4  hold WNS    9.9
   round1  fast    setup WNS   240.3  hold WNS    3.8
   round1  slow    slew  place5904/A                                       204.0 (limit 200.0)
   round1  typical slew  u_partition2/clk                                   60.7 (limit 200.0) clock

The second round stopped on a fault of the script (the leaf split created
its net with ``make_net``, which left it out of the database). The split
was rewritten with odb calls, and the stage ran again from the database
that the first round had written, with the script of commit b2dfd8c:

.. code-block:: text

   resized place5905: BUFx4_ASAP7_75t_L -> BUFx5_ASAP7_75t_L (for place5904/A, 204.0 ps)
   split clk_partition (BUFx24_ASAP7_75t_L): 2 loads stay, 2 go to clkbuf_partition_1_split
   round 1: 3 instances changed, 5 nets rerouted: net5904 clk_partition_spine net2363 clk_partition clk_partition_split
   round 1: router violations on rerouted nets 0, on other wires 464
   round1  slow    setup WNS     7.4  hold WNS    9.9
   round1  fast    setup WNS   240.3  hold WNS    3.8
   round1: 0 pins over

Read back unchanged, the routed top gives the router 310 to 477 spacing
violations on M1 and M2 that no later iteration clears (an untouched
release 1.2 database gave 310). None of them lies on a net that the stage
routed. Each round took about 45 minutes, most of it in the router's two
passes over the whole block. The committed stage would run both rounds in
one session from the routed database; that run was not repeated.

The split moved the partitions' clock apart: partitions 0 and 1 now see
it 41.6 ps after the register mean at SS, and partitions 2 and 3 21.0 ps
after (``6_final_clock_tree.txt``). The registers' skew reads 64.7 ps at
SS and 37.6 ps at FF, over the targets of 49 and 35 ps (specification,
section 7.5).

6.4 Sign-off
------------

``make top-final top-views`` finished the top in 13 minutes. The top's
sign-off then ran alone, as ``signoff run signoff/gbdt_cluster.toml
--record`` in the build's checkout at commit b2dfd8c:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        42 of 42 items passed, 117 s
   PASS  crossings    11 of 11 items passed, 125 s
   PASS  clocks       16 of 16 items passed, 401 s
           slew/func/TT 52.005 ps (at most 60), u_doc_assembler.out_data[194]$_DFF_P_/CLK; 0 of 5960 pins over
           port_skew/func/SS/clk 0.01863 ns (at most 0.04685); 0 of 659 port registers over
   PASS  lvs          7 of 7 items passed, 687 s
   PASS  drc          3 of 3 items passed, 1492 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=3776.5 wire_length_um=2.4716e+05 power_mw=177.28
            period_ns=0.937 setup_slack_ns=0.009591 hold_slack_ns=0.003765 ...
   SIGNOFF PASS gbdt_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The electrical worst pin is ``place5904/A`` at 196.0 ps at SS, after the
two upsizings of its driver. The partitions' signoff runs of the same
``make signoff`` gave SIGNOFF PASS for ``gbdt_partition`` (a rerun at the
same commit, after the first was cut short) and SIGNOFF OPEN for
``gbdt_partition_eco`` on the frozen 'tool:' row, as before.

The own checks of the base then ran on this build. xcheck, the reset
window check, scan isolation at both levels, the cell counts, the
floorplan check and the scan flush (36 chains, 25,205 scan flops) pass.
Flat timing fails:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  (ps)
   func   SS           -0.6         -0.6        9.9          0.0
   func   FF          223.2          0.0        3.8          0.0
   FAIL  flat_timing gbdt_cluster  1 problems; setup WNS -0.6 ps, hold WNS 3.8 ps over 4 mode and corner runs

The failing path is ``s_axis_tuser[25]`` to
``u_stream_in.skid_user[25]``, through two HB4xp67 hold buffers (151 and
104 ps at SS). The input budgets refer to the mean clock arrival of the
registers. Flat timing counts the partitions' registers, which the clock
reaches later, into that mean and puts it at 440.2 ps at SS; sign-off and
the flow time the partitions by their views and put it at 430.1 ps, where
sign-off gives the path +9.6 ps. The touch-up stage aimed at 5 ps of
setup, which left this input's hold buffers in place. A round with a
larger setup margin was not run on the base (section 7.1 tells why the
ECO round keeps 5 ps).

6.5 Release bars
----------------

``signoff run --release`` ran on the base's two configurations of this
build, in its checkout at commit c910b0c, whose changes after b2dfd8c are
in the ECO round's settings and the documents only. The checkout moved to
0ed98b0 during the partition's run; that commit changed two flow scripts
that sign-off does not read.

.. code-block:: text

   SIGNOFF PASS gbdt_cluster: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS gbdt_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The partition's ECO configuration was tried again with the same
sign-off command (1.6d) and stays SIGNOFF OPEN on the frozen row:

.. code-block:: text

   SIGNOFF OPEN gbdt_partition_eco (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, levels, faults

7 ECO round on the second build
===============================

7.1 Run
-------

The ECO revision was built again on the second build's base, in the same
checkout, with the partition's ECO folder of that build (its round finds
nothing to repair at 0.909 ns, so its database is the base's). ``make
top-eco top-eco-views`` of commit c910b0c started the top's round. Its
repair stage read the base at 0.909 ns with sign-off's extraction:

.. code-block:: text

   before  slow  setup WNS   -19.1 TNS    -108.4  hold WNS    9.9  slew   0 over, worst place5904/A 196.0
   before  fast  setup WNS   217.0 TNS       0.0  hold WNS    3.8  slew   0 over, worst place5904/A 180.2
   instances 26420: 56 added, 17 resized, 4 moved, 0 removed, 73 changed (0.28%)
   nets to reroute: 148, clock nets among them: 0
   after   slow  setup WNS    -1.9 TNS      -1.9  hold WNS   19.9  slew   0 over, worst place5898/A 186.5
   after   fast  setup WNS   216.6 TNS       0.0  hold WNS    5.7  slew   0 over, worst place5898/A 161.4

The setup misses were the stream inputs ``s_axis_tuser`` to
``u_stream_in.skid_user``, mended by eight Vt swaps, and 32 buffers
mended 39 slew misses. Hold repair then added 21 hold buffers. The last
setup figure is ``u_partition0/scan_in[7]`` under the flow's constraints,
which time the scan inputs in one cycle; sign-off's functional mode gives
those paths two cycles (constraints, functional mode), where the path has
over 900 ps to spare. The whole reroute ended with 0 violations after
91 minutes, beside other runs.

The touch-up stage that follows ran three times:

- With the route_retry script of commit b2dfd8c it stopped on DRT-1231
  at ``u_broadcast.gen_copy[0].copy_data[245]$_DFF_P_/SE``, a scan-enable
  pin beside the one hold buffer that it swapped (on ``s_axis_tuser[30]``,
  at +8.8 ps under a 20 ps margin). The retry read the pin from the Tcl
  error, whose message is the code alone, so it never ran; commit 0ed98b0
  reads the pin from the logger's output instead.
- With that fix the retry destroyed the scan-enable net's wires and routed
  again, but the net kept two M3 spacing violations against VSS (and four
  unchecked areas) after the stage's two router iterations, and the stage
  failed on them (FLW-0994).
- Commit 1fc293c keeps the base's 5 ps margin in the round. The stage then
  found only ``u_partition0/scan_in[7]`` (-3.4 ps under the flow's
  constraints), which it cannot mend, and left the database unchanged.

The last run and the finishing steps ran by hand with the recipe's command
lines from the repair stage's database, since the recipe reruns the whole
round. The round's key was written for the scripts of commit 1fc293c. The
ECO top's views were written by hand with the commands of ``make
top-eco-views``, which would have built the base's touch-up stage again
(section 7.5).

7.2 Sign-off
------------

``signoff run signoff/gbdt_cluster_eco.toml --record`` ran on the result:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 150 s
           setup/func/SS 0.011124 ns (at least 0), s_axis_tuser[30] to u_stream_in.skid_user[30]$_DFF_P_/D
           hold/func/FF  0.005688 ns (at least 0), s_axis_tuser[21] to u_stream_in.issue_user[21]$_DFF_P_/D
   PASS  frozen       6 of 6 items passed, 198 s
   PASS  clocks       16 of 16 items passed, 555 s
           slew/func/TT 48.898 ps (at most 60), u_doc_assembler.out_data[194]$_DFF_P_/CLK; 0 of 5960 pins over
           port_skew/func/SS/clk 0.018301 ns (at most 0.04545); 0 of 659 port registers over
   PASS  lvs          7 of 7 items passed, 932 s
   PASS  drc          3 of 3 items passed, 1819 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail gbdt_partition: .../gbdt_partition_eco_s3/report.json says OPEN [open: listed at the block's level]
   figures: ... cell_area_um2=3782.3 wire_length_um=2.4661e+05 power_mw=180.8
            period_ns=0.909 setup_slack_ns=0.011124 hold_slack_ns=0.005688 ...
   SIGNOFF OPEN gbdt_cluster_eco (not signed off): 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record

Every check that judges the top itself passes at 0.909 ns. The levels
check follows the ECO partition's verdict, which is open on the frozen
'tool:' row only. The electrical worst pin is ``place5898/A`` at
186.5 ps at SS.

7.3 Hand-off and views
----------------------

``make handoff-sdc handoff-sdc-selftest`` wrote the hand-off SDC of both
modes for all four view folders; each, read back alone, gives the same
slack on every port (332 at the partition, 528 at the top), and the
altered copy of the self-test was refused.

``make views-check`` fails on the top's views:

.. code-block:: text

   view                   ports  largest difference, view less database (ps)
   gbdt_partition_ss        331  setup    +1.95 (bcast_data[9])  hold    -1.33 (bcast_data[9])  PASS
   gbdt_partition_tt        331  setup    +1.86 (bcast_data[9])  hold    -1.52 (bcast_data[9])  PASS
   gbdt_partition_ff        331  setup    +1.77 (bcast_data[9])  hold    -1.40 (bcast_data[9])  PASS
   gbdt_cluster_ss          527  setup    +9.52 (apb_paddr[5])   hold    -8.13 (apb_paddr[5])   FAIL
   gbdt_cluster_tt          527  setup   +10.73 (apb_paddr[5])   hold    -9.37 (apb_paddr[5])   FAIL
   gbdt_cluster_ff          527  setup   +12.85 (apb_paddr[5])   hold   -11.16 (apb_paddr[5])   FAIL
   gbdt_partition_eco_*     331  as gbdt_partition                                               PASS
   gbdt_cluster_eco_ss      527  setup    +9.15 (apb_paddr[2])   hold    -7.88 (apb_paddr[2])   FAIL
   gbdt_cluster_eco_tt      527  setup    +9.78 (apb_paddr[2])   hold    -8.55 (apb_paddr[2])   FAIL
   gbdt_cluster_eco_ff      527  setup   +10.87 (apb_paddr[5])   hold    -9.53 (apb_paddr[2])   FAIL

The bound is 3 ps. The top's views give the APB inputs up to 13 ps more
setup slack and up to 11 ps less hold slack than the routed database
does, and the stream inputs about 4 ps more setup and 3 ps less hold
slack. The hold errors are on the safe side; the setup errors are not,
but lie on ports with over 500 ps (stream) and 5.5 ns (APB) of setup
slack. The cause was not found. ``make views-check-selftest`` passes
(the check refused ``result_last`` made 20 ps late).

7.4 Hold buffers
----------------

The commands of ``make hold-report`` ran by hand on the base (the target
would have built the top's touch-up stage again, see 7.5):

.. code-block:: text

   gbdt_cluster 6_final.odb, 6_final.spef, corner slow
   hold buffers 2217 (HB4xp67_ASAP7_75t_R 2166, BUFx2_ASAP7_75t_R 51)
   clk registers                         5811   402.8  429.9  467.5  64.7   338.1  362.9  394.7  56.7
   gbdt_partition 6_final.odb, 6_final.spef, corner slow
   hold buffers 3580 (HB4xp67_ASAP7_75t_R 3187, BUFx2_ASAP7_75t_R 393)

Release 1.1 had 2,287 at the top and 3,580 in the partition.

7.5 Not run
-----------

No ``make signoff`` ran as a whole on this build: the base's stages before the touch-up come from
``make top-route`` at e167f9e, and the ECO round's touch-up and finishing
steps ran by hand (section 7.1). The base's touch-up stage was built with
the scripts of commit b2dfd8c; commit 0ed98b0 changed them where the
router loses an access point, which did not happen on the base.
