=====================================
Carthage-GBDT cluster: port interface
=====================================

1 Overview
==========

The cluster (``gbdt_cluster``) scores documents against a model of 512
oblivious trees of depth 6. Documents and model tables arrive on one
AXI4-Stream input, scores leave on an AXI4-Stream output, and an APB4 port on
its own clock holds configuration, status and counters. This document gives
what is seen at these ports, fully enough to verify the block from it.

The sizing parameter ``LANES`` is 3 in this design. A batch is up to
``LANES`` documents, and every rule below that counts documents is written in
terms of it.

2 Ports
=======

The top-level ports are listed below. Every port of the feature and score
streams is timed against ``clk``, and every APB port against ``pclk``.

=================  =====  ======  ==========================================
Port               Dir    Width   Function
=================  =====  ======  ==========================================
clk                in     1       core clock, 1.067 GHz
rst_n              in     1       core reset, active low, asynchronous
s_axis_tvalid      in     1       feature stream valid
s_axis_tready      out    1       feature stream ready
s_axis_tdata       in     256     features or table word
s_axis_tuser       in     32      document ID, or table code and address
s_axis_tdest       in     1       0 for a document beat, 1 for a table beat
s_axis_tlast       in     1       last beat of a document
m_axis_tvalid      out    1       score stream valid
m_axis_tready      in     1       score stream ready
m_axis_tdata       out    64      document ID in [63:32], score in [31:0]
m_axis_tlast       out    1       always 1 (one beat per document)
pclk               in     1       APB clock, 100 MHz, asynchronous to clk
presetn            in     1       APB reset, active low, asynchronous
apb_psel           in     1       APB select
apb_penable        in     1       APB enable
apb_pwrite         in     1       APB write
apb_paddr          in     12      APB byte address
apb_pwdata         in     32      APB write data
apb_pstrb          in     4       APB byte strobes
apb_pprot          in     3       APB protection, ignored
apb_prdata         out    32      APB read data
apb_pready         out    1       APB ready
apb_pslverr        out    1       APB error
scan_en            in     1       scan shift enable
test_mode          in     1       test mode: reset bypass, clock gates open
scan_in            in     36      scan chain inputs
scan_out           out    36      scan chain outputs
=================  =====  ======  ==========================================

In functional mode ``scan_en`` and ``test_mode`` are held at 0 and
``scan_in`` is ignored.

3 Scoring
=========

3.1 Document format
-------------------

A document is 128 unsigned 16-bit features sent as eight beats with
``s_axis_tdest`` = 0. Beat b (0 to 7) carries features 16b to 16b+15, feature
16b+f in ``s_axis_tdata[16f+15:16f]``. Every beat of a document carries its
32-bit ID in ``s_axis_tuser``. The ID of beat 0 is used and the others are
not checked. The eighth beat, and only the eighth, has ``s_axis_tlast`` = 1.

3.2 Binarization
----------------

Each feature is compared against two borders of the active border set. Bit
``2j+k`` of the 256-bit binarized vector belongs to feature j (0 to 127) and
border k (0 or 1), and is 1 when the feature is strictly greater than the
border, both taken as unsigned 16-bit numbers. A feature equal to its border
gives 0.

The border set (0 to 7) that applies to a document is the one selected when
its beat 0 is accepted. A core reset selects set 0.

3.3 Trees and score
-------------------

Cluster tree T (0 to 511) has six split indices s0 to s5, each a bit number
of the binarized vector, and 64 signed 16-bit leaves. Its leaf index is

  L = v[s0] + 2 v[s1] + 4 v[s2] + 8 v[s3] + 16 v[s4] + 32 v[s5]

where v is the document's binarized vector. The document's score is the sum
over all 512 trees of leaf L of tree T, in two's complement. The sum is
exact: it needs at most 25 bits and is returned sign-extended to 32 bits.

3.4 Output
----------

Each well-formed document gives exactly one output beat, ``{ID, score}``,
with ``m_axis_tlast`` = 1. Scores leave in the order in which their documents
were accepted. A malformed document gives no output. The output follows
AXI4-Stream rules: once ``m_axis_tvalid`` is high, it stays high and
``m_axis_tdata`` stays stable until the beat is taken, except at a core reset.

3.5 Batches and throughput
--------------------------

Documents are scored in batches of up to ``LANES``. A batch closes when it
holds ``LANES`` documents, when a table beat with a code 0 to 4 arrives, or
after ``IDLE_TIMEOUT`` idle cycles, so a partial batch is always scored. An
idle cycle is one in which ``s_axis_tready`` is high and ``s_axis_tvalid``
is low. Cycles in which the cluster holds ``s_axis_tready`` low do not
count. The count starts again at each document beat taken and when a batch
opens, and a timeout of 0 closes the batch at the first idle cycle. The
close can come one cycle later than this count.

