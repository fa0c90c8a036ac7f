Test procedure
==============

The load unit is tested through eight scan chains and a March C- run of
its memory BIST, which is started and read through the TAP. The chains
contain every flip-flop of the unit except those of the TAP and the two
stages of the core and ring reset synchronizers, which have an
asynchronous reset. The BIST covers all 64 SRAM macros at the core clock.
The test pins are on the west edge of the unit. Their transfers, the TAP
instructions and the BIST register are specified in `Test access port
<interface.html#test-access-port>`__ and `Test ports
<interface.html#test-ports>`__ of the interface.

Scan
----

Pins and modes
~~~~~~~~~~~~~~

================  =====  ==========================================================
pin               dir    use in the scan modes
================  =====  ==========================================================
``test_mode``     in     1 in shift and capture
``scan_en``       in     1 in shift, 0 in capture
``scan_in[k]``    in     input of chain ``k``, taken at the rising edge of ``clk``
``scan_out[k]``   out    output of chain ``k``, changes after the rising edge of ``clk``
``clk``           in     shift and capture clock, 100 MHz
``ring_clk``      in     the same 100 MHz clock as ``clk``, from one source
``tck``           in     TAP clock for SCANCFG, 25 MHz
``rst_n``         in     drives the core flip-flops' reset directly in these modes
``ring_rst_n``    in     drives the ring flip-flops' reset directly in these modes
``trst_n``        in     resets the TAP and clears SCANCFG
================  =====  ==========================================================

