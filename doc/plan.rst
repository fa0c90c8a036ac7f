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
partition, ``lsu_bank``, is hardened once and placed eight times. In the latest
synthesis the top has about 26,000 cells of its own, against a limit of 34,000,
and each partition about 50,800 cells and eight SRAM macros, against a limit of
56,000. Every port and register of both levels, and the outcome wherever two
requests meet, is specified in `Interface of the Eyedropper load unit
<interface.html>`__, called the interface below. The bank's protocols are
checked by the models of `Protocol models <models.html>`__, the partition's
layout is given in `Floorplan of the bank partition <bank_floorplan.html>`__,
and the cases found in review are listed in `Design review
<design_review.html>`__.

================  ============  ============  ===============================================
unit              module        clock         contents
================  ============  ============  ===============================================
request stage     ``lsu_req``   ``clk``       port register, lane lines, coalescer, bank credits
return crossbar   ``lsu_xbar``  ``clk``       load and line queues, ready counts, pulls,
                                              two accumulators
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

The request port has a registered input. In the next cycle the stage
registers, for each lane, its word index and its line relative to the base
line. The relative line is 26 bits wide, and equals bits 31:7 of the offset
plus the carry out of the sum of bits 6:0 of the base and of the offset. Two
lanes share a line exactly when their relative lines are equal, so the
coalescer compares 26 bits rather than 41. The line address of a line request
is the base line plus its relative line.

The coalescer then emits one line request per cycle. It takes the lowest active
lane that is not yet served, compares its relative line with those of all other
unserved lanes, and clears the lanes that match. The relative line and bank of
the next lowest unserved lane are registered one cycle ahead, which keeps them
off this loop. A line request carries the line address, the mask of its lanes and a word
index for each lane.

Only one line request exists in any cycle. It is registered once in the stage
and drives the ``lreq_*`` ports of all banks directly, with a valid bit for
each bank. The stage keeps an intake credit count for each bank, which grows by
one with each credit pulse from that bank and shrinks by one with each line
request sent to it. A line request whose bank has no credit waits, and the
loads behind it wait too, because line requests leave in lane order.

``req_ready`` is registered. It rises only when the input register will be
empty in the next cycle, or when its load moves into an empty lane stage.
Loads of one line are therefore accepted at a rate of two in three cycles,
which is enough for one beat per cycle when each load returns two beats. This
is a limit of the design for loads that fill one half only. They return one
beat each and reach about 667 beats per 1,000 cycles.

The stage fills the two schedule queues of the crossbar. A load enters the load
queue when it enters coalescing, with its tag and a flag for each half that has
an active lane. Each line request enters the line queue as it is emitted, with
its bank, the halves that it fills, a flag for each half that marks the last
line-beat of that half, and a flag that marks the load's last line request. No
count of line-beats is stored, because a half is complete when its last
line-beat arrives. The crossbar can pull for a load whose coalescing has not
ended, so a long coalesce does not delay the first beat. Pushing the load early
also avoids a deadlock in a load with more lines in one bank than that bank has
credits, because the bank returns a credit only after a line-beat is pulled.

A load with an empty lane mask emits no line request and returns one empty
beat, because each load must end with a last beat that retires its tag in the
core.

Return crossbar
~~~~~~~~~~~~~~~

The load queue and the line queue hold 64 entries each (the depth is derived
under `Throughput`_). Each ``lbeat_ready`` pulse is registered at the crossbar
and adds one to its bank's ready count. The crossbar pulls strictly in the
order of the line queue, at most one line-beat per cycle. The line request at
the head of the line queue is pulled once for each half that it fills, as soon
as its bank's ready count is above zero, and the pull register drives that
bank's ``lbeat_pull`` pin. Every bank has the same number of registers between
pull and line-beat, so line-beats arrive in pull order and therefore in load
order. A command for each pull, with its half and whether it completes a beat,
passes through the same number of registers and meets its line-beat at the
crossbar.

The crossbar holds two accumulators, one for each half of the load being
pulled, each with 512 data bits, 16 mask bits and 16 status bits. An arriving
line-beat is ORed into the accumulator that its half bit names. When the last
line-beat of a half arrives, the beat is registered at ``ret_*``, taken from
the accumulator ORed with that line-beat. Once every line-beat of a load has
been pulled, the load passes into a draining state for one load, and pulls for
the next load go on while its beats are sent. A pull for half 1 of the next
load waits while the draining load still has both of its beats to send.
``ret_last`` marks the load's last beat, and the register ``BEATS`` counts the
beats.

Pulls in order let two accumulators and one draining load keep up with a pull
in every cycle, and save the several thousand flip-flops that a set of
accumulators for each load in flight would need. The cost is that a line
request at the head of the order whose bank is not yet ready, a metadata miss
for example, delays the line-beats of every other bank.

Line-beats are merged by OR. A bank drives zeros on ``lbeat_*`` in any cycle
in which it drives no line-beat. Banks 0, 2 and 4 (column 0 of the north leg),
banks 1, 3 and 5 (column 1) and banks 6 and 7 (the south-east leg) form three
groups (``lsu_floorplan::group_of``). Banks 6 and 7 form one group because they
share the route along the notch border. The line-beats of each group are ORed
and registered in one group register, and the three group buses are ORed into
the ``ret_*`` register at the crossbar. Every bank sees the same register count,
one on its line-beat path and none on its pull path. The OR tree takes the
place of an eight-way multiplexer of 546-bit buses, and the north strip carries
one bus for each group instead of one for each bank.

Memory arbiter
~~~~~~~~~~~~~~

