=====================================
Clock trees balanced on routed wires
=====================================

1 Runs
======

The tree stage of both levels was changed after release 1.0 (commit
50f6d19). Each clock gate is moved beside its subtree's root buffer, clock
cells are kept 3 um clear of the monitor keep-out, branch nets of eight or
more loads spread over 150 um are split, a gate that is still late on the
earliest fitting tap gets a branch of its own from the tree's first net,
and every ungated leaf buffer is trimmed with the gates, by BUFx2 delay
buffers, to a fixed target at the 85th percentile of the branch arrivals.
The same trim runs a second time in a session before the global-routing
stage, on parasitics from a global route of its own
(``balance_after_global_route.tcl``), and at the top the trunk delay is
trimmed there as well. The flow then routes the changed tree from the
start.

Every figure below comes from ``make clock-trace`` (``trace_clock_tree.tcl``)
with one corner a session: SS late and FF early arrivals at the ``clk``
register clock pins, with the database routed globally again in the
session for global-route parasitics. The release 1.0 databases are those
of a clean build of commit 2aa583d on this machine, which gave the same
databases as the earlier release builds. Trial runs were made in scratch
folders from that build's placement.

2 Estimate against routed
=========================

The question is whether global-route parasitics predict the routed skew. The
following table compares the trace on release 1.0's ``5_1_grt.odb`` with
the skew that ``make hold-report`` measured on the routed database of the
same release.

==============  ====================  ====================  ================
Level, corner   Global route (ps)     Routed (ps)           Estimate error
==============  ====================  ====================  ================
top, SS late    88.7                  98.8                  -10.1 ps
top, FF early   57.5                  51.3                  +6.2 ps
partition, SS   63.9                  61.5                  +2.4 ps
partition, FF   37.2                  37.4                  -0.2 ps
==============  ====================  ====================  ================

On placement parasitics the top read 59.4 ps at SS late, 39.4 ps short of
the routed figure. Global-route parasitics close most of that gap, so the
changes were judged there. A change is routed only when its estimate
meets the target less the error, which leaves 38.9 ps at SS late and
28.8 ps at FF early for the top (targets of 49 and 35 ps, specification
section 7.5) and 33 and 25 ps for the partition.

3 Partition
===========

Three arrangements were taken to global routing on the same placement.
The following table gives the traced skew and the hold buffers that the
two repairs report (RSZ-0032, clock-tree stage and global-routing stage).
That message counts fewer buffers than the routed database holds: release
1.0 reported 2,682 and its routed partition holds 3,294, and the release
1.1 build reported 2,993 against 3,580. The counts compare the
arrangements only roughly.

==========================================  ============  ============  ============
Arrangement                                 SS late (ps)  FF early (ps) Hold buffers
==========================================  ============  ============  ============
release 1.0, gates on the root net          63.9          37.2          2,547 + 135
1: own gate branch, ungated leaves trimmed  32.2          36.0          2,602 + 391
1, trial: tree stage of an earlier draft    41.0          36.5          3,095 + 316
2: as 1, gated leaves trimmed, gates by     53.9          43.3          2,581 + 501
   their latest leaf (90th percentile)
==========================================  ============  ============  ============

The first arrangement 1 row is the release 1.1 build (``make signoff`` at
commit 50f6d19). The trial row used a tree stage from an earlier draft of
the trim, which aimed at the moving register mean, with the committed trim
after global routing.

Arrangement 1 took the six batch-buffer gates off the register tree's
root net and gave them a BUFx16f of their own on the first net below the
port buffer, beside them. Their registers moved from 20 to 25 ps late to
within 5 ps of the ungated registers at SS. The ungated leaves then set
the skew: on the trial database their registers spread from 318.6 to
357.6 ps at SS, and three leaves of the accumulators and the descriptor
fetch lay 20 ps early after the flow's own repairs at global routing.
Arrangement 2 trimmed every leaf, gated ones too, and held the ungated
registers to 25.5 ps at SS late and 19.1 ps at FF early, inside the
target. Inside the gated subtrees, however, it left one leaf of each of
three gates 25 to 40 ps late (``u_batch_buffer.gen_slot[2].u_score_gate``
reached 387.1 ps against a target of 338.5 ps). The likely cause, not
traced, is that the new delay nets have no guides in the balancing
session, so their leaves came out later once the flow routed them. The release 1.1 build carries
arrangement 1.

