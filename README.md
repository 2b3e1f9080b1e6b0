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

The picture shows the routed top (`make top-final-image` on the
base build of `make signoff` at a483d29): four partitions around the spine, the border tables at the
west end, the ID FIFO register file at the east end, the monitor keep-out
(red) and its M7 corridor to the south edge (orange).

## Status

Both levels of the base revision are **signed off**. `make signoff` ran
in a fresh checkout of commit a483d29 with an empty build/ and HOME. It
rebuilt both levels from the frozen RTL (commit 2bff161), the top on that
partition's views, ran `signoff run` on each and then the own checks.

- Partition `gbdt_partition`: **SIGNOFF PASS**, setup +127.5 ps at SS and
  hold +12.0 ps at FF. The database is the same, byte for byte, as the one
  signed off at aadf564.
- Top `gbdt_cluster`: every design check passed: setup +2.6 ps at SS,
  hold +2.2 ps at FF, routing and DRC clean, LVS, equivalence, gate-level
  simulation, and the drop (1.13% VDD, 1.85% VSS against 2.4%). That run
  gave SIGNOFF FAIL on three items that were not the design's: the pending
  rows for the last hold endpoint and the two M4 markers at the keep-out's
  edge, which this rebuild mended, and the run table's record of setup
  (+29.8 ps, from the build before). With the rows removed, `signoff run
  signoff/gbdt_cluster.toml --record` on the same build, in a fresh
  checkout of commit 190fc5b, gives **SIGNOFF PASS**, and runs/signoff.csv
  holds its figures.
