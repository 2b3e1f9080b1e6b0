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
release 1.2 build of commit b2dfd8c): four partitions around the spine, the border tables at the
west end, the ID FIFO register file at the east end, the monitor keep-out
(red) and its M7 corridor to the south edge (orange).

## Status

The RTL at the head of this repository is that of commit a7e164e. Its
layout, release 1.3, is built at the base revision and not signed off at
the top, and its ECO revision's top is not built (record "Release 1.3
build", below). Commit a7e164e changed stream_in and stream_out
after release 1.2. A beat that either stream port takes at the `clk` edge
at which the core reset's delay chain first samples `rst_n` low met a low
`s_axis_tready` or `m_axis_tvalid`, so it is now voided in the next
cycle. Before, a table beat offered as `rst_n` fell was kept and executed
after the reset, although the source still held it and sent it again, and
a score taken at that edge was counted. The bench's core_reset test
offers table beats as `rst_n` falls, from a source that holds them or
withdraws them. It fails on the RTL of c1cbe6e (TABLE_DROPPED read 2 for
1 and 1 for 0 in 36 of 60 cases, and 12 withdrawn words were written) and
passes on a7e164e. No test shows the stream_out half of the mend, since
the core reset clears DOCS_OUT a few cycles after the miscount.

A check through a reference to stream_out's taken-score event inside the
design showed that half as well (it failed on c1cbe6e in 36 of 36 trials
and passed on a7e164e), but it is not kept, because the sign-off's bench
reaches the design through its ports only and its gate-level runs have no
such instance.

Release 1.3 is built from an empty build folder in one clone (record
"Release 1.3 build", section 6): `make partition-final partition-views`
at commit 16360c7, then `make signoff` at commit b4ccce4. Commit b4ccce4
changes only the top's flow: a gate branch of the top's clock tree whose
input lies more than 30 um from its tap net's driver gets a BUFx16f
feeder beside that driver, and the touch-up stage judges every clock-net
pin that is no register or macro clock pin at every corner against its
Liberty limit. Its results:

- Partition `gbdt_partition`: **SIGNOFF PASS** (28 checks), setup
  +44.3 ps at SS, hold +13.5 ps at FF, 38.4 mW, cell area 4,071.9 um2.
  `signoff run --release` was not run on this build.
- Partition `gbdt_partition_eco` at 0.909 ns: SIGNOFF OPEN on the frozen
  'tool:' row only, setup +16.3 ps at SS, hold +13.5 ps at FF, 39.1 mW.
- Top `gbdt_cluster`: routed with 0 violations (39 minutes on 8
  threads); the touch-up stage ran its two rounds, each routing every
  signal net again with 0 router violations (about 45 minutes a round),
  and left 5 pins over. `signoff run` in `make signoff`
  gives **SIGNOFF FAIL** on two checks, now listed in signoff/pending:
  the electrical check, on one repeater input, `place5925/A`, at
  0.2214 ns at SS, 0.209 at TT and 0.2025 at FF in both modes (limit
  0.2 ns), and the slack check, on hold at FF in both modes, -0.5 ps on
  `u_partition1/bcast_data[141]` and `[61]`. The other 27 checks pass,
  DRC, LVS, equivalence, gate-level simulation, drop and the record among
  them: setup +20.1 ps at SS, 177.4 mW, cell area 3,827.3 um2 (recorded
  3,776.4, within 2%). `signoff run --only electrical,slack` with the
  pending rows gives both checks OPEN; a whole run with them was not
  made.
  The touch-up resized the repeater's driver from BUFx3 to BUFx5, but the
  slew is the routed wire's, and the stage has no repeater repair. Its
  second round split the partitions' clock leaf and then read the hold of
  those two pins, +1.2 and +1.3 ps after the first round, on the split's
  unrouted nets, as +61.7 ps, so it added no delay cell there.
- The top's tree in this build has no gate branch, so the pins that
  failed sign-off in builds of commit 16360c7 on other machines
  (`clkbuf_branch_0/A` and `clkbuf_branch_2/A`, 0.222 and 0.239 ns at
  SS) do not exist in it, and its feeders were not exercised. The same
  clock-tree and global-route stages run at commit 16360c7 on this
  build's placement also made no branch. A top built at commit 16360c7
  on the early abstract of the partition has such branches, 158.5 and
  183.0 um from the BUFx4f repeater that drives the tree's first net;
  with feeders their inputs read 120.9 and 154.9 ps at SS on placement
  parasitics, against 249.0 and 257.2 ps unfed.
- Top `gbdt_cluster_eco`: **not built** on release 1.3. Its ECO round
  was stopped four minutes in, since it could not end within this
  session. The ECO top's sign-off, `make signoff-own-eco`, the hand-off
  SDCs and `make views-check` have not run on release 1.3.
- The base's own checks (`make signoff-own`) ran on this build. The scan
  flush (36 chains), the isolation proof at both levels, `own-xcheck`,
  `own-reset-window` (17,506 trials, none mixed), the counts (110,868
  placed cells, SLVT 5.21% in the partition and 2.93% at the top) and
  the floorplan check pass. `own-flat-timing` **fails** on hold at FF,
  -2.0 ps on `u_partition1/bcast_data_q[61]` and -1.5 ps on `[141]`,
  the top's two hold misses read across the hierarchy (setup +7.4 ps at
  SS); it is listed in signoff/pending.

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
the placed top. It passed in 32 minutes at commit c4e2942, in a fresh
clone with an empty HOME, beside the release 1.3 build's own checks, and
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
