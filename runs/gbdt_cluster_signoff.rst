=======================
Sign-off of both levels
=======================

1 Runs
======

Three runs of ``signoff run`` decided the changes in this record. The first
two ran on a working tree between commits 92df62c and 2bff161: a partition
with its M5 straps at 4.32 um but the earlier offset search, and a top on
that partition's views with the M8 and M9 straps at 10 um and the register
file's own grid. Neither tree was committed as such. The third is the
rebuild of both levels from a clean checkout of commit 5c04d3f, described
in section 4.

2 Partition
===========

At a 5.4 um M5 pitch the partition's worst drop was 0.638% on VDD, against
0.6%, at the macro-clock buffer ``clkbuf_macro_4`` in the row beside the
descriptor table. With the pitch at 4.32 um and the first offset that
cleared the macro edges, VDD passed and VSS failed at the same buffer:

.. code-block:: text

   FAIL  ir           1 of 3 items passed, 272 s
           fail drop/VSS: 0.94095 % (at most 0.6), 5.93 mV at clkbuf_macro_4 (20.223, 23.76)

That offset put the VSS strap of the nearest pair at 19.68 to 19.80 um,
over the macro's 1 um halo (the macro ends at 18.88 um and the rows start
at 19.88 um). The pair therefore had no ground via to the rows beside the
descriptor table, whose first VSS via stood at 24.0 um, 4 um of M2 rail
from the buffer. ``pdn.tcl`` now clears halo edges as well as macro edges
and, among the offsets that clear both, takes the one with the shortest
rail from a row end to its first pair (0.786 um, at most 1.59 um of rail).

3 Top
=====

The first full top run listed these misses (figures at SS unless stated):

.. code-block:: text

   fail slew/func/SS: 141 pins over; worst u_partition0/test_mode 2.413 ns (at most 0.2)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[35]
   fail hold/func/FF: -0.000623 ns (at least 0), u_score_merge.arrived_score[0][7]$_DFF_P_/QN
        to u_stream_in.issue_data[229]$_DFF_P_/SI; 2 of 13641 endpoints miss
   fail drop/VDD: 3.6059 % (at most 2.4), 22.7 mV at u_id_fifo.u_id_ram.u_regfile (199.508, 205.008)
   fail rules/Metal_Spacing/M4: 1 ... test_mode at 55.364 204.252 um