The fetches of each bank enter their own queue in the arbiter, as deep as the
bank's four fetch credits. The arbiter picks one fetch per cycle from these
queues in round-robin order, starting after the last winner, while it holds an
L1 credit. The L1 credit is spent at the pick, one cycle before
``l1_req_valid``, and the fetch credit returns to its bank at the pick. In the
stage that drives ``l1_req_*`` the arbiter forms the L1 address of a metadata fetch from
``META_BASE`` and the region, and puts the index of the word within the sector
into the identifier. Nothing is issued before every bank reports that its reset
has ended. A wire register added on the fetch or credit path must come with
one more fetch credit.

Responses are routed by the bank field of ``l1_rsp_id``. A response is
registered once at the port, where ``fill_valid`` is decoded for the named
bank, and the data and the rest of the identifier are broadcast to all banks.
Because a bank accepts a response in each cycle, the arbiter holds no response
buffer.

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
and reach no package pin. It has no output enable pin either, and ``tdo`` is 0
outside the Shift states. The instruction register, SCANCFG and the BIST
start are updated on the falling edge of ``tck`` in the Update states, as
IEEE 1149.1 requires, and the rest of the TAP on the rising edge. SCANCFG
drives the partition bypass multiplexers of the scan chains and is written
only while the chains are not shifting. The TAP is on no scan chain.

The BIST start crosses to ``clk`` by a request and acknowledge handshake of
levels, so that neither side depends on the other's clock rate.

1. At the falling edge of ``tck`` in Update-DR the TAP raises its request,
   if bit 0 of the BIST register is set, ``busy`` is clear and the
   acknowledge of the previous start has fallen.
2. The controller synchronizes the request and starts a run when it rises,
   if no run is under way. It raises its acknowledge two cycles after ``busy``
   and ``done`` change, whether or not a run started.
3. The TAP lowers the request when it sees the acknowledge through its own
   synchronizer. It reports ``busy`` while the request is high, so a read
   never shows the state from before the start.
4. The controller lowers the acknowledge when it sees the request fall.

The acknowledge trails ``busy`` and ``done`` by two core cycles, more than
the 909 ps to which the constraints bound each path into the TAP's
synchronizers, so the TAP sees their new values no later than the
acknowledge. A run that starts and ends between two edges of ``tck``
therefore still leaves the acknowledge high and ``done`` set until the TAP
has seen both. The fail bits are stable once ``done`` is set, and are
captured without a synchronizer when ``done`` is seen.

BIST controller
~~~~~~~~~~~~~~~

The BIST controller runs on ``clk`` in the west strip. It drains the unit,
drives the BIST command bus to the partitions, collects the 64 fail bits and
has the cache valid bits cleared at the end of a run. The run is described
under `Memory BIST`_.

Bank partition
--------------

Miss queue
~~~~~~~~~~

The miss queue holds ``PENDING`` entries, 16 in this design, in arrival order,
and each line request takes one, hit or miss. A line request takes a free entry
in the cycle after it arrives at the port, whether or not the lookup slot is
free. An intake queue of ``max(2, 16 - PENDING)`` line requests sits in front
of the entries and holds requests only while every entry is in use. The intake
credits of a bank count both, so a bank can always accept a whole region. An
entry is freed in order when its line enters the slot stage. Its intake credit
returns later, when its last line-beat has been pulled, which the line-beat's
last flag marks.

Lookups take the oldest entry that has not been looked up. The line is first
compared with every out-buffer line. Out-buffer hits skip the metadata lookup,
need no metadata word and fetch nothing. Every out-buffer miss takes an
out-buffer line at its lookup. The line's address is written then and its
valid bit stays clear until the line is written, so a request for a line that
an older entry will produce is a hit on that line. Lines are produced in entry
order, and the younger entry therefore reads the line after the older one has
written it. The line taken is the next one in round-robin order that no
allocated entry holds. It is chosen ahead, when the previous choice is used,
among the lines that no entry holds at that moment, and a hit on the chosen
line also moves the choice on to the next. The replacement search runs in a
cycle without a lookup, and a lookup that misses waits while no line is ready
for it.

An out-buffer miss then looks up the metadata cache. A metadata miss compares
its region with every waiting entry. It joins the entry that owns a fetch for
that region, or otherwise becomes the owner and needs a metadata fetch. The
bank sends at most one fetch per cycle. Metadata fetches go before data
fetches, and among them the lowest-numbered entry that waits to fetch goes
first. Data fetches go in entry order, and only for an entry that holds its
metadata word. Nonresident lines, zero lines and reserved codes fetch no data.

Metadata cache
~~~~~~~~~~~~~~

The metadata cache has four ways of 64 sets. The tags of each way are in one
64x28 macro, and the data words of all ways are in one 256x64 macro addressed
by way and set. Valid bits and a 3-bit tree LRU for each set are kept in
flip-flops. A lookup has three stages. Stage A reads the four tag macros. Stage
B compares the tags, writes the set's LRU and addresses the data macro with the
hit way, so a lookup to the same set in the next cycle sees the update. Stage
C extracts the line's code from the data word. The path from the tag macros to
the data macro's address is the one path from a macro's output to another
macro's input, and its budget is derived under `Sizes and margins`_.

A metadata fill takes the lookup slot two cycles after it is at the port. In
that slot it writes the tag, the valid bit and the LRU, and it writes the data
macro in the next cycle, the stage in which a lookup reads it, so the data
macro sees at most one access per cycle. The fill way is the lowest invalid
way, or else the way that the tree LRU names. When a fill and a hit meet one
set in one cycle, only the fill's LRU update is kept, and the hit still reads
its data word before the fill writes. The word is also passed to its owner and
to every entry that waits on the region, so a later eviction cannot affect
them.

