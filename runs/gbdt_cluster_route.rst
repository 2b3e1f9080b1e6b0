===========================
Cluster top clock and route
===========================

1 Runs
======

The top was taken from synthesis to GDS with ``make top-route`` and
``make top-final`` at NUM_CORES = 4, against the partition's hand-off views
(Liberty at SS, TT and FF, LEF and GDS from ``make partition-views``). The
partition was rebuilt while the top ran, so the views were copied to
``build/gbdt_cluster/handoff`` and the runs were given that folder
(``PARTITION_VIEWS`` and ``TOP_VIEWS`` on the command line), which keeps
every stage on one partition. Before the hand-off views existed, the top's
own ``abstract.tcl`` wrote views of the same kind from the partition's
final database and its parasitics, and the earlier trials below used
those.

Every session from the tree on holds the slow and the fast corner. Setup is
repaired with 28 ps of margin, hold with 10 ps, and clock wires are
estimated on M5. The figures of sections 2 to 4 come from the flow's own
constraints (``gbdt_cluster.sdc`` in flow mode), those of section 5 from the
sign-off SDC of each mode with the extracted parasitics.

2 Clock tree
============

The partition's views carry its insertion delay as clock tree arcs on the
``clk`` pin. The hand-off views of the final partition give the following,
in ps.

==========  =======  =======
Corner      min      max
==========  =======  =======
SS          151.5    284.6
FF          96.3     200.1
==========  =======  =======

A first tree was built with the partitions left on the builder's macro
tree, so that the builder itself balanced them with these arcs. It did so
with a delay chain in each branch of the register tree. With a view of the
partition's clock tree stage (466 ps at SS) the registers came out at
760 ps, and the chains, which the branches do not share, left 92 ps of skew
at SS and this hold report at FF:

.. code-block:: text

   [INFO RSZ-0046] Found 5920 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4805 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

``detach_clocks.tcl`` now takes the partitions' and the SRAMs' clock pins
off the net before the tree is built, so that the builder sees the
registers and clock gates alone. After the tree, ``cts_done.tcl`` taps the
gates and SRAMs off the register tree (``clock_taps.tcl``, as in the
partition), clocks the four partitions from a buffer at the clock port and
a second one between their pins, and adds buffers to the trunk ahead of the
register tree until the register mean meets the partitions' pin arrival
plus their view's largest insertion at SS. The trunk delay is common to
every top register, so it costs no skew. One buffer at the port driving the
whole partition clock wire put the pins 384 ps after the port, which led
to the second buffer.

The last tree reports as follows (``reports/4_cts_clock_tree.txt``,
placement parasitics, late arrivals at SS and early ones at FF, ps).

.. code-block:: text

   clk registers                             5802   389.3  430.4  460.0     207.0  227.1  245.4
     skew                                            70.7 ps slow            38.4 ps fast
   SRAM clock pins against the clk register mean
     u_binarizer.u_border0.u_sram/clk               351.5 ( -78.9)          189.8 ( -37.2)
     u_id_fifo.u_id_ram.u_regfile/rclk              348.9 ( -81.5)          188.3 ( -38.8)
   partition clocks, pin plus view insertion (284.6 ps slow, 96.3 ps fast)
     u_partition0/clk                               425.2 (  -5.2)          183.3 ( -43.7)
     u_partition1/clk                               424.4 (  -6.0)          182.6 ( -44.5)

The trials compare as follows. Each used the partition as it stood then,
so the partition's insertion delay differs from row to row (466 ps at SS
for the second, 328 ps for the third, 298 ps for the fourth and 285 ps for
the last).

====================================  ==========  =========  ==============  ============
Tree                                  Mean (SS)   Skew (SS)  Hold endpoints  Hold buffers
====================================  ==========  =========  ==============  ============
builder's macro tree, placed view     1762 ps     not read   not read        stopped
builder's macro tree, tree view       760 ps      92 ps      5,920           4,805, stopped
registers alone, trunk of 9 buffers   532 ps      75 ps      3,788           4,076
registers alone, trunk of 4 buffers   437 ps      64 ps      3,959           5,918
registers alone, trunk of 3 buffers   430 ps      71 ps      4,196           6,430
====================================  ==========  =========  ==============  ============

The placed view of the first row has no tree inside the partition, so its
clock pin loads the net with about 1.6 pF and the builder delayed every top
register to match it. Views are therefore written from the partition's
tree or final database once those exist.

At FF the partitions' clocks lie about 44 ps ahead of the top's register
mean, because their tree scales less between the corners than the top's.
This falls on the hold side of paths from the partitions into the top,
which the repair covers. After the tree the flow read +29.0 ps of setup and
+2.1 ps of hold.

