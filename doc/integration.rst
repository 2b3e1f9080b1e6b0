========================================
Carthage-GBDT cluster: integration notes
========================================

1 Block
=======

The cluster (``gbdt_cluster``) is delivered as one hard block of
203.69 x 410.13 um, containing four instances of the hardened partition
(``gbdt_partition``, 96.88 x 155.25 um) and the top logic in the spine
between them. The chip places 16 copies behind its LPDDR5X controllers. The
ports, stream formats and registers are specified in "Carthage-GBDT
cluster: port interface", and the structure, floorplan and budgets in
"Carthage-GBDT cluster: specification". The die size follows from the
partition's outline, as derived in the specification, section 6.2.

The partition instances stand in the routed cluster (commit a9173d2) as
the following table shows. Their placement is fixed (``FIRM``), and each
instance turns its pin group, on the spine edge of the partition, to the
middle of the spine. Origins are the lower left corners of the instances.

============  ===========  =================  =========  ================================
Instance      Orientation  Origin (um)        Pins face  Pin group (um)
============  ===========  =================  =========  ================================
u_partition0  R0           (0, 254.88)        south      x = 48.528 to 95.784, y = 254.88
u_partition1  MY           (106.808, 254.88)  south      x = 107.904 to 155.160, y = 254.88
u_partition2  MX           (0, 0)             north      x = 48.528 to 95.784, y = 155.25
u_partition3  R180         (106.808, 0)       north      x = 107.904 to 155.160, y = 155.25
============  ===========  =================  =========  ================================

The ``clk`` pin of each instance is the pin of its group nearest the
die's vertical centre line, at x = 95.772 um in the west instances and
x = 107.916 um in the east ones.

2 Deliverables
==============

Two revisions are delivered. The base revision signs off at 1.067 GHz
(``clk`` period 0.937 ns) for LPDDR5X-8533 parts, and the ECO revision at
1.100 GHz (0.909 ns) once LPDDR5X-8800 qualification ends. The floorplan,
pins, macros, clock tree and scan chains are frozen between them, so the
outline, pin positions and abstract geometry are the same in both, and only
the netlists, layouts and timing views change. The views are built by the
repository's Makefile from the routed databases, and none of them is
committed. ``make partition-views`` and ``make top-views`` write the views
of each level into ``build/<level>/views``. An ECO revision's views are
written by the same targets from its own results folder, given with
``VIEWS_RESULTS``, ``VIEWS_DIR`` and ``VIEWS_SDC``, and for the cluster
also ``VIEWS_PARTITION``, the partition views that it was built on. ``make
handoff-sdc`` writes the constraints of each mode into the four view
folders as ``<level>_func.sdc`` and ``<level>_shift.sdc``. The project's
own SDCs budget the ports against the layout's mean register clock
arrival through a procedure of the sign-off tool; the hand-off SDCs are
OpenSTA's ``write_sdc`` of those constraints read on the routed database,
so they hold only standard commands, and each port delay names the
register clock pin that it counts from (``-reference_pin``). Each is then
read alone in a session of its own, and the target fails unless every
port's worst setup and hold slack is the same as with the project's SDC.
``make pin-docs`` writes the partition's pin order and
the cluster's pin list as the documents "Carthage-GBDT partition: pin
order" and "Carthage-GBDT cluster: pin list". Each revision provides the
views in the following table.

====================  ========  ========================================
View                  Format    Content
====================  ========  ========================================
layout                GDS       cluster with the four partitions merged
netlist               Verilog   cluster and partition, after sign-off
parasitics            SPEF      cluster and partition, per corner
constraints           SDC       ``func`` and ``shift`` mode, each level
partition pin order   pin list  pins along the partition's spine edge
abstract              LEF       cluster and partition
timing views          Liberty   cluster and partition, SS, TT and FF
====================  ========  ========================================

The Liberty views are written from the functional constraints, with the
driving cell left out on the clock pins, since the chip's clock tree takes
its place. SS is 0.63 V and 100 C. Until the design signs off, the views
are taken from the best routed database and are marked as not signed off.
Figures that rest on the macros' abstract or typical-only views are
estimates.

3 Clocks and resets
===================

The cluster has two clocks and two resets. Each reset belongs to one clock
domain and can be asserted alone, at any time, with the effect given in
the specification, section 4. The boundary requirements are as follows.

========  ==================================================================
Port      Requirement
========  ==================================================================
clk       LPDDR5X command clock, 0.937 ns in the base and 0.909 ns in the
          ECO revision, 10 ns in scan shift