Line buffers
~~~~~~~~~~~~

The in-buffer is one 64x256 macro used as a ring of 64 rows, one compressed
sector per row. Rows are taken in entry order when the data fetch for sector 0
of an entry is granted, one to four by code, and are released when the entry's
last sector enters the decompressor. A data fill for the next sector of the
entry being fed goes straight to the decompressor when the decompressor can
take it. Every other data fill is written to the entry's rows. Because fills
cannot be refused, a fill write always takes the port, and an in-buffer read is
never issued in a cycle with a data fill.

The out-buffer is two 64x256 macros side by side, one half-line per word, and
holds 32 lines. Their line addresses, valid bits, nonresident bits and
replacement pointer are kept in flip-flops. It holds a line at most once, and a
line that an allocated entry holds is not replaced. When an entry is looked
up, at most ``PENDING - 1`` other entries hold a line, 31 at the largest
``PENDING``, so a line to replace always exists.

Decompressor
~~~~~~~~~~~~

The decompressor holds a window of two sectors and forms one half-line per
cycle, with 16 adders for the delta codes. For code 2 it forms half 0 after
sector 0 and half 1 after sector 1, for code 3 after sectors 1 and 2, and for
code 4 after sectors 1 and 3. A zero, constant, nonresident or reserved line
takes two cycles from a single load. The decompressor takes the sectors of the
entry being fed straight from the fill path when they arrive in order, and from
the in-buffer otherwise. Its half-line output is registered before the
out-buffer write and the slot stage, because the adders and the wire to the
out-buffer pins do not fit in one cycle. Nonresident and reserved lines pass
through as zero words with their status bits set. They take an out-buffer line
with its nonresident bit set, so later requests for them hit.

Slot stage
~~~~~~~~~~

The slot stage holds both halves of a line with the lanes of its entry. For
each half of the load that the line request serves, it selects the word of
each lane with a 32-to-1 word select per slot, clears the slots of lanes that
are not in the line request, and copies the status bit. The result is one
line-beat per cycle. The word select is 512 bits wide and takes about 14,000
cells.

An out-buffer hit reads both halves of its line, half 0 first. Both the hit
and the decompressor use the out-buffer's single port, and the slot stage takes
lines in entry order. A hit therefore waits until the decompressor is empty,
and a decompressor load waits until a hit has made its second read.

Line-beat queue
~~~~~~~~~~~~~~~

A queue of eight line-beats in flip-flops, about 4,400 of them, follows the
slot stage. Each ``lbeat_pull`` sends the oldest line-beat to the output
register. Line-beats are announced before they are stored, and a place in the
queue is reserved with each ready pulse. An out-buffer hit sends its pulses at
its first out-buffer read. A decompressed line sends them when its last sector
enters the decompressor, one cycle later when that sector was read from the
in-buffer, and one cycle later when its last step gives both halves. Each of
these points stores the line-beat before the earliest pull that its pulse
allows reaches the queue. The depth is derived under `Throughput`_.

SRAM wrappers
~~~~~~~~~~~~~

Each macro sits in a wrapper of its own, which holds the BIST multiplexer, the
read comparator and the sticky fail bit. A wrapper's index in the bank is the
index of its fail bit in the BIST register of the interface, and the fail bits,
the instance names and the BIST procedure use one numbering. The wrapper does not
gate the macro's chip enable in the scan modes, so the random values that a
shift leaves in the wrapper's registers can read and write a macro. Macro
contents are therefore not kept across a scan test, and the scan-shift power
analysis counts every macro at its assumed power. Each macro is single-ported and takes at most one access per
cycle.

Pipeline and hit latency
------------------------

The table follows a load through an idle unit when its first beat's lanes lie
in one line that hits the out-buffer. Edge 0 is the acceptance edge.

=====  ==============================================  ===============================================
edge   top                                             bank
=====  ==============================================  ===============================================
0      load registered in the input register
1      lane lines and word indices registered, with
       the line and bank of the first line request
2      line request registered
3      line request registered in its column's wire
       stage, driving ``lreq_*``
4                                                      line request registered at the port
5                                                      entry taken, out-buffer hit known
6                                                      out-buffer samples half 0, ready pulse
                                                       registered
7      ready registered at the crossbar
8      pull registered, driving ``lbeat_pull``
9                                                      pull registered inside the bank
10                                                     line-beat registered at the output
11     line-beat ORed into its column's group
       register
12     line-beat registered in the crossbar's wire
       stage
13     beat registered at ``ret_*``, ORed over the
       groups
=====  ==============================================  ===============================================

The path takes 13 cycles against the limit of 14 (``FIGURE
hit_latency_cycles 13``). The line request broadcast has one wire stage and
the line-beat path two, the same for every bank, because the south-east banks
lie about 800 um from the request stage and the crossbar. The pull and the
ready pulse have none and must reach the farthest bank in one cycle, with
repeaters in the channels and the notch border. The fill path from the arbiter
has two stages, one for each column group and one for each bank, and the BIST
fail bits return through one register for each bank. One more stage could be
added on the broadcast or line-beat path before the path reaches 14. Every
bank must keep the same count on its pull and line-beat paths whatever is
added.

Within this budget the bank takes at most three cycles from a line request at
its port to the ready pulse leaving it, for an out-buffer hit in an idle bank.
The top then pulls no earlier than the interface allows, and the line-beat
follows the pull at the interface's fixed distance.

