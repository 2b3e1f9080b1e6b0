====================================
Carthage-GBDT cluster: specification
====================================

1 Design
========

The cluster (``gbdt_cluster``) scores documents for a ranking accelerator
against a model of 512 oblivious trees of depth 6. The chip holds 16
clusters behind its LPDDR5X controllers, and the core clock is the memory
command clock, so feature streams arrive at the core rate and need no rate
matching. The ports, table formats and registers are specified in
"Carthage-GBDT cluster: port interface".

1.1 Model and score
-------------------

A document is 128 unsigned 16-bit features. The binarizer compares each
feature against two borders of the active border set and builds a 256-bit
vector v, in which bit 2j+k is 1 when feature j is greater than border k.
Both are taken as unsigned numbers, and a feature equal to its border gives
0. Each tree has six split indices s0 to s5, each a bit number of v, and bit
d of the leaf index is v[s_d]. The leaf index L therefore runs from 0 to 63,
with split 0 as its least significant bit. The score is the two's-complement
sum of the selected 16-bit leaves of all 512 trees.

The sum is exact. A signed 16-bit leaf lies in [-2^15, 2^15-1], so the sum
of 512 leaves lies in [-2^24, 2^24-512] and needs 25 bits. A partition's
partial sum over 128 trees needs 23 bits. All partial sums, the merge and
the output carry 32 bits, with no rounding or saturation, so the four
partial scores add without a carry check and the score fills the low half
of the 64-bit output word.

1.2 Levels
----------

The cluster has two levels. The partition is hardened once and placed four
times, and its names are used unchanged in all files, configurations and
limits. The level sizes are as follows.

=========  ==============  ============================  ========  =======  ======
Level      Module          Instances                     Estimate  Planned  Macros
=========  ==============  ============================  ========  =======  ======
partition  gbdt_partition  u_partition0 to u_partition3  24,000    22,842   5
top        gbdt_cluster    one                           12,000    19,286   3
=========  ==============  ============================  ========  =======  ======

The estimates are the requirements' cell counts as placed, and the limits
of each level allow twice the estimate. The planned sizes are the placed
counts of the rebuild at commit aadf564, before the clock tree and hold
repair. The top places about 19,300 cells against its estimate of 12,000,
because of its 5,945 registers. The broadcast's four copies, the
binarizer's stages, the score merge FIFOs and the stream skid buffers each
need a scan flop and the enables and multiplexers around it. The partition places about
5% under its estimate. Over all levels the planned sizes give 110,654
cells in the project's own count, 2.5% over the requirements' 108,000.

1.3 Throughput
--------------

``LANES`` is 3. Each partition scores a batch of up to three documents
against its 128 trees in at most 160 cycles sustained for uniform random,
skewed, identical and all-zero documents. The descriptor fetch issues one
tree a cycle, which sets a floor of 128 cycles per batch. A batch needs
128 x ``LANES`` = 384 leaf reads, or 96 cycles over four banks when no two
reads of a cycle meet on one bank, so the reads have room for conflicts
below the fetch floor. The cluster then delivers a document at least every
160/3 = 53.3 cycles. A document arrives in 8 beats, so the input runs about
six times faster than scoring and is held back by ``s_axis_tready``.

The bound depends on the reads spreading over the banks. A model and
documents for which every read of a batch falls on one bank need two reads
of that bank per tree (one for each value of L[5]), and such a batch takes
up to 2 x 128 = 256 cycles. The hardware has no guard against this case,
since the bank map of section 3.2 spreads ordinary data over the banks, and
the port interface states both figures in its section 3.5. The throughput
figures are as follows.

======================================  ============  ====================
Figure                                  Cycles        Source
======================================  ============  ====================
fetch floor per batch                   128           one tree a cycle
read floor per batch                    96            384 reads, 4 banks
bound per batch, stated workloads       160           requirement
worst case per batch, one bank          256           2 reads per tree
document interval at the bound          53.3          160 / ``LANES``
measured per batch, uniform documents   129           test=workload
measured per batch, one bank            239           test=zeros
======================================  ============  ====================

The measured figures come from the top-level testbench on the RTL at
``LANES`` = 3. The uniform figure is ``batch_cycles`` of the workload run,
and the one-bank figure is the cycles per batch of the one-bank phase of
the zeros run, with the testbench of commit 7df6e51.

2 Top level
===========

2.1 Units
---------

The top contains the following units, in data-flow order.

==============  ============================================================
Unit            Function
==============  ============================================================
stream_in       two-entry input buffer, beat counter, decode of document
                and table beats, malformed detection
binarizer       16 features a beat against border 0 and border 1, read from
                the two border tables in parallel, 32 result bits
doc_assembler   8 beats of binarized bits into one 256-bit vector, ID into
                the ID FIFO
broadcast       one vector or table word a cycle to all four partitions,
                batch close, drain before table beats
id_fifo         document-ID FIFO on the 64x64 register file, both ports on
                ``clk``
score_merge     one result FIFO per partition, sum of four partial scores
                per document in input order
stream_out      output register, ``{ID, score}``
apb_regs        APB4 slave with configuration, status and counters, in the
                ``pclk`` domain
cdc             request and acknowledge handshakes between ``pclk`` and
                ``clk`` for configuration and counter reads
==============  ============================================================

2.2 Input stream
----------------

A document beat (``s_axis_tdest`` = 0) goes through the binarizer, and after
its eighth beat the assembled vector is handed to the broadcast. A table
beat (``s_axis_tdest`` = 1) carries a table code and address in
``s_axis_tuser``. The border set select is a table beat as well, so each
change of the model is ordered with the documents. There is no other load
path.

Every table beat is executed. One that arrives inside a document first ends
that document as malformed (port interface, section 5). A table beat with a
code 0 to 4 waits in stream_in's two-entry input buffer, an input register
and a skid register behind it, until every complete document accepted before
it has been scored, and is then executed. ``s_axis_tready`` is registered,
so the skid register takes the beat that arrives in the cycle in which the
input register stalls, and ``s_axis_tready`` then stays low until the table
beat leaves. The top decides the drain from its count of batches sent minus
result sets received, not from a status level that crosses the boundary
late.