pclk      100 MHz, asynchronous to ``clk``, 10 ns in scan shift
rst_n     active low, asserted and released at any time, held low for at
          least one ``clk`` period
presetn   active low, asserted and released at any time, held low for at
          least one ``pclk`` period
========  ==================================================================

At power-up ``rst_n`` and ``presetn`` must be low together for at least
four ``clk`` cycles with ``clk`` running. The input register and skid
register of the feature stream hold random contents until then, and only
both resets together clear them. Otherwise a random word held there can be
executed as a table beat once the core leaves reset.

Both resets are synchronized inside the cluster. The cluster's constraints
time them as asynchronous inputs, bounded to one period of their clock and
without a hold check. ``s_axis_tready`` and ``m_axis_tvalid`` fall in the
cycle in which ``rst_n`` is asserted, through the synchronizer's
asynchronous clear, and ``apb_pready`` does the same for ``presetn``. When
``rst_n`` falls more than a setup time before a ``clk`` edge, a beat offered
at that edge is not taken, and a table beat that the source saw taken is
always executed, after the reset if it was still waiting for the drain,
unless ``presetn`` was low together with ``rst_n``. When ``rst_n`` falls
within the setup and hold window of a ``clk`` edge, the source and the
cluster can disagree over the beat offered at that edge. A document beat
is dropped with the other documents in flight either way. A table beat can
be lost although the source saw it taken, or executed although the source
saw it refused, in which case the source sends it again and it is written
twice, which leaves the word right, or counted twice in ``TABLE_DROPPED``
for a code 5 to 15. To avoid this, a source that resets the cluster
should not offer a table beat in the cycle in which it lowers ``rst_n``.
The source should restart at a document boundary after a core reset, since
the rest of a cut document ends as a malformed document.

The core leaves reset 16 ``clk`` cycles after ``rst_n`` rises, and
``s_axis_tready`` rises only once the configuration has been reloaded, at
most eight ``pclk`` cycles after ``rst_n`` rises while ``presetn`` is
high, or nine when the reload starts late (port interface, section 7.3).
``STATUS[0]`` reads 1 from the moment ``rst_n`` falls until that reload
has completed, and can still read 1 for up to five ``pclk`` cycles
after ``s_axis_tready`` rises.

The clock tree of the cluster starts at the ``clk`` and ``pclk`` pins, and
the chip balances its 16 clusters against the insertion delays below.
They come from ``make hold-report`` on the routed databases of the base
revision, built by ``make signoff`` at commit a483d29, each read with its
extracted parasitics in a session with one corner and the flow's
constraints. The following table gives the clock arrival at the register
clock pins, late at SS and early at FF, and the skew between the earliest
and the latest register. The partition clocks in the cluster are the
arrival at each instance's ``clk`` pin plus the insertion delay of the
partition's Liberty view at that corner (302.5 ps late at SS, 113.9 ps
early at FF), so they are estimates.

=================================  =====  =======================  ========  =======================  ========
Clock and sinks                    Count  SS late, min/mean/max    SS skew   FF early, min/mean/max   FF skew
                                          (ps)                     (ps)      (ps)                     (ps)
=================================  =====  =======================  ========  =======================  ========
cluster ``clk``, registers         5,802  397.9 / 433.5 / 496.7    98.8      202.4 / 222.2 / 253.7    51.3
cluster ``clk``, partition clocks  4      415.5 / 418.1 / 421.1    5.6       180.4 / 182.6 / 185.2    4.8
cluster ``pclk``, registers        143    166.4 / 169.4 / 172.8    6.3       79.2 / 81.5 / 84.0       4.8
partition ``clk``, registers       4,814  267.6 / 300.2 / 329.2    61.5      146.4 / 165.1 / 183.7    37.4
=================================  =====  =======================  ========  =======================  ========

The port budgets of section 4 count from the mean clock arrival at the
registers, where each register's arrival is taken midway between early
and late. The following table comes from ``make port-offsets`` on the
routed databases of the base revision, built by ``make signoff`` at
commit 82b648c, each read with its extracted parasitics and the
functional constraints in a session with one corner. It gives that mean
at each corner and how far the registers on port paths lie from it, also
midway between early and late. The registers on port paths are those
with a timed path from an input pin or to an output pin, the clock pins
excepted. Clock gates are not counted. A partition clock adds the view's
maximum insertion delay to the late arrival at the instance's ``clk`` pin
and its minimum to the early one (302.5 and 180.5 ps at SS, 206.5 and
113.9 ps at FF).

=================  ================  =====  =======  ==============  =======  ==============
Clock              Registers on      Count  SS mean  SS offset       FF mean  FF offset
                   port paths               (ps)     (ps)            (ps)     (ps)
