===================================
Carthage-GBDT cluster: verification
===================================

1 Testbench
===========

The top-level testbench (``tb/gbdt_cluster_tb.sv``, module
``gbdt_cluster_tb``) drives the cluster through its ports alone and checks
it against "Carthage-GBDT cluster: port interface". It was written from that
document and the specification, not from the RTL. The partitions are tested where
they stand, inside the one ``dut`` instance, with no parameter override and
no hierarchical reference.

The bench holds its own reference model, written from sections 3 and 4 of
the port interface. It keeps a copy of every table, updated when a table
beat is taken on the stream, and the border set selected last. When the
eighth beat of a well-formed document is taken, the bench binarizes the
document with the set selected at its beat 0, forms the leaf index of each
of the 512 trees and adds the 512 signed leaves at 32 bits. The expected
``{ID, score}`` joins a queue. Every output beat must match the head of the
queue exactly, an output with an empty queue fails, and a run fails when
expected scores are still missing at its end. A core reset empties the
queue, because it drops every document in flight, and clears the
expected ``TABLE_DROPPED`` count with the core counters.

``clk`` runs at the period given by ``+period_ns`` (0.937 ns in sign-off)
and ``pclk`` at 10 ns from a random phase, so the two clocks drift past
each other. The bench drives every input on a falling edge and samples
every output in an always block on the rising edge. The resets, and the
table beats offered as ``rst_n`` falls, are placed at other points within a
cycle, clear of the rising edge. A task resumed by a rising edge can see
the design's new register values in Verilator, so no task samples or drives
on a rising edge. ``scan_in`` carries random values in every run, since it
must be ignored in functional mode.

The checks in the following table are active in every run.

====================================  =========================================
Check                                 Fails when
====================================  =========================================
score order and value                 an output differs from the model, is
                                      extra, or is missing after the drain
``m_axis_tlast``                      it is 0 on an output beat
AXI stability                         ``m_axis_tvalid`` falls or
                                      ``m_axis_tdata`` changes before the beat
                                      is taken, with no core reset between
core reset gating                     ``s_axis_tready`` or ``m_axis_tvalid`` is
                                      high at a rising edge while ``rst_n`` is
                                      low, or still high 10 ps after it falls
core reset length                     ``s_axis_tready`` is high at one of the
                                      first 8 rising edges after ``rst_n``
                                      rises
APB reset gating                      ``apb_pready`` is high at a rising edge
                                      of ``pclk`` while ``presetn`` is low, or
                                      10 ps after it falls
APB progress                          an access waits more than 400 ``pclk``
                                      cycles
watchdog                              a run is still busy after 40 us to 60 us
                                      of simulated time
====================================  =========================================

2 Runs
======

Each run is one ``+test`` and ``+seed`` pair, and every run loads a random
model through the stream before it scores anything. The runs are listed in
the following table, with the review findings of "Carthage-GBDT cluster:
design review" that each one would catch without its fix.

=======================  ======================================================  ==========
Plusargs                 Stimulus and checks                                     Findings
=======================  ======================================================  ==========
+test=workload +seed=1   256 uniform random documents at full rate, exact        R1, R3
                         scores, ``FIGURE batch_cycles``. Gives the switching
                         activity for power.
+test=skewed +seed=2     Border sets tuned so that selected bits are 1 with      R1
                         p = 0.25 and p = 0.10, 96 documents each, batch
                         cycles within 160 in each phase.
+test=identical +seed=3  32 batches of ``LANES`` copies of one document,         R2
                         batch cycles within 160.
+test=zeros +seed=4      All-zero and all-ones documents (L = 0 and L = 63 in    R1, R3,
                         every tree), batch cycles within 160, then leaf 0 of    R21
                         every tree at -32768 and at 32767 for the extremes of
                         the sum. Last, 24 batches on the one-bank model
                         below, exact scores and at most 256 cycles per
                         batch.
+test=backpressure       Random ``m_axis_tready`` at 20% to 80%, stretches of    R4
+seed=5                  2,500 and 1,200 cycles held low, random input gaps.
                         Nothing lost, order kept, 240 scores counted. Then
                         60 documents at ``IDLE_TIMEOUT`` = 0 with input
                         gaps, so that most batches close partial, with
                         ``m_axis_tready`` at 10% and held low for 1,000
                         cycles, 60 scores counted.
