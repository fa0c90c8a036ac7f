Protocol models
===============

The miss and ordering protocol of the bank partition is checked by two
Murphi models in ``model/murphi``. ``fetch.m`` holds the messages between
one bank's miss queue, the memory arbiter and L1. ``lookup.m`` holds the
bank's lookup pipeline cycle by cycle, with every table that the pipeline
reads and writes. Both run at the smallest sizes at which requests meet on
one line, one region, one set and one buffer place. ``make model`` builds
them with rumur and runs them outside CI. It fails when a model reports an
error or runs for more than five minutes.

The rules in `Protocol rules`_ were decided while the models were built.
They are part of this specification and bind the RTL.

Fetch messages
--------------

Every rule of ``fetch.m`` is one message or one step of one unit. A line
request takes an entry in arrival order and is looked up. It is served from
the out-buffer or an older entry, or it holds the metadata word at once
(cache hit), or it waits on the metadata fetch of an older entry in the same
region, or it becomes that region's owner and needs a metadata fetch. A
cached region may be evicted at any time. An entry that holds its word
takes in-buffer space in entry order for 0, 1 or 2 sectors, which stands
for any code. The bank issues fetches in any order while it holds a fetch
credit. The arbiter forwards the oldest queued fetch while it holds an L1
credit and then returns the fetch credit. L1 answers outstanding fetches in
any order and returns each L1 credit at any time after the request. The
head entry retires once its sectors are held.

A response that the entry does not expect is an error, and so is a response
for a free entry. The model checks that no data fetch is issued before the
entry holds its metadata word, that no fetch identifier is in use twice,
that no entry retires with a fetch outstanding, that both credit counts
stay between zero and their limit, and that from every reachable state the
miss queue can drain.

==================  =====  ==========================================
size                value  note
==================  =====  ==========================================
pending entries     3      ``PENDING``
regions             2      of one set
in-buffer sectors   2      one line of two sectors, or two of one
fetch credits       2      bank to arbiter
L1 credits          2      ``L1_CREDITS``
==================  =====  ==========================================

The model leaves out the other banks, whose requests only delay L1 credits
and responses, and the addresses, which the identifiers stand for.

Lookup pipeline
---------------

One rule of ``lookup.m`` is one clock cycle of one bank. Its inputs are a
line request (one of four lines with one or two line-beats) while the top
holds an intake credit, one L1 response for any outstanding fetch, and a
pull while a line-beat is committed. Every register is read as it stood at
the start of the cycle and written at its end. The tables are the intake
queue, the pending entries in arrival order, the tag ways with their valid
bits and tree LRU, the metadata data macro with its read and write stages,
the out-buffer lines with address, valid, data, pin and replacement
pointer, the in-buffer with its allocation pointer, and the line-beat queue.
The top keeps the loads in acceptance order and checks each pulled
line-beat against them.

Lines 0 and 1 lie in region 0, line 2 in region 1 and line 3 in region 2,
and all three regions map to one set. Line 0 needs two sectors (code 2),
line 1 none (code 0, which also stands for a nonresident tile and the
reserved codes) and lines 2 and 3 one sector (code 1).

==================  =====  ==========================================
size                value  note
==================  =====  ==========================================
pending entries     2      ``PENDING``
intake queue        1
intake credits      3      ``PENDING`` plus the intake queue
tag ways            2      one LRU bit, three regions in the set
out-buffer lines    2
in-buffer sectors   2
line-beat queue     2
==================  =====  ==========================================

The model checks the following:

* data: every entry that holds a metadata word holds its own region's word,
  every cached tag agrees with its data word once written, every sector
  that the decompressor reads belongs to the head's line, and every pulled
  line-beat carries the data of the line that it names.
* order: line-beats are pulled in entry order, and no data fetch is issued
  before its entry holds the metadata word.