Each partition scores a batch against its 128 trees in at most 160 cycles
sustained for uniform random, skewed, identical and all-zero documents, so
the cluster delivers a document at least every 160/``LANES`` = 53.3 cycles
while the input and output keep up. This holds at every value of
``IDLE_TIMEOUT``, because a source that keeps up leaves no idle cycle.

The bound depends on the reads spreading over the four banks. A model and
documents chosen so that every read of a batch falls on one bank need two
reads of that bank per tree (one for each value of L[5]), so such a batch
takes up to 2 x 128 = 256 cycles. Scores stay exact in every case.

4 Model tables
==============

4.1 Table beats
---------------

A beat with ``s_axis_tdest`` = 1 is a table beat. ``s_axis_tuser[31:28]``
holds the table code and the low bits the address, as the following table
shows. Bits of ``s_axis_tuser`` and ``s_axis_tdata`` not named are ignored,
and ``s_axis_tlast`` is ignored on table beats.

=====  ================  ===============  ===================================
Code   Table             Address          Data
=====  ================  ===============  ===================================
0      border set        tuser[2:0] set   none
1      border 0 word     tuser[5:0]       tdata[255:0], 16 borders
2      border 1 word     tuser[5:0]       tdata[255:0], 16 borders
3      tree descriptor   tuser[8:0] T     tdata[47:0], six split indices
4      tree leaves       tuser[10:0]      tdata[255:0], 16 leaves
5-15   none              none             dropped and counted
=====  ================  ===============  ===================================

Border word address ``{set[2:0], b[2:0]}`` holds border k (code 1 + k) of
features 16b to 16b+15 of that set, feature 16b+f in bits [16f+15:16f].

A descriptor beat writes split d of tree T into ``tdata[8d+7:8d]``.

A leaf beat at address ``{T[8:0], q[1:0]}`` writes 16 leaves of tree T.
Slot j (0 to 15) in ``tdata[16j+15:16j]`` holds leaf

  L = 32 q[1] + 4 j[2:0] + 2 q[0] + j[3]

so four beats with q = 0 to 3 write all 64 leaves of a tree. This order
matches the storage of the leaf banks, so every beat writes two whole bank
words.

4.2 Order against documents
---------------------------

Every table beat is executed. One that arrives inside a document first ends
that document as malformed (section 5). A table beat is held, with
``s_axis_tready`` low, until every complete document accepted before it has
been scored, and is then executed.
Every document accepted after a table beat is scored with the tables as that
beat left them. A border set select therefore applies to the documents that
follow it, and not to any before it.

5 Malformed input
=================

A document is malformed in three cases:

- a table beat arrives after its beat 0 and before its eighth beat;
- a beat before its eighth has ``s_axis_tlast`` = 1 (a short document);
- its eighth beat has ``s_axis_tlast`` = 0 (a long document).

A malformed document is dropped and counted once in ``MALFORMED``. In the
first case the table beat is executed as in section 4.2 and the next document
beat starts a new document. In the second case the beat with
``s_axis_tlast`` is the last one dropped, and the next document beat starts a
new document. In the third case every further document beat is dropped up to
and including the next one with ``s_axis_tlast`` = 1; a table beat in that
stretch is executed and ends the stretch. Documents before and after a
malformed one are scored normally.

A table beat with codes 5 to 15 addresses nothing. Like any table beat it
ends an open document (which is malformed) or a stretch of dropped beats, and
it is then dropped without a drain and counted in ``TABLE_DROPPED``.

6 Resets
========

Each clock domain has its own reset, asserted asynchronously and released in
step with its clock.

6.1 Core reset
--------------

While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are 0. Both
fall as soon as ``rst_n`` falls, not at the next edge, so no transfer
completes on either stream in or after the cycle in which the reset is
asserted. A core reset drops every document in flight and every score not
yet taken, clears the core counters, selects border set 0 and keeps the
contents of every table.

A core reset loses no table beat whose handshake has completed. A beat on
its way to a table is written before the reset reaches the write path, and
the beats still held for the drain are kept, in order, and executed once
the core has left reset. A held border set select therefore applies after
the reset. A beat offered at the first ``clk`` edge after ``rst_n`` falls
meets ``s_axis_tready`` low and is not taken, so the source keeps it and
offers it again once ``s_axis_tready`` rises. Only a fall of ``rst_n``
within the setup and hold window of that edge can leave the source and the
block in disagreement over one beat. The held table beats are dropped instead when ``rst_n`` and ``presetn`` are
low together, and can be dropped when one of them rises less than two
``clk`` cycles before the other falls.