+test=tables +seed=6     Full reload straight after a document, border set       R4, R5
                         switched between back-to-back documents 16 times,
                         leaf and descriptor beats straight after a lone
                         document in each partition and behind open batches,
                         a border word of the active set after a document.
                         Unnamed ``tuser`` and ``tdata`` bits, ``tlast`` of
                         table beats and the IDs of beats 1 to 7 carry noise.
+test=malformed +seed=7  Short (1 and 4 beats), long (9 and 16 beats, and no     R6, R18
                         ``tlast`` ended by a table beat), a table beat inside
                         a document followed by its remaining beats, unknown
                         codes between documents, inside one and inside a
                         dropped stretch. ``MALFORMED``, ``TABLE_DROPPED``,
                         ``DOCS_IN`` and ``DOCS_OUT`` read exactly.
+test=idle +seed=8       Partial batches at ``IDLE_TIMEOUT`` 64, 300, 1000,      R7
                         600 with documents 350 cycles apart, and 0. A full
                         batch does not wait for the timeout. At
                         ``IDLE_TIMEOUT`` 0, 1 and 2, 72 documents each with
                         a beat offered in every cycle stay within 160
                         cycles per batch.
+test=core_reset         ``rst_n`` falls with a beat being taken and a score     R7, R8, R9,
+seed=9                  waiting, a beat is offered in the first cycle after     R17
                         it rises, border set 0 applies again, and a partial
                         batch closes at the ``IDLE_TIMEOUT`` written before
                         the reset. A one-cycle pulse and three longer pulses
                         in mid-traffic, and a pulse while every table is
                         rewritten with its own contents. Exact scores after
                         each reset, counters restart. Then 36 table beats
                         (leaf, descriptor, border 0 and 1) that change a
                         later score, each taken behind a document and cut
                         by ``rst_n`` 0 to 120 cycles after its handshake,
                         before that document's score has left. After a
                         set 0 select the next document must be scored with
                         the word the beat wrote. Last, 60 table beats offered
                         5% of a period after a ``clk`` edge, with ``rst_n``
                         falling 10% to 85% of a period after that edge and low
                         for 1 to 12 cycles, so that ``s_axis_tready`` is low
                         at the next edge. Of these, 48 meet an idle cluster,
                         and 12 of code 7 meet a document in flight and a table
                         word waiting for its drain, which must still be
                         executed. A code 7 beat held until it is taken leaves
                         ``TABLE_DROPPED`` at 1, and one withdrawn after that
                         edge at 0. A withdrawn leaf, descriptor or border word
                         must not reach the score of a later document, and a
                         held one must.
+test=apb_reset          ``presetn`` falls in the access phase of a core read,   R9
+seed=10                 of an ``IDLE_TIMEOUT`` write, in the cycle in which
                         ``apb_pready`` is high, and with no access, all in
                         mid-traffic. An access in the first ``pclk`` cycle
                         after each release, ``IDLE_TIMEOUT`` back at 0x40 in
                         apb_regs and in the core, 160 documents scored.
                         After ``presetn`` low for 1 to 5 cycles, an access
                         in the first ``pclk`` cycle after the release, 21
                         cases, idle and in mid-traffic: STATUS reads 0x30,
                         DOCS_IN with no error, a write of 33 committed, and
                         a write of 900 that the core's timeout follows.
+test=registers          Reset values, writes to every read-only register and    R7
+seed=11                 to unmapped (including aliased) addresses, byte
                         strobes, ``CYCLES`` against elapsed time across the
                         carry out of bit 15, ``BUSY0`` to ``BUSY3`` (0 after
                         a model load, unchanged by a lone descriptor beat to
                         each partition), ``DOCS_OUT`` with the output held.
                         During a core reset, with one asserted as an access
                         starts and with one asserted while the core serves
                         an access, core accesses end with ``apb_pslverr``
                         and change nothing. ``rst_n`` at three phases of
                         every ``pclk`` cycle from the setup phase to past
                         completion of a DOCS_IN read and an
                         ``IDLE_TIMEOUT`` write: one outcome or the other,
                         a normal one only within four ``pclk`` cycles of
                         completion, the committed timeout used by the
                         core, STATUS[0] 1 until the reload. ``rst_n``
                         during the reload after an APB reset (24 cases).
                         STATUS read 1.1 to 1.3 ``pclk`` periods after a
                         short core reset reads 0x31 while
                         ``s_axis_tready`` is low.
