==================================
Top clock skew at SS, traced
==================================

1 Runs
======

The top's routed database of the two-revision ``make signoff`` at commit
82b648c (``6_final.odb`` with its
``6_final.spef`` and the flow's ``gbdt_cluster.sdc``, tree propagated) was
read in a session with the slow corner alone, as ``report_hold_buffers.tcl``
reads it, on copies of the databases and of the partition's views, by a tracing
script that is not part of the repository. The
same netlist was also read with placement parasitics (``set_rc.tcl``, clock
wires on M5), and so were ``4_cts.odb`` and ``5_1_grt.odb`` of the same
build. Every ``clk`` register clock pin (5,802, clock gates, SRAMs and
partitions left out) was traced back to the port, stage by stage, with the
late rise arrival at each cell pin. All figures are SS late, in ps.

2 Skew
======

The rebuild gives the same arrivals as the ``make signoff`` build at
a483d29, to 0.1 ps. The following table compares the stages.

===========================  =========  =========  =========  ======
Database and parasitics      min        mean       max        skew
===========================  =========  =========  =========  ======
4_cts.odb, placement         421.1      446.7      480.5      59.4
5_1_grt.odb, placement       421.1      446.8      480.5      59.4
6_final.odb, placement       421.1      446.8      480.5      59.4
6_final.odb, 6_final.spef    397.9      433.5      496.7      98.8
===========================  =========  =========  =========  ======

The tree is not changed after the clock-tree stage. No hold buffer and no
moved cell lies on a clock path, since the final netlist read with placement
parasitics gives the figures of ``4_cts.odb``. The 39.4 ps added to the
skew come from the routed wires alone.

3 Latest and earliest registers
===============================

The latest 20 registers are all behind ``u_binarizer.u_stage1_gate``
(293 registers, 473.3 / 486.5 / 496.7), at x = 42 to 47 um and y = 195 to
212 um, just west of the monitor keep-out (55.4 to 80.4 um by 192.6 to
217.6 um). Each arrives 37 ps later than in ``4_cts.odb``. The earliest 20
are all behind ``u_broadcast.gen_copy[3].u_copy_gate`` (269 registers,
397.9 / 401.0 / 405.9), at x = 116 to 134 um and y = 157 to 163 um, and
each arrives 26 ps earlier than in ``4_cts.odb``. At ``4_cts.odb`` the
latest registers were ungated ones on ``clkbuf_leaf_6_clk_regs`` (480.5),
and the earliest were behind ``gen_fifo[0].gen_entry[4]`` (421.1).

The latest register's path is given below, routed against placement
parasitics. Wire is the delay from the cell's output to the next stage's
input.

=====================================================  =============  ==  ===========  ===========
Stage (u_binarizer.stage1_data[135])                   Cell           FO  Cell (ps)    Wire (ps)
=====================================================  =============  ==  ===========  ===========
clkbuf_trunk_1, clkbuf_trunk_0                         BUFx4f, x12f   1   45.2 / 46.7  7.0 / 5.6
wire6345, wire6344, load_slew6343                      BUFx4f, x6f    1   64.6 / 69.8  10.3 / 11.5
clkbuf_0_clk                                           BUFx16f        2   23.4 / 26.0  2.8 / 3.5
clkbuf_1_0__f_clk (96.8 um net)                        BUFx16f        6   30.5 / 32.3  15.7 / 8.1
clkbuf_leaf_2_clk                                      BUFx16f        1   32.6 / 29.1  3.7 / 1.5
clkdelay_10                                            BUFx2          1   26.0 / 24.5  0.2 / 0.3
u_binarizer.u_stage1_gate.u_icg                        ICGx1          1   77.8 / 63.1  7.0 / 2.9
clkbuf_0_u_binarizer.u_stage1_gate.gated_clk           BUFx16f        2   44.1 / 40.1  4.3 / 2.3
clkbuf_1_0__f_u_binarizer.u_stage1_gate (79.9 um net)  BUFx16f        7   29.7 / 32.0  17.6 / 9.1
clkbuf_leaf_3_u_binarizer.u_stage1_gate.gated_clk      BUFx16f        24  37.9 / 34.4  2.6 / 2.3
=====================================================  =============  ==  ===========  ===========

The trunk and the root stages are 1 to 5 ps faster when routed, which is
why the broadcast branch, whose nets are all short, arrives 26 ps early.
The stage-1 branch instead gains 37.3 ps, of which 14.7 ps is the ICGx1
and 16.1 ps the two long nets. The net wire capacitance, placement against
SPEF, is as follows (``report_net``):

.. code-block:: text

   u_binarizer.u_stage1_gate.gated_clk                     4.37 -> 6.87 fF
   clknet_1_0__leaf_clk                                   19.66 -> 24.29 fF
   clknet_1_0__leaf_u_binarizer.u_stage1_gate.gated_clk   18.42 -> 18.46 fF
   clknet_1_1_0_clk_regs                                  48.68 -> 35.95 fF

4 Cause
=======

The stage-1 gate is an ICGx1, the weakest cell on the path, and it drives
its subtree's root buffer over the keep-out's south-west corner. The gate
stands at (66.7, 192.4), 0.16 um below the blockage's south edge, and the
buffer at (54.6, 204.8), 0.8 um west of its west edge. The routed net
carries 57% more capacitance than the estimate, which costs the ICGx1
14.7 ps. The two 80 to 97 um nets ahead of and behind the gate have the
same or 24% more capacitance but twice the wire delay, so they are routed
with more resistance than the M5 that the estimate assumes. The tree
scripts balance the gates (``clock_taps.tcl``, ``balance_gates.tcl``) and
the trunk on placement parasitics only. The branch's mean was 455.1 ps
there, 8 ps after the register mean, and routing moved it to 486.5 ps,
53 ps after the register mean. The gate's position 0.16 um
from an edge that moved by up to 17 nm between the two builds can explain
why the earlier build (66.1 ps) escaped it, but that build's database was
not at hand, so this remains unproven.

5 Fix
=====

The following changes to the tree scripts would address it (none was made
or tried):

- ``relocate_clock_buffers.tcl`` should treat each clock gate with its
  ``clkbuf_0`` buffer and put the buffer beside the gate, or move the gate
  to the buffer, so that the ICGx1 never drives more than a few microns.
  The ICG could also be sized up (ICGx2 or larger).
- Clock cells should be kept a few microns clear of the keep-out, for
  example by a placement halo for ``clkbuf``, ``clkdelay`` and ICG cells
  around the blockage, so that no clock net routes around its corner.
- The gate balance and the trunk chain in ``cts_done.tcl`` should be
  checked again after global routing (``estimate_parasitics
  -global_routing``), with a second trim of the branches that moved by
  more than 7 ps.
- ``clknet_1_1_0_clk_regs`` (12 leaves over 215 um, 41 ps of wire when
  routed) should be split, because the relocation rule misses a buffer that
  stands near the centroid of widely spread loads.

6 Not covered
=============

The routed wire lengths and layers of the clock nets were not read (the
database's wire length call failed in the session), so the detour around
the keep-out is inferred from the capacitance and positions, not measured.
The database of the earlier build (66.1 ps) was not available, so the two
builds were not compared net by net. FF and the early arrivals were not
analysed. The fixes were not tried.