3 Flow constraints
==================

Two paths of the flow mode, which leaves ``scan_en`` and ``test_mode``
free, cannot be met and are not timed in any sign-off mode. The first was
open at placement:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: apb_pready (output port clocked by pclk)
                     -3474.51   slack (VIOLATED)

The flow now holds ``test_mode`` low, since both sign-off modes hold it
constant. The second appeared once the tree was built, when the input delay
of ``scan_en`` came to include the tree latency while the clk to pclk bound
ignores it (-338 ps into the pclk chain), and ``scan_en`` also failed by up
to 290 ps into the partitions at the 937 ps clock. The flow now leaves all
paths from ``scan_en`` untimed and keeps the port free, so that the scan
inputs of the flops are still timed and repaired. Both exceptions stand
under ``if {$mode eq "flow"}`` with their reasons, and the sign-off modes
read neither.

4 Routing
=========

The first global route stopped in pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_partition1/bcast_addr[0] (gbdt_partition).
   [ERROR DRT-0073] No access point for u_partition3/bcast_addr[0] (gbdt_partition).

These are the M3 pins nearest the channel in the two copies mirrored about
y, whose 310 M3 pins lie half a pitch off the top's tracks.
``partition_tracks.tcl`` gives each off-track M3 pin of a partition a
single track of its own under its centre before global routing, found by
query, so it follows the partition's pins when they move to M5. Pin access
then took about 12 minutes for 1,075 instance patterns.

The next global route had no overflow, but the detailed placement after its
repair could not legalize 23 hold buffers of the feature stream inputs
(``DPL-0036``). The pin placer had packed the 294 west pins into the upper
half of the spine, and their hold buffers filled the column beside the
upper border table. ``pins.tcl`` then spread the clock and feature stream
pins evenly over the spine's west edge on M6, in the order of the cells
that they connect to. Global routing was then clean:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6              373856         60823           16.27%             0 /  0 /  0
   M7              371094         10421            2.81%             0 /  0 /  0
   Total          3020467        475692           15.75%             0 /  0 /  0

with +40.6 ps of setup at SS and +4.7 ps of hold at FF after 1,476 more
hold buffers. Detailed routing came down to 56 violations after its third
iteration and then spent ten minutes on each stubborn-tile pass without
mending them. Of these, 37 were shorts between the spread pins and the M6
straps, which the script had placed on every track:

.. code-block:: text

   violation type: Short
           srcs: net:s_axis_tdata[16] net:VSS
           bbox = (0.0000, 178.5690) - (0.0830, 178.5920) on Layer M6

The run was stopped. ``pins.tcl`` now keeps every stream pin a pitch clear
of the M6 straps and of a macro that touches the edge, and places the score
stream pins on the east edge the same way. Detailed routing stops after 12
iterations.

5 Results
=========

With the west pins spread, global routing had no overflow and read +29.3 ps
of setup at SS and +1.95 ps of hold at FF. Detailed routing on 8 threads
then ended after 12 iterations with 6 markers, 5 of them M6 spacing
between stream pins and straps:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:s_axis_tuser[29] net:VSS
           bbox = (0.0000, 167.7120) - (0.1310, 167.7690) on Layer M6

Those straps stop short of the die edge, so the pin script, which looked
only at straps covering the edge itself, took them for absent.
``pins.tcl`` now keeps two M6 pitches from any strap that reaches within
1 um of the edge. The sixth marker was M4 spacing beside a partition
obstruction at (55.33, 202.18).

The top was then rebuilt with that change from a clean checkout of commit
8f889a7, on the views of a partition rebuilt in the same checkout. Its
tree took 6,142 hold buffers and global routing 1,024 more; detailed
routing ended with no violations. The flow's final report reads:

.. code-block:: text

   func   setup WNS     41.4 ps  TNS        0.0 ps  hold WNS     -4.5 ps (propagated clocks)
     slow    setup WNS     41.4 ps  TNS        0.0 ps  hold WNS      2.2 ps  hold TNS        0.0 ps
     fast    setup WNS    242.3 ps  TNS        0.0 ps  hold WNS     -4.5 ps  hold TNS      -17.4 ps

with 27,344 standard cells (2.8% SLVT). The sign-off run on this database
had not ended when this record was last written.

6 Open items
============

- The full sign-off run of the top and the misses it lists.
- Hold at FF, -4.5 ps in the flow's report.
- IR drop at the top, fed at the bump grid of ``make top-bumps``.
- The 7,166 hold buffers, which a tree balanced more closely against the
  partitions' fast-corner insertion could reduce.
