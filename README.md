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
1.3 build of commit e9dfcbc): four partitions around the spine, the
border tables at the west end, the ID FIFO register file at the east end, the monitor keep-out
(red) and its M7 corridor to the south edge (orange).

## Status

The RTL at the head of this repository is that of commit a7e164e. Its
layout, release 1.3, is signed off at the base revision at both levels:
`gbdt_partition` and `gbdt_cluster` give **SIGNOFF PASS** at 1.067 GHz.
The ECO revision at 1.100 GHz meets every check of the sign-off command
at both levels but one: its partition stays open on the frozen 'tool:'
row, as in every release, and its top's levels check follows that
verdict.

Commit a7e164e changed stream_in and stream_out after release 1.2. A beat
that either stream port takes at the `clk` edge at which the core reset's
delay chain first samples `rst_n` low met a low `s_axis_tready` or
`m_axis_tvalid`, so it is now voided in the next cycle. The bench's
core_reset test offers table beats as `rst_n` falls, from a source that
holds them or withdraws them; it fails on the RTL of c1cbe6e
(TABLE_DROPPED read 2 for 1 and 1 for 0 in 36 of 60 cases, and 12
withdrawn words were written) and passes on a7e164e. No test shows the
stream_out half of the mend, since the core reset clears DOCS_OUT a few
cycles after the miscount.

### Release 1.3 build

The build is one clone on this machine (record "Release 1.3 build",
sections 6 to 8). The partition was built from an empty build folder by
`make partition-final partition-views` at commit 16360c7, and the top up
to detailed routing by `make signoff` at commit b4ccce4. The top's
touch-up stage and everything after it ran at commit e9dfcbc (`make
top-final top-views`, then `make signoff`), with every earlier stage
current; during that run the checkout moved to commit a55cf32, which
changed only signoff/pending and documents. The partition's flow and the
top's flow up to routing are the same at all three commits. A second
clone of commit 9f188c3, built from an empty build folder, gave the same partition through its final
database and the same top through global routing
(`scripts/checks/compare_builds.sh`).

- Partition `gbdt_partition`: **SIGNOFF PASS** (28 checks), setup
  +44.3 ps at SS, hold +13.5 ps at FF, 38.4 mW, cell area 4,071.9 um2.
- Partition `gbdt_partition_eco` at 0.909 ns: SIGNOFF OPEN on the frozen
  'tool:' row only (tried again on this build with signoff 1.6d), setup
  +16.3 ps at SS, hold +13.5 ps at FF, 39.1 mW.
- Top `gbdt_cluster`: **SIGNOFF PASS** (29 checks), setup +20.8 ps at SS,
  hold +6.8 ps at FF, 177.4 mW, cell area 3,827.4 um2 (now recorded),
  clock slew at most 39.3 ps at TT, drop 1.85%. The run in `make signoff`
  failed only on the pending rows of the previous build of the top, under
  which nothing failed any more; with those rows removed (commit 90e2869),
  `signoff run signoff/gbdt_cluster.toml` on the same build gives SIGNOFF
  PASS.
- Top `gbdt_cluster_eco` at 0.909 ns: SIGNOFF OPEN on the levels check
  only, which follows the ECO partition's open verdict; the other 29
  checks pass, the frozen check, DRC, LVS, equivalence and gate-level
  simulation among them. Setup +5.5 ps at SS, hold +7.6 ps at FF,
  181.0 mW, clock slew at most 42.9 ps at TT, drop 1.90%. Its round
  changed 55 of 26,911 instances (0.20%) and routed every signal net
  again.
- `make handoff-sdc handoff-sdc-selftest` and `make views-check
  views-check-selftest` pass: every Liberty view of both levels and both
  revisions is within 3 ps of its routed database at every port (at most
  1.96 ps of setup and 1.74 ps of hold off).
- The ECO revision's own checks (`make signoff-own-eco`) pass: the scan
  flush, flat timing at 0.909 ns (setup +1.5 ps at SS, hold +9.6 ps at
  FF), the counts (SLVT 5.21% and 2.97%) and the change count (0 of
  29,333 partition instances, 55 of 26,911 top instances, no macro
  moved).
- `signoff run --release` gives SIGNOFF PASS on both levels of the base
  revision of this build (28 checks for the partition, 29 for the top,
  the top's with the rows of commit 90e2869 removed).
- `signoff run --record` on both tops of this build wrote their figures
  to runs/signoff.csv: the base top's (SIGNOFF PASS, 28 checks) and the
  ECO top's (SIGNOFF OPEN on levels only, 28 checks; cell area 3,832.35
  um2, setup +5.46 ps, hold +7.64 ps, 180.95 mW).
- `make signoff` itself exited with status 1 on this build, because its
  run of the top's sign-off failed on the stale pending rows above; every
  other step of it exited 0. No `make signoff` from an empty build folder
  at one commit has exited 0 since release 1.0.