A batch closes when it holds ``LANES`` documents, when a table beat with a
code 0 to 4 arrives, or after ``IDLE_TIMEOUT`` idle cycles, so a partial
batch is always scored. A table beat with a code 5 to 15 is dropped without
a drain and leaves an open batch open. An idle cycle is one in which
``s_axis_tready`` is high and no beat is offered. Cycles in which the
cluster holds ``s_axis_tready`` low do not count, so a batch that opens
while the input is stalled waits for the next document instead of closing
before its beats can arrive. The idle cycles count from the later of the
last document beat and the opening of the batch, and a timeout of 0 closes
the batch at the first idle cycle. stream_in registers the idle condition
for the broadcast, so the close can come one cycle later than this count.

Malformed input is handled as in "Carthage-GBDT cluster: port interface",
section 5. A table beat inside a document ends it as malformed, and the
table beat is executed. An early ``s_axis_tlast`` ends the document at that
beat, and the next document beat starts a new document. A long document
(no ``s_axis_tlast`` on its eighth beat) is dropped together with the
further document beats up to and including the next one with
``s_axis_tlast``, or until a table beat, which is executed. Table beats are
always executed and their ``s_axis_tlast`` is ignored. The ID of a document
is written into the ID FIFO only when the document completes well formed,
so a malformed document holds no entry.

2.3 Score merge and result credits
----------------------------------

Each partition returns ``LANES`` partial scores per batch into its result
FIFO in score_merge. When all four FIFO heads hold a score,
score_merge pops them together with the ID FIFO head, adds the four partial
scores and loads the sum into stream_out.

The result interface is credit-based, because a ready level would arrive
too late. A round trip across the boundary takes four cycles, two register
stages each way (the partition's port register and the top's register next
to the pins), so at least four credits are needed to sustain one partial
score per cycle. A complete batch must also be able to wait in the FIFO for
a slower partition while the scores of the next batch are still sent at
full rate, which takes 2 x ``LANES`` = 6 entries. ``RESULT_DEPTH`` is 8,
the smallest power of two that covers both, because the FIFO pointers wrap
by overflow. The partition holds one credit per FIFO entry, spends one per
partial score and regains one per cycle with ``result_credit`` asserted. No
partial score is lost when the output is held back, because the partition
stops at zero credits.

2.4 ID FIFO depth
-----------------

The ID FIFO has 64 entries, the depth of its macro. The number of IDs it
can hold at one time is bounded by looking at any one partition. A document
between the broadcast and the merge is either in one of that partition's
two open batches (2 x ``LANES`` = 6 documents) or in its result FIFO
(``RESULT_DEPTH``, 8 documents). Two assembled vectors can wait ahead of
the broadcast, one in the assembly slots of doc_assembler and one in its
output register. The merge adder and stream_out hold at most two documents
between them, the output credit of score_merge. The FIFO therefore holds at
most 18 IDs, under a third of its depth.

2.5 Registers
-------------

apb_regs decodes the word address ``apb_paddr[11:2]``. An address with
``apb_paddr[1:0]`` other than 0 is treated as unmapped, so the access
completes with ``apb_pslverr``, changes nothing and reads 0. ID, STATUS and
reads of IDLE_TIMEOUT are served in apb_regs after one wait state. A write
of IDLE_TIMEOUT and a read of a counter wait for the cdc handshake with the
core, and take 8 wait states when undisturbed.

3 Partition
===========

3.1 Units
---------

The partition contains the following units, in data-flow order.

==================  ========================================================
Unit                Function
==================  ========================================================
batch_buffer        two banks of ``LANES`` x 256-bit vectors, one being
                    filled and one being scored
descriptor_fetch    tree counter and descriptor table read, six 8-bit split
                    indices of one tree a cycle
doc_lane            one per lane, six 256-to-1 bit selectors forming the
                    lane's 6-bit leaf index
request_queue       four trees of leaf requests between the selectors and
                    the window
gather_scheduler    window of 10 rows of one tree each, one read per bank
                    a cycle, pick and clear in the same cycle
leaf_bank           four, each the wrapper of one 256x128 leaf SRAM
bank_crossbar       read data registers, leaf field select for each lane
                    served by a read, steering to the lanes
lane_accumulator    one per lane, 32-bit sum of up to four leaves a cycle,
                    two result sets for overlapping batches
result_port         partial scores of a batch to the top, credit counter
==================  ========================================================

All lanes apply the same tree in the same cycle, so one descriptor read
serves the whole batch. Each lane emits one leaf request per tree.

3.2 Leaf storage and bank map
-----------------------------

A tree's 64 leaves fill eight 128-bit words of eight leaves each, two words
in each of the four banks. The 128 trees of a partition thus fill the
256 words of each bank. For partition tree t (0 to 127) and leaf index L, the
leaf is held as follows:

- bank ``L[1:0] XOR t[1:0]``;
- word ``{t[6:0], L[5]}``;
- 16-bit field ``L[4:2]``.

The table loader uses the same map, and the leaf beat format of the port
interface (section 4.1) writes two whole bank words per beat.

The XOR is needed for data in which most selected bits are 0, such as
sparse or padded features. With bank ``L[1:0]`` alone and no shared reads,
a batch of all-zero vectors gives L = 0 in all trees and puts all 384 reads
on bank 0, which takes 384 cycles. With the XOR, tree t reads bank t[1:0]
for L[1:0] = 0, so consecutive trees rotate over the four banks and the
same batch takes 128 cycles. Each tree still puts 16 leaves in each bank.
With shared reads but without the XOR, the reference model gives 150.6 and
154.4 cycles per batch for skewed documents at ``LANES`` = 3, and 172.3 and
163.8 at ``LANES`` = 4, against 128 with the XOR.

3.3 Gather scheduler and fetch credits
--------------------------------------

The window holds ``WINDOW_ROWS`` = 32 / ``LANES`` rows, rounded down, each
with the ``LANES`` leaf requests of one tree. At ``LANES`` = 3 that is 10
rows and 30 entries. In each cycle the scheduler grants, for each bank, the
oldest row with a pending request on that bank, and a row with requests on
both words of one bank is served low word first. The read serves every
lane of that row that wants the same word, and the crossbar gives each lane
its own field, so identical documents in one batch cost one read per
tree. The pick and the clear of the granted entries complete in one
cycle, so the next cycle sees the updated window. This is the one
single-cycle loop that the architecture fixes. The request queue head
enters a free row each cycle with its age recorded. Grants need not follow
tree order, because the sum does not depend on the order.

