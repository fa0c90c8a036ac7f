Specification of the Eyedropper load unit
=========================================

The Eyedropper load unit serves 32-lane loads from a shader core to sparse,
partially resident buffers. A load gives a base address, a byte offset for each
lane and a lane mask. The unit splits the load into line requests, one for each
128-byte line that an active lane touches, and sends each line request to one
of eight banks. The bank finds the line's compression code in its metadata
cache, fetches the compressed sectors from L1, expands the line and places each
lane's word in its slot. The return crossbar collects these line-beats and
returns the loads in acceptance order, with one beat of 16 lanes for each half
of a load that has an active lane.

The unit is built in ASAP7 for a core clock of 1.1 GHz, in two levels. The top,
``lsu_top``, holds the request stage, the return crossbar, the memory arbiter,
the ring node with the registers, the TAP and the BIST controller. The bank
partition, ``lsu_bank``, is hardened once and placed eight times. The top is
estimated at 17,000 cells of its own, and each partition at 28,000 cells and
eight SRAM macros. Every port and register of both levels, and the outcome
wherever two requests meet, is specified in `Interface of the Eyedropper load
unit <interface.html>`__, called the interface below. The cases found in
review, and the runs that cover them, are listed in `Design review
<design_review.html>`__.

================  ============  ============  ===============================================
unit              module        clock         contents
================  ============  ============  ===============================================
request stage     ``lsu_req``   ``clk``       port register, lane adders, coalescer, bank credits
return crossbar   ``lsu_xbar``  ``clk``       schedule queue, ready counts, pulls, load slots
memory arbiter    ``lsu_arb``   ``clk``       fetch queues, L1 credits, response routing
ring node         ``lsu_ring``  ``ring_clk``  packet forwarding, handshake, registers on ``clk``
TAP               ``lsu_tap``   ``tck``       IEEE 1149.1 controller and data registers
BIST controller   ``lsu_bist``  ``clk``       March C- sequencer, fail bit collection
bank partition    ``lsu_bank``  ``clk``       metadata cache, miss queue, line buffers,
                                              decompressor, slot stage, line-beat queue
================  ============  ============  ===============================================

Addresses and metadata
----------------------

The address fields, the metadata word and the compression codes are given bit
by bit in `Addresses and data formats
<interface.html#addresses-and-data-formats>`__. One 64-bit metadata word covers
a region of 16 lines. It holds a 3-bit code for each line and the residency bit
of the 64 KB tile around the region. The code sets how many 32-byte sectors the
line costs, from none for a zero line to four for a raw line.

The bank of a line is the sum, modulo 8, of two 3-bit fields of its region
number (``lsu_pkg::bank_of``). A contiguous stream therefore stays in one bank
for the 16 lines of a region and then moves on, and two successive regions
always lie in different banks. An exclusive OR of the same fields would put the
regions on either side of each 64 KB boundary in one bank, which would then
have to hold 32 line requests of the stream while the others wait. The metadata
set and tag are the address bits above the bank fields. Set and bank together
identify a region within its bank, and the tag fills the 28-bit tag macro.

The reserved codes are treated like a nonresident tile. Their lines fetch
nothing and their lanes return zero with the status bit set. A corrupt metadata
word then cannot start a fetch, and the status bit always means that the lane's
word was not read from memory.

Top level
---------

Request stage
~~~~~~~~~~~~~

The request port has a registered input. In the next cycle the stage adds the
32 offsets to the base and registers the lane addresses. The coalescer then
emits one line request per cycle. It takes the lowest active lane that is not
yet served, compares its line address with those of all other unserved lanes,
and clears the lanes that match. A line request carries the line address, the
mask of its lanes and a word index for each lane.

Only one line request exists in any cycle. All banks take it from one broadcast
bus with a valid bit for each bank, and each bank registers it at its port. The
stage keeps an intake credit count for each bank, which grows by one with each
credit pulse from that bank and shrinks by one with each line request sent to
it. A line request whose bank has no credit waits, and the loads behind it wait
too, because line requests leave in lane order.

The stage pushes a load's schedule entry (its tag and lane mask) into the
crossbar's schedule queue in the cycle in which coalescing of that load starts.
Each line request adds its line-beats (the bank and the halves that it fills)
to the entry as it is emitted, and the last one marks the entry complete. The
crossbar can pull for an entry that is not yet complete. A long coalesce then
does not delay the first beat. Pushing the entry early also avoids a deadlock
in a load with more lines in one bank than that bank has credits, because the
bank returns a credit only after a line-beat is pulled, and nothing could be
pulled before the entry existed.

