Interface of the Eyedropper load unit
=====================================

The load unit has two levels. ``lsu_top`` is the block seen by the shader
core, and ``lsu_bank`` is the bank partition that the top places eight
times. This manual gives every port and register of both levels, the
transfers on them, and the outcome wherever two requests can meet on one
address or resource. All numbers that a testbench needs are stated here
once.

Conventions
-----------

Every bus is little-endian. Byte ``k`` of a data bus sits in bits
``8k+7:8k``, and word ``j`` (32 bits) in bits ``32j+31:32j``. A pulse is a
signal that is high for exactly one cycle of its clock per event. All core
ports are sampled and driven on the rising edge of ``clk``. Every input of
the top except the clocks, the three resets, ``test_mode``, ``scan_en``
and the TAP pins is registered at the port, and every output comes
straight from a flip-flop.

Addresses and data formats
--------------------------

A lane address is ``A = req_base + req_offset[lane]``, taken modulo
``2**48``. Every lane loads the 32-bit word at ``A[47:2]``, so ``A[1:0]`` is
ignored. A line is 128 bytes (``A[47:7]``), a half-line is 64 bytes and a
sector is 32 bytes. Word ``w`` of a line (``w = A[6:2]``) lies in half
``w[4]``.

Address fields:

========================  ==================================
field                     bits
========================  ==================================
line address              ``A[47:7]``
word in line              ``A[6:2]``
line in region            ``A[10:7]``
region (2 KB)             ``A[47:11]``
bank                      ``(A[13:11] + A[16:14]) mod 8``
metadata set              ``A[19:14]``
metadata tag              ``A[47:20]``
========================  ==================================

The bank sum places two successive 2 KB regions in different banks at
every address, including across a 64 KB boundary. The set and the bank
together give ``A[16:11]`` back, so the set and tag identify a region
uniquely within its bank.

Metadata word
~~~~~~~~~~~~~

One 64-bit metadata word covers one region of 16 lines. It is stored at
byte address ``META_BASE + A[47:11] * 8``, taken modulo ``2**48``, where
``META_BASE`` is a register (``META_BASE[2:0]`` reads as zero).

=============  ===========================================================
bits           meaning
=============  ===========================================================
``3i+2:3i``    compression code of line ``i`` of the region, ``i`` = 0 to 15
``48``         residency of the 64 KB tile that contains the region (1 resident)
``63:49``      reserved, ignored on read
=============  ===========================================================

Compression codes
~~~~~~~~~~~~~~~~~

A compressed line is stored in place, from the first byte of its 128-byte
line, and costs the sectors below. Sector ``s`` of a line is fetched from
byte address ``line * 128 + s * 32``. In the formulas, ``B`` is the
little-endian 32-bit word in bytes 0 to 3 of the stored line, ``d8[i]`` is
byte ``4 + i`` and ``d16[i]`` is the little-endian 16-bit value in bytes
``4 + 2i`` and ``5 + 2i``. ``sext`` extends the sign, and sums are taken
modulo ``2**32``.

=====  ===============================  =========  ==============================
code   name                             sectors    word ``i`` of the line
=====  ===============================  =========  ==============================
0      zero                             none       0
1      constant                         0          ``B``
2      base plus 8-bit deltas           0, 1       ``B + sext(d8[i])``
3      base plus 16-bit deltas          0, 1, 2    ``B + sext(d16[i])``
4      raw                              0 to 3     bytes ``4i`` to ``4i+3``
5-7    reserved                         none       0, with the lane's status bit set
=====  ===============================  =========  ==============================

A lane whose tile is not resident returns 0 with its status bit set, and
its line fetches nothing. A reserved code is handled the same way, so the
status bit means that the lane's word was not read from memory.

Top level: ``lsu_top``
----------------------

Parameters
~~~~~~~~~~

==============  =========  ===========================================
name            default    meaning
==============  =========  ===========================================
``PENDING``     16         pending-request entries in each bank (8 to 32)
``L1_CREDITS``  64         L1 request credits held after reset
``RING_NODE``   0          this unit's node number on the register ring
==============  =========  ===========================================