+test=equality +seed=12  Features equal to a border and one above it, border     R19
                         extremes 0 and 0xFFFF, features between their two
                         borders, directed trees in each partition that reach
                         all 64 leaves, split order and bit 2j+k.
=======================  ======================================================  ==========

The one-bank model of test=zeros keeps the leaves of the random model and
replaces one border set and every descriptor. Features 1 to 12 are compared
against border 0 at 0x7FFF, so each gives one bit that the document sets.
Features 1 and 2 carry bank bit 0 and its complement, and features 3 and 4
bank bit 1 and its complement. Split 0 of tree t selects feature 1 or 2 by
t[0], and split 1 selects feature 3 or 4 by t[1], so L[1:0] XOR t[1:0] is
the bank that the document asks for. Split 5 selects one of features 5 to 12
by t mod 8, and the documents of a batch set these features in lane patterns
that are never all 0 or all 1, so every tree reads both words (L[5] = 0 and
1) of its bank. Splits 2 to 4 are random. The bank steps through all four
from batch to batch, and the bench checks every document against the bank
map before it sends it. One read a cycle keeps all 10 rows of the gather
window busy.

3 Review findings
=================

Each serious finding that the bench can reach is covered as the following
table shows. R10 and R16 concern the floorplan and are covered by the
floorplan check, not by the bench.

=====  ======================================================================
ID     Covered by
=====  ======================================================================
R1     test=zeros puts every read of a tree on one leaf index, and test=skewed
       on mostly 0 bits. Without the bank XOR they take up to 512 cycles per
       batch against the limit of 160.
R2     test=identical. Without shared reads four equal requests meet on one
       bank in every tree.
R3     test=zeros, whose one-bank phase grants one read a cycle and fills the
       window on every bank in turn. A lost request gives a wrong score, and
       the RTL assertion ``window_never_overflows`` fails the run.
R4     test=backpressure fills the result FIFOs (case A), test=tables sends a
       table beat straight after a lone document (case B). Both compare
       every score.
R5     test=tables switches the border set between back-to-back documents,
       each chosen so that its score differs between the two sets.
R6     test=malformed, where a deadlock trips the watchdog and a
       misattributed long packet gives a wrong or extra score.
R7     test=core_reset (read-back and timeout closing after the reset),
       test=registers (PSLVERR and no change during a core reset), test=idle.
R8     test=core_reset, one-cycle ``rst_n`` pulse in mid-traffic. A result
       FIFO one entry ahead gives wrong scores for every later document.
R9     test=core_reset and test=apb_reset, resets asserted between edges with
       the handshake outputs high, and the gating checks of section 1.
R17    test=core_reset, reset during the table rewrite. A corrupted word
       shows in later scores.
R18    test=malformed.
R19    test=equality.
R21    test=zeros, one-bank phase, at most 256 cycles per batch with exact
       scores.
=====  ======================================================================

4 Figures
=========

``batch_cycles`` is ``LANES`` times the mean cycles per document between
score outputs, taken over whole batches of a full-rate phase with
``m_axis_tready`` high. The first four batches (model load and pipeline
fill) and the last batch are left out, and the figure is rounded up. Every
measured phase must stay within 160, except the one-bank phase of the
zeros run, which must stay within the 256 cycles that the port interface
gives for it and is left out of the figure. The workload run's figure becomes
``bench_batch_cycles``, and the skewed and zeros runs print the larger of
their two phases.

A partial batch is checked by the cycles from its last document beat to its
last score. That time must equal ``IDLE_TIMEOUT`` plus the same time
measured at ``IDLE_TIMEOUT`` = 0 in the same run, within 40 cycles.

5 Results
=========

All twelve runs pass on the current RTL (``LANES`` = 3). The figures are in
the following table, with the wall time that Verilator reports for each run
in the sign-off bench check of the cluster at commit 7cf0977 with this
bench. The twelve runs take 5.0 s together.

===============  ======  ============  ==========================================
Run              Result  Wall time     Figures
===============  ======  ============  ==========================================
workload         pass    0.41 s        batch_cycles 129
skewed           pass    0.38 s        128 at p = 0.25, 128 at p = 0.10
identical        pass    0.11 s        128
zeros            pass    0.47 s        128 all zero, 128 all ones, 239 on one
                                       bank