A load with an empty lane mask emits no line request. Its entry is complete
when it is pushed, and it returns one empty beat, because each load must end
with a last beat that retires its tag in the core.

Return crossbar
~~~~~~~~~~~~~~~

The schedule queue holds 64 loads in acceptance order (the depth is derived
under `Throughput`_). Each entry keeps the tag, the lane mask, the number of
line-beats that each bank owes the load, and whether coalescing has ended.

Each ``lbeat_ready`` pulse adds one to its bank's ready count. A bank serves
its line requests in arrival order, which is load order. Its next line-beat
therefore belongs to the oldest load that it still owes one. The crossbar sends
at most one pull per cycle in all. It considers the banks whose ready count is
above zero and whose next line-beat belongs to a load that holds a load slot,
and pulls the one with the oldest load. One bank can be pulled in consecutive
cycles.

A load slot has an accumulator for each half of a load, each with 512 data
bits, 16 mask bits and 16 status bits. The crossbar has six slots in a ring.
Loads take slots in acceptance order, each as soon as a slot is free, and a
load frees its slot when its last beat is registered at ``ret_*``. A load can
be pulled only while it holds a slot. A pull reaches the ``ret_*`` register as
a line-beat five cycles after the pull is registered, so a load of one beat
holds its slot for six cycles from the cycle in which it is chosen. Six slots
therefore let the crossbar pull for a new load in each cycle. With a single
pair of accumulators, each pull for the next load would wait until the current
load's line-beats had arrived.

The slot of each pull in flight is kept in a small queue in pull order. Because
all banks see the same number of registers on their pull and line-beat paths,
line-beats arrive in pull order, and each takes its slot from the head of that
queue. The line-beat is ORed into the accumulator that its half bit names. The
oldest load's next beat is registered at ``ret_*`` as soon as its mask equals
that half of the lane mask, taken from the accumulator ORed with the arriving
line-beat. ``ret_last`` marks the load's last beat, and the register ``BEATS``
counts the beats.

Line-beats are merged by OR. A bank drives zeros on ``lbeat_*`` in any cycle in
which it drives no line-beat. The line-beats of the banks of each floorplan
column are ORed and registered near that column, and the column buses are ORed
into the ``ret_*`` register at the crossbar. The pull to each bank passes
through a register at its column as well. The OR tree takes the place of an
eight-way multiplexer of 546-bit buses, and the north strip carries one bus for
each column instead of one for each bank.

Memory arbiter
~~~~~~~~~~~~~~

The fetches of each bank enter their own queue in the arbiter, as deep as the
bank's fetch credits. The arbiter takes one fetch per cycle from these queues
in round-robin order and sends it on ``l1_req_*`` while it holds an L1 credit.
For a metadata fetch it forms the L1 address from ``META_BASE`` and the region,
and puts the index of the word within the sector into the identifier. A fetch
credit goes back to its bank when the fetch leaves the queue.

The fetch credit loop takes four cycles, made of the bank's output register,
the arbiter's input register, the credit register and the bank's input
register. The four fetch credits of a bank cover it, and one bank can fetch in
each cycle, as a bank streaming at the peak must. A wire register added on the
fetch or credit path must come with one more credit.

Responses are routed by the bank field of ``l1_rsp_id``. The data and the rest
of the identifier are registered once and broadcast to all banks, and
``fill_valid`` is raised for the named bank only. Because a bank accepts a
response in each cycle, the arbiter holds no response buffer.

Ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. A packet that is not a request for this
node leaves one cycle after it arrived. A request for ``RING_NODE`` is taken
off the ring and passed to the core domain by a request and acknowledge
handshake, through a two-stage synchronizer (``lsu_sync``) in each direction.
The core side reads or writes the register, returns the read data with its
acknowledge, and the node sends the response in the first cycle in which it
forwards nothing. A second request for this node that arrives during the
handshake is forwarded unchanged and comes back to its sender, so the node
needs no request buffer.