* ownership: the out-buffer never holds a line twice, an entry's
  out-buffer line is not replaced before that entry has read it, no
  in-buffer sector is held by two entries, and no SRAM (metadata data
  macro, in-buffer, out-buffer) sees two accesses in one cycle.
* credits: the intake credits held by the top and the line requests in the
  bank always add up to the limit, and no line request arrives at a full
  intake queue.
* deadlock: no reachable state has only transitions back to itself. Because
  the top stops sending once its credits are spent, a bank that stops
  making progress always reaches such a state.

The model leaves out the following. The decompressor and the slot stage
take one cycle for a line where the RTL takes two half-line cycles, so the
in-buffer port is checked per line. Codes 3 and 4 (three and four sectors)
are not exercised. The fetch credit loop and the arbiter are replaced by at
most one fetch per cycle, which ``fetch.m`` covers. The wire registers on
the ready, pull and line-beat paths are left out, and the occupancy of the
line-beat queue stands for the top's ready count. Flush, resets and BIST
are not modelled. The tag set has two ways, because four ways would need
five regions in the set and exceed five minutes. The LRU code is written
for any power-of-two number of ways, but only two were run. Rumur's liveness pass did
not finish on this model within five minutes, so deadlock is checked as
stated above and not as reachability of an empty bank.

Runs
----

Both models were run with ``make model`` (rumur 2025.02.02, two verifier
threads, ``cc -O2 -mcx16``).

=======  ==========  ===========  ========  ============
model    states      rules fired  time (s)  result
=======  ==========  ===========  ========  ============
fetch    1,267,920   6,034,356    56        no error
lookup   3,060,287   11,629,285   147       no error
=======  ==========  ===========  ========  ============

The rules as first planned are restored in ``lookup.m`` by setting one of
``ENTRY_ON_ARRIVAL``, ``LATE_META_WRITE`` or ``ALLOCATE_AT_LOOKUP`` to
false, for example with
``sed 's/LATE_META_WRITE: true/LATE_META_WRITE: false/'`` into a copy under
``build/model``, then rumur and the compiler as in ``model/murphi/model.mk``.
Each then fails as follows.

=======================  ==========================================  ======  =======  ========================
setting                  error                                       cycles  states   test case
=======================  ==========================================  ======  =======  ========================
``ENTRY_ON_ARRIVAL``     line request with the intake queue full     4       837      ``model_intake_overflow``
``LATE_META_WRITE``      two accesses to the metadata data macro     10      28,501   ``model_meta_write``
``ALLOCATE_AT_LOOKUP``   deadlock                                    9       33,095   ``model_follow_race``
=======================  ==========================================  ======  =======  ========================

Findings
--------

**Intake queue overflow.** As first planned, a line request left the
intake queue only through the lookup stage. A metadata fill takes the
lookup slot, so each fill cycle leaves one more request in the intake
queue while entries are free. The top's credits count the entries as well,
so it may keep sending. With one intake place, one fill was enough. At
``PENDING`` of 16 the intake queue holds two, and two metadata fills in
consecutive cycles while line requests arrive in every cycle overflow it.
Rule 1 fixes this.

**Metadata data macro written twice.** As first planned, a metadata fill
wrote its tag and its data word in its lookup slot. A lookup that hit in
the cycle before reads the data macro in that same cycle, which is a
second access to a single-port macro. Rule 3 fixes this.

**Line request following an entry that leaves.** As first planned, a line
request whose line was in an older entry waited on that entry, and the
entry wrote its line into the out-buffer when it left the head. A lookup
in the cycle in which that entry leaves sees it still pending and waits on
it, and no later write ever reaches it, so the bank hangs. The same
compare against the out-buffer misses the line, which is written only at
the end of the cycle. The reverse case, a lookup that hits a line which the
head replaces in the same cycle, reads the wrong line. The model stopped
at the hang first and did not reach this case. With fewer out-buffer lines
than entries, the first plan also lets every line be pinned by younger
entries while the head needs one, and the bank hangs. A run with three
entries and two lines again stopped at the hang above first, so this case
rests on the argument. With 32 out-buffer lines it needs more than 32
entries and cannot occur at legal sizes. Rule 2 removes all three.