A tree passes five register stages after fetch issues it (macro access,
macro read, two selector stages and the leaf index) before it enters the
request queue. Fetch runs ahead on credits counted in trees, one for each
window row and one for each queue entry, 10 + 4 = 14 trees at ``LANES`` = 3.
Fetch issues a tree only while it holds a credit. A row is freed once all
its entries are served, and its credit returns in the next cycle. The
window, the queue and the fetch pipeline together therefore never hold more
trees than they have room for. The RTL assertion
``window_never_overflows`` in request_queue checks in each simulation that
no tree is pushed into a full queue.

The sizes follow from the fetch latency. At one tree a cycle, five trees
are in the fetch pipeline. Without the queue's four credits they would be
taken from the window's rows, and the scheduler would see fewer pending
requests. The 30 entries give it on average 7.5 pending requests per bank
from which to keep all four banks busy when reads conflict. The reference
model (``python3 model/cycle_model.py``) runs this row organization with a
fetch latency of 6. On uniform, skewed, identical and all-zero workloads it
gives 128.0 cycles per batch at ``LANES`` = 3 and at most 130.3 at
``LANES`` = 4. The least window that keeps those workloads within 160
cycles is 4 rows at ``LANES`` = 3, so 10 rows leave a wide margin.

3.4 Batches and result sets
---------------------------

The batch buffer holds two batches and each accumulator two result sets.
The top therefore holds at most two batches in each partition that have not
returned their last partial score, and the third waits at the top. Two are
enough because a batch is filled in ``LANES`` x 8 = 24 cycles at full input
rate, well inside the 128 to 160 cycles it takes to score one. The second
result set lets the next batch start its trees while the last requests of
the previous batch are still in the window. A table beat is sent to a
partition only when it holds no batch, so a table write does not meet a
leaf or descriptor read.

3.5 Partition ports and budgets
-------------------------------

The partition's ports are listed in "Carthage-GBDT cluster: port
interface", section 9. Each input is registered inside the partition and
each output comes straight from a register. The top has one register next
to the pins for each signal. Each crossing of the boundary is therefore one
register-to-register path, and no combinational path passes through the
partition.

Each crossing gets the clock period less the setup uncertainty. This time
is shared between the top's segment (clock to output of its register and
the wire through the spine to the pin) and the partition's segment (pin to
its register, including setup). The top is given 32% of the period, made up
of about 70 ps from clock to output, 80 ps of wire and buffer to the pin
and 150 ps for the mismatch between the two clock trees. The shares are as
follows.

==========================  ========  ============
Segment                     Base      ECO revision
==========================  ========  ============
crossing                    912 ps    884 ps
top, 32% of the period      300 ps    291 ps
partition                   612 ps    593 ps
==========================  ========  ============

The partition's constraints state the top's segment as input and output
delays measured from the mean clock arrival at the port registers, with a
minimum of 0 ps. The top is timed against the partition's Liberty view,
which carries the partition's segment. The flat timing check across the
hierarchy is to confirm on the routed databases that the two segments add
up to no more than the crossing.

3.6 Lanes
---------

``LANES`` could be 3 or 4, because four banks bound the reads. At
``LANES`` = 5 the reads alone would take 160 cycles per batch. Each rule
that counts documents, lanes or credits is written in terms of ``LANES``.
The partition was synthesized and placed at both values, and the size
nearest the estimate of 24,000 cells was chosen. The trial gave 22,699
placed cells at ``LANES`` = 3 and 27,475 at ``LANES`` = 4 (partition
synthesis record), so ``LANES`` is 3 and the cluster delivers a document at
least every 53.3 cycles instead of 40.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The design has two clocks, asynchronous to each other. The ``pclk`` domain
holds apb_regs and its side of the cdc, and ``clk`` drives the rest. Their
periods by mode are as follows.

=====  ====================  ====================  ==========  =================
Clock  Functional            ECO revision          Scan shift  Domain
=====  ====================  ====================  ==========  =================
clk    0.937 ns (1.067 GHz)  0.909 ns (1.100 GHz)  10 ns       core
pclk   10 ns (100 MHz)       10 ns                 10 ns       apb_regs, cdc
=====  ====================  ====================  ==========  =================

Clock gates are ASAP7 integrated clock gates behind the clock_gate wrapper,
with the test enable tied to ``test_mode``. No clock is divided or
generated inside the cluster.

4.2 Core reset
--------------

``rst_n`` is asserted asynchronously and passes a two-stage synchronizer
(reset_sync) that asserts at once and releases on a ``clk`` edge. Its output
then passes a chain of five ordinary flops, so that a synchronous reset in
the core starts and ends on a clock edge. A late asynchronous assertion fed
straight into synchronous-reset logic could otherwise half-reset a
table-write path in one cycle and corrupt an SRAM word. The first two flops
are needed because the first can go metastable on such an assertion. The
input stops taking beats after the first flop and stays stopped until the
whole chain is clear, so that a short pulse cannot reopen it before the core
reset has begun. The last three flops (``DRAIN_CYCLES``) give a table beat
that stream_in issued before the input stopped the time to reach its table
before the write path is reset. The stretcher then holds the core reset low
from the sixth ``clk`` edge after ``rst_n`` falls to the 16th edge after it
rises, at least 10 cycles. The partitions take a registered copy on their
``rst_n`` port, and the top's registers that face the partition ports are
reset from the same delayed copy, so no value from before a reset crosses
the boundary after it. All registers but those of the synchronizers have a
synchronous reset or none, because no ASAP7 scan flop has an asynchronous
reset.

``s_axis_tready`` and ``m_axis_tvalid`` are gated by the asynchronously
asserted synchronizer output, not by the delayed reset, so they fall in the
cycle in which ``rst_n`` is asserted. That gate can change within a cycle.
This is the accepted cost of an asynchronous reset at a port. The
constraints bound the path from ``rst_n`` to these outputs to one ``clk``
period without a hold check, with the reason written beside the bound. The
input register takes beats on its registered ready and the AND of the delay
chain, which still reads 1 at the first ``clk`` edge after ``rst_n`` falls.
A beat taken at that edge met ``s_axis_tready`` low, so stream_in drops it,
as the newest entry of the input register and skid register, in the next
cycle, and stream_out does not count a score taken at that edge, since
``m_axis_tvalid`` was low.