``test_mode`` enables every clock gate through its test enable and
bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` act on
the flip-flops at once. The resets have no effect while ``scan_en`` is
high, because every scan flip-flop then takes its shift input. In capture
they must be high unless a pattern tests them. The SRAM macros are not on
the chains, and their contents are not kept across a scan test.

Chains
~~~~~~

Chain ``k`` runs from ``scan_in[k]`` through segment ``k`` of the top's
own flip-flops and then through chain ``k`` of each partition, in the
order of banks 0, 2, 4, 5, 3, 1, 6 and 7, to ``scan_out[k]``. Each
partition has eight chains ordered by placement. A lockup latch is
placed at every chain input of a partition (``scan_lockup_k``, a
``DHLx1`` on the partition's ``clk``, open while ``clk`` is high), and
where a chain moves from the ring node's flip-flops to the core's in the
top (``scan_ring_lockup_k``, a ``DLLx1`` on ``ring_clk``, open while
``ring_clk`` is low). Each latch adds half a shift cycle of hold margin
but no shift cycle.

The scan flip-flop of the library (``SDFHx1`` and its sizes) has only an
inverted output, so the bit is inverted at every flip-flop. A chain with
an odd number of flip-flops therefore returns its input inverted. The
chain definitions give the polarity of every flip-flop against the chain
input and against the chain output.

The lengths below are taken from the chain definitions. The partition's
figures are those of its routed netlist, and the top's those of the
routed top of run top-27.

=====  =========  ===========  ============  ===============  ===============
chain  partition  top segment  whole chain,  polarity,        polarity,
                               all in        partition        all in
=====  =========  ===========  ============  ===============  ===============
0      1,921      1,906        17,274        inverted         true
1      1,920      1,904        17,264        true             true
2      1,920      1,904        17,264        true             true
3      1,920      1,905        17,265        true             inverted
4      1,921      1,904        17,272        inverted         true
5      1,920      1,904        17,264        true             true
6      1,920      1,904        17,264        true             true
7      1,920      1,904        17,264        true             true
=====  =========  ===========  ============  ===============  ===============

A chain's length is its top segment plus the partition chain of every
partition that SCANCFG keeps in. Its polarity is that of the segment,
inverted once for every partition kept in whose chain is inverted. With
all partitions in, the eight inversions of chains 0 and 4 cancel.

Chain definitions
~~~~~~~~~~~~~~~~~

Each level has a chain definition file (``scan_chains.tsv``) in its
hand-off views. The partition's file has one header line for each chain
with its length, its lockup latch and its output polarity. The top's file
has one header line for each chain with its length, the length of the top
segment, the partitions in chain order and the SCANCFG value under which
it was traced (00, all partitions in). Both list every flip-flop of every
chain in tab-separated columns.

================  ===================================================================
column            content
================  ===================================================================
``chain``         chain number ``k``
``position``      1 for the flip-flop next to ``scan_in[k]``, counting towards
                  ``scan_out[k]``
``instance``      instance name, with the partition's instance and ``/`` in front at
                  the top (``u_bank0/u_beat_queue.lbeat_data[316]$_SDFF_PP0_``)
``cell``          library cell
``in_inverted``   1 when the bit held in the flip-flop is the inverse of the bit that
                  entered at ``scan_in[k]``
``out_inverted``  1 when the bit that leaves at ``scan_out[k]`` is the inverse of the
                  held bit
================  ===================================================================

After a shift edge the flip-flop at position ``p`` holds the bit that
entered ``p - 1`` edges before, inverted where ``in_inverted`` is 1. A
chain of ``L`` flip-flops therefore shows at ``scan_out[k]`` the bit that
entered ``L - 1`` edges before. The held bit is the flip-flop's true
output, so its ``QN`` pin shows the inverse.

SCANCFG
~~~~~~~

SCANCFG is the 8-bit data register of TAP instruction ``0011``. A set bit
``b`` leaves partition ``b`` out of all eight chains. A multiplexer at the
partition's chain outputs then passes its chain inputs on, so each chain
shortens by the length of that partition's chain. The register is
cleared by ``trst_n`` and in Test-Logic-Reset, so the TAP must stay out of
Test-Logic-Reset between loading SCANCFG and the end of the test. It must
be written only while the chains are not shifting, with ``scan_en`` low or
``clk`` stopped.

Shift and capture
~~~~~~~~~~~~~~~~~

1. Set ``test_mode`` to 1 and ``scan_en`` to 0, and run ``clk`` and
   ``ring_clk`` from one 100 MHz source.
2. To leave partitions out, release ``trst_n``, load instruction ``0011``
   and shift the SCANCFG value through Shift-DR, bit 0 first. A second
   scan of the same value reads the register back.
3. Set ``scan_en`` to 1 and shift for as many cycles as the longest chain
   has flip-flops. Drive ``scan_in`` after the falling edge of ``clk`` and
   read ``scan_out`` before the next rising edge.
4. Set ``scan_en`` to 0 for the capture cycles, then shift the result out
   while the next pattern is shifted in.

Memory BIST
-----------

A BIST run writes and reads every word of the 64 macros with the March
C- sequence of the interface, 2,560 operations at the core clock. It is
run in the functional mode (``test_mode`` and ``scan_en`` low) with
``clk`` at 1.1 GHz and ``tck`` at 25 MHz, so that one ``tck`` cycle lasts
44 core cycles. The unit must be out of reset, and it must be idle or
become idle, because a run first waits until the unit has no load in it.
``req_ready`` rises 43 core cycles after ``rst_n`` is released, which
marks the end of the reset, on the RTL and on the routed netlists
(Netlist simulations, below).

TAP sequence
~~~~~~~~~~~~

Each scan starts and ends in Run-Test/Idle, and data enter and leave bit 0
first. The instruction code of BIST is ``0010``, and Capture-IR shifts
out ``0001``.

=====================  ================================================  ==========
step                   TMS and data                                      tck cycles
=====================  ================================================  ==========
TAP reset              ``trst_n`` low, or five cycles with TMS 1, then   6
                       TMS 0 into Run-Test/Idle
load BIST              TMS 1, 1, 0, 0 to Shift-IR, shift ``0010`` with   10
                       TMS 1 on the last bit, then TMS 1, 0
start the run          TMS 1, 0, 0 to Shift-DR, shift 67 bits with bit   72
                       0 set and TMS 1 on the last bit, then TMS 1 into
                       Update-DR, whose falling edge of ``tck`` starts
                       the run, and TMS 0
wait                   TMS 0 in Run-Test/Idle                            80
read the result        a scan as above with all 67 bits 0                72
=====================  ================================================  ==========

In simulation the first read showed ``done`` when its Capture-DR came 61
``tck`` cycles (2,684 core cycles) after the Update-DR that started the
run, which is 58 cycles of Run-Test/Idle, and not with 57. The procedure
waits 80. When a read shows ``done`` at 0, the read is repeated. A read
shifts 0 into bit 0 and therefore starts no run. ``tck`` may be stopped at
either level during the wait, and a read after it starts again shows the
result.

From the start of the scan that starts the run to the end of the read,
the sequence takes 224 ``tck`` cycles, or 9,856 core cycles, against the
limit of 40,000.

Result
~~~~~~

=========  =========  =============================================================
bits       name       expected value
=========  =========  =============================================================
0          busy       0
1          done       1
2          pass       1, and 0 when any fail bit is set
66:3       fail       0, and bit ``8b + m`` is set when macro ``m`` of bank ``b`` fails
=========  =========  =============================================================

A passing run reads ``0x0_0000_0000_0000_0006``. The register bits shifted
out by the scan that starts a run show the state before it, which is 0
after a reset.

=====  =================================================  =============
``m``  macro                                              size
=====  =================================================  =============
0-3    tag macros of ways 0 to 3                          64 x 28
4      metadata data macro                                256 x 64
5      in-buffer                                          64 x 256
6      out-buffer, bits 255:0 of the half-line            64 x 256
7      out-buffer, bits 511:256 of the half-line          64 x 256
=====  =================================================  =============

A TAP reset during a run does not stop it, and the result can be read
afterwards. A core reset abandons the run, and ``done`` stays 0. It also
abandons a start made while it is asserted or still unanswered when it
ends, and the next start is accepted. The run overwrites every macro, and
the unit clears its cache and out-buffer valid bits after it.

Testbench runs
--------------

The RTL testbench drives the TAP at 25 MHz and can hold ``tck`` at either
level for a set time. In every run it checks the reset edges given under
`Resets of one domain alone <interface.html#resets-of-one-domain-alone>`__
of the interface, counted from the pin's own fall and release. A load
taken in the three ``clk`` edges after ``rst_n`` falls must return
nothing, and a ring packet that arrives from the third ``ring_clk`` edge
after ``ring_rst_n`` falls to the fourth after its release must be dropped. The runs below cover the TAP, the BIST start, the
drain that a BIST run waits for, and the ring node's choice of the
requests it takes. Times are in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - checks
   * - ``+test=tap``
     - IDCODE, BYPASS, SCANCFG and the scan bypass, a run started while
       loads are pending, and a TAP reset during a run. A start with ``tck``
       held low for 400 cycles after its falling edge in Update-DR must lower
       ``req_ready`` during the hold. Runs during which ``tck`` is stopped
       high, and after a TAP reset low, for 3,300 cycles from 20 cycles after
       the update must end during the stop with STATUS at 0x9, and the first
       read after ``tck`` runs again must show ``done`` and ``pass``.
       ``trst_n`` with ``tck`` stopped low must clear SCANCFG ``ff`` at once,
       and in test mode a packet passing the ring node while ``ring_rst_n``
       is low must be dropped.
   * - ``+test=ring``
     - besides register reads, writes, forwarding and ring resets, a read
       and a write request for each of the six nodes whose number differs
       from ``RING_NODE`` in one bit alone. All twelve must leave on
       ``ring_out`` unchanged within two ``ring_clk`` cycles, and the
       register they name for writing must keep its value, so that a
       comparison of the node field that leaves out any of its bits fails.
   * - ``+test=bist_fault``
     - a run with one cell stuck at 1 in each of five macros, which sets
       their fail bits alone and clears ``pass``
   * - ``+test=core_reset``
     - besides the core resets in traffic, a core reset of 4 cycles one
       ``tck`` cycle and 20 cycles after the update that starts a run.
       ``req_ready`` must rise 43 cycles after the release, the scan of the
       next start must read ``busy``, ``done`` and ``pass`` as 0, and that
       start must run and pass. A reset asserted while loads are offered to
       an idle unit must take and drop at least one of them.
   * - ``+test=credits_held``
     - an L1 partner that answers every request after 5 cycles and returns a
       credit only while the unit holds none, so that it keeps 63 after 40
       loads. STATUS must then read 0x9, a flush must end within 5,000 cycles
       with ``req_ready`` high, and a BIST run must pass. The credits are
       returned at the end.

