# Earlier releases

The status of releases 1.2, 1.1 and 1.0 as each was delivered. Figures
name the build and commit that produced them; the run records of each
release give the runs in full.

## Release 1.2

Release 1.2 is the latest release whose top is laid out and signed off. It lays out
the RTL of commit c1cbe6e, with the repairs of commits 2229c77 and
c1cbe6e to the top level's reset and idle handling, on release 1.1's
partition (record "Release 1.2 build", sections 6 and 7):

- A table beat taken before a core reset was lost. The input registers now
  keep held table beats across a core reset and execute them after it, and
  the core reset reaches the core three `clk` cycles after the stream ports
  stop, so a beat already issued reaches its table first.
- The `pclk` side took decisions from reset levels that change at any
  moment. apb_regs and the cdc now take both resets from two plain flops
  behind each synchronizer, and the cdc takes a core access two `pclk`
  cycles after apb_regs raises it, so that an APB reset clears a request
  torn by the master's own reset first.
- A short core reset could end before the `pclk` side saw it, and the core
  then answered the still-raised request a second time while the `pclk`
  side sampled the first answer. The core side now answers each request
  once and holds its acknowledge through a core reset until it sees the
  request fall, and its copy of the request is cleared only while both
  resets are asserted, as at power-up.
- An APB reset caused slave errors, and a short core reset a stale STATUS.
  The `pclk` copy of configuration-valid is now cleared by the core reset.
- The cluster's own input stall counted towards IDLE_TIMEOUT and split
  batches at timeouts of 0 to 2. Only cycles with `s_axis_tready` high and
  no beat offered count now.

The bench tests the first, fourth and fifth case, and each of those tests
fails on the RTL of 2bff161. The own check `own-reset-window` covers the
second and third case. It sweeps both resets across every `pclk` edge of an access, and a short core reset
across the cdc's second answer, on a gate netlist of the APB side with a
delay drawn for every gate and a wire for every flop input (141 mixed
completions or torn writes on 2bff161; 122 and 103 mixed reads in the two
delay draws on 42a3a01, whose RTL had the first mend only; none since).
Zero-delay simulation cannot show the second and third case, so the
bench does not test them.

The top's flow changed with this build. The whole-reroute repair stage
took 81 minutes on the top and could not mend setup lost to hold buffers,
so the top's routed database now goes through a touch-up stage
(`flow/common/touchup_routed.tcl`, specification section 9). It mends
slew misses, with register and macro clock pins at TT against the 60 ps
clock limit, by stronger drivers or a split clock leaf, and setup misses
by plain buffers in place of hold buffers where hold keeps 10 ps, and it
routes only the nets that it touches. The repair stage still serves the
partition and the ECO rounds.

Both levels of the base revision are **signed off** at 1.067 GHz by the
sign-off command, and pass its release bars. The ECO revision at
1.100 GHz passes every check of the sign-off command that judges the top
itself, and stays open, as in releases 1.0 and 1.1, on the partition's
frozen 'tool:' row, which the top's levels check follows. The project's
own flat timing check fails on the base top by 0.6 ps, and the views
check fails on the top's Liberty views (below):

- Top `gbdt_cluster`: **SIGNOFF PASS** (all 28 checks that apply), setup
  +9.6 ps at SS, hold +3.8 ps at FF, 177.3 mW, clock slew at most 52.0 ps
  at TT and slew at most 196 ps at SS. `signoff run --record` ran on the
  build of commit b2dfd8c described below, and runs/signoff.csv holds its
  figures from this commit on. `signoff run --release` on the same build
  (checkout at commit c910b0c) gives SIGNOFF PASS (29 checks).
- Partition `gbdt_partition`: **SIGNOFF PASS**, setup +43.9 ps at SS,
  hold +12.8 ps at FF, 38.4 mW, within the recorded figures. Its inputs are
  those of release 1.1's flow, and its build folder is a copy of a clean
  `make partition-final partition-views` at 9802b5c; `make signoff` found
  every stage current. The run ran at commit e45942e. `signoff run
  --release` gives SIGNOFF PASS (checkout at commit c910b0c, moved to
  0ed98b0 during the run, which changed two flow scripts that sign-off
  does not read).
