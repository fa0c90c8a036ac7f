top-22: the corrected M9 grid, a tune stage and a skew stage after the repairs
==============================================================================

Run top-22 is the flow of commit 2053dea in ``build/lsu_top``, on the bank of
run bank-6 (unchanged, its views byte for byte those of run top-21). It is
the layout that run top-21 left to do: the M9 grid of
``flow/lsu_top/pdn.tcl`` with a 2 um strap every 6 um and the rails
alternating, laid out for the first time, and two stages after the rounds of
repair on the sign-off's extraction:

- ``flow/lsu_top/tune.tcl`` between rounds 5 and 6: repeaters on the nets
  that break the slew limit (counted as the sign-off counts them, with the
  scan enable's tree in every mode), and surplus hold buffers taken off the
  paths that miss setup while hold keeps 10 ps.
- ``flow/lsu_top/skew.tcl`` after round 7: a register that still misses
  setup gets its clock later by a buffer on its clock pin, where its hold and
  the paths from it keep 10 ps; a port register loses one hold buffer of its
  input path instead.

The repair rounds call the router's edit session through
``tools/pnr_edit_hooks.tcl``. The partition's flow and netlist are those of
run bank-6.

Why the stages
--------------

On run top-21 the 19 ends that missed setup (-2.0 ps at the sign-off) were
``req_offset`` inputs into the request stage, each behind eight hold buffers
from the hold repair before the route; on the extracted wires their hold at
the fast corner was 34 to 60 ps clear in func, shift and capture alike. The
worst slew (0.977 ns) was a 421 um fetch wire of partition 4, driven by a
BUFx24 that the round's design repair had put at the driver's end, 250 um
along the lower row channel on M4 and then down over partition 1 on M7; the
leaves of the scan enable's tree in the south strip drive up to 17 loads
along 140 um. The sign-off counts the scan enable's pins in every mode, so
191 pins broke the limit where the flow's report, with the scan enable held
by case analysis, showed 90.

Trials of the tune stage on run top-21's final layout, judged on the
sign-off's extraction as the final report times it:

==================================================  ==========  ========  =====  ==========
trial                                               setup       hold      slew   worst slew
==================================================  ==========  ========  =====  ==========
run top-21's final layout                           -0.3 ps     +4.2 ps   191    0.977 ns
hold trim alone, 5 ps target                        +4.8 ps     +4.2 ps   191    0.977 ns
repeaters alone, one per net near its driver's end  -187.7 ps   +5.0 ps   176    0.866 ns
of an L (a naming fault dropped the others)
one repeater at each net's loads, with the trim     -7.5 ps     +4.1 ps   64     0.963 ns
repeaters every 100 um along an L, with the trim    -294.6 ps   not read  not    not read
                                                    (worst               read
                                                    path)
at the ends of the route's M7 leg and at spread     +7.1 ps     +4.2 ps   137    0.829 ns
loads, with the trim
the same, and halfway along a strip                 +7.1 ps     +4.2 ps   102    0.464 ns
==================================================  ==========  ========  =====  ==========

Repeaters spread along an L forced its vertical leg onto the loads' track,
where M7 had no free track: a repeater drove 104 fF for 145 um of span. The
stage therefore takes the leg over the partitions from the route itself (the
longest M7 segment of the net in the input DEF).

Flow
----

Slacks at the slow corner on the router's own estimate or extraction up to
the routed-wire repair, and on the sign-off's extraction from the rounds on
(``repair: before`` of the next stage, and the final report):

===================================================  =====================================
stage                                                result
===================================================  =====================================
clock tree                                           setup -61.4 ps, hold +2.9 ps
routed-wire repair (router's extraction)             setup -175.8 ps
round 1 (port balance: 1,115 early port registers    the L1 fill inputs into
on 63 leaves delayed by 87 buffers, 56 late ones     ``u_arb.fill_data`` down to -453 ps
moved)                                               (TNS -31.5 ns) before round 2
rounds 2 to 5                                        TNS -24.1 ns before the tune stage
tune stage                                           1,032 hold buffers off at 312 ends
                                                     (up to 16 on one L1 fill input, whose
                                                     hold was 237 ps clear), 64 repeaters
                                                     on 62 of the 81 nets over the slew
                                                     limit; TNS -32.6 ps after it
round 6                                              -2.2 ps at ``u_req.s1_lead_bank[1]``
round 7, aimed 10 ps clear                           -2.2 ps, the same end
skew stage                                           18 registers clocked later, 23 hold
                                                     buffers off at port registers
final report                                         setup +2.6 ps, hold +1.4 ps
router violations                                    0 after every stage
global-route overflow after round 4                  1 edge
===================================================  =====================================

The L1 fill inputs had 28 hold buffers on one path after round 1, where the
fast corner's hold was 228 ps clear in func and in shift alike: each stage's
hold repair had added some against the clock arrivals of its own time, and
the rounds repair setup by sizing alone, so only the trim could take them
off. The sign-off's timing of the layout of round 6 (``--only timing``)
read -1.9 ps on the same end as the flow and met hold in every mode and
corner, the trimmed paths included.

Sign-off
--------

The partition's whole run on run bank-6 at commit 6fdcc1a (8 cores, about
95 minutes) ends **SIGNOFF PASS**, 27 checks passed: every gate-level run
passes with the testbench of commit 73f0a1d; slack setup 0 ps and hold
+2.7 ps, IR 0.520% and 0.477%, power 32.24 mW, mutants 30 of 30 and 17 of
20. Its first run at commit f594493 passed every check too and failed only
on its pending row for gatesim, which nothing under it failed any more.

The top's whole run (``signoff run signoff/lsu_top.toml --record``, 12
cores, from commit 2053dea) was stopped for time after 82 minutes, in the
DRC deck, with 259 of its 886 windows drawn and none judged; the checks that
the run takes after the deck had not started. By then:

===============  =========  ===================================================
check            verdict    figure
===============  =========  ===================================================
slack            pass       90 of 90 items, setup and hold in every mode and
                            corner
electrical       open       103 pins over 0.32 ns at SS in every mode, up to
                            0.560 ns at ``_64472_/B`` (27 at TT, 25 at FF);
                            191 and 0.977 ns on run top-21, 100 and 0.765 ns on
                            run top-20
ir               open       VDD 2.712% (19.0 mV) at (285.5, 34.8) um, VSS
                            2.690% (18.8 mV) at (285.3, 35.1) um, against 1.6%
gatesim          FAIL       23 of 24: the tap run on the routed netlist at
                            every seed (below)
power            pass       5 of 5, the partitions at their own 32.24 mW
mutants          pass       26 of 30 and 19 of 20 (survivors 3, 6, 12, 20, 102)
lvs, grid        pass
placement, size  pass
crossings        pass       20 of 20
equiv, rtl       pass
structure        pass
bench, coverage  pass       the runs took 125 s in all
lock, design,    pass
macros,
parasitics,
corners
===============  =========  ===================================================

The tap run failed at 53,890,520 ps at every seed:

::

    BENCH FAIL ring packet 5ffd9df7cefe left the node unexpectedly (at 53890520)

``check_scan_all_out`` shifts with the ring reset low, and in the routed
netlist, whose chains are stitched, the shift moves the chains' bits through
the ring node's output registers; the ring master took them for packets (20
of them, two core cycles apart, as ``ring_clk`` then follows ``clk``). The
RTL and the synthesized netlist have no stitched chains and passed. Commit
aab0739 makes the master judge no packet during a shift and at the two edges
after it. ``signoff run signoff/lsu_top.toml --only gatesim`` with it passes
24 of 24 items (1,196 s at 4 cores).

The checks that the whole run takes after the deck then ran as ``signoff run
signoff/lsu_top.toml --only routing,clocks,sdc,constrained,exceptions,levels``
(6 cores, from commit 2053dea): routing passes 6 of 6 items; clocks, sdc,
constrained, exceptions and levels had not ended when this record was written,
and have no verdict on run top-22. The partial runs give no sign-off and wrote
nothing to ``runs/signoff.csv``. The partition's rows there are those of its
whole run at commit 6fdcc1a, which wrote the same figures as the rows
before it.


Own checks
----------

On run top-22's final netlists and layout (``make own-checks``):

=========================================  ==============================================================
check                                      result
=========================================  ==============================================================
floorplan, both levels                     pass; widest channel between partitions 9.94 um, 15,235 of the
                                           top's flip-flops scan flip-flops
scan paths, partition                      pass, a ``DHLx1`` lockup latch on ``clk`` at each of the 8 inputs
reset paths, routed top                    pass, only the synchronizers' own stages reached; each planted
                                           fault caught
IR in scan shift                           partition 0.248% VDD, 0.198% VSS; top 0.616% VDD, 0.719% VSS
                                           (limit 1.6%), both rails built on M9
SLVT share                                 6.3% of the top's cells, 9.5% of its logic cells; partition 7.5%
netlist simulations                        scan shift (SCANCFG 00, 20, ff), BIST through the TAP (pass,
                                           9,857 core cycles, 224 ``tck`` cycles), five stuck bits each
                                           setting its own fail bit, reset (ports known from the third
                                           edge, ``req_ready`` 43 cycles after ``rst_n``), each check
                                           failing on its planted fault
clock arrivals (``make clock-report``)     top's registers 822.4 to 1,031.8 ps at SS (mean 885.5 ps), the
                                           partitions' 797.9 to 900.5 ps, 2.5 to 71.2 ps earlier on average
flat timing (``make flat-timing``)         FAIL: func and bist setup -26.9 ps at SS (TNS -3,410.0 ps, the
                                           ``ret_data`` outputs), hold -35.8 ps at FF (TNS -1,140.8 ps, the
                                           ``req_offset`` inputs); shift and capture hold +6.4 ps at SS and
                                           -35.8 ps at FF
=========================================  ==============================================================

The flat timing fails as on earlier runs: timed flat, the port budgets'
reference register is chosen among both levels' registers, where the
sign-off times the top on the partition's views and meets both. ``make
own-checks`` stops at that check with an error, after all the others.