The registers are listed in `Registers <interface.html#registers>`__ and sit in
the core domain. ``CONTROL.enable`` gates ``req_ready`` and ``CONTROL.flush``
starts a flush. ``STATUS`` and ``BEATS`` are sampled when the handshake reaches
the core side. ``META_BASE`` feeds the arbiter's metadata addresses, and
regions already cached keep their words until a flush.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions IDCODE, BYPASS, BIST and SCANCFG, whose codes and data registers
are given in `Test access port <interface.html#test-access-port>`__. It has no
boundary register, because the unit's ports connect to other blocks on the die
and reach no package pin. The BIST start bit crosses to ``clk`` through a
synchronizer, and ``busy``, ``done`` and ``pass`` cross back the same way. The
fail bits are stable while ``done`` is set and are captured without a
synchronizer. SCANCFG drives the partition bypass multiplexers of the scan
chains and is written only while the chains are not shifting. The TAP is on no
scan chain.

BIST controller
~~~~~~~~~~~~~~~

The BIST controller runs on ``clk`` in the west strip. It drains the unit,
drives the BIST command bus to the partitions, collects the 64 fail bits and
clears the cache valid bits at the end of a run. The run is described under
`Memory BIST`_.

Bank partition
--------------

Metadata cache
~~~~~~~~~~~~~~

The metadata cache has four ways of 64 sets. The tags of each way are in one
64x28 macro, and the data words of all ways are in one 256x64 macro addressed
by way and set. Valid bits and a 3-bit tree LRU for each set are kept in
flip-flops. A lookup reads the four tag macros, compares them and writes the
set's LRU in one cycle, so that a lookup to the same set in the next cycle sees
the update. The hit way addresses the data macro, which is read in the next
cycle. This is the one path from a macro's output to another macro's input, and
its budget is derived under `Sizes and margins`_.

A returning metadata word takes one lookup slot. It writes the tag of the set's
LRU way in that cycle and the data word in the next, following the lookup's
pipeline, and the data macro sees at most one access per cycle. The word is
also passed straight to each entry that waits for it, and a later eviction
cannot affect those entries.

Miss queue
~~~~~~~~~~

The miss queue holds ``PENDING`` entries in arrival order, and each line
request takes one, hit or miss. An intake queue of ``max(2, 16 - PENDING)``
line requests sits in front of the entries, so a bank can always accept a whole
region. An empty intake queue is bypassed. The intake credits of a bank count
both queues, and one credit returns when an entry retires after its last
line-beat has been pulled.

When a line request takes an entry, its line address is compared with the lines
in the out-buffer and with the lines of older entries, and its region is looked
up in the metadata cache. An entry whose line is in the out-buffer, or in an
older entry, reads the line from the out-buffer when it reaches the head. It
needs no metadata word and fetches nothing. Any other entry waits for its
metadata word, then for the sectors that its code needs, then for the
decompressor. A metadata miss sends one fetch for its region, and later misses
to the same region wait on that fetch. A data fetch is sent only after the
entry holds its metadata word and has in-buffer space for the sector.
Nonresident lines, zero lines and reserved codes fetch no data.

Entries reach the slot stage from the head only, one line at a time. The head
is the oldest entry that has not yet passed the slot stage, and an entry that
has passed it keeps its place until its line-beats are pulled.

Line buffers
~~~~~~~~~~~~

The in-buffer is one 64x256 macro and holds one compressed sector per word. Its
space is allocated in entry order, and the head cannot wait for space held by a
younger entry. A sector is written there when it cannot go straight to the
decompressor. Because fills cannot be refused, a fill write takes the macro and
a decompressor read waits for the next cycle.

The out-buffer is two 64x256 macros side by side, one half-line per word, and
holds 32 decompressed lines. Their line addresses, valid bits, nonresident bits
and replacement pointer are kept in flip-flops. It holds a line at most once. A
line that a waiting entry will read is not replaced until that entry has read
it. Entries younger than the head can hold back at most 31 lines at the largest
``PENDING``. The head therefore always finds a line to replace.

Decompressor
~~~~~~~~~~~~

The decompressor expands one half-line per cycle, with 16 adders for the delta
codes. A line takes two cycles, or one cycle per sector when it has more than
two. It takes the head entry's sectors straight from the fill path when they
arrive in order, and from the in-buffer otherwise, and registers each sector it
takes. Its output is written into the out-buffer and passes to the slot stage
in the same cycle. Nonresident lines and reserved codes produce zero words with
the nonresident bit set.

Slot stage
~~~~~~~~~~

The slot stage holds both halves of the head entry's line. For each half of the
load that the line request serves, it selects the word of each lane with a
32-to-1 word select per slot, clears the slots of lanes that are not in the
line request, and copies the status bit. The result is one line-beat per cycle.
An out-buffer read fetches only the halves of the line that the lanes' word
indexes select. A line of contiguous lanes then costs one read per line-beat.