Netlist simulations
-------------------

The scan shift, the BIST run through the TAP and the reset are simulated
on the netlists in four states, with every register and macro word
unknown at the start and without timing. The make targets are in
``checks/netsim.mk``. The netlists and the chain definitions are make
variables (``NETSIM_BANK``, ``NETSIM_TOP``, ``NETSIM_BANK_CHAINS`` and
``NETSIM_TOP_CHAINS``), which default to the routed netlists of both
levels.

=====================  ============================================================
target                 check
=====================  ============================================================
``scan-sim-bank``      shifts a pattern through the partition's eight chains, finds
                       each chain's length and polarity in ``scan_out`` and compares
                       them and every held bit with the definitions. ``scan_in``
                       changes 1 ns after the rising edge of ``clk``, as the top
                       drives it, because the lockup latches take it while ``clk``
                       is high
``scan-sim-top``       the same through the top's chains with SCANCFG 00, with one
                       partition left out (``NETSIM_SCAN_LEFT_OUT``, 5) and with
                       ``ff``, and checks that each chain shortens by the
                       partition chains left out
``reset-sim-bank``     holds the partition's reset for 32 cycles, then checks that its
                       control outputs are known and idle, that ``lbeat_*`` is 0
                       and that 18 credit pulses follow
``reset-sim-top``      applies the three resets together, checks ``req_ready``,
                       ``ret_valid``, ``l1_req_valid``, ``ret_*`` and
                       ``ring_out_valid`` from the third edge of their clocks on
                       and ``tdo`` from the first, and requires ``req_ready`` to
                       rise exactly 43 cycles after ``rst_n`` is released