=================  ================  =====  =======  ==============  =======  ==============
cluster ``clk``    top registers     659    399.7    -30.0 to +28.6  241.1    -21.9 to +23.9
cluster ``clk``    partition clocks  4      399.7    -53.4 to -48.1  241.1    -9.4 to -4.3
cluster ``pclk``   top registers     60     157.3    -2.4 to +2.7    88.1     -2.4 to +2.4
partition ``clk``  registers         316    275.3    -15.1 to +18.3  181.3    -11.9 to +21.5
=================  ================  =====  =======  ==============  =======  ==============

Views written before commit 8870b22 give clock tree arcs that do not
match these delays (for ``clk`` at FF a minimum of 188.5 ps over a maximum
of 84.5 ps), and must not be used to balance the clusters. OpenSTA's
``write_timing_model`` chose the earliest and latest sink by their whole
latency, a partition's own tree included, but wrote only the wire to that
sink's pin, and it left out the constraints' 5% derates. From commit
8870b22 every arc of a view is measured on the routed database in the
session that writes it, and ``make views-check`` times each view in a
wrapper against its database under one validation SDC, port by port,
within 3 ps. On the partition's routed database of release 1.0 the views
written so agree within 1.3 ps of setup and 0.9 ps of hold at SS, TT and
FF, against 25.2 and 41.2 ps before. The cluster's views and the ECO
revision's have not yet been written and checked this way, so until they
are, the latency table above is the reference for the cluster.

4 Pins and budgets
==================

All signal pins lie on the west, east and south edges. The north edge has
none. The pins of the routed top lie as listed in the following table, and
pin by pin in "Carthage-GBDT cluster: pin list".

=====  ========================================  =====  =========  ===================
Side   Ports                                     Count  Layer      Span (um)
=====  ========================================  =====  =========  ===================
west   ``clk``, ``rst_n``, ``s_axis_*``          294    M6         y = 157.8 to 252.8
east   ``m_axis_*``                              67     M6         y = 157.8 to 252.8
south  ``pclk``, ``presetn``, ``apb_*``,         164    M5 and M7  x = 96.9 to 106.7
       ``scan_en``, ``test_mode``,
       ``scan_in[35:0]``, ``scan_out[35:0]``
=====  ========================================  =====  =========  ===================

The south pins sit at the mouth of the channel between u_partition2 and
u_partition3. The pins are placed by the floorplan's script and are frozen
with it, so both revisions have the same positions.

Each port's period is shared between the chip and the cluster. The chip's
share is the input or output delay at the pin, measured from the mean clock
arrival at the cluster's port registers, and the chip's paths must fit in
it. The shares are as follows.

===============  =====================================  ==========  ==========
Ports            Chip's share at the pin                Cluster     Cluster
                                                        (base)      (ECO)
===============  =====================================  ==========  ==========
stream inputs    450 ps from its register to the pin    462 ps      434 ps
stream outputs   400 ps from the pin to its register    512 ps      484 ps
APB inputs       4.0 ns from its register to the pin    5.975 ns    5.975 ns
APB outputs      4.0 ns from the pin to its register    5.975 ns    5.975 ns
scan, shift      3.2 ns, 32% of the 10 ns period        6.775 ns    6.775 ns
===============  =====================================  ==========  ==========

The cluster's share is the period less the chip's share and the 25 ps
setup uncertainty. The stream ports are the inputs and outputs of both
``s_axis_*`` and ``m_axis_*``. The scan ports are timed against the clock
of their chain, ``pclk`` for chain 35 and ``clk`` for the others. The pins
are timed with a BUFx2 driver and a 5 fF load.

5 Power
=======

The cluster carries power on M8 and M9, and its supply pins are on M9,
with M8 shapes over the monitor keep-out (section 7). Its signals use M1
to M7, so no chip routing may cross it. The chip's bumps must feed each
rail on a grid of at most 40 um pitch, which is about 50 feed points per
rail over the 203.69 x 410.13 um die. The cluster's IR analysis feeds the
grid at those points, on the M9 straps under each bump.

Static IR drop is at most 3% per rail from the feed points to the cells,
shared 2.4% in the top's grid and 0.6% inside the partitions. Drop in the
package and above the bumps is not part of it and belongs to the chip's
budget. The grid is judged with the cell power at 1.100 GHz, so it serves
both revisions. The SRAMs are counted as 58 mW for the cluster (estimates,
specification section 7.2). The total power comes from the testbench's
sustained workload and is reported by the sign-off run of each level.