Line-beat queue
~~~~~~~~~~~~~~~

A queue of eight line-beats in flip-flops follows the slot stage. Each
``lbeat_pull`` sends the oldest line-beat to the output register. A ready pulse
is sent when a line-beat is committed to the queue, or earlier when the bank
can guarantee that it will be committed before a pull can reach it. An
out-buffer hit at the head of an idle bank is announced when the hit is known,
three cycles before it is committed, which is the earliest that the port timing
of `Line-beats <interface.html#line-beats>`__ allows. The bank counts announced
line-beats against the free entries of the queue, so an announced line-beat
always finds room. The depth is derived under `Throughput`_.

SRAM wrappers
~~~~~~~~~~~~~

Each macro sits in a wrapper of its own, which holds the BIST multiplexer, the
read comparator and the sticky fail bit. A wrapper's index in the bank is the
index of its fail bit in the BIST register of the interface, and the fail bits,
the instance names and the BIST procedure use one numbering. The wrapper holds
the macro's chip enable low while ``scan_en`` is high, so that shifting cannot
write a macro. Each macro is single-ported and takes at most one access per
cycle.

Pipeline and hit latency
------------------------

The table follows a load through an idle unit when its first beat's lanes lie
in one line that hits the metadata cache and the out-buffer, and both halves of
the line must be read. Edge 0 is the acceptance edge. A column register is a
wire register at the top of a column of the north leg, or in the notch border
for the two south-east banks.

=====  ==============================================  ===============================================
edge   top                                             bank
=====  ==============================================  ===============================================
0      load registered at the request port
1      lane addresses registered
2      first line request registered, schedule entry
       pushed
3                                                      line request registered at the port
4                                                      tag macros sample the set, out-buffer hit
                                                       registered
5                                                      tags compared and LRU written, out-buffer
                                                       samples half 0, ready pulse registered
6      ready registered at the column register         out-buffer samples half 1, half 0 registered
7      pull registered at the crossbar                 half 1 registered
8      pull registered at the column register          slots placed, line-beat committed to the queue
9                                                      pull registered at the port
10                                                     line-beat registered at the output
11     line-beat registered at the column register,
       ORed over the column
12     beat registered at ``ret_*``, ORed over the
       columns
=====  ==============================================  ===============================================

The path takes 12 cycles against the limit of 14. The line request broadcast
has no wire register and must reach the farthest bank in one cycle, with
repeaters in the channels and the notch border. The two spare cycles are kept
for registers that the routed timing may still need, one on the broadcast or
one more on all pull and line-beat paths, which costs two. All banks must keep
the same count on their pull and line-beat paths whatever is added.

Within this budget the bank takes at most three cycles from a line request at
its port to the ready pulse leaving it, for an out-buffer hit in an idle bank.
The top then pulls no earlier than the interface allows, and the line-beat
follows the pull at the interface's fixed distance.

A first beat whose lanes lie in ``n`` lines takes ``n - 1`` cycles more,
because line requests leave one per cycle. A load accepted behind others waits
for their beats, because loads return in order. The latency run prints both
cases, and the limit does not apply to them. The measured figure is defined
under `Measured figures`_.

Throughput
----------

The unit returns one beat, a half-line, per cycle when data compresses 2:1 or
better and the stream's metadata is cached. At 2:1 a line costs two sectors and
returns two beats, and the L1 port delivers one response per cycle. A bank
accepts a response in each cycle. When L1 returns a bank's sectors in request
order for its head entry, they go straight into the decompressor, and its
output goes straight to the slot stage. The in-buffer is then idle and the
out-buffer is only written. A single bank then streams at the peak. Out-buffer
hits of contiguous lanes need one read per line-beat, and also run at the peak
from one bank. The peak needs an L1 latency below ``L1_CREDITS`` cycles, to
keep the arbiter from running out of credits, and within the coverage of the
schedule queue below.

A region's metadata word costs one more response on the single L1 port. A
stream at 2:1 over regions whose metadata is not cached therefore peaks at 32
responses of data in 33, or 970 half-lines per 1,000 cycles. The throughput
figure is measured with the stream's metadata cached, and the cold run prints
the other case without a bound.

Line-beat queue depth
~~~~~~~~~~~~~~~~~~~~~