A core reset alone has the following effect:

- the documents in flight and the scores not yet taken are dropped;
- the table beats held in stream_in's input register and skid register are
  kept, in order, and executed once the core has left reset, while the
  document beats held there are dropped;
- the core counters are cleared and border set 0 is selected;
- the contents of all SRAMs are kept;
- once the stretched reset ends, the cdc reloads the core copies of the
  configuration from apb_regs, and only then does ``s_axis_tready`` rise.

Software must therefore select the border set again before scoring, after
any select that was held. The input register and skid register hold any
value after power-up, so their held table beats are cleared only when both
resets are asserted together. A second synchronizer of ``presetn`` on
``clk``, with two ordinary flops behind it, gives this condition. The
clear is registered and reaches the input registers at the fourth ``clk``
edge after both synchronizer outputs have fallen, so at power-up both
resets must be low together for at least four ``clk`` cycles. A core reset
that overlaps an APB reset, or comes within two ``clk`` cycles of one,
therefore drops the held table beats.

During a core reset the APB port keeps answering. An access that needs the
core completes with ``apb_pslverr`` and changes nothing, and a configuration
write is committed in apb_regs only when the core acknowledges its copy.

The cdc has a reset synchronizer of its own for ``rst_n`` in the ``pclk``
domain. Its output gates ``STATUS[0]`` directly, so the bit reads 1 from the
moment ``rst_n`` falls. Every other decision on ``pclk`` takes the core
reset from two ordinary flops behind it, as on ``clk``, because separate
cones that each see a level falling at any moment could take one decision on
both sides of an edge. The cdc takes an access's decision two ``pclk`` edges
before the access completes, so a core reset fails an access when it is
asserted at least four ``pclk`` cycles before the access would otherwise
complete. An access that reaches the cdc, three ``pclk`` edges after
apb_regs raises its request, while a reload runs waits until the core's
acknowledge of the reload has fallen, and is then decided on the delayed
core reset and the ``pclk`` copy of the configuration-valid flag. A core
reset that cuts the reload clears that copy and so fails the access, which
gives the four-cycle rule two exceptions (port interface, section 7.3).

- apb_regs raises a request held by an APB reset at the fifth ``pclk`` edge
  after ``presetn`` rises, so the access reaches the cdc at the eighth. The
  cdc starts the reload at the sixth edge or at the first later edge at
  which its delayed core reset reads high, which is the seventh at the
  latest if ``rst_n`` has risen by the third edge. A core reset that has
  ended by then only delays the reload, even one asserted while the access
  was held.
- A core reset whose ``rst_n`` falls in the ``pclk`` cycle before a reload
  starts reaches the delayed copy at the second edge after the start, where
  the cdc drops the reload. The core, whose stretched reset had begun
  before the request arrived, still holds its copy of the request and
  answers it at the 17th ``clk`` edge after ``rst_n`` rises. If that edge
  comes before the first ``pclk`` edge after the start, the cdc waits for
  this acknowledge to fall, by which time its configuration-valid copy is
  set again. The access is served, and a write is used by the core. After
  an APB reset the reload is run once more after the access.

The core side answers each request once and holds its acknowledge until
it sees the request fall. Its copy of the request is cleared only while
both resets are asserted together, as at power-up, and a core reset alone
clears neither that copy nor the acknowledge.
A request that the core answered just before a short core reset is
therefore not answered again after it, while the ``pclk`` side may still
be taking the first answer. A request raised during a core reset is
answered once the reset ends.

The ``pclk`` copy of the core's configuration-valid flag passes two
``pclk`` flops and is cleared by the delayed core reset, not by the APB
reset, which leaves the core configured. ``STATUS[0]`` falls when this copy
is set after the reload, normally within two ``pclk`` cycles after
``s_axis_tready`` rises. A reload that the cdc starts after a new ``rst_n``
assertion, before its delayed copy has fallen, is served by the core once
that reset ends, so ``s_axis_tready`` can then rise while the ``pclk`` side
still holds the reset. ``STATUS[0]`` therefore falls at most five ``pclk``
cycles after ``s_axis_tready`` rises. ``CYCLES`` counts every ``clk`` cycle
from the release of the stretched reset.

4.3 APB reset
-------------

``presetn`` passes a two-stage synchronizer in the ``pclk`` domain, and
``apb_pready`` is gated by its asynchronously asserted output, so no
APB transfer completes while ``presetn`` is asserted. Every register of
apb_regs and of the cdc's ``pclk`` side takes the reset from two ordinary
flops behind the synchronizer, as on ``clk``, so they run on for two
``pclk`` edges after the assertion. The master of an interrupted transfer
can change its outputs in that time, and apb_regs can then raise a request
from a torn access. The cdc therefore takes a request two ``pclk`` cycles
after apb_regs raises it, so that the reset clears such a request before
the core sees it.

An APB reset alone returns apb_regs to its reset values, and once
``presetn`` is released the reset values are sent to the core copies.
Scoring continues throughout. After a core reset that ends within the APB
reset, the reload waits for ``presetn`` to rise, unless the cdc raised its
request at one of the last two ``pclk`` edges before ``presetn`` fell or at
one of the two after. The cdc can start a reload after the fall because its
side runs on for two edges and can still see the end of an earlier core
reset in its delayed copy. It keeps the request until the third ``pclk``
edge after raising it or after ``presetn`` fell, whichever is earlier. The
core clears its copy of the request and its acknowledge while both resets
are asserted, as at power-up, and serves the request if its stretched reset
has ended by the first ``clk`` edge after that, so ``s_axis_tready`` then
rises during the APB reset. The core then uses the ``IDLE_TIMEOUT`` that
apb_regs held before the APB reset until the reload after ``presetn``
rises. A crossing request in flight when ``presetn`` is asserted is
abandoned and changes no counter. A write of ``IDLE_TIMEOUT`` whose
handshake with the core had begun can still reach the core copy, which
keeps that value until the reload after ``presetn`` rises. An access that
starts in the first ``pclk`` cycle after ``presetn`` rises waits until the
delay flops release the registers and, for a core access, until that
reload, and then completes normally with 16 wait states.