``bist-sim``           the TAP sequence above on the whole unit, which must pass
``bist-sim-fault``     the same with one bit stuck at 1 in one macro, for five macros
                       in turn, each of which must set its own fail bit alone
``netsim-faults``      each check once on a bad input, where it must fail
=====================  ============================================================

The figures below come from the routed netlists of run bank-6 and run
top-27, with the chain definitions traced from them (``make bank-chains``
and ``make top-chains``). The wall times include compiling, on two
threads, and were measured on run top-22's netlists, which gave the same
results. A capture cycle is not simulated.

==================================  ==========================================  ==================
run                                 result                                      wall time
==================================  ==========================================  ==================
partition scan shift                8 chains as defined, 15,362 held bits       6 s
                                    right, 2,945 shift cycles
top scan shift, SCANCFG 00          8 chains as defined, 138,131 held bits      116 s for the three
                                    right, 18,298 shift cycles                  settings
top scan shift, SCANCFG 20 and ff   each chain shorter by 1,920 or 1,921 and
                                    by 15,360 or 15,368 flip-flops
partition reset                     control outputs known from cycle 2, 18      1 s
                                    credits
unit reset                          ``req_ready``, ``ret_*``, ``l1_req_valid``  16 s
                                    known from the third core edge,
                                    ``ring_out_valid`` from the third
                                    ``ring_clk`` edge, ``tdo`` from the first
                                    ``tck`` edge; ``req_ready`` high 43 cycles
                                    after ``rst_n``
BIST run through the TAP            pass, 9,857 core cycles, 224 ``tck``        20 s
                                    cycles
BIST run with a stuck bit           fail bits 4, 17, 30, 45 and 63 alone,       16 to 23 s each
                                    each in its own run
==================================  ==========================================  ==================