A line-beat committed at edge ``c`` and announced with it is registered at its
column at ``c + 1``, pulled at the crossbar at ``c + 2``, registered at its
column at ``c + 3`` and at the bank port at ``c + 4``, and leaves the queue at
``c + 5``. A bank that commits a line-beat in each cycle therefore holds five
in its queue. The queue holds eight, which leaves three for cycles in which the
crossbar pulls another bank or waits for a free load slot, or for a wire
register added on the ready or pull path.

Schedule queue depth
~~~~~~~~~~~~~~~~~~~~

At the peak a load of two beats leaves the schedule queue every two cycles. A
full queue of 64 loads therefore places a load's line requests about 128 cycles
ahead of its turn. Its fetches go out in load order at the rate of the return
and keep that distance. The last load of a region follows its first by about 30
cycles, so with an L1 latency below 64 cycles all sectors of a region have
arrived at least 34 cycles before the first line-beat of the region is pulled.
During its turn a bank then reads the in-buffer or takes sectors straight from
the fill path, and does not need a read and a write of the in-buffer in one
cycle. With 32 loads the distance is about 64 cycles, and at L1 latencies above
about 34 cycles a region's last sectors arrive during its turn, when the
in-buffer must take writes and reads together and the bank falls below the
peak.

SRAM access budget
~~~~~~~~~~~~~~~~~~

All SRAMs are single-ported. A bank receives at most one line request per
cycle, because only one exists in the unit, and at most one fill.

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 40

   * - macro
     - count
     - accesses
     - rule
   * - tag way, 64x28
     - 4
     - read by each lookup, one way written by each metadata fill
     - a metadata fill takes a lookup slot
   * - metadata data, 256x64
     - 1
     - read in the cycle after a lookup, written in the cycle after a fill's
       tag write
     - follows the tag macros one cycle later
   * - in-buffer, 64x256
     - 1
     - written by fills that cannot go straight to the decompressor, read by
       the decompressor
     - the fill wins and the decompressor waits, and in a stream the schedule
       queue keeps the two apart
   * - out-buffer, 64x256
     - 2
     - written by the decompressor, read by out-buffer hits
     - only the head entry uses it, and a head entry either writes or reads

Measured figures
----------------

The testbench prints both figures, and the specification bounds them.

==========================  ======================================================  ============  ===================
figure                      definition                                              bound         run
==========================  ======================================================  ============  ===================
``halflines_per_kcycle``    beats returned over 4,096 consecutive cycles of the     at least      ``+test=workload``
                            workload's steady state, with the stream's metadata     1,000
                            cached, scaled to 1,000 cycles
``hit_latency_cycles``      greatest number of cycles from a load's acceptance      at most 14    ``+test=latency``
                            edge to the edge that registers its first beat at
                            ``ret_*``, over loads accepted by an idle unit whose
                            first beat's lanes lie in one line that hits the
                            metadata cache and the out-buffer
==========================  ======================================================  ============  ===================

The workload run is the full-rate resident-hit workload, and its activity is
used for power.

Sizes and margins
-----------------

``PENDING`` sets the number of entries in each bank's miss queue. It may be 8
to 32 and defaults to 16. It is a constant of ``lsu_pkg`` rather than a module
parameter, because the partition is hardened once and instantiated with no
parameter override. A build at another value sets the define ``LSU_PENDING``,
outside the sign-off runs. While the head waits for a metadata word, the bank
goes on accepting line requests up to its capacity and starts the metadata
fetches of their regions. A larger ``PENDING`` hides more of a metadata miss at
the cost of area. The value used for sign-off is set in the run record of the
first synthesis.

=================  ============  ==============
``PENDING``        intake queue  intake credits
=================  ============  ==============
8                  8             16
16 (default)       2             18
32                 2             34
=================  ============  ==============

The SRAM read path sets the tightest budget in a bank. The cycle of 0.909 ns
less 27 ps of setup uncertainty leaves 882 ps at the slow corner. A macro read
costs about 240 ps, the 218 ps of its typical-only timing view with the 10%
derate that sign-off applies to such a view, and its setup takes 50 ps. The
path from the tag macros through the compare to the data macro's address keeps
about 590 ps for the four 28-bit compares, the way select and the wire. All
other macro outputs are registered before they meet logic. These figures rest
on typical-only SRAM views and are estimates.

Clocks and modes
----------------

