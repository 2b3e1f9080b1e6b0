=======================
Project sign-off checks
=======================

1 Checks
========

Seven scripts cover what the ``signoff`` command does not judge. Each prints
one result line that starts with PASS or FAIL and gives its figure, and
exits non-zero on a miss or when it cannot run. ``make signoff-own`` runs
all seven and fails if any one fails. The checks and their targets are
listed below.

=================  =========================  ===========================================
Target             Script                     Passes when
=================  =========================  ===========================================
own-scan           scan_flush.py              every chain shifts a random pattern from
                                              its scan_in to its scan_out after exactly
                                              its length, with its own polarity
own-isolation      scan_isolation.py          with scan_en and test_mode low no scan
                                              input reaches a register, clock gate,
                                              macro or output (SAT), and with both high
                                              the scan inputs do reach state
own-xcheck         xcheck.py, xcheck_tb.sv    no control output is X or Z after both
                                              resets, idle and during APB accesses
own-reset-window   reset_window.py,           an APB access that a reset crosses at any
                   reset_window_tb.sv         offset to a ``pclk`` edge completes either
                                              normally or with an error, never a mix,
                                              and no core copy takes an unwritten value
own-flat-timing    flat_timing.py, .tcl       setup and hold WNS are not negative in
                                              func and shift at SS and FF, flat
own-counts         cell_counts.py             placed cells over all levels lie within
                                              15% of 108,000 and SLVT is within its
                                              share of the routed cells
own-floorplan      check_floorplan.py         utilization, keep-out, pin sides, macro
                                              orientation, chains and routing layers
=================  =========================  ===========================================

The scripts are in ``scripts/checks`` and read the outputs that sign-off
writes (``build/signoff/NAME/layout/final.v`` and
``build/signoff/NAME/parasitics/CORNER.spef``), the routed netlists and the
placed and final databases. The make variables ``OWN_PARTITION_SIGNOFF``,
``OWN_TOP_SIGNOFF``, ``OWN_PARTITION_DB``, ``OWN_TOP_DB`` and their placed
and netlist twins point them elsewhere, and ``OWN_REVISION=eco`` applies
the ECO revision's SLVT limit.

The last run was on the second build of release 1.2 (commit b2dfd8c,
record "Release 1.2 build", section 6.4), after both levels' sign-off runs.
Flat timing failed and the others passed:

.. code-block:: text

   PASS  scan_flush gbdt_cluster  36 chains, 25205 scan flops, lengths 143 to 1936
   PASS  scan_isolation gbdt_partition  func mode proved, shift mode reaches state; 8 scan inputs, 4814 flip-flops, 11 clock gates and macros, 85223 compared points
   PASS  scan_isolation gbdt_cluster  func mode proved, shift mode reaches state; 36 scan inputs, 25216 flip-flops, 112 clock gates and macros, 451059 compared points
   PASS  xcheck gbdt_cluster  1359 clk and 127 pclk cycles checked, 8 APB accesses, no unknown control output
   PASS  reset_window gbdt_cluster  17506 trials in 2 delay draws, 6834 transfers completed, none mixed (80 s)
   FAIL  flat_timing gbdt_cluster  1 problems; setup WNS -0.6 ps, hold WNS 3.8 ps over 4 mode and corner runs
   PASS  cell_counts  110766 placed cells over all levels (target 108000), 131675 routed, SLVT 5.21% partition, 3.61% top (at most 25%, base)

The floorplan check passed every item at both levels. The flat timing
miss is ``u_stream_in.skid_user[25]`` from ``s_axis_tuser[25]``, a stream
input that still carries two hold buffers. Flat timing counts the
partitions' registers into the mean clock arrival that the input budgets
refer to, which puts that reference 10 ps later than in sign-off, where
the path has +9.6 ps.

The run before was the end of ``make signoff`` in a fresh checkout of
commit a483d29 with an empty build/, after both levels' sign-off runs. All
six checks passed:

.. code-block:: text

   PASS  scan_flush gbdt_cluster  36 chains, 25192 scan flops, lengths 137 to 1933
   PASS  scan_isolation gbdt_partition  func mode proved, shift mode reaches state; 8 scan inputs, 4814 flip-flops, 11 clock gates and macros, 84299 compared points
   PASS  scan_isolation gbdt_cluster  func mode proved, shift mode reaches state; 36 scan inputs, 25201 flip-flops, 112 clock gates and macros, 448383 compared points
   PASS  xcheck gbdt_cluster  1295 clk and 121 pclk cycles checked, 8 APB accesses, no unknown control output
   PASS  flat_timing gbdt_cluster  setup WNS 16.8 ps, hold WNS 2.2 ps over 4 mode and corner runs
   PASS  cell_counts  110652 placed cells over all levels (target 108000), 129646 routed, SLVT 5.31% partition, 3.41% top (at most 25%, base)