In the base revision, built by ``make signoff`` at commit a483d29, the
drop is 0.44% (2.8 mV) inside the partition, and 1.13% on VDD (7.1 mV)
and 1.85% on VSS (11.6 mV) in the top's grid, where both rails are worst
at the ID FIFO register file at the spine's east end. With the cell power of the
workload at 1.100 GHz, the partition's drop is 0.45% and the top's 1.30%
and 1.90% (specification, section 7.2). The workload takes 176.5 mW at SS
for the whole cluster, of which 38.2 mW is each partition's. These
figures rest on the SRAMs' typical-only views and on their stated power,
and are estimates.

6 Scan
======

The cluster has 36 scan chains, all shifted at 100 MHz with ``scan_en`` and
``test_mode`` at 1. They are assigned as follows.

========  ============  ========  =======================================  ==========
Chains    Level         Clock     Ports                                    Flops each
========  ============  ========  =======================================  ==========
0 to 7    u_partition0  ``clk``   ``scan_in[7:0]``, ``scan_out[7:0]``      601 or 602
8 to 15   u_partition1  ``clk``   ``scan_in[15:8]``, ``scan_out[15:8]``    601 or 602
16 to 23  u_partition2  ``clk``   ``scan_in[23:16]``, ``scan_out[23:16]``  601 or 602
24 to 31  u_partition3  ``clk``   ``scan_in[31:24]``, ``scan_out[31:24]``  601 or 602
32 to 34  top           ``clk``   ``scan_in[34:32]``, ``scan_out[34:32]``  1,933
35        top           ``pclk``  ``scan_in[35]``, ``scan_out[35]``        137
========  ============  ========  =======================================  ==========