=============  ========  ====================================================================
clock          period    domain
=============  ========  ====================================================================
``clk``        0.909 ns  request stage, crossbar, arbiter, registers, BIST controller, banks
``ring_clk``   10 ns     ring node and the ring side of the handshake
``tck``        40 ns     TAP
=============  ========  ====================================================================

The three clocks are asynchronous to each other in every mode. Signals cross
between them only through the ring handshake and the TAP's BIST synchronizers.
These crossings are bounded by a maximum delay in the constraints rather than
cut.

=============  =================  =================  ======================================
mode           ``clk``            ``ring_clk``       use
=============  =================  =================  ======================================
``func``       0.909 ns           10 ns              normal operation
``bist``       0.909 ns           10 ns              memory BIST at speed
``shift``      10 ns              10 ns, one source  scan shift, ``scan_en`` high
``capture``    10 ns              10 ns, one source  scan capture, ``scan_en`` low
=============  =================  =================  ======================================

In ``shift`` and ``capture`` the tester drives ``clk`` and ``ring_clk`` from
one 100 MHz source, and the constraints of those modes time them together.
``tck`` runs at 25 MHz in all modes. Setup and hold are closed at the slow
corner (SS, 0.63 V, 100 C), and hold also at the fast corner, with 27 ps of
setup and 8 ps of hold uncertainty on all clocks. Clock gates sit behind
``lsu_clock_gate`` and take ``test_mode`` on their test enable.

The port budgets give the share of the port clock's period that is used outside
the unit.

===================================  ============  ======  ================================================
ports                                clock         budget  note
===================================  ============  ======  ================================================
``req_*``                            ``clk``       45%     input
``ret_*``                            ``clk``       50%     output, the register file sits across the notch
``l1_*``                             ``clk``       40%     inputs and outputs
``ring_in_*``, ``ring_out_*``        ``ring_clk``  40%     inputs and outputs
``tms``, ``tdi``, ``tdo``            ``tck``       40%     inputs and output
===================================  ============  ======  ================================================

Resets, flush and BIST runs
---------------------------

Each reset is synchronized into its own domain by ``lsu_reset_sync``, which
asserts at once and releases on the clock. The flip-flops behind it have a
synchronous reset, because the scan flip-flops of ASAP7 have no asynchronous
one. In ``shift`` and ``capture``, ``test_mode`` bypasses the synchronizers.
What each reset alone does at the ports is given in `Resets of one domain alone
<interface.html#resets-of-one-domain-alone>`__.

Core reset
  The synchronized reset is stretched by a counter in the west strip and
  reaches the top's registers, the wire registers and all partitions through
  equal numbers of registers, and all of them leave reset on one edge. Each
  bank raises ``lreq_rst_done`` and then sends its intake credits. The request
  stage keeps ``req_ready`` low, and the arbiter sends nothing, until all eight
  ``lreq_rst_done`` are high. The L1 partner is reset by the same ``rst_n`` and
  drops its outstanding requests. The registers return to their reset values,
  and ``META_BASE`` must be written again before loads are sent. The core side
  of the ring handshake is reset, sees the ring side's request again afterwards
  and carries it out. A BIST run in progress ends without setting ``done``.

Ring reset
  The ring node and the ring side of the handshake return to idle. The core
  side returns to idle when it sees the request fall, so a register write is
  carried out once or not at all. Core traffic goes on.

TAP reset
  The TAP enters Test-Logic-Reset, selects IDCODE and clears SCANCFG. Because
  the BIST controller runs on ``clk``, a run in progress goes on to its end,
  and its result can be read afterwards.

Flush
  A write of ``CONTROL.flush`` lowers ``req_ready``. When the unit is idle, the
  request stage sends ``lreq_flush`` to all banks. Each bank clears its
  metadata and out-buffer valid bits in one cycle, and ``req_ready`` rises again.

BIST entry and exit
  A start through the TAP lowers ``req_ready`` and waits until the unit is
  idle, as a flush does. The controller then raises ``bist_en``, clears the
  fail bits and runs. At the end it sends ``lreq_flush``, because the run has
  overwritten all macros, lowers ``bist_en`` and lets ``req_ready`` rise.

Test
----

Scan
~~~~

The unit has eight top-level chains, from ``scan_in[k]`` to ``scan_out[k]``,
with their pins on the west edge. Chain ``k`` passes through segment ``k`` of
the top's own flip-flops and then through chain ``k`` of each partition, in the
order of banks 0, 1, 2, 5, 4, 3, 6 and 7, which follows the L around the notch.
It returns to the west edge along the south strip. Each partition has eight
chains of equal length, ordered by placement. The TAP is on no chain.