4.4 Modes
---------

The design has two modes. In the functional mode (func) ``scan_en`` and
``test_mode`` are 0. In the scan shift mode (shift) both are 1, both clocks
run at 10 ns, the reset synchronizers are bypassed by their reset input and
the clock gates are forced open. The synchronizer flops are not on the scan
chains.

4.5 Scan constraints
--------------------

In func mode ``scan_en`` and ``test_mode`` are held at 0, so every scan flop
loads its D input and a value on a scan input is never captured. The
timer still checks setup at the SI pins, so the paths from the ``scan_in``
ports to the head of each chain are timed at the core clock. Across the
hierarchy they are the only paths that miss the ECO revision's 0.909 ns,
and at the base clock they missed by up to 6.8 ps at SS. These paths are
given two ``clk`` cycles for setup in func mode, and their hold check stays
at the same edge. The exception starts at the ``scan_in`` ports alone and
is written only in the func-mode constraints of both levels.

The exception rests on a formal proof made by the project's scan isolation
check. It runs on the routed netlist of the partition and on the top's
netlist together with its four partitions, with every cell modelled by its
Liberty function. A SAT miter with ``scan_en`` and ``test_mode`` at 0 shows
that no scan input value changes the next state or the clock of any
flip-flop, the asynchronous set or clear of a reset synchronizer, an input
of a clock gate or a macro, or an output. The same miter with both inputs
at 1 must find the scan inputs reaching the chain heads, or the check
fails. A result that the solver cannot decide also fails.

In shift mode ``test_mode`` is held at 1 and ``scan_en`` is not held, so
that the net from ``scan_en`` to the SE pin of every scan flop is timed
against the 10 ns shift clock with the 3.2 ns input budget of that mode.
The SE pins are the only new endpoints, because the D and SI pins are
checked in both modes. The partition's Liberty view is written in func
mode and has no arc on ``scan_en``, so each level's sign-off times the SE
pins of its own flops and the flat timing check times the whole net. The
measured slack on the routed databases of commit 160be22 is given in the
following table.

=======================================  =========  ========  ========
Figure (shift mode)                      Partition  Top       Flat
=======================================  =========  ========  ========
SE pins                                  4,814      5,936     25,192
worst setup at an SE pin, SS             6.214 ns   3.827 ns  3.996 ns
worst hold at an SE pin, FF              57.8 ps    149.5 ps  150.5 ps
=======================================  =========  ========  ========

5 Memories
==========

The design contains 23 SRAM macros from the ASAP7 platform, each behind a
wrapper module. They are listed in the following table.

================  =================  ============  ===============  =====
Use               Macro              Size (um)     Per level        Count
================  =================  ============  ===============  =====
leaf bank         fakeram_256x128    16.72 x 84.0  4 per partition  16
descriptor table  fakeram7_128x64    16.72 x 21.6  1 per partition  4
border table      fakeram7_64x256    33.25 x 46.8  2 at the top     2
document-ID FIFO  fakeregfile_64x64  8.36 x 28.0   1 at the top     1
================  =================  ============  ===============  =====

Border table k holds border k of the 16 features of beat b in word
``{set[2:0], b[2:0]}``, so the 64 words hold eight sets. The set is latched
for each document at its first beat, and software can stage a new set while
the old one is in use. The descriptor table holds one tree per word in 48
of its 64 bits. The ID FIFO uses the two-clock register file with both ports
on ``clk``, and does not read the entry written in the same cycle.

Macro read data arrives 218 ps after the clock (240 ps with the 10% derate
that applies to a typical-only view) and the macros need 50 ps of setup and
50 ps of hold at all corners. Each macro output is registered before any
logic and each input is driven from a register. At 0.937 ns a read leaves
937 - 240 - 25 = 672 ps for the wire to the output register. The hold time
at the macro inputs would cost two to five hold buffers per input. Each
macro's clock pin is therefore driven by a buffer of its own, tapped off the
register tree about 60 ps (``MACRO_CLOCK_LEAD``) ahead of the mean arrival
at the registers, so that the clock pays for most of the hold time. In the
partition's clock tree run the SRAM clocks lie 60 to 100 ps ahead at SS.
SRAM contents are not reset and are undefined after power-up until
software loads them.

6 Floorplan
===========

6.1 Partition
-------------

The partition is a 1.6:1 rectangle with its long side perpendicular to the
spine and all pins on its spine edge. The 84 um leaf banks only fit upright
along the long side. In the partition's frame the spine edge is the
south edge, and the pins are grouped at its east end.

Utilization is standard-cell area, taps included and fill excluded, over
the core area less the macros and their 1 um halos. The command's
``utilisation_pct`` counts macros and is not this figure, so the project's
floorplan check computes it. The target is 48% at RTL freeze, because the
logic is wire-bound. The outline was derived from the cell area of the
trial placement at ``LANES`` = 3 and measures as follows on the partition's
own placement (top floorplan record, section 5).

=====================================  =================
Item                                   Value
=====================================  =================
outline                                96.88 x 155.25 um
aspect ratio                           1.60:1
cells and taps                         3,604 um2
core free of macros and halos          7,541 um2
utilization                            47.8%
=====================================  =================

The first estimate of about 95 x 153 um, made for 24,000 cells, read 61.5%
once the four-lane partition was placed in it.

Macros are placed in R0 and MY only, because their M4 pins must keep M4
horizontal. The four leaf banks stand in a row along the north edge, in
mirrored pairs (MY and R0) around two pin channels, because their pins all
lie on one 84 um side. The row is 4 x 16.72 = 66.9 um wide, which leaves
30 um of the 96.88 um edge for the two channels. The read data is
registered at the foot of the row. The 18 bit selectors (six per lane) and
the batch buffer lie along the south edge next to the ``bcast`` pins, with the
descriptor table beside them against the west edge. The window and the
accumulators lie between the selectors and the banks. The selectors fan a
256-bit vector per lane into 18 wide multiplexers, and the 128-bit read
ports meet the lanes through the crossbar at the foot of the row. Both are
the expected congestion points.

