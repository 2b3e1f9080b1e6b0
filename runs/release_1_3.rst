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
                      16:19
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

4 State
=======

When this was written the touch-up stage was running again. The top's
finishing steps, its views and sign-off, its ECO round, the ECO top's
sign-off, the own checks, the hand-off SDCs and ``make views-check`` had
not run, so release 1.3 is not signed off at the top.
