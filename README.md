# Carthage-GBDT scoring cluster

Carthage-GBDT is one scoring cluster of a ranking accelerator. It scores
documents of 128 16-bit features against a model of 512 oblivious trees of
depth 6 and returns an exact 32-bit score for each. A feature stream
(AXI4-Stream, 256 bits) feeds a binarizer and a broadcast to four hardened
partitions of 128 trees each, whose partial scores are merged in document
order onto a 64-bit score stream. Model tables load as tagged beats on the
same stream, and an APB4 port on its own clock holds configuration and
counters. The design is implemented in ASAP7 for 1.067 GHz (base revision)
and 1.100 GHz (timing ECO revision).

![Routed cluster](runs/gbdt_cluster_route.png)

The picture shows the routed top (`make top-final-image` on the release
1.3 build of commit 8e177c6): four partitions around the spine, the
border tables at the west end, the ID FIFO register file at the east end, the monitor keep-out
(red) and its M7 corridor to the south edge (orange).

## Status

The RTL at the head of this repository is that of commit a7e164e. Its
layout, release 1.3, is signed off at the base revision at both levels:
`gbdt_partition` and `gbdt_cluster` give **SIGNOFF PASS** at 1.067 GHz.
The ECO revision at 1.100 GHz passes every check of the sign-off command
at both levels but the frozen check, which signoff 1.6d does not run on
an ECO round that changes nothing ('tool:' rows in signoff/pending), and
the top's levels check, which follows the partition's open verdict.

### Release 1.3 build

`make signoff` of commit 8e177c6 built both levels and both revisions in
a fresh clone from an empty build folder, from 13:13 to 16:43 (record
"Release 1.3 build", section 9). It exited 1 on one step only: the ECO
top's sign-off, whose frozen check stopped with "frozen.start is the
final layout itself", since this build's base top already meets
0.909 ns and the ECO round changed nothing. Commit 00d3404 lists that
item as a 'tool:' row, as the partition's has been since release 1.0.
`make signoff` of commit 00d3404 then ran in the same build folder, with
every stage current, so that it rebuilt nothing and ran only the views,
the sign-off runs and the project's own checks. It exited 0, from 17:00
to 18:03, with the verdicts below. The figures are those of this build.
A second `make signoff` of commit 00d3404, in another fresh clone from an
empty build folder, exited 0 as well (16:53 to 20:09) with the same four
verdicts; its partition is the same as this build's at every stage, and
its top, with the same two gate branches, was routed otherwise (setup
+35.2 ps at SS, hold +5.4 ps at FF, and +7.2 ps and +5.4 ps at 0.909 ns,
where its ECO round again changed nothing; record section 9.6).

- Partition `gbdt_partition`: **SIGNOFF PASS** (28 checks), setup
  +43.9 ps at SS, hold +12.8 ps at FF, 38.4 mW, cell area 4,071.9 um2,
  clock slew at most 22.9 ps at TT, drop 0.44%.
- Partition `gbdt_partition_eco` at 0.909 ns: SIGNOFF OPEN on the frozen
  'tool:' row only; setup +15.9 ps at SS, hold +12.8 ps at FF, 39.1 mW.
  Its round finds nothing to repair.
- Top `gbdt_cluster`: **SIGNOFF PASS** (29 checks), setup +39.1 ps at SS,
  hold +5.0 ps at FF, 177.5 mW, cell area 3,844.4 um2, clock slew at
  most 41.5 ps at TT, drop 1.13% on VDD and 1.85% on VSS.
- Top `gbdt_cluster_eco` at 0.909 ns: SIGNOFF OPEN on the frozen 'tool:'
  row and on the levels check; the other 28 checks pass, DRC, LVS,
  equivalence and gate-level simulation among them. The base top meets
  0.909 ns (setup +11.1 ps at SS, hold +5.0 ps at FF, 181.0 mW), so the
  round changed no instance and the revision's database is the base's
  byte for byte.