The floorplan check passed every item at both levels. Flat timing found one
endpoint within 28 ps of a setup miss at SS, ``u_stream_in.skid_user[31]``
from ``s_axis_tuser[31]`` at +16.8 ps, which misses 0.909 ns and is the
ECO round's to mend. The run before, on the rebuild at aadf564 and
a9173d2, failed flat timing on the top's one hold endpoint (-0.7 ps).

The ECO revision has its own target, ``make signoff-own-eco``: scan shift
on its netlists, flat timing at 0.909 ns, the SLVT share against 28%, and
``own-eco-changes`` (eco_changes.py), which counts the instances that each
level's round added, resized, moved or removed against 3% of its base and
fails if any macro moved. Its last run, on the ECO round of the second
build of release 1.2 (commit 1fc293c, record "Release 1.2 build",
section 7), after the ECO top's sign-off run, passed all four:

.. code-block:: text

   PASS  scan_flush gbdt_cluster  36 chains, 25205 scan flops, lengths 143 to 1936
   PASS  flat_timing gbdt_cluster  setup WNS 1.4 ps, hold WNS 9.0 ps over 4 mode and corner runs
   PASS  cell_counts  110766 placed cells over all levels (target 108000), 131731 routed, SLVT 5.21% partition, 3.68% top (at most 28%, eco)
   PASS  eco_changes gbdt_partition  0 of 29333 base instances changed (0.00%, at most 3%): 0 added, 0 resized, 0 moved, 0 removed; macros moved 0
   PASS  eco_changes gbdt_cluster  73 of 26420 base instances changed (0.28%, at most 3%): 56 added, 17 resized, 4 moved, 0 removed; macros moved 0

Its run on the ECO rounds of the clean rebuild (runs/eco_rounds.rst),
after their sign-off runs, passed all four:

.. code-block:: text

   PASS  scan_flush gbdt_cluster  36 chains, 25192 scan flops, lengths 137 to 1933
   PASS  flat_timing gbdt_cluster  setup WNS 29.5 ps, hold WNS 7.7 ps over 4 mode and corner runs
   PASS  cell_counts  110652 placed cells over all levels (target 108000), 129684 routed, SLVT 5.31% partition, 3.43% top (at most 28%, eco)
   PASS  eco_changes gbdt_partition  0 of 28877 base instances changed (0.00%, at most 3%): 0 added, 0 resized, 0 moved, 0 removed; macros moved 0
   PASS  eco_changes gbdt_cluster  42 of 26215 base instances changed (0.16%, at most 3%): 38 added, 4 resized, 0 moved, 0 removed; macros moved 0

The self-test has two cases for the change check, a copy of the
partition with 3.5% of its cells swapped to another threshold and one with
a leaf bank moved by 1 um. ``make signoff-own-selftest`` on the same
build caught all 16 bad cases (``PASS  own_selftest  16 of 16 bad cases
caught``).

2 Scan shift
============

The check reads both netlists, follows each scan output back through
buffers, inverters, scan flops and partition instances to a scan input, and
requires chain n to start at ``scan_in[n]``. Chains 0 to 31 must stay inside
``u_partition(n/8)`` and chains 32 to 35 in the top. Chain 35 must be
clocked by ``pclk`` alone and every other chain by ``clk`` alone, and every
flop but the synchronizer stages must lie on exactly one chain. Each SDFH
stage inverts, so the expected polarity is the parity of the inversions
counted on the way.

The cluster is then simulated whole in Verilator, with cells built from the
kit's Liberty functions by ``read_liberty``, the project's clock gate model
and the SRAM models. ``scan_en`` and ``test_mode`` are held at 1, both clocks
run at 10 ns, and every other input, resets included, takes a random value
each cycle, so that only the shift path can carry the pattern. Each chain is
compared for at least 256 cycles after its length.

The last run used placed netlists and gave the figures below.

=========  ======  ===========  =============
Chains     Clock   Flops each   Result
=========  ======  ===========  =============
0 to 31    clk     601 or 602   flushed
32 to 34   clk     1,933        flushed
35         pclk    137          flushed
=========  ======  ===========  =============

.. code-block:: text

   PASS  scan_flush gbdt_cluster  36 chains, 25192 scan flops, lengths 137 to 1933

The cluster run takes about 90 s, most of it in the Verilator build.

3 Four-state reset
==================