- The base's own checks (`make signoff-own`) pass: the scan flush (36
  chains), the isolation proof at both levels, `own-xcheck`,
  `own-reset-window` (17,506 trials, none mixed), flat timing (setup
  +15.9 ps at SS, hold +7.0 ps at FF), the counts (110,868 placed cells,
  132,166 routed, 3,580 hold buffers a partition and 2,601 at the top,
  SLVT 5.21% in the partition and 2.93% at the top) and the floorplan
  check.

The table gives release 1.3's targets against its measured figures, all
from the build above (partition built at 16360c7, top at b4ccce4 and
e9dfcbc) unless stated; "sign-off" is `signoff run` in that build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, base, partition | 0.937 ns at SS, 5% OCV | setup +44.3 ps SS, hold +13.5 ps FF (SIGNOFF PASS) | sign-off in `make signoff` at e9dfcbc |
| Core clock, base, top | 0.937 ns at SS, 5% OCV | setup +20.8 ps SS, hold +6.8 ps FF (SIGNOFF PASS) | sign-off at 90e2869 on the e9dfcbc build |
| Core clock, ECO, partition | 0.909 ns at SS, 5% OCV | setup +16.3 ps SS, hold +13.5 ps FF (SIGNOFF OPEN: frozen, 'tool:' row) | sign-off in `make signoff` at e9dfcbc |
| Core clock, ECO, top | 0.909 ns at SS, 5% OCV | setup +5.5 ps SS, hold +7.6 ps FF (SIGNOFF OPEN: levels) | sign-off in `make signoff` at e9dfcbc |
| ECO changes | at most 3% of a level's instances | partition 0 of 29,333; top 55 of 26,911 (0.20%), no macro moved | own ECO change check in `make signoff` at e9dfcbc |
| Flat timing across the hierarchy | met | base setup +15.9 ps SS, hold +7.0 ps FF; ECO +1.5 ps and +9.6 ps | own checks in `make signoff` at e9dfcbc |
| Batch time, one partition | at most 160 cycles | 129 (workload) | sign-off bench |
| Cells, all levels | about 108,000 as placed | 110,868 placed (4 x 22,842 + 19,500); 132,166 routed, of which 4 x 3,580 + 2,601 hold buffers | own cell count |
| SLVT share | at most 25% base, 28% ECO | partition 5.21%, top 2.93%, routed | own cell count |
| Partition utilization | 48% | 48.0% | own floorplan check |
| Channels between partitions | at most 10 um | 9.93 um | own floorplan check |
| Static IR drop, partition | at most 0.6% | 0.44% (0.45% at the ECO clock) | sign-off |
| Static IR drop, top | at most 2.4% | 1.59% VDD, 1.85% VSS (1.64% and 1.90% at the ECO clock) | sign-off |
| Clock slew at TT | at most 60 ps | partition 23.0 ps, top 39.3 ps (42.9 ps ECO) | sign-off |
| Power at 0.937 ns | estimate | 38.4 mW a partition, 177.4 mW cluster (181.0 mW at 0.909 ns) | sign-off |
| DRC, LVS, routing | clean | clean at both levels and both revisions | sign-off |
| Coverage | 90% lines and branches | cluster 100% lines, 99.4% branches; partition 100%, 99.3% | sign-off |
| Mutants | 85% all, 70% control | cluster 100% and 90%; partition 96.7% and 85% | sign-off |
| Views against the routed database | within 3 ps at every port | within 1.96 ps at both levels and revisions | `make views-check` in `make signoff` at e9dfcbc |

The touch-up stage (`flow/common/touchup_routed.tcl`, specification
section 9) mends, on sign-off's extraction of the routed top, hold below
5 ps by delay cells, setup by faster cells in place of hold buffers, a
data pin's slew from a long wire by a repeater halfway along it, and other
slew by stronger drivers or a split clock leaf, in that order within a
round, and routes every signal net again after each round. On this build
it ended its second round with no pin over (record "Release 1.3 build",
section 7.3).

The top's clock tree in this build has no gate branch. Builds of commit
16360c7 on other machines made gate branches whose inputs failed the slew
limit (`clkbuf_branch_0/A` and `clkbuf_branch_2/A`, 0.222 and 0.239 ns at
SS). From commit b4ccce4 a branch more than 30 um from its tap's driver
gets a BUFx16f feeder beside that driver. The feeders are exercised only
on a top built at commit 16360c7 on the early abstract of the partition,
whose branches lay 158.5 and 183.0 um from that driver: fed, their inputs
read 120.9 and 154.9 ps at SS on placement parasitics, against 249.0 and
257.2 ps unfed. No routed top with gate branches has been signed off, and
what makes other machines build another tree was not found.

Release 1.2 is the latest release whose top is laid out and signed off:
its base revision gives SIGNOFF PASS at both levels at 1.067 GHz, with
the RTL of commit c1cbe6e, and its ECO revision SIGNOFF OPEN at both
levels on the partition's frozen 'tool:' row only. Its status, and those
of releases 1.1 and 1.0 with their table of targets, stand in the record
"Earlier releases". Release 1.1 stays buildable from commit 9802b5c and
release 1.0 from commit 2aa583d.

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
the placed top. It passed in 34 minutes at commit 51e51b0, in a fresh
clone with an empty HOME, beside the release 1.3 build's sign-off runs,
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