The release 1.1 build meets the SS target on the estimate (32.2 ps
against 35 ps less the 2.4 ps error) and misses FF (36.0 ps against 25).
At FF the spread stays at 36 to 43 ps in every arrangement. The trim works on SS arrivals alone, and a
likely cause, not traced, is that the BUFx2 delays and the BUFx16f stages
scale differently between the corners. A third arrangement that trims on
the FF arrivals as well, and that routes the delay nets before they are
measured, was not tried.

4 Top
=====

The top's trial on release 1.0's placement moved 46 clock cells clear of
the keep-out and put every gate beside its root buffer. The following
table gives the traced skew.

==========================================  ============  ============
Arrangement                                 SS late (ps)  FF early (ps)
==========================================  ============  ============
release 1.0                                 88.7          57.5
arrangement 1, trial                        74.0          46.2
arrangement 1, release 1.1 build            68.9          46.6
==========================================  ============  ============

The trial used release 1.0's placement and partition views. The release
1.1 build row is the top of the ``make signoff`` at commit 50f6d19, on its
own placement and the release 1.1 partition's views, traced at global
routing. Its latest registers are behind the gate of
``u_score_merge.gen_fifo[1].gen_entry[1]`` at 527.4 ps, 47 ps after the
mean. In that build the trunk could not be trimmed on the guides, since
it had one stage left and the registers' mean (481.2 ps) lay 45 ps after
the partitions' (436.7 ps):

.. code-block:: text

   [INFO FLW-0964] trunk round 0, registers 481.2 ps, partitions 436.7 ps on the guides

A later partition clock, a delay in the partitions' spine branch, balances
that (section 4.1).

The traced cause of release 1.0 is gone. The stage-1 binarizer's branch,
45.1 ps after the register mean on release 1.0's global route, lies
0.6 ps before it in the trial. The skew is now set by two ungated leaves
(``clkbuf_leaf_22_clk_regs`` and ``clkbuf_leaf_5_clk_regs``, clocking
``u_cdc`` and ``u_binarizer.bits``) at 507 ps, 53 ps after the mean,
which the trim cannot advance, and by the stage-2 gate's subtree, whose
registers spread over 39 ps:

.. code-block:: text

   clk registers 5802, late 433.3 / 453.9 / 507.3 skew 74.0 ps
   u_binarizer.u_stage1_gate.u_icg   293   441.9  453.3  461.5 ( -0.6)
   u_binarizer.u_stage2_gate.u_icg   293   433.3  450.8  472.3 ( -3.2)
   latest late:
     u_cdc.acknowledge_data[0]$_DFFE_PP_/CLK   507.3  ungated, clkbuf_leaf_22_clk_regs

The estimate misses the target less the error (38.9 and 28.8 ps), so by
the rule of section 2 the change is not ready to route. A late ungated
leaf needs an earlier tap of its own, as the gates now get, which was not
written.

4.1 Second trim at the top
--------------------------

Three faults of the trim on the guides were found on the release 1.1
build's top, by tracing its late gates back to the clock port:

- Each round estimated parasitics on guides that it had not updated. A
  net that the trim created had no guide, and a net that it changed kept
  its old route. The worst branch moved over the eight rounds by 64.1,
  57.5, 39.0, 29.5, 46.0, 40.7, 28.4 and 48.1 ps off the target.
- The session's list of taps was empty, because its walk of the tree and
  the list share one global name. A late gate could only lose delay cells,
  never move to an earlier tap. The partition's session has the same fault.
- A tap was chosen by arrival alone. The gate of
  ``u_score_merge.gen_fifo[1].gen_entry[3]`` hung from a leaf buffer 108 um
  away, behind three delay cells, and came out 45 ps late.