- Partition `gbdt_partition_eco`: its ECO round at 0.909 ns finds nothing
  to repair (setup +15.9 ps, hold +12.8 ps at sign-off), so it stays
  SIGNOFF OPEN on the frozen 'tool:' row only. The row was tried twice
  again with this build (signoff 1.6d) and gives the same.
- Top `gbdt_cluster_eco` at 0.909 ns: **SIGNOFF OPEN** on the levels
  check only, which follows the ECO partition's open verdict; the other
  28 checks pass, DRC, LVS, equivalence, the frozen check and gate-level
  simulation among them. Setup +11.1 ps at SS, hold +5.7 ps at FF,
  180.8 mW, clock slew at most 48.9 ps at TT. `signoff run --record` ran
  on the ECO round of this build (checkout at commit 1fc293c), and
  runs/signoff.csv holds its figures.

The top was built as follows (record "Release 1.2 build", section 6).
`make top-route` at commit e167f9e, in a fresh clone with an empty HOME
and that partition folder, built the top from synthesis to detailed
routing (0 violations). `make signoff` at e45942e then ran the touch-up
stage. Its first round swapped four hold buffers and resized three
drivers; its second stopped on a fault of the script, which commit
b2dfd8c mends, and the stage was run again from the first round's
database with that script. It split the partitions' clock leaf and
resized one repeater, and left no pin over. `make top-final top-views`
then finished the top, and the top's sign-off ran alone. The committed
stage runs both rounds in one session; that was not repeated.

The ECO revision was built on this base in the same checkout (record
"Release 1.2 build", section 7). The partition's ECO folder is that of
the `make signoff` above. `make top-eco` at commit c910b0c ran the top's
round: at 0.909 ns it found setup 19.1 ps short at SS on the stream
inputs, swapped eight cells' Vt, added 32 buffers for slew and 21 hold
buffers (73 of 26,420 instances changed, 0.28%), and rerouted every
signal net in 91 minutes with 0 violations. Its touch-up stage then
stopped twice: on DRT-1231 at a scan-enable pin, because the router
retry never read the pin (mended in commit 0ed98b0), and then on two
spacing violations that its two router iterations left on that net,
rerouted after a wider setup margin had swapped one hold buffer. From
commit 1fc293c the round keeps the base's 5 ps margin; the touch-up then
found nothing to mend, and it and the finishing steps ran by hand with
the recipe's command lines on the repair stage's database. The ECO top's
views were written by hand in the same way, since `make top-eco-views`
would have built the base's touch-up stage again. The ECO top's
sign-off, `make signoff-own-eco`, the hand-off SDCs and `make
views-check` ran in the same checkout.

The own checks of the base ran on this build. `own-xcheck`,
`own-reset-window`, `own-isolation` (both levels), `own-counts` (110,766
placed cells, SLVT 3.6% at the top), `own-floorplan` and `own-scan` (36
chains) pass. `own-flat-timing` **fails**: flat timing of both netlists
reads setup -0.6 ps at SS on `s_axis_tuser[25]` to
`u_stream_in.skid_user[25]`, a stream input that still carries two hold
buffers, with hold +3.8 ps at FF.

The ECO revision's own checks pass (`make signoff-own-eco`): the scan
flush (36 chains), flat timing at 0.909 ns (setup +1.4 ps at SS, hold
+9.0 ps at FF), the counts (SLVT 5.21% in the partition and 3.68% at the
top, at most 28%) and the change count (0 of 29,333 partition instances,
73 of 26,420 top instances, no macro moved).

`make handoff-sdc handoff-sdc-selftest` passes for all four view folders.
`make views-check` **fails** on the top's views of both revisions: they
give the APB inputs up to 12.9 ps more setup slack and up to 11.2 ps less
hold slack than the routed database, and the stream inputs about 4 ps
more setup slack, against a bound of 3 ps. The partition's views are
within 2 ps. `make views-check-selftest` passes.

Open on release 1.2:

- No `make signoff` ran as a whole on this build. The top's stages up to
  routing come from `make top-route` at e167f9e, its touch-up stage was
  run again from a saved round, and the top's sign-off, the ECO round's
  last steps and the commands of `make hold-report` (2,217 hold buffers at
  the top, 3,580 in the partition) ran by hand. The top's
  touch-up stage was built with the scripts of commit b2dfd8c; commit
  0ed98b0 changed them only where the router loses an access point,
  which did not happen on the base, but make would build the stage again.
- The ECO revision is SIGNOFF OPEN at both levels on the partition's
  frozen 'tool:' row, as in releases 1.0 and 1.1.
- The own flat timing check fails on the base by 0.6 ps of setup at SS on
  a stream input (above). The input budgets refer to the registers' mean
  clock arrival; flat timing counts the partitions' registers into that
  mean and puts it 10 ps later (440.2 against 430.1 ps at SS) than
  sign-off and the flow, which time the partitions by their views. The
  touch-up stage aimed at 5 ps. A wider margin would put plain buffers
  in place of the remaining hold buffers on those inputs (about 90 ps of
  hold to spare at FF), but on the ECO round it led to the router stop
  described above, and it was not run on the base.
- `make views-check` fails on the top's views (above). The views left out
  the wire from each input port to its first cell, 81 um on the APB
  inputs and 41 to 45 um on the stream inputs, because the level above
  drives the view's pin capacitance as one lump. From commit 21016f8 the
  top's views add each input's driving-cell delay into its lumped net.
  Written with that commit from release 1.2's top database, the SS and FF
  views of the base and the SS view of the ECO top are within 1.6 ps of
  the database at every port; the other corners were not written so, and
  the views of release 1.2 stay as they were.
- The top's setup margin is thin: +9.6 ps at SS in sign-off, on stream
  inputs that still carry hold buffers. The registers' skew reads 64.7 ps at SS and
  37.6 ps at FF after routing, over the targets of 49 and 35 ps
  (specification, section 7.5), and the leaf split put partitions 0 and 1
  21 ps later than partitions 2 and 3 at SS. Sign-off's timing, clock and
  port-skew checks pass with these.
- The touch-up stage's router leaves 464 violations on wires that it did
  not route, which it reads back from the routed top (an untouched
  database gave 310). Sign-off's DRC passes on the result.
- Every core access takes two more wait states (8 undisturbed, at most 17
  with `presetn` high), the cost of letting an APB reset clear a torn
  request.
- The cdc's error acknowledge from the core (a request that reaches the
  core before its reload) is not reached by the bench, because the `pclk`
  side's abort always comes first.
- The open items of release 1.1 below still stand.

Release 1.2's first build (commit 3c77c08, without the third mend) failed
the top's sign-off on five slew pins, which the touch-up stage now mends.
Release 1.1 stays buildable from commit 9802b5c and release 1.0 from
commit 2aa583d.

## Release 1.1

Release 1.1 changes the clock trees and the Liberty views of release 1.0,
with the RTL unchanged (commit 2bff161). Both levels' trees are trimmed
leaf by leaf and balanced again on global-route parasitics, and a late
clock gate gets a branch of its own (commit 50f6d19). The top trims a
second time on the guides in a step of its own, with the trimmed nets
routed again before each estimate, gates moved to taps within reach, and
the partitions' clock delayed to meet the top's registers (commit d680391,
record "Clock trees balanced on routed wires", section 4.1). The Liberty
views are measured on the routed database and checked port by port
against it by `make views-check`, which `make signoff` runs (commit
8870b22). The top's skew target is derived in the specification, section
7.5: 49 ps at SS late and 35 ps at FF early.

The partition is the build of `make signoff` at commit 50f6d19, in a
fresh checkout with an empty build/ and HOME. Its inputs are unchanged
since, so `make signoff` at commit d680391, in a fresh checkout with an
empty HOME and a copy of that partition's build folder, found every
partition stage current, wrote the partition's views again, built the
top from synthesis, ran the ECO rounds and `signoff run` on the four
configurations (record "Release 1.1 build", section 5).

- Partition `gbdt_partition`: **SIGNOFF PASS**, setup +44.3 ps at SS and
  hold +13.5 ps at FF, 38.4 mW. `signoff run --release` gives SIGNOFF PASS.