- The base's own checks (`make signoff-own`) pass: the scan flush (36
  chains), the isolation proof at both levels, `own-xcheck`,
  `own-reset-window` (17,506 trials, none mixed), flat timing (setup
  +28.2 ps at SS, hold +4.2 ps at FF), the counts (110,896 placed cells,
  132,342 routed, 3,580 hold buffers a partition and 2,727 at the top,
  SLVT 5.21% in the partition and 2.89% at the top) and the floorplan
  check.
- The ECO revision's own checks (`make signoff-own-eco`) pass: the scan
  flush, flat timing at 0.909 ns (setup +0.2 ps at SS, hold +4.2 ps at
  FF), the counts and the change count (0 of 29,333 partition instances
  and 0 of 27,087 top instances changed, no macro moved).
- `make handoff-sdc handoff-sdc-selftest` and `make views-check
  views-check-selftest` pass: every Liberty view of both levels and both
  revisions is within 3 ps of its routed database at every port (at most
  1.95 ps of setup and 1.61 ps of hold off).
- `signoff run --record` on this build, at commit 00d3404, wrote the
  figures of all four configurations to runs/signoff.csv (base levels
  SIGNOFF PASS; ECO levels SIGNOFF OPEN on the rows above).

The top's clock tree in this build has two gate branches,
`clkbuf_branch_0` and `clkbuf_branch_1`, each fed by a BUFx16f
(`clkbuf_branch_feed_0` and `_1`) beside the trunk repeater at the west
edge, 130 and 225 um from its branch. Sign-off reads
`clkbuf_branch_1/A` at 0.1776 ns at TT and 0.1769 ns at FF, the worst
pins there, and at SS no pin is over 0.1843 ns, against the Liberty limit
of 0.2 ns. The touch-up stage needed one round (four repeaters, five
delay cells, one stronger cell, two split clock leaves, every signal net
routed again) and ended with no pin over.

The table gives release 1.3's targets against this build's figures;
"sign-off" is `signoff run` in `make signoff` of commit 8e177c6.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, base, partition | 0.937 ns at SS, 5% OCV | setup +43.9 ps SS, hold +12.8 ps FF (SIGNOFF PASS) | sign-off |
| Core clock, base, top | 0.937 ns at SS, 5% OCV | setup +39.1 ps SS, hold +5.0 ps FF (SIGNOFF PASS) | sign-off |
| Core clock, ECO, partition | 0.909 ns at SS, 5% OCV | setup +15.9 ps SS, hold +12.8 ps FF (SIGNOFF OPEN: frozen, 'tool:' row) | sign-off |
| Core clock, ECO, top | 0.909 ns at SS, 5% OCV | setup +11.1 ps SS, hold +5.0 ps FF (SIGNOFF OPEN: frozen, 'tool:' row; levels) | sign-off at 00d3404 |
| ECO changes | at most 3% of a level's instances | 0 of 29,333 partition and 0 of 27,087 top instances, no macro moved | own ECO change check |
| Flat timing across the hierarchy | met | base setup +28.2 ps SS, hold +4.2 ps FF; ECO +0.2 ps and +4.2 ps | own checks |
| Batch time, one partition | at most 160 cycles | 129 (workload) | sign-off bench |
| Cells, all levels | about 108,000 as placed | 110,896 placed (4 x 22,842 + 19,528); 132,342 routed, of which 4 x 3,580 + 2,727 hold buffers | own cell count |
| SLVT share | at most 25% base, 28% ECO | partition 5.21%, top 2.89%, routed | own cell count |
| Partition utilization | 48% | 48.0% | own floorplan check |
| Channels between partitions | at most 10 um | 9.93 um | own floorplan check |
| Static IR drop, partition | at most 0.6% | 0.44% (0.45% at the ECO clock) | sign-off |
| Static IR drop, top | at most 2.4% | 1.13% VDD, 1.85% VSS (1.16% and 1.89% at the ECO clock) | sign-off |
| Clock slew at TT | at most 60 ps | partition 22.9 ps, top 41.5 ps | sign-off |
| Power at 0.937 ns | estimate | 38.4 mW a partition, 177.5 mW cluster (181.0 mW at 0.909 ns) | sign-off |
| DRC, LVS, routing | clean | clean at both levels and both revisions | sign-off |
| Coverage | 90% lines and branches | cluster 100% lines, 99.4% branches; partition 100%, 99.3% | sign-off |
| Mutants | 85% all, 70% control | cluster 100% and 90%; partition 96.7% and 85% | sign-off |
| Views against the routed database | within 3 ps at every port | within 1.95 ps at both levels and revisions | `make views-check` |