The fetch model found no error. Its rules are listed below as well,
because the RTL must keep them.

Protocol rules
--------------

1. A line request moves from the intake queue into a free entry in the
   cycle after it arrives, whether or not the lookup slot is free. The
   intake queue holds requests only while every entry is in use. Lookups
   take the oldest entry that has not been looked up.
2. The out-buffer line of a line request is chosen at its lookup. The
   lookup compares the line with every out-buffer address, valid or not
   yet written. On a match the entry reads that line when it reaches the
   head and fetches nothing, which serves both a line in the out-buffer and
   a line in an older entry. Otherwise the first unpinned line from the
   replacement pointer takes the new address with its valid bit clear, and
   the pointer moves past it. When every line is pinned the lookup stalls.
   Each out-buffer line is pinned by the youngest entry that will read or
   write it, and is released when that entry leaves the head.
3. A metadata fill writes the tag, the valid bit and the LRU in its lookup
   slot, and writes the data macro in the following cycle, the stage in
   which a lookup reads it.
4. A fill chooses an invalid way first and otherwise the way that the tree
   LRU names. A hit and a fill both make their way the most recently used.
   A lookup that hits therefore never has its way replaced before its data
   read.
5. A lookup that misses the metadata cache waits on a pending entry of the
   same region that needs or has issued a metadata fetch, and otherwise
   becomes the owner and needs one. A metadata fill passes the word, in its
   slot cycle, to the owner and to every entry waiting on that region.
6. In-buffer space is taken in entry order for the sectors that the code
   needs, once the entry holds its word. An entry that is waiting for its
   word holds back the younger entries. The space is released when the
   head is decompressed.
7. A sector fill for any entry other than the head is written into the
   in-buffer and takes its port first, and the decompressor waits that
   cycle. A sector for the head goes straight to the decompressor only in
   a cycle in which the decompressor takes the line, and is written
   otherwise.
8. The bank issues one fetch per cycle, for the oldest entry that has one
   to issue. Nothing in the protocol depends on this order.
9. The arbiter returns a fetch credit when it sends the request on
   ``l1_req``, and holds a queue of ``FETCH_CREDITS`` requests for each
   bank.
10. An entry leaves when its line-beats are committed to the line-beat
    queue, and its intake credit is returned when its last line-beat has
    been pulled.
11. A fill that its entry does not expect, or a fill for a free entry, is
    a design error and is asserted against in the RTL.

The bank RTL departs from rules 2, 4, 6, 8 and 10 in ways that keep their
invariants, and the bank's own assertions hold them:

========  ============================================================
rule      as built
========  ============================================================
2         Replacement takes the next line in round-robin order that no
          allocated entry holds. The set of held lines reaches the search
          one cycle late, and the line taken by the last lookup is added
          to it directly, so no held line is chosen.
4         When a fill and a hit meet one set in one cycle, only the fill's
          LRU update is kept. The hit still reads its data before the
          fill writes.
6         In-buffer space is taken when the data fetch of sector 0 is
          granted, still in entry order, and released when the last
          sector enters the decompressor.
8         Metadata fetches go before data fetches, and the lowest-numbered
          waiting entry fetches first.
10        An entry leaves when the slot stage takes its whole line, one or
          two cycles before its line-beats reach the queue. The slot stage
          holds the lanes, so nothing is lost.
========  ============================================================

Test cases
----------

Each counterexample is a directed test in ``tests/cases``. A file gives the
metadata words (region address, residency, code of each line), the loads
(base, lane mask and lane offsets), when L1 holds and releases its
responses, and the check that must hold. The delay ``D`` is swept over the
range given, because the collision falls on one cycle that depends on the
pipeline depth. All addresses lie in bank 0. Regions ``0x000000`` and
``0x100000`` share set 0.