A first beat whose lanes lie in more than one line takes longer, because line
requests leave one per cycle and are pulled in order. A load accepted behind
others waits for their beats, because loads return in order. The limit does
not apply to these cases, and the latency run prints them. The figures are
listed under `Measured figures`_.

Throughput
----------

The unit returns one beat, a half-line, per cycle when data compresses 2:1 or
better and the stream's metadata is cached. At 2:1 a line costs two sectors and
returns two beats, and the L1 port delivers one response per cycle. A bank
accepts a response in each cycle. When L1 returns sectors in request order for
the entry being fed, they go straight into the decompressor, and the in-buffer
is not used. The peak needs an L1 latency of at most 55 cycles, which the
schedule queues below cover. That is below ``L1_CREDITS`` cycles, so credits
that return with the responses do not limit it. The peak also needs enough
pending entries in each bank to cover the L1 latency of a region's lines, which
sets ``PENDING`` under `Sizes and margins`_. A contiguous stream moves to another bank after each region, so
the banks overlap their fetches. A stream held in one bank stays well below the
peak.

A region's metadata word costs one more response on the single L1 port. A
stream at 2:1 over regions whose metadata is not cached therefore peaks at 32
responses of data in 33, or 970 half-lines per 1,000 cycles. The throughput
figure is measured with the stream's metadata cached, and the cold run prints
the other case without a bound.

Line-beat queue depth
~~~~~~~~~~~~~~~~~~~~~

A queue place reserved with a ready pulse registered at edge ``e`` is freed at
edge ``e + 4`` at the earliest. The ready is registered at the crossbar at
``e + 1``, the pull at ``e + 2`` and inside the bank at ``e + 3``, and the
line-beat leaves the queue for the output register at ``e + 4``. A bank that
announces a line-beat in each cycle therefore holds four places. The queue
holds eight, which leaves four for cycles in which the crossbar pulls another
bank and for wire registers added on the ready or pull path.

Schedule queue depth
~~~~~~~~~~~~~~~~~~~~

At the peak a load of two beats leaves the load queue every two cycles, so a
full queue of 64 loads holds a load about 128 cycles ahead of its first pull.
The line request of a load that takes the place of one just pulled is
registered five cycles after that load's last pull (load pop register,
``req_ready``, input register, lane stage and line request register). A line
request therefore leaves the request stage 122 cycles before its first pull.