The flow held ``test_mode`` low by case analysis, since both sign-off modes
hold it constant, and repair then left its net to every clock gate and
partition unbuffered (2.4 ns at the gates' SE pins). The flow now leaves it
free, as it does ``scan_en``, with a false path from the port, so that
placement buffers the port and repair the net. The scan-out ports of the
top's own chains were tied low in the netlist, so ``buffer_ports`` gave
them no buffer, and stitching joined them straight to the last flop of
each chain; the top's own hook after global placement now puts a buffer
at every such port. The remaining slews, at scan-out ports behind long
repeater runs and on hold-buffer nets, lay up to 100% over the limit after
extraction, so the top's repair after global routing takes a 20% slew
margin, as the partition's does. Hold is repaired with 15 ps of margin
instead of 10.

The drop at the ID FIFO register file had two causes. The spine's 5.4 um M5
straps crossed the 8.4 um wide register file once per rail, and the M7 run
from the register file to the nearest M8 strap of its rail was up to 10 um
at about 0.8 ohm a square. With the register file's 1 mW alone on the
floorplan, OpenROAD's analyzer put its drop at:

==========================================  ======  ======
Grid                                        VDD     VSS
==========================================  ======  ======
as first built                              2.62%   2.20%
own M5 straps at 1.08 um                    2.48%   1.01%
own M5 at 1.08 um, M8 at 10 um              2.09%   0.88%
own M5 at 2.16 um, M8 and M9 at 10 um       1.25%   1.12%
==========================================  ======  ======

The last grid was kept, and sign-off then read 3.61% on VDD and passed on
VSS. The VDD bumps started a quarter pitch from the west edge, so the
easternmost VDD bump column stood 30 um from the register file, while a
VSS column stood 4 um from it. ``bump_sources.py`` now centres the VDD
grid on the die, which puts VDD bump columns at both edges (66 VDD bumps
and 50 VSS, still 40 um a rail).

4 Clean rebuild
===============

Both levels were then rebuilt from a clean checkout with an empty HOME: the
partition at commit 2bff161 (``make partition-views``, 46 minutes to its
views), and the top at commit 5c04d3f, which changed no partition input
(``make top-final``, 62 minutes). Detailed routing ran on 8 threads at both
levels and ended with no violations. The partition's run gives SIGNOFF
PASS:

.. code-block:: text

   figures: ... cell_area_um2=4107.8 wire_length_um=2.1713e+05 power_mw=38.128
            period_ns=0.937 setup_slack_ns=0.17232 hold_slack_ns=0.009035 ...
   SIGNOFF PASS gbdt_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The top's run, with ``--record``, fails on IR drop and lists its other
misses as open:

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst scan_out[21] 0.3077 ns (at most 0.2), scan_out[15] 0.2698 ns (at most 0.2)
   fail fanout/func/SS: 1 pins over; worst clkbuf_leaf_1_u_broadcast.gen_copy[0].u_copy_gate.gated_clk/Y 33 (at most 32)
   fail hold/func/FF: -0.004421 ns (at least 0), u_score_merge.arrived_score[0][9]$_DFF_P_/QN
        to u_stream_in.skid_data[229]$_DFF_P_/SI; 1 of 13641 endpoints miss
   fail drop/VSS: 2.4535 % (at most 2.4), 15.5 mV at u_id_fifo.u_id_ram.u_regfile (199.508, 205.008)
   fail drop/VDD: 2.5714 % (at most 2.4), 16.2 mV at u_id_fifo.u_id_ram.u_regfile (199.508, 205.008)
   PASS  drc          3 of 3 items passed, 674 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... power_mw=176.78 period_ns=0.937 setup_slack_ns=0.009827 hold_slack_ns=-0.004421 ...
   SIGNOFF FAIL gbdt_cluster (not signed off): 24 passed; failed: routing, ir; open: slack, electrical

The routing failure is the stale pending row of the earlier M4 marker, now
removed. With the row gone, ``make signoff`` in the same checkout rebuilt
nothing and ran both sign-off runs and the project's own checks:

.. code-block:: text

   SIGNOFF PASS gbdt_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN gbdt_cluster (not signed off): 26 passed; open: ir, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  scan_flush gbdt_cluster  36 chains, 25192 scan flops, lengths 137 to 1933
   PASS  xcheck gbdt_cluster  1295 clk and 121 pclk cycles checked, 8 APB accesses, no unknown control output
   FAIL  flat_timing gbdt_cluster  1 problems; setup WNS 13.7 ps, hold WNS -4.4 ps over 4 mode and corner runs
   FAIL  cell_counts  138790 cells over 124200; 138790 cells over all levels (target 108000), SLVT 5.13% partition, 3.26% top (at most 25%, base)

The floorplan check passed at both levels (partition utilization 47.8% at
placement, channels 9.93 um). Flat timing lists the endpoints that would
miss the ECO revision's 0.909 ns at SS, both scan inputs reached from the
``scan_in`` ports:

.. code-block:: text

   u_partition0/bcast_data_q[96]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1231.7 1218.0   13.7 (MET)
   u_partition0/bcast_kind_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1228.7 1210.3   18.4 (MET)

The bump map was then changed once more, without a rebuild: both rails
share the bump columns, centred on the die, and the VSS rows lie half a
pitch from the VDD rows, so that each rail has columns at both edges.
``signoff run --only ir`` on the same database then read 2.56% on VDD and
passed on VSS, which shows that the VDD drop at the register file is local
to its grid rather than a matter of bump distance. The figures compare as follows.

==============================  ==================  ==================
Figure (top)                    First full run      Clean rebuild
==============================  ==================  ==================
setup WNS, SS                   +23.2 ps            +9.8 ps
hold WNS, FF                    -0.6 ps (2)         -4.4 ps (1)
slew over the limit, SS         141 pins            15 pins
worst slew, SS                  2.413 ns            0.308 ns
port without a buffer           1                   0
drop VDD / VSS                  3.61% / pass        2.57% / 2.45%
routing markers                 1                   0
hold buffers (tree + route)     5,653 + n/r         7,740 + 741
standard cells, top             26,948              29,006
==============================  ==================  ==================

The 15 ps hold margin cost about 2,800 more hold buffers and 14 ps of
setup on the scan-input paths from the ``scan_in`` ports, and still left
one endpoint. The remaining slews lie on the long wires from the
partitions' scan-out pins to the edge ports. The fanout miss is one leaf
of the clock tree below a clock gate, which the builder filled to 33
loads.

5 Rebuild with the reworked trees
=================================

Both levels were built again in a fresh checkout with the changes of the
clock-tree record, the M5 partition pins, the scan-out repeaters and the
fix stage after routing, and each was signed off with ``--record``.

.. code-block:: text

   SIGNOFF PASS gbdt_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL gbdt_cluster (not signed off): 23 passed; failed: crossings, routing, ir, electrical; open: slack

The partition's first run at e856ec4 failed structure, equivalence and
gate-level simulation on two registers. A scan-out port's tie net, which
also fed logic, kept the port's name after stitching moved the port, and
the Verilog writer printed it as the port bit, which then had two
drivers. The fix stage now renames such nets, and the partition passed at
aadf564 (setup +127.5 ps, hold +12.0 ps).

At the top the fix stage found five misses on the routed database
(three slews, one on a stream input, and one hold endpoint), added 77
cells, resized 9 and moved 4 (0.33% of 25,949), and routed the block
again. Its first run stopped with unrouted nets, because the global
router's tracking started after the repairs and their new nets had no
guides. The top's sign-off then gave:

- setup +29.8 ps at SS, hold -0.7 ps at FF on one endpoint
  (``u_stream_in.skid_data[167]`` to ``issue_data[167]``), which the
  repair at 5 ps of margin did not mend;
- drop 1.13% on VDD and 1.85% on VSS against 2.4%, so the pending row
  for the drop fails as stale, as does the one for slews and fanout;
- two M4 spacing markers against the monitor keep-out's blockage at
  x = 55.36 um, both from the route and again after the reroute;
- 210 unlisted crossings in shift mode, where scan_en is now free and
  test mode passes the resets around their synchronizers.

With the pending rows and the shift-mode crossing entry of the next
commit, ``--only crossings,slack,electrical,routing`` on the same build
gave crossings and electrical PASS and slack OPEN. DRC, LVS, equivalence,
gate-level simulation and power passed in the full run. ``make signoff``
as a whole was not run on this build.

6 Open items
============

- IR drop at the register file, 2.56% on VDD. The spine's M7 pair
  straddles the register file's west edge, so its VDD current runs up to
  8 um along M6 before it meets M7, while VSS meets an M7 strap above it.
  M7 straps of both rails in the register file's own grid took its drop
  from 1.25% to 0.96% in OpenROAD's analyzer on the floorplan (register
  file and tables alone); the grid has not been built.
- The slews on the scan-out wires and the one hold endpoint: repair on the
  routed database with its extracted parasitics, as a scripted ECO stage.
- The clock-tree leaf of 33 loads: a cluster size under the limit for the
  tree builder.
- The cell count: 4 x 27,446 + 29,006 = 138,790 standard cells against the
  estimate of about 108,000. The top's 8,481 hold buffers come mostly from
  the partitions' clocks, which arrive 44 ps ahead of the top's register
  mean at FF and 12 ps ahead at SS in the routed top (final clock-tree
  report), because the partitions' own insertion shrinks more from SS to
  FF (297 to 99 ps) than the top's tree does.