backpressure     pass    0.33 s        300 scores, 60 of them in mostly
                                       partial batches
tables           pass    0.25 s        88 scores
malformed        pass    0.19 s        10 malformed, 5 table beats dropped
idle             pass    0.35 s        159 cycles at timeout 0, each case within
                                       3 cycles of timeout + 159, 128 cycles
                                       per batch at full rate at timeouts 0, 1
                                       and 2
core_reset       pass    0.50 s        36 table beats cut by ``rst_n``, 0 lost
apb_reset        pass    0.25 s        160 documents of the stream scored
registers        pass    1.56 s        BUSY0 to BUSY3 803 to 806 for 6 batches
equality         pass    0.14 s
===============  ======  ============  ==========================================

The apb_reset run counts the documents of its stream apart from the one
that measures the closing time at ``IDLE_TIMEOUT`` = 0, so it expects
exactly 160 at every value of ``LANES``.

6 Coverage and mutants
======================

The bench is judged by the sign-off coverage and mutant checks at both
levels (``signoff run signoff/NAME.toml --only bench,coverage,mutants``),
and the partition is tested inside the cluster as ``dut.u_partition0``. The
figures are in the following table.

==========  ======  ========  ===============  ===================
Level       Lines   Branches  Mutants, all     Mutants, control
==========  ======  ========  ===============  ===================
partition   100%    99.2%     29 of 30         17 of 20
cluster     100%    99.4%     30 of 30         18 of 20
==========  ======  ========  ===============  ===================

The bars are 90% for lines and branches, 26 of 30 for all mutants and 14 of
20 for control mutants. The one-bank phase catches the survivors in the
upper rows of the gather window (rows 4, 6, 7 and 8 on banks 0, 1 and 2)
and the early copy of the score bank at a batch start that follows an idle
fetch cycle. The remaining survivors change nothing that reaches the ports
of the cluster, for the reasons in the following table.

====================================  ========================================
Survivor                              Why no port shows it
====================================  ========================================
``push`` stuck at 1 as the write      A write without a push lands in the
enable of ``request_queue``           empty slot at the write pointer, and
(``trees`` at the partition level,    only a full queue (four trees) would
``leaves`` at the cluster level)      lose its head. A full queue needs all
                                      10 window rows busy with no row freed
                                      for five cycles, but the oldest row
                                      wins every bank it asks for and needs
                                      at most two reads of each, so a row is
                                      freed at least every two cycles. A
                                      probe outside the bench saw at most
                                      one tree in the queue in every run,
                                      with all 10 rows busy in test=zeros.
``tag_valid[2]`` stuck at 1 in        ``tag_lanes`` is nonzero without
``bank_crossbar`` (bank 2, lane 0)    ``tag_valid`` only for a read granted
                                      in the cycle of a partition reset
                                      edge, and it has shifted out after
                                      three cycles. The cluster holds the
                                      partitions in reset for at least nine.
``batch_started`` stuck at 1 as the   The set written every cycle is
write enable of ``set_masks`` in      ``started_set`` with ``started_mask``,
``result_port``                       which equals what the batch start
                                      wrote. ``started_set`` cannot return
                                      to a busy set, because fetch starts a
                                      batch only into a free one.
``send`` inverted as the enable of    ``result_lane`` is a partition output
``result_lane`` in ``result_port``    that the cluster leaves unconnected.
``load_needed`` cleared in the cdc    A reload cut by a core reset is started
when a core reset cuts a reload       again anyway, because the core reset
                                      clears the ``pclk`` copy of
                                      configuration-valid, and a cleared
                                      copy starts a reload by itself.
====================================  ========================================

7 Assumptions
=============

The port interface leaves some points open, and the bench takes the
narrowest reading that is consistent with it.

- Bits of ``STATUS`` other than [0] and [7:4] read 0.
- ``STATUS[0]`` may still read 1 for up to five ``pclk`` cycles after
  ``s_axis_tready`` rises, so the bench polls it for up to 20 reads.
- ``CYCLES`` is checked by its increase between two reads against the
  elapsed time, and only loosely against the time since the reset, because
  the cycle at which counting starts is not specified.
- After an APB reset, DOCS_IN is checked exactly when the core is idle
  and within one document while documents stream in.
- A core write or read that starts while ``rst_n`` is already low at the
  core, before the APB side can know of it, is expected to end with
  ``apb_pslverr``, as section 7.3 requires.