The partition has 329 signal pins, all on M5, one on every third M5 track
(0.144 um). They take 47.4 um, half of the spine edge, from its east end.
M5 alone keeps every pin on the top's tracks in the copies mirrored about
the y axis, since the pin pitch is a whole number of M5 tracks and the die
width keeps the M5 grid. Pins on M3 beside them would land half an M3
pitch off the top's tracks in those copies.

6.2 Top
-------

The die is a rectangle with u_partition0 and u_partition1 on the north
row, u_partition2 and u_partition3 on the south row, and the spine between
them. The instances are oriented so that all four pin groups meet at the
middle of the spine.

============  ========  ===========  =============
Instance      Position  Orientation  Pins face
============  ========  ===========  =============
u_partition0  NW        R0           south, east end
u_partition1  NE        MY           south, west end
u_partition2  SW        MX           north, east end
u_partition3  SE        R180         north, west end
============  ========  ===========  =============

Partitions sit flush with the die edges. The die follows from the
partition's outline, which the floorplan reads from the partition's view,
as the following table shows.

==============  ==========================================  ==========
Dimension       Rule                                        Value (um)
==============  ==========================================  ==========
channel         widest up to 10 um for which the die width  9.93
                is a whole number of sites and an odd
                multiple of half the M5 pitch
die width       2 x 96.88 + channel                         203.69
spine           two border tables stacked upright,          99.63
                2 x 46.8 um, and three 2 um halos, rounded
                up to whole rows
die height      2 x 155.25 + spine                          410.13
==============  ==========================================  ==========

The width rule keeps the pins of the copies mirrored about the y axis on
the M5 tracks. The tables cannot stand side by side, because together they
need 66.5 um and the monitor keep-out starts 55.4 um from the west edge.

The border tables face east with their pins, and stream_in and the
binarizer lie between them and the keep-out. The broadcast, the cdc and
apb_regs sit at the middle of the spine by the partitions' pin groups and
the south channel. id_fifo, score_merge and stream_out lie toward the east
end. The feature stream enters on the west edge and scores leave on the
east edge. APB and scan enter on the south edge at the mouth of the south
channel, on M5 and M7, because the pin placer leaves no slot beside a
partition that touches the edge.

6.3 Monitor keep-out
--------------------

A 25 x 25 um keep-out is reserved for the cluster's process and thermal
monitor, which the power manager reads. The monitor is not yet part of the
cluster's netlist. The keep-out's centre lies a third of the die width from
the west edge and on the spine's centre line, at (67.90, 205.07) um, so it
spans x = 55.40 to 80.40 um and y = 192.57 to 217.57 um. It is a placement
blockage of that size and a routing blockage on M1 to M7 up to 17 nm larger
(x = 55.379 to 80.396 um, y = 192.563 to 217.573 um). The router counts the
blockage as wide metal, which M4 to M7 keep 72 nm from, so each of its edges
lies where the last usable M4 to M7 track outside it also takes the landing
pads of the vias between those layers. With the edges of the placement
blockage, a VIA45 on the last M5 track outside the west edge left two M4
spacing markers. The binarized bits, the IDs and the table write path pass
it in the 37.3 um bands above and below it.

The monitor's pin list is not known yet. The floorplan keeps the M8 and M9
grid continuous over the keep-out, so that the monitor can take its supply
from it, and reserves a routing corridor from the keep-out to the south
edge, 3 um wide on M7. No signal or supply port is added for the monitor
until its pin list is given. This connection is open.

6.4 Layers and power grid
-------------------------

Partitions route M1 to M6, with power straps on M5 and M6 and supply pins on
M6. The partition's M5 straps run at a 4.32 um pitch and its M6 straps at
5.4 um. The M5 offset clears every macro edge and halo edge, and of the
offsets that do, it gives the shortest rail from a row end to its first
strap (1.59 um). The top routes signals up to M7, including over the
partitions, and carries power on M8 and M9, joined to the partitions' M6
pins through M7 via stacks. The top's M7 straps run at a 10 um pitch and its
M8 and M9 straps at 10 um per rail, with M7 offset so that no strap is cut
by the monitor corridor. The ID FIFO register file has its own M5 straps at
2.16 um, since the spine's 5.4 um straps cross its 8.4 um width only once
per rail, and its own M7 straps of both rails at 2.5 um, since the spine's
M7 pair straddles its west edge and left its VDD current running up to
8 um along M6. The top's IR analysis feeds the grid at points on the M9 straps
under each 16 um bump pad, on a bump grid of 40 um pitch per rail. The VDD
grid is centred on the 203.69 x 410.13 um die and the VSS grid is offset by
half a pitch in both directions, which gives 66 VDD and 50 VSS bumps. A
single feed point per bump would overstate the drop.

7 Budgets
=========

7.1 Timing
----------

Timing is signed off at ASAP7 SS (0.63 V, 100 C) with 5% OCV on cells and
nets, and hold also at FF. The budgets are as follows.

=====================================  ==============  ==============
Budget                                 Base            ECO revision
=====================================  ==============  ==============
clk period                             0.937 ns        0.909 ns
setup uncertainty                      25 ps           25 ps
hold uncertainty                       8 ps            8 ps
stream inputs, input delay             450 ps          450 ps
stream outputs, output delay           400 ps          400 ps
APB inputs and outputs, against pclk   4.0 ns          4.0 ns
=====================================  ==============  ==============

The stream delays apply to all ports of ``s_axis_*`` and ``m_axis_*``. An
input path then has 937 - 450 - 25 = 462 ps to its first register in the
base and 434 ps in the ECO revision. An output path has 512 ps and 484 ps.
Each stream port is registered next to its pin, with only the reset gate
after the register on ``s_axis_tready`` and ``m_axis_tvalid``.