``PENDING`` and ``L1_CREDITS`` are constants of the package ``lsu_pkg``,
read by both levels, because the partition is hardened once and
instantiated without a parameter override. A build at another
``PENDING`` defines ``LSU_PENDING``. ``RING_NODE`` is a parameter of
``lsu_top``.

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  =====  ==============================================================
port            dir    description
==============  =====  ==============================================================
``clk``         in     core clock, 1.1 GHz
``rst_n``       in     core reset, active low, asynchronous assertion at the port
``ring_clk``    in     register ring clock, 100 MHz
``ring_rst_n``  in     ring reset, active low
``tck``         in     test clock, 25 MHz
``trst_n``      in     test reset, active low
==============  =====  ==============================================================

The three clocks are asynchronous to each other. ``rst_n`` and
``ring_rst_n`` each clear a two-stage reset synchronizer of their own
domain at once, so a pulse shorter than a cycle is not lost, and a second
two-stage synchronizer takes its output on the clock again. Every
flip-flop of the domain has a synchronous reset from that second
synchronizer, so all of them see the reset at the same edge, in assertion
and in release. ``trst_n`` clears the TAP's own flip-flops asynchronously.
``test_mode`` bypasses the synchronizers. The edges at which each port
falls quiet are given under `Resets of one domain alone`_.

Request port
~~~~~~~~~~~~

=================  =====  ======  ====================================================
port               dir    width   description
=================  =====  ======  ====================================================
``req_valid``      in     1       a load is offered
``req_ready``      out    1       the unit accepts the load in this cycle
``req_base``       in     48      base byte address
``req_offset``     in     1024    unsigned 32-bit byte offset of lane ``i`` in word ``i``
``req_mask``       in     32      lane ``i`` is active when bit ``i`` is set
``req_tag``        in     8       returned unchanged with every beat of the load
=================  =====  ======  ====================================================

A load is accepted in every cycle in which ``req_valid`` and ``req_ready``
are both high. The acceptance edge is the rising edge at the end of that
cycle. ``req_ready`` does not depend on ``req_valid`` in the same cycle.
It is low from the edge given under `Resets of one domain alone`_ while
the core reset or its stretch is in progress, until every partition
reports that its reset has ended, while ``CONTROL.enable`` is 0,
while a flush or a BIST run is under way (including its drain), and while
the schedule queue (64 loads) or the request stage is full. An offered
load may be withdrawn or changed in any cycle before it is accepted. Tags
need not be unique.

Return port
~~~~~~~~~~~

=================  =====  ======  ====================================================
port               dir    width   description
=================  =====  ======  ====================================================
``ret_valid``      out    1       a beat is driven in this cycle
``ret_tag``        out    8       the load's ``req_tag``
``ret_half``       out    1       0 for lanes 0 to 15, 1 for lanes 16 to 31
``ret_data``       out    512     word ``j`` holds lane ``16 * ret_half + j``
``ret_mask``       out    16      the active lanes of this half
``ret_nonres``     out    16      status bit of each lane of this half
``ret_last``       out    1       the last beat of the load
=================  =====  ======  ====================================================

The port has no back-pressure. Loads return in acceptance order. A load
returns one beat for each half that has an active lane, half 0 first. A
load with an empty lane mask returns a single beat with ``ret_half`` 0,
``ret_mask`` 0 and ``ret_last`` 1. Inactive lanes read 0 with a clear
status bit. All ``ret_*`` outputs other than ``ret_valid`` are 0 when
``ret_valid`` is low.

Two lanes that load the same word both receive it. Lanes of one load that
fall in the same line are served by one line request.

L1 request and response ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ====================================================
port               dir    width   description
=================  =====  ======  ====================================================
``l1_req_valid``   out    1       a 32-byte sector read is issued
``l1_req_addr``    out    43      sector address, ``byte address[47:5]``
``l1_req_id``      out    11      identifier returned with the response
``l1_req_credit``  in     1       pulse: one request credit returned
``l1_rsp_valid``   in     1       a response is offered; it is always accepted
``l1_rsp_id``      in     11      the identifier of the request it answers
``l1_rsp_data``    in     256     the sector, byte ``k`` at bits ``8k+7:8k``
=================  =====  ======  ====================================================