- The project's own checks (`make signoff-own`, the end of the same `make
  signoff`) all pass, flat timing among them: setup +16.8 ps at SS and
  hold +2.2 ps at FF across the partitions (runs/own_checks.rst).
- The keep-out's routing blockage now has edges that the last usable
  M4 to M7 track outside it can reach with a via pad at the wide-metal
  spacing, which removed the two M4 markers; the repair stage after routing
  holds hold to 10 ps, and a rerouted top came out at +2.2 ps.
- The clock trees and hold were reworked at their causes (chains linked
  by clock leaf, stranded branch buffers moved, gate branches trimmed, HB
  delay cells for hold at the top, leaves of at most 24). Hold buffers fell
  from 4,088 to 3,294 in the partition and from 11,205 to 2,220 at the top,
  and the routed cell count from 141,493 to 129,646 (runs/hold_buffers.rst).
- Timing ECO revision at 1.100 GHz: `make partition-eco top-eco` ran one
  round of the repair stage after routing on a copy of each level's routed
  base above, in a fresh checkout of commit 0dcb341 whose build/ held
  copies of that build, and `make partition-eco-views top-eco-views` wrote
  its views (runs/eco_rounds.rst, runs/eco_timing.rst). `signoff run
  --record` on both ECO configurations, at commits 190fc5b to 010f2bd,
  whose changes after 0dcb341 are documents, records and pending rows, then
  gave **SIGNOFF OPEN**, so the ECO revision is not signed off:
  - partition `gbdt_partition_eco`: 27 checks pass, setup +99.5 ps at SS
    and hold +12.0 ps at FF at 0.909 ns. The round found nothing to repair,
    so the revision's database is the base's byte for byte, and the frozen
    check stops on a start that is the final layout itself. It stays open
    on a pending row whose reason starts with 'tool:'; the own check of the
    ECO changes stands in (0 instances changed, macros in place).
  - top `gbdt_cluster_eco`: 28 checks pass, setup +14.8 ps at SS and hold
    +7.7 ps at FF at 0.909 ns, frozen ports, pins, pin order, outline,
    clock tree and logic, 42 of 26,215 instances changed (17 slew buffers
    and 21 hold buffers added, 4 cells resized: 0.16% against 3%), routing,
    DRC and LVS clean, drop 1.16% VDD and 1.90% VSS. Its levels check is
    open because the partition's run is.

### Release 1.0

`signoff run --release` ran on all four configurations on that build, at
commit 010f2bd (runs/release.rst): **SIGNOFF PASS** for `gbdt_partition`
and `gbdt_cluster`, the base revision, and SIGNOFF FAIL for
`gbdt_partition_eco` (its frozen row, which the release bars do not
accept open) and `gbdt_cluster_eco` (levels, on the partition's verdict).
Release 1.0 is therefore the base revision at 1.067 GHz. The ECO revision
at 1.100 GHz is built, meets its timing and change budget, and is handed
over as not signed off.

A last `make signoff` then ran in that checkout at commit 26d2725, on the
same build (every stage was up to date, so it wrote the views again and
ran the checks). It exited 0: SIGNOFF PASS for `gbdt_partition` and
`gbdt_cluster`, SIGNOFF OPEN for `gbdt_partition_eco` (frozen) and
`gbdt_cluster_eco` (levels), and every own check of both revisions passed
(`make signoff-own` and `make signoff-own-eco`, figures as in
runs/own_checks.rst).

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock, base, partition | 0.937 ns at SS, 5% OCV | setup +127.5 ps SS, hold +12.0 ps FF | `make signoff`, clean checkout (a483d29) |
| Core clock, base, top | 0.937 ns at SS, 5% OCV | setup +2.6 ps SS, hold +2.2 ps FF | `make signoff`, clean checkout (a483d29) |
| Core clock, ECO, partition | 0.909 ns at SS, 5% OCV | setup +99.5 ps SS, hold +12.0 ps FF (SIGNOFF OPEN: frozen, tool row) | `signoff run --record`, ECO round (0dcb341) |
| Core clock, ECO, top | 0.909 ns at SS, 5% OCV | setup +14.8 ps SS, hold +7.7 ps FF (SIGNOFF OPEN: levels) | `signoff run --record`, ECO round (0dcb341) |
| ECO changes | at most 3% of a level's instances | partition 0; top 42 of 26,215 (0.16%) | sign-off frozen figures and the ECO round's report (0dcb341) |
| Batch time, one partition | at most 160 cycles | 129 (workload) | `make signoff`, clean checkout (a483d29) |
| One-bank worst case | at most 256 cycles (port interface 3.5) | 239 | testbench run test=zeros (116b111) |
| Cells, all levels | about 108,000 as placed | 110,652 placed (4 x 22,842 + 19,284); 129,646 routed, of which 4 x 3,294 + 2,220 hold buffers | own cell count, `make signoff`, clean checkout (a483d29) |
| SLVT share | at most 25% base, 28% ECO | partition 5.31%, top 3.41%, routed | own cell count, `make signoff`, clean checkout (a483d29) |
| Partition utilization | 48% at placement | 47.8% placed | floorplan check (2bff161) |
| Channels between partitions | at most 10 um | 9.93 um | floorplan check (5c04d3f) |
| Static IR drop, partition | 0.6% | 0.44%; 0.45% at the ECO clock's power | `make signoff`, clean checkout (a483d29); `--only power,ir` on the ECO configuration (160be22) |
| Static IR drop, top | 2.4% | 1.13% VDD, 1.85% VSS; 1.30% and 1.90% at the ECO clock's power | `make signoff`, clean checkout (a483d29); `--only power,ir` on the ECO configuration (160be22) |
| DRC, LVS | clean | clean at both levels | `make signoff`, clean checkout (a483d29) |
| Routing | clean | clean at both levels | `make signoff`, clean checkout (a483d29) |
| Coverage | 90% lines and branches | cluster 99.2% lines, 98.8% branches; partition 100% lines, 99.3% branches | `make signoff`, clean checkout (a483d29) |
| Mutants | 85% all, 70% control | cluster 100% and 95%; partition 96.7% and 85% | `make signoff`, clean checkout (a483d29) |

Open items:

- The ECO revision is SIGNOFF OPEN at both levels: the partition's frozen
  check cannot judge a round that changed nothing (a 'tool:' row in
  signoff/pending), and the top's levels check follows the partition's
  verdict. Every other check of both ECO configurations passes.
- `make signoff` builds and signs off both revisions with their views, but
  it was not run as a whole from an empty build/: the base ran so at
  a483d29, before the ECO targets existed, the ECO rounds then ran by their
  own targets on copies of that build, and the last whole `make signoff`
  found every stage up to date.
- The top's skew at SS late is 98.8 ps in the clean rebuild, against 66.1 ps
  in the rebuild before, with the same tree scripts; the cause was not
  traced (runs/hold_buffers.rst, section 6).
- The hand-off constraints source the sign-off command's `sdc.tcl` for the
  port budgets' reference arrival, so they do not read outside this
  machine as they stand.
- The top's Liberty views give clock tree arcs that disagree with timing of
  the same database, and its abstract covers M8 and M9 whole, so the
  monitor's supply via stacks cannot be drawn at chip level on it
  (integration notes, sections 3 and 7).
- The partition's skew is 61.5 ps at SS and 37.4 ps at FF (73.8 and 59.3
  before), against a target of 35 and 25 ps. The batch buffer's six gate
  branches hang on the tree's first net, 37 ps of wire from its driver,
  and arrive 20 to 25 ps late; no earlier tap on the register tree serves.
- The fix stage reroutes the whole block when it repairs anything (about
  40 minutes at the top). It skips a block that meets sign-off's limits, as
  the partition did.
- The monitor in the spine's keep-out has no known pin list. The floorplan
  keeps the M8 and M9 grid over the keep-out and a 3 um M7 corridor from it
  to the south edge, but the cluster has no monitor ports yet.
- A model whose every read falls on one bank takes up to 256 cycles per
  batch; the 160-cycle bound holds for the stated workloads (port interface,
  section 3.5).

`LANES` is 3: the trial synthesis placed 22,699 cells per partition at three
lanes and 27,509 at four, and three lies nearest the 24,000 estimate
(runs/gbdt_partition_synthesis.rst). The cluster therefore delivers one
document every 160/3 = 53.3 cycles at most.

## Required tools

The project needs the machine's tools where they are installed: `signoff`
(the sign-off command, which alone decides SIGNOFF PASS), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
/opt/orfs/flow), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA,
KLayout and Python 3 with NumPy.

## Test command

    make ci

`.ci/run` checks the tools and calls it. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels; the partition's
synthesis, floorplan and global placement, failing on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected
supply; `signoff run --early` on the placed partition and on the top's
synthesized netlist; and the floorplan check with its fault self-test on
the placed top. It takes about 20 minutes on 15 cores.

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