The base is closed with a setup margin equal to the period difference,
937 - 909 = 28 ps, on the paths that the flow repairs. Its repair target is
therefore 0.909 ns while it is signed off at 0.937 ns, so that the ECO
revision fits in its change budget. The flow applies the margin in its
setup repair after placement and after the clock tree
(``PLACE_SETUP_MARGIN`` and ``SETUP_SLACK_MARGIN``, 28 ps). Any path that
misses 0.909 ns in the base is listed in the base run records, from the
flat timing of the whole cluster at SS. In the rebuild at the freeze there
were two, both scan inputs of the partition reached from the ``scan_in``
ports, which section 4.5 now excepts in functional mode. In the rebuild at
commit a9173d2 flat setup was +35.2 ps at SS, with no endpoint within 28 ps
of a miss. In the clean rebuild at a483d29 it is +16.8 ps, and one
endpoint, the stream input register ``u_stream_in.skid_user[31]`` from
``s_axis_tuser[31]``, misses 0.909 ns; sign-off's own timing gives it
+2.6 ps at 0.937 ns. The ECO round mends the path.

7.2 Power and IR drop
---------------------

Power is taken at the slow corner from the activity of the testbench's
sustained workload. The SRAMs are counted with the following estimates.

==================  =======  =============  =========  ========
Macro               mW each  Per partition  At top     Cluster
==================  =======  =============  =========  ========
fakeram_256x128     3.0      12.0                      48.0
fakeram7_128x64     1.0      1.0                       4.0
fakeram7_64x256     2.5                     5.0        5.0
fakeregfile_64x64   1.0                     1.0        1.0
total                        13.0           6.0        58.0
==================  =======  =============  =========  ========

Static IR drop is at most 3% per rail. The drops of the two levels add,
because the partition's grid is fed through the top's, so the limit is shared
out as 0.6% in the partition and 2.4% at the top. At 0.63 V these are 3.8 mV
and 15.1 mV. The top takes the larger share because it carries the current
of all four partitions from the bumps. Static IR is judged with the cell
power computed at 1.100 GHz, whose dynamic part is 3% above the base
figure, so that the frozen grid also serves the ECO revision. The ECO
configurations run the workload at 909 ps, and the drop was taken with
them (``--only power,ir``) on the routed databases of commit 160be22, whose
grids are those of the present build, with the partition's power from its
own ECO run. It gives the following figures.

=========  ==========  ===========  ===========  =========
Level      Power       Drop, VDD    Drop, VSS    Limit
=========  ==========  ===========  ===========  =========
partition  38.88 mW    0.45%        0.44%        0.6%
top        177.42 mW   1.30%        1.90%        2.4%
=========  ==========  ===========  ===========  =========

The top's power includes the four partitions and the SRAM estimates, so
both figures are estimates. The top's drop peaks at the ID FIFO register
file on VSS, and the partition's at the descriptor table.

7.3 Threshold voltage and change budgets
----------------------------------------

SLVT cells may be at most 28% of the cells of each level in both revisions.
The base is kept at or under 25%, so that an ECO that turns all of its 3%
of changed instances into SLVT still stays within 28%. LVT is unrestricted.
On the placed databases the project's count (``make own-counts``) gives
6.79% SLVT in the partition and 3.66% at the top. On the routed databases
of the clean rebuild it gives 5.31% and 3.41%, and on the ECO revision
5.31% and 3.43%.

An ECO may add, resize or move at most 3% of the instances of each level.
At the placed sizes that is about 680 instances in the partition and 570 at
the top. The counts are taken from the frozen databases.

7.4 Test
--------

The design has full scan. The flow maps flops to scan flops with an odb
script and stitches the chains by location after global placement. Once
the clock tree is built, each chain of a level's own flops is linked again
in the order of its clock leaves, so that consecutive flops share a leaf
where they can. Each chain keeps its flops, its ports and its length. The
ASAP7 scan flop (SDFHx1) has only an inverted output, so the chains invert
between flops. Shift runs at 100 MHz on both clocks. The chains are
assigned as follows.

==========  ========================================  =========
Chains      Level                                     Clock
==========  ========================================  =========
0 to 31     partitions, 8p to 8p+7 in u_partition p   ``clk``
32 to 34    top                                       ``clk``
35          top                                       ``pclk``
==========  ========================================  =========

No chain mixes clocks, so chain 35 holds the whole ``pclk`` domain.

7.5 Clock trees and hold
------------------------

Each level's tree is built for its registers alone. The clock gates are
then tapped from the register tree, each at the net whose arrival brings
its registers nearest the mean of the ungated ones, and trimmed with BUFx2
delay buffers (about 14 ps each at SS) until they lie within half of that.
Each SRAM gets a buffer of its own on the net that clocks it
``MACRO_CLOCK_LEAD`` (60 ps at SS) ahead of that mean, which pays for the
SRAMs' 50 ps of input hold with clock. A branch buffer more than 25 um from
the centroid of its loads is moved onto the load nearest it, so that the
long wire is driven once, ahead of the buffer. Leaves hold at most 24
sinks, under the fanout limit of 32.

Registers on one leaf lie within 2 ps of each other, and one level of the
tree costs 35 to 40 ps at SS. With no stranded branch buffer the spread is
one level, so the skew target of the partition is 35 ps at SS and 25 ps at
FF, which puts every register within about 20 ps of the mean. The top's
ungated registers are held to the same spread. Each gated branch is
trimmed to within half a BUFx2 of the ungated target (7 ps at SS, 5 ps at
FF), so its registers can reach that far past the ungated spread on either
side. The top's skew target over all ``clk`` registers is therefore
35 + 2 x 7 = 49 ps at SS late and 25 + 2 x 5 = 35 ps at FF early, measured
on the routed database as ``make hold-report`` reads it.

From release 1.1 each clock gate stands beside its subtree's root buffer,
a gate that is still late on the earliest fitting tap gets a branch of its
own from the tree's first net, and every ungated leaf buffer is trimmed
with the gates, to a fixed target
at the 85th percentile of the branch arrivals, because a delay can only be
added and the register mean moves with each one. The gates and leaves are
trimmed once on placement parasitics and again on global-routing
parasitics, in a session ahead of the global-routing stage, since the
routed wires moved a branch by up to 37 ps against the placement
estimate. At the top, the tree's first net is driven by a BUFx4f repeater
beside the clock port, and the branch buffers stand at their gates, 80 to
180 um east of it. A branch whose input lies more than 30 um from that
net's driver is therefore fed by a BUFx16f beside the driver, which takes
the long wire: unfed, the far branch inputs have about 0.25 ns of slew at
SS on placement parasitics, over the Liberty limit of 0.2 ns, and each new
branch slows every register behind that net.