### Open

- The layout is not the same from one build to the next. Two builds of
  the same partition flow on this machine gave the same partition through
  global routing, but for the order of six clock buffers' supply
  connections, and another detailed routing (record "Release 1.3 build",
  section 9.3); the detailed router gives the same routing again from one
  database. The partition's views then differ by 0.6 ps at the median and
  up to 6 ps, and the top, timed against them, is placed and clocked
  otherwise from global placement on. An
  earlier build of this machine had no gate branch and needed the ECO
  round at the top (55 instances changed); this one has two and needs
  none. A `make signoff` elsewhere therefore builds its own layout, whose
  sign-off the build above does not decide. In particular, where the
  base top misses 0.909 ns the ECO round changes the top, its frozen
  check runs, and the row `gbdt_cluster_eco:frozen` then fails as a row
  under which nothing fails.
- The partition's and the ECO top's frozen checks stand on 'tool:' rows;
  the project's ECO change check stands in for both.

Release 1.2 is the latest earlier release whose top is laid out and
signed off, with the RTL of commit c1cbe6e. Its status, and those of
releases 1.1 and 1.0, stand in the record "Earlier releases". Release
1.1 stays buildable from commit 9802b5c and release 1.0 from commit
2aa583d.

## Required tools

The project needs the machine's tools where they are installed: `signoff`
(the sign-off command, which alone decides SIGNOFF PASS), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
/opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA,
KLayout and Python 3 with NumPy.

## Test command

    make ci

`.ci/run` checks the tools and calls it. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the reset window
check on the RTL; the partition's
synthesis, floorplan and global placement, failing on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected
supply; `signoff run --early` on the placed partition and on the top's
synthesized netlist; and the floorplan check with its fault self-test on
the placed top. It passed in 34 minutes at commit 5dbfc81, in a fresh
clone with an empty HOME, beside a release 1.3 build from an empty folder
and sign-off runs, in 34 minutes at commit 51e51b0, beside the release
1.3 build's sign-off runs,
in 32 minutes at commit c4e2942, beside the release 1.3 build's own
checks, and
took 22 minutes at commit 4bb0546, in a fresh clone
with an empty HOME, beside the release 1.3 rebuild's partition, 40
minutes at commit e74c698, beside two top touch-up runs, 38 minutes at commit
f04e832, beside the release 1.3 build, 32 minutes at commit
a084490, mostly alone, 35 minutes at commit
b2dfd8c, beside the release 1.2 checks, 46 minutes at commit 3c77c08, beside a top build, and
about 18 minutes alone at commit f96fd35.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: package, wrappers, partition and top units |
| tb/ | cluster testbench, SRAM and clock-gate simulation models |
| model/ | Python reference model and cycle model of the gather scheduler |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | ORFS settings and Tcl hooks by level |
| scripts/ | scan insertion and the project's own checks |
| signoff/, design.json, designs/ | sign-off configuration and limits |
| doc/ | specification, port interface, design review, verification, integration, generated pin documents |
| runs/ | run records, report excerpts and layout pictures |
| tests/ | self-tests of the project's own checks and their cases |