A region's 16 line requests leave over 30 cycles. A line request reaches the
bank's fetch register six cycles after it leaves the request stage (wire stage,
bank port register, tag macros, data macro, the entry's code register and the
fetch register) and the L1 port three cycles later (arbiter queue, pick
register, request register). The 32 sector requests of a region alternate at the L1 port with
those of the neighbouring regions, so the last one leaves about 68 cycles after
the region's first line request. A response is written to the in-buffer four
cycles after it is at the L1 port (arbiter response register, two fill stages
and the bank's port register).

When the turn of a region begins, its first four lines wait in the line-beat
queue, and the decompressor reads the in-buffer from about five cycles after
the first pull. Counted from the first pull, the last sector of the region is
written at -122 + 68 + L + 4 = L - 50 cycles, where L is the L1 latency. The
write is therefore clear of the turn's reads at latencies up to 55 cycles.
Above that it takes the in-buffer's port in a cycle in which the decompressor
needs a read, the pull that follows is a cycle late, and so are the line
requests of the loads 64 places behind. Every 128 cycles of return then lose
one cycle for each cycle of latency above 55, up to 59. The latency here is
counted from the cycle of a request at the L1 port to the cycle of its
response there. The workload at code 2, with L1 answering in order at a fixed
latency and returning each credit in the cycle after its request (``make
bench-latency``), gives the following figures.

=================  ==========================
L1 latency         ``halflines_per_kcycle``
=================  ==========================
8 to 55            1,000
56                 992
57                 984
58                 977
59 to 64           969
=================  ==========================

A queue of 32 loads would halve the lead, and a region's last sectors would
then arrive during its turn, when the in-buffer must take writes and reads
together. The line queue holds 64 line requests, one for each load of one
line.

SRAM access budget
~~~~~~~~~~~~~~~~~~

All SRAMs are single-ported. A bank receives at most one line request per
cycle, because only one exists in the unit, and at most one fill. A macro is
enabled only in a cycle in which the table below reads or writes it, so no
macro of an idle unit is enabled.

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
     - read in the cycle after a lookup's compare, written in the cycle after
       a fill's tag write
     - a fill writes it in the stage in which a lookup reads it
   * - in-buffer, 64x256
     - 1
     - written by data fills that do not go straight to the decompressor,
       read for the decompressor
     - a fill write always takes the port, and no read is issued in a cycle
       with a data fill
   * - out-buffer, 64x256
     - 2
     - written from the decompressor's output register, read twice by each hit
     - a hit waits until the decompressor is empty, and a decompressor load
       waits for a hit's second read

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
used for power. The runs gave the following results at ``PENDING`` of 16
unless stated.

======================================================  =====================  ======================
case                                                    run                    result
======================================================  =====================  ======================
``halflines_per_kcycle``                                ``+test=workload``     1,000
``hit_latency_cycles``                                  ``+test=latency``      13
first beat on two lines                                 ``+test=latency``      15 cycles
first beat on eight lines                               ``+test=latency``      27 cycles
hit queued behind three loads                           ``+test=latency``      15 cycles
stream over uncached regions (the port allows 970)      ``+test=cold``         926 half-lines per
                                                                               1,000 cycles
six regions in one bank, uncached, L1 latency of 40     ``+test=cold``         192 beats in 586
                                                                               cycles
``halflines_per_kcycle`` at ``PENDING`` of 8            ``make                 507
                                                        bench-pending8``
BIST run started and read through the TAP               ``+test=tap``          8,088 to 9,373 core
                                                                               cycles
======================================================  =====================  ======================

Mutant survivors
~~~~~~~~~~~~~~~~

The top's mutant check catches 26 of 30 mutants and 19 of 20 in control
logic (run top-19, and an ``--only mutants`` run at commit b4b72c3). Each of
its five survivors was traced through the RTL to logic that masks it under
every input sequence that keeps to the interface, so no test at the top was
added for them. In a copy of the RTL with counters added (not kept), all
eleven bench runs passed and never met the unmasked case of survivors 3, 12
and 102. The masking logic of each one is given below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - mutant
     - change
     - why no port shows it
   * - 3
     - Bank 0's miss queue starts a direct load without ``feed_ready``,
       ``feed_rows != 0`` and ``!feed_arrived``.
     - A data fill answers a fetch issued for that entry and sector, and a
       fetch needs an entry that is looked up, is no out-buffer hit, holds
       its metadata word and costs sectors. L1 answers every request once and
       answers nothing from before a reset, and the sector's arrival bit is
       set only by its fill. The three terms are therefore true whenever the
       fill matches the fed entry and sector.
   * - 6
     - Bank 7's slot stage stores every line-beat with its half bit
       inverted.
     - The bank's ``lbeat_half`` reaches only an assertion in the crossbar,
       which fills its accumulators by the half held in its own schedule.
       The line-beat's mask and words are selected by the pending flag
       itself and stay right.
   * - 12
     - The BIST controller toggles ``bist_en`` in every cycle of the
       16-cycle tail instead of holding it, and still clears it at the end.
     - No BIST operation is issued in the tail, and the last read's compare
       samples ``bist_en`` in the cycle of the read. Every macro stays
       disabled whichever port is selected, because the unit is empty and
       its functional SRAM ports are idle.
   * - 20
     - Bank 5's fill unit sets bit 28 of its held metadata word in every
       cycle without a metadata fill.
     - The miss queue and the metadata cache read the word only while
       ``fill_meta`` is high. That is the cycle after the word was loaded,
       before the bit can be set.
   * - 102
     - The arbiter's ``idle`` ignores its fetch queues.
     - A fetch waits in a queue only for an entry of a load whose last beat
       has not returned, and the register block's load count is not zero
       while such a load is in the unit. Both readers of ``idle``, STATUS.idle and the drain of a flush
       or BIST run, also need that count at zero.

Sizes and margins
-----------------

``PENDING`` sets the number of entries in each bank's miss queue. It may be 8
to 32 and is 16 in this design. It is a constant of ``lsu_pkg`` rather than a
module parameter, because the partition is hardened once and instantiated with
no parameter override. A build at another value sets the define
``LSU_PENDING``, outside the sign-off runs. While the head waits for a metadata
word, the bank goes on accepting line requests up to its capacity and starts
the metadata fetches of their regions.

An entry is freed only when its line enters the slot stage, so the entries of a
bank must cover the L1 latency of the lines of a region. At ``PENDING`` of 8
they cannot, and the workload reaches 507 half-lines per 1,000 cycles, about
half the peak. The intake queue then lets the bank accept a whole region, but
the requests in it cannot fetch. At 16 the workload reaches 1,000. The cells
below are from one synthesis script with the hierarchy kept.

=================  ============  ==============  ==================  ========================
``PENDING``        intake queue  intake credits  partition cells     ``halflines_per_kcycle``
=================  ============  ==============  ==================  ========================
8                  8             16              49,396              507
16 (used)          2             18              53,160              1,000
32                 2             34              66,348              not run
=================  ============  ==============  ==================  ========================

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
between them only through the ring handshake and the BIST start handshake
with its status synchronizers.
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

``rst_n`` and ``ring_rst_n`` are each synchronized into their own domain by
``lsu_reset_sync``, which asserts at once and releases on the clock, so a
pulse between two edges is not lost. Its output still falls between edges, so
it feeds only ``lsu_reset_clocked``, a plain two-stage synchronizer that takes
it on the clock again. The flip-flops of the domain have a synchronous reset
from that copy, because the scan flip-flops of ASAP7 have no asynchronous one,
and all of them see the reset at one edge. The copy adds two edges to the
assertion and two to the release. The TAP clears its own flip-flops
asynchronously on ``trst_n``, and its two status synchronizers take ``trst_n``
through the same pair of synchronizers on ``tck``. In ``shift`` and ``capture``,
``test_mode`` passes the pin reset straight through both synchronizers. What
each reset alone does at the ports, with the edges at which they fall quiet,
is given in `Resets of one domain alone
<interface.html#resets-of-one-domain-alone>`__.

A simulation without delays cannot show a reset assertion that reaches a D
input between edges, and the sign-off does not judge reset-domain
crossings, so ``make reset-paths`` checks the structure. It follows
``rst_n``, ``ring_rst_n`` and the output of every flip-flop that they clear
through an asynchronous pin forward through the logic that ``test_mode``
and ``scan_en`` at 0 leave free, and fails on every data, scan, enable or
macro input that they reach other than the first stage of each clocked
copy and the second stage of each reset synchronizer. It runs on the
synthesized top in CI and on the routed top with the own checks, and
``tests/checks/reset_paths_faults.sh`` shows it failing on planted faults.

Core reset
  The copy of the core reset is stretched to 32 cycles by a counter in the
  west strip. After the stretch it reaches each top unit through one register
  and each bank through two, and each bank registers it once more at its port.
  ``req_ready``, ``ret_valid`` and ``l1_req_valid``, and the select terms of
  the rest of ``ret_*``, are cleared from the copy ahead of the stretch, so all
  of them act at one edge. A load accepted in the two cycles before
  ``req_ready`` falls is dropped by the stretched reset that follows, with the
  loads already in the unit. Each bank raises ``lreq_rst_done`` and then sends
  its intake credits. The top counts these credits from its own release, so
  none is lost. The request stage keeps ``req_ready`` low, and the arbiter
  sends nothing, until all eight ``lreq_rst_done`` are high. The L1 partner is
  reset by the same ``rst_n`` and drops its outstanding requests. The
  registers return to their reset values, and ``META_BASE`` must be written
  again before loads are sent. The core side of the ring handshake is reset,
  and a request whose acknowledge has not reached the ring side is carried
  out after the reset. A BIST run in progress ends without setting ``done``.
  The BIST start synchronizer and acknowledge have no reset and follow the
  TAP's request through the reset, so a request still high when the reset
  ends is answered without a run, and the TAP then reads ``busy`` and
  ``done`` clear.

Ring reset
  The ring node and the ring side of the handshake return to idle, all from the
  copy of the ring reset, so ``ring_out_valid`` and ``ring_out_data`` are
  cleared at one edge. The core side returns to idle when it sees the request
  fall, so a register write is carried out once or not at all. Core traffic
  goes on.

TAP reset
  The TAP enters Test-Logic-Reset, selects IDCODE and clears SCANCFG. Because
  the BIST controller runs on ``clk``, a run in progress goes on to its end,
  and its result can be read afterwards. ``trst_n`` also clears the BIST
  start request, and the controller then lowers its acknowledge as it does
  at the end of every start.

Flush
  A write of ``CONTROL.flush`` lowers ``req_ready``. The flush waits until the
  unit is quiet, which means ``req_ready`` is low, no load is in the unit, the
  arbiter's fetch queues and request stages are empty and every bank's intake
  credit is back. L1 credits do not count, because the partner may keep them
  for as long as it likes. Every L1 request belongs to a load, whose last beat
  follows the responses to all of its requests, so with no load in the unit no
  L1 request is outstanding. STATUS.idle leaves out L1 credits in the same
  way. The request stage then sends one ``lreq_flush`` pulse to all banks, and
  the flush reads busy for four more cycles. Each bank clears its metadata and
  out-buffer valid bits, and relies on being idle when the pulse arrives. A
  flush waits while a BIST run is past its drain.

BIST entry and exit
  A start through the TAP lowers ``req_ready`` and waits until the unit is
  quiet, as a flush does, and a drain waits for a flush to end. The controller
  then raises ``bist_en``, clears the fail bits and runs. At the end it lowers
  ``bist_en``, and a flush follows eight cycles later, because the run has
  overwritten all macros.

Test
----

Scan
~~~~

The unit has eight top-level chains, from ``scan_in[k]`` to ``scan_out[k]``,
with their pins on the west edge. Chain ``k`` passes through segment ``k`` of
the top's own flip-flops and then through chain ``k`` of each partition, in the
order of banks 0, 2, 4, 5, 3, 1, 6 and 7, which follows the L around the notch.
It returns to the west edge along the south strip. Each partition has eight
chains of equal length, ordered by placement. The TAP is on no chain.

A lockup latch is placed at each chain input of a partition, and wherever a
chain moves between ``clk`` and ``ring_clk`` flip-flops. Each gives half a
shift cycle of hold margin and adds no shift cycle.

======================  =========  ===================  ================  ==============================================
latch                   cell       clock                open while        hold margin against the skew between
======================  =========  ===================  ================  ==============================================
``scan_lockup_k``       ``DHLx1``  partition's ``clk``  ``clk`` high      the launching tree (the top's or the previous
                                                                          partition's) and the partition's inner tree
``scan_ring_lockup_k``  ``DLLx1``  ``ring_clk``         ``ring_clk`` low  the ring and core trees
======================  =========  ===================  ================  ==============================================

The latch at a chain input runs on the clock of the flip-flop that it feeds.
A bit launched upstream at a rising edge waits at the latch until the
partition's own rising edge has clocked the first flip-flop, and the latch
closes half a cycle later. Hold therefore fails only if the launching clock
leads the partition's by more than half a shift cycle. The latch in the top
runs on the clock of the flip-flop that feeds it and is closed from that
flip-flop's edge until the next falling edge, so it keeps the old bit for the
same half cycle. A latch that runs on the capturing clock and is open while
that clock is low closes at the very edge at which the next flip-flop samples,
and gives no margin.

The latch at a partition's chain input must receive its bit before the falling
edge of the partition's ``clk``. The top's wires to ``scan_in`` therefore have
35% of the period, where the partition's other inputs leave 60% to the top. The
remaining 15% of the period covers the port buffer, the latch's setup, the clock
uncertainty and the wire inside the partition, which take about 95 ps at the
slow corner, so the functional period of 0.909 ns binds and the shift period of
10 ns leaves the top 3.5 ns.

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
addresses, 2,560 in all, followed by a tail of 16 cycles.

A run through the TAP loads the BIST instruction, shifts a 1 into bit 0 of the
BIST register to start, and shifts the register again until ``done`` is set.
``pass`` is then 1 when all macros passed, and the fail bits name any macro
that failed. One ``tck`` cycle lasts 44 core cycles. In the TAP run of the testbench, a
BIST run took 8,088 to 9,373 core cycles from its start to the read of its
result, against the 40,000 that the specification allows.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of 190.08 by 143.10 um, sized from the first
synthesis at 52% utilization, counting synthesized cells and macros over the
core. Its width of 190 um sets the top's columns and the M7 tracks over each
partition, and its height follows from the area. The derivation, the macro
placement, the pins and the partition's power grid are given in `Floorplan of
the bank partition <bank_floorplan.html>`__.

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

Partitions stand on the grid of the top's M4 and M5 tracks (0.432 um in x and
2.16 um in y), so that their edge pins meet the top's tracks. The step between
columns and between rows is the largest on that grid that keeps the channels
within 10 um. The south strip holds the fill stages of all eight partitions,
the memory arbiter and their hold buffers, and is 35 um tall because at 25 um
the detailed route left over 2,000 violations in it.

=================================  =============  ===========================================
quantity                           value (um)     derivation
=================================  =============  ===========================================
column step                        200.016        190.08 plus a channel of 9.936
row step                           151.20         143.10 plus a channel of 8.10
west strip                         20.304         20 rounded up to the x grid
south strip                        36.72          35 rounded up to the y grid
bounding box width                 810.43         20.304 + 3 x 200.016 + 190.08
bounding box height                537.30         36.72 + 2 x 151.20 + 143.10 + 55.08
north strip                        55.08          55 rounded up to the row height
notch border                       45.04 x 45.09  45 rounded up to the site and the row
notch                              355.0 x 312.4  25.5% of the bounding box
=================================  =============  ===========================================

Partition columns start at x = 20.304, 220.320, 420.336 and 620.352, and rows
at y = 36.72, 187.92 and 339.12. In columns 0 and 1, bank ``2r + c`` sits in
column ``c`` and row ``r``, with row 0 at the bottom, and these six banks form
the north leg. Banks 6 and 7 sit in columns 2 and 3 of the bottom row and form
the south-east leg. The notch lies north of the south-east leg and is left to
the texture filter.

=======================  ================  ================  ===================================================
region                   x (um)            y (um)            contents
=======================  ================  ================  ===================================================
south strip              0 to 810.43       0 to 36.72        memory arbiter, ``l1_*`` pins
west strip               0 to 20.30        36.72 to 537.30   ring node, TAP, BIST controller, reset stretch,
                                                             clock entry, pins of the clocks, resets, ring,
                                                             TAP, scan and test
north strip              20.30 to 410.40   482.22 to 537.30  request stage, crossbar to the east,
                                                             group registers, ``req_*`` and ``ret_*`` pins
notch border, south      410.40 to 810.43  179.82 to 224.91  line-beats, line requests, ready and pull of
                                                             banks 6 and 7, their group register
notch border, west       410.40 to 455.44  179.82 to 537.30  the same buses on their way to the crossbar
notch                    455.44 to 810.43  224.91 to 537.30  texture filter, outside the unit
channels                 9.936 wide        8.10 high         core clock trunk, repeaters for wires over
                                                             partitions
=======================  ================  ================  ===================================================

The crossbar lies at the east end of the north strip, next to the notch border,
so that the path from the south-east banks stays near 1,000 um or less. The
request stage lies west of it. The north leg's buses rise on M7 from the north
edge of each partition over the partitions above it, and the south-east banks'
buses run west along the south border and north along the west border. The line
request broadcast follows the same paths south.

Bus routing
~~~~~~~~~~~

The top routes signals over the partitions on M7 alone, north and south, and
routes east and west only in the strips, the channels and the notch border.
Every repeater of a bit whose partition pins lie on one track of a column of
partitions stands on that track, in the channel or strip nearest to where the
repairs put it, so the bit runs straight up or down the column and turns only
in the strips. A line-beat bus is 546 wires (valid, half, 512 data, 16 mask and 16 status bits).
The line request broadcast is 233 wires of line address, mask and word
indexes, with a valid for each bank and the flush pulse. Each bank adds four
single wires for credit, reset done, ready and pull. The track counts use the
pitches of the ASAP7 technology (48 nm on M4 and M5, 64 nm on M6 and M7).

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
it, their line requests and their single wires. The OR of each column of the
north leg sits in its group register in the north strip. It does not reduce
this figure, but it lets the north strip carry one line-beat bus per column
eastward instead of three. Banks 6 and 7 are ORed where the bus of bank 7 meets
that of bank 6 and registered in one group register, and the rest of the border
carries one merged bus. The crossbar then ORs this bus with the two column
buses of the north leg. A border of 45 um would still carry both south-east
buses apart at 81%, so the merge is margin rather than a condition of routing.
The south strip carries the fill broadcast and the fetch buses of up to six
banks beside the arbiter.

Each signal net with a span of 80 um or more is routed within 1.2 times its
span plus 10 um. Without that limit the router took wires from the upper row
channel to the north strip round through a column channel, with more than
twice their span, although M7 over the partition between had room.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The bumps lie on one array of 50 um pitch over the whole L, from (25, 25) um,
with VDD and VSS alternating along both rows and columns, 127 bumps in all
(64 VDD, 63 VSS). They feed a mesh on M8 and M9. Each bump is a 16 um pad over
three M9 straps of its column, two of one rail and one of the other, and joins
those of its own rail, and the IR analyses feed it there: the sign-off
configuration lists the points 4 um apart on those straps under each pad (``signoff/lsu_top.bumps.toml``, written
by ``signoff/bumps.py``). M7 straps join the mesh to each partition's M6 straps, which are the
partition's supply pins, and to the grid of the strips. Partitions use M1 to
M6, the top routes signals up to M7, and M8 and M9 carry power only.

=====  =====================================================================
layer  top-level straps
=====  =====================================================================
M9     a 2 um strap every 6 um, the rails alternating; VDD has the outer two under even columns of bumps, VSS under odd ones
M8     a 2 um strap of each rail every 12.5 um
M7     a 0.544 um strap of each rail every 20 um, over the partitions too, in
       VSS and VDD pairs 0.256 um apart, one pair across each partition's middle
M6     a 0.576 um strap of each rail every 10.8 um, in the strips and channels
M5     a 0.12 um strap of each rail every 5.4 um, in the strips and channels
M1/M2  rails along the rows
=====  =====================================================================

Straps on M8 and M9 may be at most 2 um wide, so the mesh widens them by
repeating straps. The top's pins on M5 keep 0.25 um clear of the M5 straps,
which reach the die's edge.

The specification allows 3% of static drop on each rail at 1.25 times the power
of the workload run. Because static drop is linear in current, this is 2.4% at
the workload's power. The drops of the two levels add, and the budget is split
as 1.6% for the top, which carries the current of the whole unit from the bumps
to the partition pins, and 0.8% for each partition, from its pins to its cells.
Each level is checked at the workload's power against its share, and the
scan-shift case is checked against the same shares.

Cell power comes from the activity of the workload run. The SRAM views are
typical only, and their power does not follow the size of the macro. Each of
the three masters draws 1.345 pJ on every edge of its clock and leaks 129 uW.
The sign-off power check counts these figures, so at the workload's 1.1 GHz
every SRAM is taken at 3.09 mW and the eight SRAMs of a partition at 24.7 mW.
This is above the specification's estimates of 1.5 mW for each 256x64 or
64x256 macro and 0.4 mW for each 64x28 macro (7.6 mW for a partition), so the
workload analysis covers them with no setting of its own. The sign-off
configuration's macro power would be added to the Liberty figure, not put in
its place, and it is left unset. The drop figures rest on these assumed powers
and are estimates.

In scan shift each flip-flop changes state in each cycle of the 100 MHz
clock, and the clock gates are open. At that clock the Liberty gives each SRAM
about 0.41 mW, so the shift analysis (``make bank-ir-shift``) takes each SRAM
at the specification's estimate or at its Liberty figure, whichever is higher.
It fails when either rail drops more than the partition's share. The top's
shift analysis (``make top-ir-shift``) gives each partition the power of the
partition's own shift analysis at its M6 pins, and feeds each bump as the M9
straps under a 16 um pad. It judges the drop down to the partitions' pins and
in the top's own cells against the top's share.

Clock distribution
~~~~~~~~~~~~~~~~~~

The core clock enters on the west edge and reaches the eight partition clock
pins and the top's registers through one tree of SLVT buffers. The clock pin of
a partition is on its west edge, which faces the west strip in column 0 and a
vertical channel in the other columns. The top's own registers are balanced
against the partitions' inner insertion delay, taken from the partition's
timing model, so that paths between the top and a partition see one clock
arrival at both ends. After the tree and again in the first three rounds of
repair on the routed wires, a partition whose registers (its clock pin's
arrival and the model's insertion delay, midway between its shortest and
longest clock path) stand more than 10 ps before the mean of the top's
registers at the slow corner gets a chain of buffers ahead of its clock pin;
timed flat, the port budgets count from the mean of both levels' registers,
most of them the partitions'. The same rounds bring the registers on port
paths within 35 ps of the mean: an early one gets buffers ahead of its clock
pin, and a late one moves to a nearby leaf of the same clock gate and edge
(at most four more registers a round, 24 clock pins in all) or, with none in
reach, up its own branch of the tree. The planned trunk in the channels, with
equal arrival at the eight partition pins, is not built, and the tree builder's
tree stands in its place.

The ``ring_clk`` and ``tck`` trees stay in the west strip with the ring node
and the TAP. Because ``clk`` and ``ring_clk`` come from one source in the scan
modes, a chain of buffers behind the ``ring_clk`` port delays the ring's tree
to the mean arrival of the core registers that exchange data with the ring.
Functionally the two clocks stay asynchronous, and the ring's port budgets
count from its tree's mean arrival.

Implementation targets
~~~~~~~~~~~~~~~~~~~~~~

======================  ====================================================================
target                  value
======================  ====================================================================
utilization             52% in the partition, synthesized cells and macros over the core
channels                10 um at most between partitions
SLVT cells              at most 28% of the cells at each level
routing layers          M1 to M6 in the partition, up to M7 at the top, M8 and M9 for power
macro orientation       out-buffer macros facing each other, partitions all R0
pin sides               as in the table below
port buffers            a buffer or inverter of its own at every port of both levels but the
                        clock ports, which feed a tree; at the top a stage after the last repair
                        puts a buffer at each input port whose net meets other logic, and each
                        output port keeps the buffer or inverter that synthesis and the repairs
                        put at it
======================  ====================================================================

==============  =========================================  =============================================
edge            top                                        partition
==============  =========================================  =============================================
north           ``req_*``, ``ret_*``                       ``lreq_*``, ``lbeat_*``
south           ``l1_*``                                   ``fetch_*``, ``fill_*``
west            clocks, resets, ``ring_*``, TAP pins,      ``clk``, ``rst_n``, ``bist_*``, ``scan_*``,
                ``scan_*``, ``test_mode``                  ``test_mode``
==============  =========================================  =============================================