The partition's clocks are balanced against the top's registers at SS, by
a chain in the top's trunk, to the max arc of the partition's view, which
is its latest register. Measured against the partition's own register mean
the two levels are clocked within 2 ps of each other at FF and 24 ps apart
at SS, so the balance holds at both corners within a tree level.

Hold is repaired with the HB delay cells as well as buffers, since BUFx2
alone took about two buffers for each endpoint. The margin past the 8 ps
uncertainty is 20 ps in the partition and 15 ps at the top. The partition
lost 11 ps of hold from its repair to sign-off, and flat timing reads hold
inside a block 4 to 6 ps worse again, so its margin cannot fall below
17 ps. The SDFH scan input needs about 28 ps of hold at FF with the
uncertainty and margin, more than a flop's own clock to output, so a scan
link between two flops of one leaf still takes a hold buffer. A repair on
the routed database, with sign-off's extraction, mends what is left.

8 Timing ECO
============

Both revisions are delivered. The base signs off at 1.067 GHz, and the ECO
revision takes the routed databases to 1.100 GHz once LPDDR5X-8800
qualification ends. The RTL, floorplan, macros, clock tree and scan chains
are frozen. One ECO round runs on the partition, for all four instances,
and one on the top, each within the change budget of section 7.3. Each
round records its WNS, TNS and hold, is proved equivalent to the frozen RTL
and is signed off again under the same limits. The ECO is a script on the
frozen database, so that the base scripts rebuild the base unchanged.

Each round is the repair stage after routing, run on a copy of the level's
routed base database with the ECO's flow constraints. It repairs setup to
10 ps beyond 0.909 ns, by Vt swaps first, then sizing, then buffering, and
hold to 10 ps, moves only new and resized cells, and routes every signal
net again, because a partial reroute stopped on unchanged pins without
access points. The margins allow for that reroute, which moved the top's
hold by about 6 ps. The top's round reads the ECO partition's views and
ends with the touch-up stage described in section 9. A round that finds
no miss at sign-off's limits keeps the base's database unchanged, as the
partition's does, since its setup at 0.909 ns is about 100 ps.

9 Verification
==============

The specification and the Python reference model come before the RTL. The
model in ``model/`` gives bit-exact scores from the port-level stream
(``model/gbdt_model.py``) and the cycle-level behaviour of the gather
scheduler with the fetch latency (``model/cycle_model.py``). Its self-test
(``python3 model/test_model.py``) checks the binarizer at and around the
borders, the bit order, the table formats and the malformed-input rules in
eleven checks, all of which pass (reference model record).

The self-checking top-level testbench is written from this specification
and the port interface, not from the RTL, and is described in the
cluster's verification document. The partition is tested where it stands,
by the top's testbench. The sustained workload run measures
``batch_cycles``, the cycles per batch of one partition seen at the score
output as ``LANES`` times the cycles per document, and gives the activity
for power. Skewed, identical and all-zero documents must also stay within
160 cycles per batch, and the one-bank phase of the zeros run within 256.
Every reset is tested alone, in mid-traffic, with an access in the first
cycle after it ends. All twelve runs pass on the RTL at ``LANES`` = 3, with
``batch_cycles`` at 129.

The ``signoff`` command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing, the layout and the
power grid at both levels. Scripts of the project cover the rest: a scan
shift simulation through all chains, a four-state simulation in which no
control output is unknown after reset, flat timing across the hierarchy, the
floorplan check (utilization, keep-out, pin sides, macro orientation,
chains, routing layers), the cell and SLVT count, and the proof that no
scan input reaches state in functional mode (section 4.5). After routing,
the partition passes a repair stage on sign-off's extraction, which
changes the database only where sign-off's limits fail, counts its changes
against 3% of the instances and routes every signal net again. The top,
whose whole reroute takes over an hour, passes a touch-up stage instead.
It reads sign-off's order, parasitics first and then the SDC, and works in
rounds, at most three on the top, each of which mends the misses it reads
on the extracted routing and routes again. Within a round it mends hold
first, then setup, then slew, so that no timing figure is read after a
clock change whose nets are not yet routed. On the top, an endpoint whose
hold is under 5 ps at any corner gets up to two delay cells in front of it
while setup there keeps 75 ps. Setup misses within 15 ps get the fastest
of a plain buffer and the lighter hold buffers in place of the slowest
hold buffer on the path, wherever hold keeps 10 ps at every corner. A data
pin over its slew limit more than 60 um from its driver gets a BUFx4f
repeater halfway along the line from the driver, which drives that pin
alone; other slew misses get a stronger driver, or a split clock leaf,
whose copy stands at least 2 um aside of the driver's column, where a
register or macro clock pin misses the 60 ps clock limit at TT and the
driver is already the strongest of its kind or at least an x16. Every
other pin of a clock net, a clock buffer's or a gate's input, is judged at
every corner against its Liberty limit, as a data pin is; a tree net above
the leaves is never split. On the top and the ECO top, every signal net
but the untouched clock nets is then routed again from its guides, to the
flow's last router iteration; elsewhere only the nets that it touches are,
for two router iterations. The nets of a router violation on a routed net lose their
wires and are routed again, at most twice, and a violation left after
that stops the stage. The floorplan check
and its fault self-test run in CI on the placed top. ``make signoff`` runs
the sign-off command at both levels and then these scripts on the routed
databases.

9.1 RTL freeze
--------------

The RTL is frozen at commit 2bff161. From then on, an RTL change needs a
reason from a report, a review or a failing test, and the reason is written
in the change's commit message. The last change before the freeze armed the
partition's credit and window assertions only after a reset of at least 8
cycles, because gate-level runs from random register contents failed them
before the first reset arrived. It changed no synthesized logic.

10 Open points
==============

The following points are not settled by this specification:

- the monitor's pin list, and with it the monitor's signal and supply
  connection (section 6.3);
- the ECO revision's sign-off (section 8): it meets 0.909 ns at both
  levels, but its partition's round changed nothing, and the sign-off
  command's frozen check does not accept a start equal to the final
  layout.