A lockup latch is placed at each chain input of a partition, and wherever a
chain moves between ``clk`` and ``ring_clk`` flip-flops. The latch gives half a
shift cycle of hold margin against the skew between the top's tree and a
partition's inner tree, or between the core and ring trees.

A set bit of SCANCFG leaves its partition out of all eight chains. A
multiplexer at the partition's chain outputs then passes its chain inputs on,
so the eight chains stay equal in length. Chains are balanced within 5% in each
partition, among the top's segments and over the whole chain.

Memory BIST
~~~~~~~~~~~

The BIST controller runs the March C- sequence of the interface on all 64
macros at once at the core clock. It drives the BIST command bus to all
partitions through the same number of registers. Each wrapper compares its read
data and keeps a sticky fail bit, and each partition returns its eight fail
bits to the controller. The sequence has ten operations for each of 256
addresses, about 2,600 cycles with the pipeline.

A run through the TAP loads the BIST instruction, shifts a 1 into bit 0 of the
BIST register to start, and shifts the register again until ``done`` is set.
``pass`` is then 1 when all macros passed, and the fail bits name any macro
that failed. One ``tck`` cycle lasts 44 core cycles, and starting and reading a
run take about 200 ``tck`` cycles, or about 9,000 core cycles. A run started
and read through the TAP is estimated at about 12,000 core cycles after the
drain, against the 40,000 that the specification allows.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of about 190 by 110 um (20,900 um²). Its eight
macros cover 5,721 um² (three 64x256 macros of 33.25 by 46.8 um, one 256x64 of
16.72 by 42 um and four 64x28 of 14.63 by 6 um). At 52% utilization, counting
cells and macros, about 5,150 um² remain for the standard cells, 0.18 um² for
each of the estimated 28,000 cells. The first synthesis sets the final size.

Line requests enter and line-beats leave on the north edge. Fetches and fills
use the south edge. The clock, reset, BIST and scan pins are on the west edge.
The two out-buffer macros lie along the north edge, one mirrored, with their
pins facing the slot stage and the line-beat queue between them. The tag and
data macros lie near the line request pins, with their pins facing the compare
logic, to keep the tag to data path short. The in-buffer lies along the south
edge beside the fill logic, and the decompressor lies between the in-buffer and
the slot stage. All copies of the partition are placed R0, with their pins
facing the same way.

Top
~~~

The bounding box is about 810 by 430 um. Across, it holds the 20 um west strip,
four columns of 190 um and three channels of 10 um. Up, it holds the 25 um
south strip, three rows of 110 um, two channels of 10 um and the 55 um north
strip. In columns 0 and 1, bank ``2c + r`` sits in column ``c`` and row ``r``,
with row 0 at the bottom, and these six banks form the north leg. Banks 6 and 7
sit in columns 2 and 3 of the bottom row and form the south-east leg. The notch
lies north of the south-east leg and is left to the texture filter. It spans x
from 455 to 810 um and y from 180 to 430 um, about 355 by 250 um or 25% of the
box.

=======================  ============  ============  ===================================================
region                   x (um)        y (um)        contents
=======================  ============  ============  ===================================================
south strip              0 to 810      0 to 25       memory arbiter, ``l1_*`` pins
west strip               0 to 20       25 to 430     ring node, TAP, BIST controller, reset stretch,
                                                     clock entry, pins of the clocks, resets, ring,
                                                     TAP, scan and test
north strip              20 to 410     375 to 430    request stage, crossbar to the east,
                                                     column registers, ``req_*`` and ``ret_*`` pins
notch border, south      410 to 810    135 to 180    line-beats, line requests, ready and pull of
                                                     banks 6 and 7, their column registers
notch border, west       410 to 455    135 to 430    the same buses on their way to the crossbar
channels                 10 wide                     core clock trunk, repeaters for wires over
                                                     partitions
=======================  ============  ============  ===================================================

The crossbar lies at the east end of the north strip, next to the notch border,
so that the path from the south-east banks stays near 1,000 um or less. The
request stage lies west of it. The north leg's buses rise on M7 from the north
edge of each partition over the partitions above it, and the south-east banks'
buses run west along the south border and north along the west border. The line
request broadcast follows the same paths south.

Bus routing
~~~~~~~~~~~