Each fix was taken to global routing on the build's own placement, with
the partition views of that build, as the following table shows. The
spread is that of all 5,802 ``clk`` registers at SS late, as the session
reports it on the guides. The trace routes the database again.

==============================================================  ==================  ==================
Trial                                                           Spread on guides    Trace SS / FF (ps)
==============================================================  ==================  ==================
release 1.1 build, first trim only                              not reported        68.9 / 46.6
1: changed nets routed before each estimate, partition lead     59.2                61.9 / 38.5
2: second trim in a top-only step after the first               router crash        --
3: as 2, block routed again before the second trim              empty tap list      --
4: as 3, tap list rebuilt, gates moved to near taps             38.6                not traced
==============================================================  ==================  ==================

Trial 1 changed the shared estimate and served only as a trial, since it
would have rebuilt the signed-off partition. Its trim still swung (64.1,
64.0, 45.1, 28.4, 55.2, 27.2, 45.5 and 45.0 ps), because the FIFO gate
above kept its far tap and its delay cells. Trial 2 ended an incremental
route over nets that the first trim had destroyed outside incremental
mode, and the router crashed in ``grt::GlobalRouter::updateDirtyRoutes``.
Trial 3 found no tap for a far gate. In trial 4 the top's own step
(``balance_trunk.tcl``) routes the block again, rebuilds the tap list,
moves the 21 gates that lay over 40 um from their tap to a near one (a
tap's cost counts 0.3 ps per micron and twice a late arrival), and trims
again with the changed nets routed before each estimate. The second trim
settled in four rounds:

.. code-block:: text

   [INFO FLW-0947] 21 gates moved to taps within reach
   [INFO FLW-0966] balance round 0, 65 gates and 25 leaves, target 482.4 ps, worst branch 41.3 ps off, 63 changed
   [INFO FLW-0966] balance round 1, 65 gates and 25 leaves, target 482.4 ps, worst branch 18.7 ps off, 13 changed
   [INFO FLW-0966] balance round 2, 65 gates and 25 leaves, target 482.4 ps, worst branch 15.4 ps off, 1 changed
   [INFO FLW-0966] balance round 3, 65 gates and 25 leaves, target 482.4 ps, worst branch 15.4 ps off, 0 changed
   [INFO FLW-0946] trunk ends on clkbuf_trunk_0 with 2 partition lead stages, registers 476.6 ps, partitions 469.0 ps on the guides
   [INFO FLW-0944] 5802 registers on the guides: late 461.1 / 476.6 / 499.7 ps, spread 38.6 ps

When the trunk has no stage left to lose, the partitions' clock now gets
BUFx4f stages ahead of its port buffer. Two stages brought the partitions'
registers from 437.3 to 469.0 ps, 7.6 ps before the top's.

5 Hold buffers
==============

The aim for release 1.1 was a third fewer hold buffers at each level, at
most 2,196 in the partition and 1,480 at the top, with the cut taken by
class as follows: register data from registers by half through the
smaller skew, input ports by half through registers nearer the mean, scan
inputs and SRAM inputs unchanged, since a scan link between two flops of
one leaf needs a buffer at any skew with the 20 ps margin. The trees do
not reach it. The release 1.1 partition's routed database holds 3,580
hold buffers against 3,294, with SRAM inputs up from 219 to 385 and
register data from registers up from 888 to 1,006 ("Release 1.1 build,
partition", section 3). The cause of the rise was not traced. The release 1.1
top, with the second trim of section 4.1 and skew down from 98.8 to
55.9 ps at SS, holds 2,287 against 2,220 ("Release 1.1 build", section 5),
of which 1,094 serve register data from registers and 570 input ports.
The smaller skew did not take buffers off, and the cause was not traced. No margin was changed, since no routed run of the new trees has
given the loss from repair to sign-off that a margin rests on.

6 Not covered
=============

The trial databases were not routed, so every release 1.1 figure above is
an estimate on global-route parasitics. Sign-off power was not measured
for any arrangement.