The arbiter holds ``L1_CREDITS`` credits after reset, spends one for every
cycle with ``l1_req_valid`` high, and never issues with none. Every
``l1_req_credit`` pulse returns one. Responses may come back in any order,
at most one in each cycle, and each request gets exactly one response.
``l1_req_id`` is ``{bank[2:0], entry[4:0], field[1:0], kind}``, where
``kind`` is 1 for a metadata read and 0 for a data read. For a data read
``field`` is the sector of the line. For a metadata read it is the index
of the 64-bit word within the sector (``(META_BASE + region * 8)[4:3]``).
The L1 partner is reset by the same ``rst_n``, and takes its credits back
on reset.

Register ring port
~~~~~~~~~~~~~~~~~~

====================  =====  ======  =================================================
port                  dir    width   description
====================  =====  ======  =================================================
``ring_in_valid``     in     1       a packet arrives
``ring_in_data``      in     48      the packet
``ring_out_valid``    out    1       a packet leaves
``ring_out_data``     out    48      the packet
====================  =====  ======  =================================================

Both are on ``ring_clk``. A packet is ``{kind[1:0], node[5:0],
address[7:0], data[31:0]}`` from bit 47 down. Kinds are 0 read request, 1
write request, 2 read response and 3 write acknowledge.

A packet that is not a request addressed to ``RING_NODE`` leaves on
``ring_out`` one cycle after it arrived, unchanged. A request addressed to
this node is taken off the ring, and its response (kind 2 with the read data,
or kind 3 with the written data) leaves in the first cycle in which no packet
is forwarded. The response carries ``RING_NODE`` in its node field and the
request's address. A write acknowledge carries the data of the request as
sent, not the register's value after the write. While one request is being
served, a second request to this node is forwarded unchanged, so that it comes
back to its sender, which sends it again. A request for this node that arrives
up to three ring cycles after the previous response leaves may be taken or
forwarded. A register access crosses into the core domain by a request and
acknowledge handshake with two-stage synchronizers on both sides.

Registers
~~~~~~~~~

The registers sit in the core domain. An address that is not listed reads
0 and ignores writes.

=======  ===============  ======  ========  ==================================================
addr     name             access  reset     fields
=======  ===============  ======  ========  ==================================================
0x00     META_BASE_LO     RW      0         bits 31:3 are ``META_BASE[31:3]``, bits 2:0 read 0
0x01     META_BASE_HI     RW      0         bits 15:0 are ``META_BASE[47:32]``, bits 31:16 read 0
0x02     CONTROL          RW      0x1       bit 0 enable, bit 1 flush (write 1 to start,
                                            reads 1 until the flush ends), others read 0
0x03     STATUS           RO      \-        bit 0 idle, bit 1 flush busy, bit 2 BIST busy,
                                            bit 3 reset done, others read 0
0x04     BEATS            RO      0         beats returned since reset, modulo ``2**32``
=======  ===============  ======  ========  ==================================================

``META_BASE`` should be written only while the unit is idle. A later
write applies to later metadata reads, and does not invalidate cached
metadata, so a new base needs a flush. STATUS.idle is 1 when no load is in
the unit, no L1 request is outstanding and no flush or BIST run is under
way. Credits that the L1 partner has not yet returned do not count, so a
partner that keeps them delays neither STATUS.idle nor a flush or a BIST
run.

A flush lowers ``req_ready``, waits until the unit is idle, clears the valid
bits of every bank's metadata cache and out-buffer, and raises ``req_ready``
again. Loads accepted before the flush return normally. A flush written while
one is under way is merged with it. A flush waits while a BIST run is past its
drain, and a BIST run does not start its drain until a flush has ended.

Test access port
~~~~~~~~~~~~~~~~

==========  =====  =====================================================
port        dir    description
==========  =====  =====================================================
``tms``     in     test mode select, sampled on the rising edge of ``tck``
``tdi``     in     test data in, sampled on the rising edge of ``tck``
``tdo``     out    test data out, changes on the falling edge of ``tck``,
                   0 outside Shift-DR and Shift-IR