The top routes signals over the partitions on M7 alone, north and south, and
routes east and west only in the strips, the channels and the notch border. A
line-beat bus is 546 wires (valid, half, 512 data, 16 mask and 16 status bits).
The line request broadcast is 233 wires, with a valid for each bank and the
flush pulse. Each bank adds four single wires for credit, reset done, ready and
pull. The track counts use the pitches of the ASAP7 technology (48 nm on M4 and
M5, 64 nm on M6 and M7).

.. list-table::
   :header-rows: 1
   :widths: 44 12 28 8

   * - cut
     - wires
     - tracks
     - use
   * - M7 over a top-row partition of the north leg
     - 1,336
     - about 2,700 usable of 2,968
     - 49%
   * - north strip west of the crossbar, merged by column
     - 795
     - 2,005 on M4 and M6
     - 40%
   * - the same, if each bank kept its own bus
     - 1,887
     - 2,005
     - 94%
   * - notch border, south-east buses apart
     - 1,336
     - 1,640 on M4 and M6, or on M5 and M7
     - 81%
   * - notch border, after the south-east merge
     - 790
     - 1,640
     - 48%
   * - south strip beside the arbiter
     - about 590
     - 911 on M4 and M6
     - 65%

Over a top-row partition, M7 carries the line-beat buses of the two banks below
it, their line requests and their single wires. The OR of each column sits in
its column register in the north strip. It does not reduce this figure, but it
lets the north strip carry one line-beat bus per column eastward instead of
three. The column registers of banks 6 and 7 sit in the south border above
their banks. Their outputs are ORed where the bus of bank 7 meets that of bank
6, and the rest of the border carries one merged bus. The crossbar then ORs
this bus with the two column buses of the north leg, and the register count of
each bank is unchanged. A border of 45 um still carries both south-east buses
apart at 81%, and the merge is margin rather than a condition of routing. The
south strip carries the fill broadcast and the fetch buses of up to six banks
beside the arbiter.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Bumps for each rail lie on a 50 um pitch over the whole L and feed a mesh on M8
and M9. M7 straps join the mesh to each partition's M6 straps, which are the
partition's supply pins, and to the grid of the strips. Partitions use M1 to
M6, the top routes signals up to M7, and M8 and M9 carry power only.

The specification allows 3% of static drop on each rail at 1.25 times the power
of the workload run. Because static drop is linear in current, this is 2.4% at
the workload's power. The drops of the two levels add, and the budget is split
as 1.6% for the top, which carries the current of the whole unit from the bumps
to the partition pins, and 0.8% for each partition, from its pins to its cells.
Each level is checked at the workload's power against its share, and the
scan-shift case is checked against the same shares.

The macros have typical-only views without usable power, so the analysis
assumes the specification's estimates of 1.5 mW for each 256x64 or 64x256 macro
and 0.4 mW for each 64x28 macro. The eight macros of a partition then draw 7.6
mW, and the 64 macros of the unit 60.8 mW. Cell power comes from the activity
of the workload run.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core clock enters on the west edge and reaches the eight partition clock
pins through a balanced trunk in the channels. The clock pin of a partition is
on its west edge, which faces the west strip in column 0 and a vertical channel
in the other columns. The top's own registers are balanced against the
partitions' inner insertion delay, taken from the partition's timing model, so
that paths between the top and a partition see one clock arrival at both ends.
The ``ring_clk`` and ``tck`` trees stay in the west strip with the ring node
and the TAP.

Implementation targets
~~~~~~~~~~~~~~~~~~~~~~

======================  ====================================================================
target                  value
======================  ====================================================================
utilization             52% in the partition, counting cells and macros
channels                10 um at most between partitions
SLVT cells              at most 28% of the cells at each level
routing layers          M1 to M6 in the partition, up to M7 at the top, M8 and M9 for power
macro orientation       out-buffer macros facing each other, partitions all R0
pin sides               as in the table below
======================  ====================================================================

==============  =========================================  =============================================
edge            top                                        partition
==============  =========================================  =============================================
north           ``req_*``, ``ret_*``                       ``lreq_*``, ``lbeat_*``
south           ``l1_*``                                   ``fetch_*``, ``fill_*``
west            clocks, resets, ``ring_*``, TAP pins,      ``clk``, ``rst_n``, ``bist_*``, ``scan_*``,
                ``scan_*``, ``test_mode``                  ``test_mode``
==============  =========================================  =============================================

Protocol models
---------------

The protocol models, what they check and what they leave out, are described in
`Protocol models <models.html>`__.