No chain mixes clocks. The ASAP7 scan flop has only an inverted output, so
the data is inverted at each flop along a chain. The pattern generator must
take the inversions from the netlist. The chain lengths are those of the
scan shift simulation on the placed netlists, in which every chain flushed
(record of the project's sign-off checks, section 2). With ``test_mode``
at 1 the reset synchronizers pass ``rst_n`` and ``presetn`` straight
through and the clock gates are open. Only the functional and shift modes
are signed off, so capture cycles must run at the shift rate, and at-speed
capture is not covered. The reset synchronizer flops are not on the
chains.

7 Monitor keep-out
==================

A 25 x 25 um keep-out at x = 55.396 to 80.396 um and y = 192.565 to
217.565 um, in the spine, is reserved for the cluster's process and
thermal monitor, which the power manager reads. In the routed cluster
(commit a9173d2) it is a placement blockage and a routing obstruction on
each of M1 to M7, and it holds no cell and no wire or via on those layers.
The cluster's abstract leaves it open on M1 to M7.

The monitor is reached through a corridor on M7 that runs from the south
edge of the die to the south side of the keep-out, at x = 66.396 to
69.396 um and y = 0 to 192.565 um. It passes over u_partition2, which
routes only up to M6, and then through the spine. The corridor is a
routing obstruction on M7 in the cluster's database and holds no wire.
The abstract leaves it open on M7 down to the die edge, so a route can
enter it at the south edge and run north to the keep-out. Its width of
3.000 um at the M7 track pitch of 0.064 um gives 46 tracks
(3.000 / 0.064 = 46.9). Of the cluster's own M7 tracks, 46 lie inside
it with the M7 minimum spacing of 0.032 um to both edges, at x = 66.448 to
69.328 um.

The M8 and M9 grid runs unbroken over the keep-out, and nothing below M8
supplies it. The following table lists the straps that cross it in the
routed cluster. They are 1.6 um wide and are joined by M8 to M9 vias at
their twelve crossings inside the keep-out.

=====  ====  =======================================================
Layer  Net   Straps across the keep-out (um)
=====  ====  =======================================================
M8     VDD   y = 198.2 to 199.8 and 208.2 to 209.8
M8     VSS   y = 193.2 to 194.8, 203.2 to 204.8 and 213.2 to 214.8
M9     VDD   x = 58.2 to 59.8, 68.2 to 69.8 and 78.2 to 79.8
M9     VSS   x = 63.2 to 64.8 and 73.2 to 74.8
=====  ====  =======================================================

The monitor takes its supply from the M8 straps through via stacks placed
inside the keep-out. The abstract leaves M8 open over the keep-out's
routing blockage, at x = 55.379 to 80.396 um and y = 192.563 to
217.573 um, and gives the parts of the M8 straps inside that box as M8
shapes of the VDD and VSS pins, in a port of their own beside the M9
straps. These are the two VDD and three VSS straps of the table, each cut
to the 25.017 um width of the box. A via stack can therefore be drawn at
chip level from the monitor to an M8 pin shape. Nothing else of the
cluster lies on M8 in the box, and M9 stays covered over the whole
cluster.

The monitor's connection is open. Its pin list is not known, so the cluster
has no port for it. Once the pin list is given, the ports are added on the
south edge and the corridor is used for them. Until then the monitor cannot
be placed and connected, and the power manager has no path to it.

8 Loading a model and scoring
=============================

8.1 Start-up sequence
---------------------

The SRAMs are not reset, so all tables are undefined after power-up and
the whole model must be loaded before the first document. Tables load as
table beats (``s_axis_tdest`` = 1) on the feature stream, with the table
code in ``s_axis_tuser[31:28]`` and the address in the low bits, as given in
the port interface, section 4.1. The sequence is as follows.

====  ==========================================================  ==========
Step  Action                                                      Beats
====  ==========================================================  ==========
1     Hold ``presetn`` and ``rst_n`` low together for at least    none
      four ``clk`` cycles (section 3), then release them in
      either order. Wait until ``STATUS[0]`` reads 0.
2     Write ``IDLE_TIMEOUT`` over APB if 64 cycles does not suit  none
      the traffic.
3     Load border 0 and border 1 of each border set in use        16 per set
      (codes 1 and 2, address ``{set, beat}``).
4     Load the descriptors of all 512 trees (code 3).             512
5     Load the leaves of all 512 trees (code 4, four beats a      2,048
      tree).
6     Select the border set (code 0).                             1
7     Send documents and read the scores, which leave in input    8 per
      order.                                                      document
====  ==========================================================  ==========

A model of one border set thus takes 2,577 table beats. A model with fewer
than 512 trees must load the unused trees with zero leaves. After loading,
``TABLE_DROPPED`` should read 0.

8.2 Changes and resets
----------------------

A table beat waits until every document accepted before it has been
scored, so the stream stalls once at the start of each group of table
beats. Table beats and documents can be mixed freely on the stream, and
each document uses the tables as the beats before it left them. A new
border set is best loaded into an unused set number while scoring goes on,
and then selected with one beat.

A core reset keeps the tables and ``IDLE_TIMEOUT`` but selects border set
0, so a border set select must be sent again before scoring resumes. Table
beats taken before the reset are executed after it, unless ``presetn`` was
low together with ``rst_n``, in which case they must be sent again. An APB
reset returns ``IDLE_TIMEOUT`` to 64 cycles and leaves the tables and the
scoring alone. Core counters read over APB during a core reset return 0
with ``apb_pslverr`` set, apart from the accesses that wait for a reload
(port interface, section 7.3). ``CYCLES`` counts from the release of the
stretched core reset, 16 ``clk`` cycles after ``rst_n`` rises. An APB
address that is not a multiple of 4 is treated as unmapped and completes
with ``apb_pslverr``.

``IDLE_TIMEOUT`` sets how many idle cycles close a partial batch. An idle
cycle is one in which ``s_axis_tready`` is high and no beat is offered.
Cycles in which the cluster holds ``s_axis_tready`` low do not count, so a
source that offers its beats back to back never closes a batch early,
whatever the value. The idle cycles count from the later of the last
document beat and the opening of the batch, and a value of 0 closes the
batch at the first idle cycle. A partial batch costs as long as a full one,
so a value shorter than the usual gap between documents lowers throughput,
and a long value delays the score of the last document of a burst by that
many cycles. A lone document's score leaves 159 ``clk`` cycles after its
last beat at a value of 0, and ``IDLE_TIMEOUT`` + 160 cycles after it at
any other value.

8.3 Throughput
--------------

Each partition scores a batch of up to three documents (``LANES`` = 3) in
at most 160 cycles for uniform random, skewed, identical and all-zero
documents, so the cluster delivers a document at least every 53.3 cycles
while the score stream is taken. The testbench's workload run measured 129
cycles per batch, about 43 cycles per document. A model and documents that
put every read of a batch on one leaf bank take up to 256 cycles per batch,
as the port interface states in section 3.5. Scores stay exact in every
case.

9 Open points
=============

The following points are open for integration:

- the monitor's pin list, and with it its ports and supply (section 7);
- the clock insertion delays of the ECO revision (section 3), which were
  not measured again; its round left the clock tree as it was;
- the ECO revision at 1.100 GHz, which is built and meets timing at
  0.909 ns but is not signed off: its partition's database is the base's,
  and the sign-off command's frozen check does not accept a start equal to
  the final layout.