==========  =====  =====================================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The block
has no boundary register, and EXTEST, SAMPLE and PRELOAD are not
provided. There is no output enable pin, so ``tdo`` is driven low outside
the Shift states. Capture-IR loads ``0001``. Every code that is not listed selects
BYPASS.

==========  =======  ======================================================
code        name     data register
==========  =======  ======================================================
``0001``    IDCODE   32 bits, ``0x1E1D0001``, selected by Test-Logic-Reset
``0010``    BIST     67 bits, below
``0011``    SCANCFG  8 bits, bit ``b`` set leaves partition ``b`` out of the
                     top-level scan chains, cleared in Test-Logic-Reset
``1111``    BYPASS   1 bit, captures 0
==========  =======  ======================================================

The instruction register, SCANCFG and the BIST start are updated on the
falling edge of ``tck`` in Update-IR and Update-DR, and the instruction
register and SCANCFG also on the falling edge in Test-Logic-Reset. ``tck``
may stop at either level in any state without loss of the TAP's state.

The BIST register captures ``{fail[63:0], pass, done, busy}`` (bit 0 is
``busy``). A 1 in bit 0 starts a run at the falling edge of ``tck`` in
Update-DR, unless ``busy`` is set or the previous start has not yet been
answered, which takes at most four ``tck`` cycles after its Update-DR.
``busy`` reads 1 from that falling edge, the drain included, until
``done`` is set, and STATUS bit 2 likewise from the start of the run in the
core. Fail bit
``8b + m`` is macro ``m`` of bank ``b``: 0 to 3 the tag macros of ways 0
to 3, 4 the metadata data macro, 5 the in-buffer, 6 and 7 the two
out-buffer macros. ``done`` and ``pass`` are cleared when a run starts.
``pass`` is 1 when ``done`` is 1 and no fail bit is set.

A run lowers ``req_ready``, waits until the unit is idle, and runs March
C- (w0, up r0w1, up r1w0, down r0w1, down r1w0, r0) over addresses 0 to
255 on all 64 macros at once. A macro of 64 words takes part only for
addresses below 64. The background is all zeros or all ones. After the
drain the run takes 2,560 operations, one a core cycle, and a tail of 16
core cycles. It then lowers ``bist_en``, and a flush follows eight cycles
later, which clears every valid bit and raises ``req_ready``.

The BIST controller runs on ``clk``. The start reaches it as a request
level, which the TAP holds until the controller's acknowledge comes back
through a synchronizer, and the acknowledge stays until the request has
fallen. ``req_ready`` falls about four core cycles after the falling edge
of ``tck`` that starts the run. ``busy`` and ``done`` cross back through
synchronizers, and the fail bits are captured once ``done`` is seen. Every
signal of the handshake is a level, so ``tck`` may run at any rate or stop
during a run. A read whose Capture-DR comes at the third rising edge of
``tck`` or later after ``tck`` starts again shows the result of a run that
ended while it was stopped.

Test ports
~~~~~~~~~~

=================  =====  ======  =============================================
port               dir    width   description
=================  =====  ======  =============================================
``test_mode``      in     1       held high in the scan modes, low otherwise
``scan_en``        in     1       shift enable of every scan flip-flop
``scan_in``        in     8       chain inputs
``scan_out``       out    8       chain outputs (in the RTL, 0 unless SCANCFG is
                                  ``ff``, when they follow ``scan_in``)
=================  =====  ======  =============================================

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset
  ``req_ready``, ``ret_valid`` and ``l1_req_valid`` are cleared at the
  third rising edge of ``clk`` after ``rst_n`` falls, or at the fourth
  when ``rst_n`` falls within the setup and hold window of the first.
  The rest of ``ret_*`` is cleared at the same edge. Up to that edge a
  beat or an L1 request leaves whole, and from it none leaves. Loads
  offered while ``rst_n`` is low and ``req_ready`` is still high are
  dropped with the loads in the unit and return nothing. The reset is
  stretched inside the unit to 32 cycles from its synchronized release,
  longer than the deepest pipeline, and reaches the top's registers and
  every partition so that all of them are in reset together. Every queue,
  credit count, ready count, cache valid bit and out-buffer valid bit is
  cleared, and outstanding loads and L1 requests are dropped.
  ``req_ready`` stays low, and the arbiter issues nothing, until every
  partition reports that its reset has ended. ``req_ready`` first rises
  43 cycles after ``rst_n`` is released, whatever the length of the
  pulse. The L1 partner is reset by the same ``rst_n`` and returns
  nothing for requests issued before the reset or while ``rst_n`` is low.
  Register values return to their reset values, so ``META_BASE`` must be
  written again before the first load. A ring access that meets a core
  reset is carried out before the reset, which then clears a written
  value, or once after the reset ends, or both. A BIST run under way is
  abandoned, and ``done`` stays clear. A start made while the reset is
  asserted, or still unanswered when it ends, is abandoned too. The BIST
  register then reads ``busy`` 0 and ``done`` 0, and the next start is
  accepted.