The cluster RTL is simulated in Icarus (``-g2012``) with the SRAM and clock
gate models. Both resets are asserted from time zero, the core reset is
released first and the APB reset four ``pclk`` cycles later. From then on
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``scan_out`` are
checked at every falling edge of ``clk``, and ``apb_pready`` and
``apb_pslverr`` at every falling edge of ``pclk``, together with
``apb_prdata`` when a read completes. The inputs stay idle for 400 ``clk``
cycles, eight APB accesses follow (ID, STATUS, a write and a read of
IDLE_TIMEOUT, two core counters, a write to ID and an unmapped address),
then 400 idle cycles more. An access that does not complete within 200
``pclk`` cycles fails the check.

.. code-block:: text

   PASS  xcheck gbdt_cluster  1295 clk and 121 pclk cycles checked, 8 APB accesses, no unknown control output

3.1 Reset window
----------------

Zero-delay simulation cannot show a reset that different registers see
on different sides of one edge. The check synthesizes the cluster's APB
side (apb_regs, cdc and core_reset, with the counters as inputs) to Yosys
generic gates and plain flops, gives every gate its own delay of 8 to
40 ps and every flop 25 to 55 ps, drawn per instance, and simulates the
netlist in Icarus. Each trial reads BUSY0 and then reads DOCS_IN or writes
IDLE_TIMEOUT, and asserts ``rst_n`` or ``presetn`` at an offset from one
of the ``pclk`` edges of that access (5 ps steps from 700 ps before each
edge for the core reset, 2 ps steps from 500 ps before it for the APB
reset, both up to 100 ps after it). In one APB reset sweep the master
holds its outputs until its next edge, in the other its own reset drops
them at once. The APB reset sweeps write the complement of the reset
value, which the cdc holds at that point, so a word that it loads in part
differs from both. Every completed access must be normal or end with
``apb_pslverr`` = 1 and ``apb_prdata`` = 0, the read-back IDLE_TIMEOUT
must be the one committed, and the core's copy, sampled on ``clk``, may
hold only the reset value, the committed value or the value written. A
trial after which the core does not come up again ends its sweep.

The order in which a reset reaches the flops through logic follows the
depth at which synthesis happens to place it in each cone, and the real
netlist need not share it. Every flop therefore also takes its D input
through a wire of its own, 0 to 250 ps long. Draws come in pairs (1 and
2 by default, then 3 and 4 and so on), and the second draw of a pair
takes each wire as 250 ps less the first draw's, so any two flops whose
wires differ by more than their cones meet an edge in both orders. The
check refuses a draw without its pair. For each draw it also works out
the latest arrival of ``rst_n`` and ``presetn`` at the D input of a
``pclk`` flop, through the reset synchronizers, gates and wire, and fails
if a sweep starts later than that before its edges. On the unchanged RTL
this arrival is 308 and 353 ps for ``rst_n`` and 177 and 164 ps for
``presetn`` in draws 1 and 2.

The wires were added when ``reset_window_apb`` passed in six of six draws
on the RTL of commit c1cbe6e. In that netlist the APB reset sat one
gate before the D input of ``handshake_request`` and three gates before
every bit of ``operation_data``, so the request never rose with the word
half loaded. The table below lists the faults found with the wires.

=========================  ============  ==================================
RTL with the fault         Draws         Faults in the held APB reset sweep
=========================  ============  ==================================
commit c1cbe6e             1 and 2       0 and 79
commit c1cbe6e             3 and 4       0 and 61
commit c1cbe6e             5 and 6       46 and 20
commit 42a3a01             1 and 2       4 and 96
=========================  ============  ==================================

A further sweep covers a core reset too short for the ``pclk`` side to
see before it takes the core's answer. For a DOCS_IN read, ``rst_n`` is
held low for one ``clk`` period, falling 1,100 to 1,900 ps after the sixth
``pclk`` edge of the access in 2 ps steps. Before each trial the core
clock is moved so that one of its edges comes half a period after the
fall of ``rst_n``, so every core edge of the trial moves with the offset.
The ``pclk`` side takes the core's answer at the eighth edge, and the core
leaves its reset shortly before, with the request still raised. The
netlist brings out ``core_rst_n``, and the testbench places the third
``clk`` edge after it rises, where a core that answers again would do so,
against the eighth edge. The sweep must move that edge from 550 ps before
the eighth edge to 100 ps after it, with no gap over 5 ps. On the RTL of
commit 42a3a01, whose core cleared its copy of the request and its
acknowledge on the core reset, reads completed with ``apb_pslverr`` = 1
and some or all of the counter in ``apb_prdata`` when that second answer
came 143 to 475 ps before the eighth edge (103 to 145 faults in each of
six delay draws). Without the wires this window was 120 to 245 ps. The
whole check takes about 70 s with four threads.