After ``rst_n`` rises the block stays in reset for 16 further ``clk``
cycles, reloads its copy of the configuration from the APB registers, and
only then raises ``s_axis_tready``. While ``presetn`` is high,
``s_axis_tready`` rises at most eight ``pclk`` cycles after ``rst_n`` rises,
or nine when the reload starts late (section 7.3).
If ``presetn`` is low when the stretched reset ends, the reload, and with it
``s_axis_tready``, waits until ``presetn`` has risen, and ``s_axis_tready``
then rises at most seven ``pclk`` cycles after ``presetn`` rises. The
exception is a reload started at one of the last two ``pclk`` edges before
``presetn`` fell or at one of the two after it, as when the resets come a
few ``pclk`` cycles after an earlier reset ended. Its request is kept until
the third ``pclk`` edge after it was started or after ``presetn`` fell,
whichever is earlier. If the stretched reset has ended by the first ``clk``
edge after that, the reload is served once the core reset ends, and
``s_axis_tready`` rises during the APB reset. A beat presented in the first
cycle after ``rst_n`` rises is held by the source and accepted once
``s_axis_tready`` rises. The APB port keeps working during a core reset
(section 7.3).

6.2 APB reset
-------------

While ``presetn`` is low, ``apb_pready`` is 0 and no APB transfer completes.
The APB reset returns IDLE_TIMEOUT to its reset value and leaves the core
counters alone, since they live in the core. Once ``presetn`` rises, the
reset values are sent to the core's copy of the configuration. A write of
IDLE_TIMEOUT cut off by the reset can still reach the core's copy, which
keeps that value until this reload. A reload served during the APB reset
(section 6.1) gives the core's copy the IDLE_TIMEOUT held before the reset,
which it also keeps until this reload. An access started in the first
``pclk`` cycle after ``presetn`` rises waits until the register block has
left reset and, for a core access, until the reload, and then completes
normally. Scoring carries on during an APB reset. After a core reset that
ends within it, scoring waits for this reload, except in the case given in
section 6.1.

7 Registers
===========

7.1 Register map
----------------

The registers are 32 bits wide at word addresses. Counters are 32-bit, wrap
at 2^32 and are cleared by a core reset. A read of a core register returns
the value at the time the core serves the request.

=======  ===============  ====  ==========  ==================================
Offset   Name             Type  Reset       Content
=======  ===============  ====  ==========  ==================================
0x000    ID               RO    0x47424454  block identifier
0x004    IDLE_TIMEOUT     RW    0x00000040  [15:0] idle cycles before a
                                            partial batch closes
0x008    STATUS           RO    see below   [0] core in reset, [7:4] LANES,
                                            other bits 0
0x010    DOCS_IN          RO    0           documents accepted, well formed
0x014    DOCS_OUT         RO    0           scores taken at the output
0x018    MALFORMED        RO    0           malformed documents
0x01C    TABLE_DROPPED    RO    0           table beats with codes 5 to 15
0x020    CYCLES           RO    0           core cycles since core reset
0x024    BUSY0            RO    0           cycles partition 0 was busy
0x028    BUSY1            RO    0           cycles partition 1 was busy
0x02C    BUSY2            RO    0           cycles partition 2 was busy
0x030    BUSY3            RO    0           cycles partition 3 was busy
=======  ===============  ====  ==========  ==================================

Registers 0x010 to 0x030 live in the core and are read through the clock
crossing. A partition is busy from the cycle its first vector of a batch
arrives until the last partial score of its last batch has been sent.
MALFORMED and TABLE_DROPPED count when the cluster handles the deciding
beat, which can be some cycles after its handshake while ``s_axis_tready``
is low.

7.2 Access rules
----------------

- Bits [31:16] of IDLE_TIMEOUT read 0 and ignore writes. ``apb_pstrb``
  selects the bytes written. IDLE_TIMEOUT counts idle cycles, in which
  ``s_axis_tready`` is high and ``s_axis_tvalid`` is low, and a value of 0
  closes an open batch at the first of them. The close can come one cycle
  later than this count (section 3.5).
- A write to IDLE_TIMEOUT completes only when the core has taken the new
  value. It may take several ``pclk`` cycles.
- A write to a read-only register, and any access to an unmapped address,
  completes with ``apb_pslverr`` = 1, changes nothing and reads 0.
- ``apb_pprot`` is ignored. Every access completes with at most 17 wait
  states while ``presetn`` is high.

7.3 Accesses during a core reset
--------------------------------

