top-21: BIST start handshake, clocked reset copies, idle without credits, one bump array
=====================================================================================

Run top-21 is the flow of commit d14c8c9 in ``build/lsu_top``, on the bank
of run bank-6 rebuilt at the same commit (the partition's netlist is the
one of run bank-6, byte for byte). It is the first layout of four RTL
changes after the freeze and of two changes of the flow, each made for a
design fault:

- The BIST start is a request and acknowledge handshake, and the TAP's
  update stage works on the falling edge of ``tck``. With the start held
  as a level that the TAP cleared only on a synchronized ``busy``, a core
  reset during a start made a whole new run (``req_ready`` low for about
  2,650 cycles after the release), a run that ended while ``tck`` was
  stopped left the BIST register reading ``busy`` 1 for good, and a start
  acted only at the rising edge that leaves Update-DR. The testbench's
  ``tap`` and ``core_reset`` runs show all three on the earlier RTL.
- The arbiter's idle, and with it STATUS.idle and the quiet condition of a
  flush and a BIST drain, no longer waits for L1 credits. With an L1
  partner that keeps its credits, STATUS read 0x8 and a flush never ended
  (run ``credits_held``).
- Every flip-flop of the core and ring domains takes its reset from a
  clocked copy behind the reset synchronizer (``lsu_reset_clocked``), so no
  port flip-flop sees the asynchronous assertion on its D input. On the
  synthesized top of commit e0319b0 the reset path check
  (``make reset-paths``) fails on 618 inputs:

  ::

      u_arb.l1_req_valid$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R) from rst_n -> _34111_ -> _65524_/C -> _42761_
      u_xbar.ret_valid$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R) from rst_n -> _34111_ -> _65554_/C -> _42791_
      u_ring.ring_out_valid$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R) from ring_rst_n -> _40955_ -> _63727_/A1 -> _40957_
      reset paths: FAIL, 618 data inputs take an asynchronous assertion

  On run top-21's synthesized and routed netlists it passes, with only the
  synchronizers' own stages reached. The ports now fall quiet at the third
  edge after the reset asserts, and ``req_ready`` first rises 43 cycles
  after ``rst_n`` is released (41 before).
- The partitions' lockup latches are ``DHLx1`` on the partition's ``clk``
  (run bank-6).
- The IR analyses take one bump array of 50 um pitch, rails alternating
  (127 bumps, 254 before), and M9 was redrawn to suit.

Flow
----

=============================================  ==============  ==============
figure                                         run top-20      run top-21
=============================================  ==============  ==============
setup at the clock tree (router's estimate)    not kept        -145.9 ps
routed-wire repair, setup                      -68.3 ps        -51.2 ps
final report, setup / hold                     +9.9 / +8.6 ps  -0.3 / +4.2 ps
global-route overflow after round 4            1               0
router violations                              0               0
=============================================  ==============  ==============

The worst path after the route ran from ``u_ring.ack`` through 21 hold
buffers to ``u_regs.meta_base[32]`` (-212.2 ps at the slow corner), where
the fast corner kept +162.3 ps of hold; the rounds of repair swapped those
buffers to faster cells.

The M9 grid is the run's fault. The six 2 um straps under each column of
bumps stood 1 um apart with the rails alternating, and the grid builder left
out every strap of the second rail, VSS, without an error (one warning in a
grid trial, PDN-0213, not in the stage's log check). Grid trials on the
floorplan showed the same with 2 um between the rails and both rails built
with 4 um. ``flow/lsu_top/pdn.tcl`` now draws a 2 um strap every 6 um with
the rails alternating; it has not been laid out.

Sign-off
--------

The partition's whole run (``signoff run signoff/lsu_bank.toml --record``,
8 cores, 101 minutes) ended SIGNOFF FAIL with 26 checks passed: slack (72
items, setup 0 ps, hold +2.7 ps), clocks, electrical, DRC, LVS, routing, IR
(0.520% VDD, 0.477% VSS), power 32.24 mW, crossings, equivalence, bench,
coverage and the mutants (30 of 30, 17 of 20). gatesim failed every run
from its first random start:

::

    fail synth/test=workload: fails from seed1: BENCH FAIL ring packet 5966f07a1fc6 left the node
    unexpectedly (at 8100)

The ring node's random state sent a packet at the first ``ring_clk`` edge,
before the ring reset had acted, and the testbench, which since the reset
edge checks judges packets at every edge, took it as a fault. The testbench
judges packets only after three ``ring_clk`` edges with the reset low since
commit 73f0a1d.

The top was not run whole. ``signoff run signoff/lsu_top.toml --only
logic,layout,decks,timing,gatesim`` on run top-21 gave:

===============  =========  ===================================================
check            verdict    figure
===============  =========  ===================================================
slack            FAIL       88 of 90; setup -2.0 ps at SS in func and bist,
                            19 endpoints on req_offset into u_req.s0_offset
                            (TNS -14.1 ps); hold meets everywhere
electrical       open       191 pins over 0.32 ns at SS, up to 0.977 ns at
                            u_arb.g_queue[4] value[25] D
ir               open       VDD 2.374% at (285.1, 35.4) um; VSS not judged, no
                            VSS wire on M9
gatesim          FAIL       the testbench fault above, from seeds 2 and 3
power            pass       5 of 5
lvs, grid        pass
crossings        pass       20 of 20
equiv, rtl       pass
structure, size  pass
placement        pass
===============  =========  ===================================================

Own checks
----------

On run top-21's final netlists: the floorplan check passes at both levels
(channels 9.94 um), the partition's scan path check passes with the new
latches, and the reset path check passes on the routed top.
``make top-ir-shift`` fails with VSS at 19.46% (VDD 0.580%), from the
missing M9 straps. The clock report and flat timing were not run on this
run.

Not done
--------

- A whole sign-off run of the top, and the gate-level runs of either level
  with the mended testbench.
- A layout with the corrected M9 grid, and so any IR figure of VSS at the
  required bump pitch.
- The slew misses were not worked on.