``sta`` reads the partition netlist and the top netlist, links
``gbdt_cluster``, reads the top's SPEF and the partition's SPEF once for
each of ``u_partition0`` to ``u_partition3`` (``read_spef -path``), and
sources the top's constraints of the mode with propagated clocks. The
partition's SRAMs get the same 10% derate as in the partition's own
constraints. The parasitics are read again after the constraints, because
loads set later are not timed until then. One session runs for each mode
and corner, four in parallel with one thread each. Besides the slack, a run
fails on any warning of ``check_setup`` (unclocked registers, loops, and in
func unconstrained endpoints) and on any loaded driver without parasitics.

The routed run's figures are in section 1. The cluster's isolation proof
takes about 9 minutes and 8.8 GB, and the partition's about one minute.

5 Cell counts
=============

Cells are the instances of every master with a signal pin, so taps, fill
and decap are left out, as are SRAMs and partitions. The partition counts
four times. The threshold is read from the master's suffix (``_R``, ``_L``,
``_SL``). The limits are as follows.

==========================  ======================
Figure                      Limit
==========================  ======================
cells over all levels       91,800 to 124,200
SLVT share, base revision   at most 25% per level
SLVT share, ECO revision    at most 28% per level
==========================  ======================

The requirement gives the size as about 108,000 cells as placed, and the
check reads that as within 15% on the placed databases, before the tree
and hold repair. It prints the routed counts beside them, with clock cells
(cells that drive a clock net, and the tree's dummy loads) and hold
buffers:

.. code-block:: text

   level      block           copies   placed   routed   clock    hold     RVT     LVT    SLVT  SLVT %
   partition  gbdt_partition       4    22842    26796     596    3294   17643    7731    1422    5.31
   top        gbdt_cluster         1    19286    22273     845    2076   12217    9296     760    3.41
   routed cells over all levels 129457

6 Bad cases
===========

``make signoff-own-selftest`` writes each fault into a copy of the inputs
at test time and passes only if each check fails with the expected reason,
and that reason is absent from the run on the unchanged input. Where
sign-off outputs are missing, the placed databases stand in with estimated
parasitics. The cases are listed below.

===================  ==========================================  ============================
Case                 Fault                                       Expected failure
===================  ==========================================  ============================
scan_cut             one partition flop's SI tied low            chain tied to 0
scan_enable_low      one partition flop's SE tied low            chain does not flush
scan_gate_closed     first top clock gate's SE tied low          chain does not flush
scan_mixed_clock     one binarizer flop clocked by ``pclk``      chain with two clocks
isolation_captured   a partition flop's D from ``scan_in[0]``    scan input reaches state
xcheck_score_valid   reset of ``out_valid`` in stream_out gone   unknown ``m_axis_tvalid``
xcheck_apb_error     reset of ``apb_pslverr`` in apb_regs gone   unknown ``apb_pslverr``
reset_window_core    cdc decides on the core reset's             access completed with a mix
                     synchronizer output
reset_window_apb     apb_regs and cdc reset by the APB           torn write with the master
                     synchronizer output                         holding its outputs
reset_window_answer  cdc's core-side copy of the request and     short core reset: read
                     its acknowledge cleared by the core reset   completed with a mix
flat_missing         top netlist absent                          missing input
flat_slow_cells      late cell delays tripled                    setup WNS negative
flat_unclocked       ``u_partition2`` clock pin unconnected      unclocked registers
flat_spef_truncated  last quarter of the partition's nets gone   loaded drivers unannotated
count_slvt_base      partition SLVT raised to 26.5%              over 25% in the base
count_slvt_eco       partition SLVT raised to 30%                over 28% in the ECO
count_removed        90% of the placed partition's cells gone    placed total under 91,800
===================  ==========================================  ============================

The fault writers are in ``tests/cases`` (``scan_faults.py``,
``xcheck_faults.py``, ``reset_window_faults.py``, ``spef_faults.py``, ``count_faults.py`` and
``flat_slow_cells.tcl``). The self-test takes about ten minutes.

7 Open points
=============

The following remain open:

- ``make signoff-own`` fails on flat timing on the second build of
  release 1.2, by 0.6 ps of setup at SS on a stream input (section 1).
- The scan check simulates without delays, so it shows the chains are
  connected and enabled, not that shift meets hold. Shift timing is left to
  sign-off's shift mode and to the flat run.
- The four-state check runs the RTL only, with inputs held at 0 while idle.
  It does not drive X on data inputs whose valid is low.