ID, STATUS and reads of IDLE_TIMEOUT need no core and complete normally. A
write to IDLE_TIMEOUT and a read of any core register, started while the core
is in reset, completes with ``apb_pslverr`` = 1 and changes nothing, and a
read returns 0. The same holds when a core reset is asserted at least four
``pclk`` cycles before such an access would otherwise complete, except in
the two cases below. A reset asserted closer to completion may let the
access complete normally, and the value stays consistent because every core
reset reloads the committed configuration. An access crossed by a core reset
completes either normally or with ``apb_pslverr`` = 1 and reads 0, never
with a mix of the two.

A core access reaches the clock crossing at the fourth ``pclk`` edge after
the edge that ends its setup phase, or at the eighth after ``presetn`` rises
if that is later. The reload starts at the sixth ``pclk`` edge after
``presetn`` rises or the fifth after ``rst_n`` rises, whichever is later.
When ``rst_n`` falls in the ``pclk`` cycle after a reload has started, the
next reload can start as late as the eighth ``pclk`` edge after ``rst_n``
rises. An access that arrives after the reload has started waits for it,
and it completes normally in spite of a core reset in two cases:

- The access was started before the register block left an APB reset, at
  the fourth ``pclk`` edge after ``presetn`` rises, and ``rst_n`` has risen
  by the third. This holds even when ``rst_n`` was low as the access
  started.
- ``rst_n`` falls in the ``pclk`` cycle before the reload starts, and the
  17th ``clk`` edge after it rises comes before the first ``pclk`` edge
  after the reload starts, which needs a pulse shorter than about half a
  ``pclk`` cycle. The core then takes the reload after its reset.

A core access started after ``rst_n`` rises and before STATUS[0] falls
either completes with ``apb_pslverr`` = 1 or waits for the reload and
completes normally. STATUS[0] reads 1 from the assertion of ``rst_n`` until
the core has reloaded its configuration, so it can still read 1 for up to
five ``pclk`` cycles after ``s_axis_tready`` rises.

8 Where requests meet
=====================

The outcome is defined, or the order is free, wherever two requests meet on
one address or resource.

- A table write against documents being scored: the table beat waits for the
  drain (section 4.2), so every document sees either the old or the new table
  whole, in stream order.
- A border set select against documents in flight: each document uses the
  set selected at its beat 0; documents before the select keep the old set.
- Two lanes reaching one bank: one read is granted per bank and cycle; the
  order of grants among pending requests is free and does not change any
  score, because the sum is exact.
- Two lanes reaching one word of one bank in one tree: one read serves both.
- An APB write of IDLE_TIMEOUT against the core's reload after a core reset:
  the core's copy ends equal to the committed APB value, and a batch closes
  on either the old or the new timeout.
- A table beat held for the drain against a core reset: it is executed after
  the reset (section 6.1).
- Resets: sections 6 and 7.3.

9 Partition interface
=====================

The partition ``gbdt_partition`` is hardened once and placed four times. Its
ports all lie on one edge. Every input is registered inside the partition
and every output comes straight from a register, so each crossing of the
boundary is a path from a register in one level to a register in the other.

=================  =====  =====  =============================================
Port               Dir    Width  Function
=================  =====  =====  =============================================
clk                in     1      core clock
rst_n              in     1      synchronous core reset, active low
bcast_valid        in     1      a vector or table word this cycle
bcast_kind         in     2      0 vector, 1 descriptor word, 2 leaf beat
bcast_slot         in     2      lane of a vector in its batch
bcast_close        in     1      the batch closes after this cycle
bcast_addr         in     9      descriptor: tree t; leaf: {t[6:0], q[1:0]}
bcast_data         in     256    vector or table data
result_valid       out    1      a partial score this cycle
result_lane        out    2      its lane
result_last        out    1      last partial score of its batch
result_score       out    32     partial score
result_credit      in     1      one result FIFO entry freed at the top
status_busy        out    1      partition busy, for the counters
scan_en            in     1      scan shift enable
test_mode          in     1      test mode
scan_in            in     8      scan chain inputs
scan_out           out    8      scan chain outputs
=================  =====  =====  =============================================

Vectors of one batch arrive with slots 0, 1, up to at most ``LANES``-1, in
order. ``bcast_close`` comes with the last vector of a batch or on its own in
a later cycle, and never for an empty batch. The top sends a vector to all
four partitions, and a table beat only to the partition that holds tree T
(partition ``T[8:7]``, tree ``t = T[6:0]``). The top holds at most two
batches in each partition that have not returned their last partial score,
and sends a table beat only to a partition with none.

A batch of n documents returns n partial scores, lanes 0 to n-1 in order,
with ``result_last`` on the last. The partition holds one credit per entry of
the top's result FIFO (``RESULT_DEPTH``), spends one per partial score and
regains one for each cycle with ``result_credit`` = 1.