- Top `gbdt_cluster`: **SIGNOFF PASS** (`signoff run --record` on the build, after the run in `make signoff` had failed only the record, whose figures were release 1.0's), setup +58.7 ps at SS
  and hold +7.7 ps at FF, 177.5 mW, with every check of the run passing,
  routing, DRC, LVS, equivalence, gate-level simulation and drop among
  them. `signoff run --release` on it had not finished when this was written.
- Partition `gbdt_partition_eco` at 0.909 ns: SIGNOFF OPEN (frozen, tool
  row), setup +16.3 ps at SS and hold +13.5 ps at FF, 28 checks passing.
  `signoff run --release` gives SIGNOFF FAIL on that row, as in release 1.0.
- Top `gbdt_cluster_eco` at 0.909 ns: its round found nothing to repair (setup +2.1 ps at SS, hold +7.5 ps at FF before the round), so its database is the base's. Its sign-off had not finished when this was written.

The following table compares release 1.1 with release 1.0. Each release
1.1 figure names its source, all from the build above unless stated.

| Figure | Release 1.0 | Release 1.1 | Source of the release 1.1 figure |
|---|---|---|---|
| Top skew, SS late / FF early, routed | 98.8 / 51.3 ps | 55.9 / 34.0 ps (target 49 / 35) | report_hold_buffers.tcl on the routed top, one corner a session |
| Top skew on global-route parasitics | 88.7 / 57.5 ps | 37.8 / 29.0 ps | `make clock-trace` on the top's 5_1_grt.odb |
| Partition skew, SS late / FF early, routed | 61.5 / 37.4 ps | 40.3 / 26.0 ps (target 35 / 25) | report_hold_buffers.tcl on the routed partition (50f6d19 build) |
| Hold buffers, partition | 3,294 | 3,580 | routed partition (50f6d19 build) |
| Hold buffers, top | 2,220 | 2,287 | routed top |
| Sign-off setup at SS / hold at FF, partition | +127.5 / +12.0 ps | +44.3 / +13.5 ps | `signoff run` |
| Sign-off setup at SS / hold at FF, top | +2.6 / +2.2 ps | +58.7 / +7.7 ps | `signoff run` |
| Sign-off power at 0.937 ns | 38.2 mW partition, 176.5 mW cluster | 38.4 mW, 177.5 mW | `signoff run` |
| Views against the routed database | up to 25.2 ps setup, 41.2 ps hold off (partition) | `make views-check` had not finished when this was written | `make views-check` |
| Nets rerouted by the top's ECO round | 12,254 (42 changes) | 0: nothing to repair at 0.909 ns (setup +2.1 ps, hold +7.5 ps before the round) | the round's own report |
| Nets rerouted by the top's repair stage | whole block | whole block, for 8 violations (33 buffers, 27 hold buffers) | the repair stage's report |
| CI time | 17 min 45 s (f96fd35) | 42 min (d680391), beside two top builds | `.ci/run` in a fresh clone with an empty HOME |

Two builds of release 1.0 on this machine gave the same databases through
global routing at both levels, and two builds of the release 1.1 top at
commit d680391 did too, but parted at the detailed router's track
assignment ("Build repeatability", section 4). The top's figures
therefore do not repeat exactly from build to build, on this machine or
another (a clean build on another machine differed by about 1.5 ps of
setup and hold and 8 routed cells in release 1.0).

Open items:

- The ECO revision is SIGNOFF OPEN at both levels in both releases. The
  partition's frozen check cannot judge a round that changed nothing (a
  'tool:' row in signoff/pending, tried again with signoff 1.6d on the
  release 1.1 build with the same stop), and the top's levels check
  follows the partition's verdict.
- The top's routed skew is 55.9 ps at SS late, against the target of
  49 ps, although its estimate at global routing was 37.8 ps. Routed, the
  gate branches lie from 25 ps before to 16 ps after the register mean,
  with no branch standing out, so the estimate's error per branch (about
  15 ps) rather than one branch sets it. At FF early it meets the target
  (34.0 ps against 35).
