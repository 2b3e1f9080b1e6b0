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
database, which was not written.

5 Not run
=========

On this build the following were not run: the top's ECO round and its
sign-off, the own checks of both revisions, ``make views-check``, the
hand-off SDCs, ``signoff run --release``, and ``make hold-report``.