Ring reset
  The ring node and the ring side of the handshake return to idle.
  ``ring_out_valid`` and ``ring_out_data`` are cleared together at the
  third rising edge of ``ring_clk`` after ``ring_rst_n`` falls, or at the
  fourth when ``ring_rst_n`` falls within the setup and hold window of the
  first, so a packet leaves whole or not at all. The node takes packets
  again from the fifth edge after ``ring_rst_n`` is released. Packets
  that arrive at the edges in between are dropped, not forwarded, and a
  pulse between two edges drops those of two edges. The core side returns
  to idle when it sees the request fall, so a register write is carried
  out once or not at all, and its response may be lost. Core traffic is
  not affected.

TAP reset
  ``trst_n`` resets the TAP asynchronously, because the TAP is not on a
  scan chain. The TAP goes to Test-Logic-Reset, which selects IDCODE and
  clears SCANCFG. A BIST run that is under way runs to its end, and its result is
  read afterwards. A start can be lost only when ``trst_n`` asserts within
  about one core cycle of the falling edge of ``tck`` that made it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

========================================  ==================================================
case                                      outcome
========================================  ==================================================
two lanes on one word                     both receive the word
two lanes of one load on one line         one line request, one fetch at most
two line requests on one line             the later one reads the out-buffer line that the
                                          older entry took at its lookup, after the older
                                          entry has written it, and fetches nothing
a line request on a line in the           served from the out-buffer, no fetch
out-buffer
two misses in one region                  one metadata read; the later waits on it
a metadata fill and a lookup on one set   the fill takes one lookup slot and writes the tag,
                                          valid bit and LRU there, and its data word lands
                                          one cycle after that slot, so the lookup that
                                          follows sees the filled way
a metadata fill and a hit on one set in   only the fill's LRU update is kept, and the hit
one cycle                                 reads its data word before the fill writes
a metadata fill and arriving line         the line requests take free entries as they
requests                                  arrive, and the intake queue is used only while
                                          every entry is busy
metadata evicted while entries wait       waiting entries keep the word they received
a flush during traffic                    loads already accepted return normally; new
                                          loads wait until the flush ends
BIST started while loads are pending      the run waits until the unit is idle
a register write during a load            the load is served with the registers as they
                                          stood when its metadata read was issued
two L1 responses for one bank             accepted in consecutive cycles, any order
========================================  ==================================================

Partition: ``lsu_bank``
-----------------------

The partition serves line requests for one bank. Its ports are sampled
and driven on ``clk``. Every input except ``clk``, ``test_mode``,
``scan_en`` and ``scan_in`` is registered at the port, and every output
comes straight from a flip-flop.

============================  =====  ======  ====================================================
port                          dir    width   description
============================  =====  ======  ====================================================
``clk``                       in     1       core clock
``rst_n``                     in     1       synchronous reset, active low, from the top's pipeline
``lreq_valid``                in     1       a line request for this bank
``lreq_line``                 in     41      line address ``A[47:7]``
``lreq_mask``                 in     32      lanes that load from this line
``lreq_word``                 in     160     5-bit word index of lane ``i`` at bits ``5i+4:5i``
``lreq_flush``                in     1       pulse: clear every metadata and out-buffer valid bit,
                                             sent only while the bank is idle