- The partition's skew in release 1.1 is 40.3 ps at SS late and 26.0 ps at
  FF early, routed, against 35 and 25 ps. The partition was not rebuilt
  with the top's second trim, since that would have rebuilt the signed-off
  partition. Its session after global routing has the two faults that the
  top's second trim works round (estimates on stale guides, an empty tap
  list).
- The release 1.1 partition has 83 ps less setup than release 1.0 at
  sign-off (+44.3 against +127.5 ps). Its worst paths pass hold buffers
  that the tree stage's repair added after the trim, which meets SS only,
  left score registers up to 17.5 ps early at FF ("Release 1.1 build,
  partition", section 4). A trim that holds both corners is not written.
- Hold buffers: the aim of a third fewer at each level is missed (see the
  table). No margin was changed.
- The repair stage and the ECO round reroute the whole block when they
  change anything. A reroute of the changed nets alone was tried on the
  partition and did not finish routing, and the cause of the DRT-1231 stop
  that made the full reroute necessary is not known.
- Two clean builds of the release 1.1 top at one commit part at detailed
  routing. Their databases have the same DEF content through global
  routing, but the router's track assignment differs on them, and what in
  the global-routing stage's database makes it differ was not found
  ("Build repeatability", section 4). The top's figures therefore do not
  repeat exactly from build to build.
- The top's three `clk` scan chains (32 to 34) hold about 1,930 flops
  each, against about 600 in each partition chain, so the top sets the
  shift length at about three times the partition's.
- The monitor in the spine's keep-out has no known pin list. The floorplan
  keeps the M8 and M9 grid over the keep-out and a 3 um M7 corridor from it
  to the south edge, and the abstract gives the M8 straps there as supply
  pin shapes, but the cluster has no monitor ports yet.
- A model whose every read falls on one bank takes up to 256 cycles per
  batch; the 160-cycle bound holds for the stated workloads (port interface,
  section 3.5).

`LANES` is 3: the trial synthesis placed 22,699 cells per partition at three
lanes and 27,509 at four, and three lies nearest the 24,000 estimate
(runs/gbdt_partition_synthesis.rst). The cluster therefore delivers one
document every 160/3 = 53.3 cycles at most.

## Release 1.0

The base revision is **signed off** at both levels. The ECO revision is
built, meets its timing and change budget, and is **not signed off**.

`make signoff` ran once as a whole at commit 82b648c, in a fresh checkout
with an empty build/ and HOME. It rebuilt both levels of both revisions
from the frozen RTL (commit 2bff161), with their views, ran `signoff run`
on the four configurations and then the own checks of both revisions, in
2 h 40 min, and exited 0 (runs/release.rst).

- Partition `gbdt_partition`: **SIGNOFF PASS**, setup +127.5 ps at SS and
  hold +12.0 ps at FF.
- Top `gbdt_cluster`: **SIGNOFF PASS**, setup +2.6 ps at SS and hold
  +2.2 ps at FF, routing and DRC clean, LVS, equivalence, gate-level
  simulation, and the drop within its 2.4% share.
- Partition `gbdt_partition_eco` at 0.909 ns: SIGNOFF OPEN. Setup is
  +99.5 ps at SS and hold +12.0 ps at FF, and 28 checks pass. The ECO round
  finds nothing to repair, so the revision's database is the base's byte
  for byte, and the frozen check stops with "frozen.start is the final
  layout itself". It stays open on a pending row whose reason starts with
  'tool:'. signoff 1.6d, run again on this rebuild, gives the same. The
  own check of the ECO changes stands in (0 instances changed, macros in
  place).
- Top `gbdt_cluster_eco` at 0.909 ns: SIGNOFF OPEN. Setup is +14.8 ps at SS
  and hold +7.7 ps at FF. Frozen ports, pins, pin order, outline, clock tree
  and logic pass, with 42 of 26,215 instances changed (38 buffers added and
  4 cells resized, 0.16% against 3%). Routing, DRC, LVS and the drop pass.
  Its levels check is open because the partition's run is.
- The own checks of both revisions all pass, flat timing among them: setup
  +16.8 ps and hold +2.2 ps at 0.937 ns, and +29.5 ps and +7.7 ps at
  0.909 ns (runs/own_checks.rst).

The sign-off figures of this run are the same as those of the runs before
it (base at a483d29, ECO rounds at 0dcb341). runs/signoff.csv holds them
at commit 2aa583d. It holds release 1.1's figures from the commits that
recorded them on.

`signoff run --release` ran on all four configurations on that build, in
the same checkout at commit 9035afa (runs/release.rst). It gives **SIGNOFF
PASS** for `gbdt_partition` and `gbdt_cluster`, the base revision, and
SIGNOFF FAIL for `gbdt_partition_eco` (its frozen row, which the release
bars do not accept open) and `gbdt_cluster_eco` (levels, on the
partition's verdict). Release 1.0 is therefore the base revision at
1.067 GHz. The ECO revision at 1.100 GHz is handed over with its views as
not signed off.

The views of both revisions were written again at commit 9035afa on that
build (`make top-views top-eco-views`, for the abstract that opens M8 over
the monitor keep-out), and `make handoff-sdc` wrote the hand-off SDCs of
all four view folders, each read back alone with the same slack at every
port.

| Target | Limit | Measured | Run (commit) |
|---|---|---|---|
| Core clock, base, partition | 0.937 ns at SS, 5% OCV | setup +127.5 ps SS, hold +12.0 ps FF | `make signoff`, clean checkout (a483d29 and 82b648c) |
| Core clock, base, top | 0.937 ns at SS, 5% OCV | setup +2.6 ps SS, hold +2.2 ps FF | `make signoff`, clean checkout (a483d29 and 82b648c) |
| Core clock, ECO, partition | 0.909 ns at SS, 5% OCV | setup +99.5 ps SS, hold +12.0 ps FF (SIGNOFF OPEN: frozen, tool row) | `signoff run --record`, ECO round (0dcb341); `make signoff` (82b648c) |
| Core clock, ECO, top | 0.909 ns at SS, 5% OCV | setup +14.8 ps SS, hold +7.7 ps FF (SIGNOFF OPEN: levels) | `signoff run --record`, ECO round (0dcb341); `make signoff` (82b648c) |
| ECO changes | at most 3% of a level's instances | partition 0; top 42 of 26,215 (0.16%) | sign-off frozen figures and own ECO change check (0dcb341 and 82b648c) |
| Batch time, one partition | at most 160 cycles | 129 (workload) | `make signoff`, clean checkout (a483d29 and 82b648c) |
| One-bank worst case | at most 256 cycles (port interface 3.5) | 239 | testbench run test=zeros (116b111) |
| Cells, all levels | about 108,000 as placed | 110,652 placed (4 x 22,842 + 19,284); 129,646 routed, of which 4 x 3,294 + 2,220 hold buffers | own cell count, `make signoff`, clean checkout (a483d29) |
| SLVT share | at most 25% base, 28% ECO | partition 5.31%, top 3.41%, routed | own cell count, `make signoff`, clean checkout (a483d29) |
| Partition utilization | 48% at placement | 47.8% placed | floorplan check (2bff161) |
| Channels between partitions | at most 10 um | 9.93 um | floorplan check (5c04d3f) |
| Static IR drop, partition | 0.6% | 0.44%; 0.45% at the ECO clock's power | `make signoff`, clean checkout (a483d29); `--only power,ir` on the ECO configuration (160be22) |
| Static IR drop, top | 2.4% | 1.13% VDD, 1.85% VSS; 1.30% and 1.90% at the ECO clock's power | `make signoff`, clean checkout (a483d29); `--only power,ir` on the ECO configuration (160be22) |
| DRC, LVS | clean | clean at both levels | `make signoff`, clean checkout (a483d29 and 82b648c) |
| Routing | clean | clean at both levels | `make signoff`, clean checkout (a483d29 and 82b648c) |
| Coverage | 90% lines and branches | cluster 99.2% lines, 98.8% branches; partition 100% lines, 99.3% branches | `make signoff`, clean checkout (a483d29 and 82b648c) |
| Mutants | 85% all, 70% control | cluster 100% and 95%; partition 96.7% and 85% | `make signoff`, clean checkout (a483d29 and 82b648c) |