``lreq_credit``               out    1       pulse: one intake credit returned
``lreq_rst_done``             out    1       high once the bank's reset has ended
``lbeat_ready``               out    1       pulse: one more line-beat can be pulled
``lbeat_pull``                in     1       pulse: send the oldest committed line-beat
``lbeat_valid``               out    1       a line-beat is driven
``lbeat_half``                out    1       the half of the load that the line-beat fills
``lbeat_data``                out    512     slot ``j`` holds the word of lane ``16 * half + j``
``lbeat_mask``                out    16      slots that this line-beat fills
``lbeat_nonres``              out    16      status bits of those slots
``fetch_valid``               out    1       a fetch request
``fetch_addr``                out    43      data: sector address ``[47:5]``; metadata: region
                                             ``A[47:11]`` in bits 36:0
``fetch_id``                  out    8       ``{entry[4:0], field[1:0], kind}``
``fetch_credit``              in     1       pulse: one fetch credit returned
``fill_valid``                in     1       an L1 response for this bank
``fill_id``                   in     8       its identifier, with the arbiter's field for metadata
``fill_data``                 in     256     the sector
``bist_en``                   in     1       the macros are driven by the BIST command bus
``bist_valid``                in     1       a BIST operation
``bist_write``                in     1       1 write, 0 read and compare
``bist_addr``                 in     8       address, 0 to 255
``bist_pattern``              in     1       the data background bit
``bist_clear``                in     1       clear the fail bits
``bist_fail``                 out    8       sticky fail bit of each macro
``test_mode``                 in     1       as at the top
``scan_en``                   in     1       as at the top
``scan_in``                   in     8       chain inputs
``scan_out``                  out    8       chain outputs, tied low until chains are stitched
============================  =====  ======  ====================================================

Line requests and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's ``rst_n`` is registered at the port. ``lreq_rst_done`` rises
in the second cycle after the registered reset is released, and the bank
then sends one ``lreq_credit`` pulse per cycle for each place in its
intake queue and pending entries, ``PENDING + max(2, 16 - PENDING)`` in
all (18 at ``PENDING`` of 16). It returns one credit when the last
line-beat of a line request has been pulled. The top sends a line request only while it holds a
credit for that bank, so the bank always accepts it. Line requests that a
bank receives are served in arrival order. A line request with no active
lane in a half produces no line-beat for that half.

Line-beats
~~~~~~~~~~

The bank turns every line request into one line-beat for each half with
an active lane, half 0 first, in arrival order. For a line request that
hits the out-buffer in an idle bank, the first ``lbeat_ready`` pulse
leaves at most 3 cycles after ``lreq_valid`` was at the port. It sends one
``lbeat_ready`` pulse for each line-beat as soon as it can guarantee to
drive that line-beat when pulled. A ``lbeat_pull`` pulse at the port in
cycle ``c`` makes the bank drive the oldest committed line-beat with
``lbeat_valid`` high in cycle ``c + 2``. The top pulls no more line-beats
than it has seen ready pulses, and pulls a line-beat no earlier than two
cycles after the ready pulse that announced it left the bank. Every ``lbeat_*`` output is 0 while
``lbeat_valid`` is low, so the top can merge banks by OR.

Fetches and fills
~~~~~~~~~~~~~~~~~

The bank holds 4 fetch credits after reset, spends one for every cycle
with ``fetch_valid`` high, and gets one back with each ``fetch_credit``
pulse. ``fetch_addr`` and ``fetch_id`` hold their last value while
``fetch_valid`` is low. For a metadata fetch ``fetch_id`` carries
``kind`` 1 and its ``field`` is 0; the arbiter forms the L1 address and replaces ``field``
with the word index. A data fetch for a line is issued only after the
entry holds the line's metadata word. ``fill_valid`` may be high in every
cycle.

BIST command bus
~~~~~~~~~~~~~~~~

While ``bist_en`` is high, each macro wrapper takes the command bus in
place of its functional port. An operation with ``bist_valid`` high
reaches every macro whose depth is above ``bist_addr``. A write stores
the background bit in every data bit. A read compares every data bit with
the background and sets the macro's fail bit on any mismatch. Fail bits
are cleared by ``bist_clear`` and by reset. A fail bit shows on
``bist_fail`` three cycles after the read command that set it is at the
port. The bank is idle while ``bist_en``
is high.
