top-20: long nets held to their span, and a slew round
=======================================================

Run top-20 is the flow of commit 5a8121e in ``build/lsu_top``, on the bank
of run bank-5, whose views are unchanged. Against run top-19 it changes the
global route and the fourth round of repair after the route. The stages up
to the clock tree are those of run top-19 and came out the same. Trial
layouts of the same commits and of other grids (below) came before it.

Long nets held to their span
----------------------------

On run top-19 most slew misses were wires from the repeaters in the upper
row channel (y = 335 um) to the north strip (y = 484 um), 150 um apart in a
straight column over a partition. The global route sent them west along the
channel, up a column channel on M3 and back east through the north strip
(net42119: 383 um of wire for 149.5 um of span, 0.74 ns of slew), although
M7 over the partitions of the top row was only 40 to 45% used at their
middle. The route stage now gives every signal net with a span of 80 um or
more (16,559 nets) a length limit of 1.2 times its span plus 10 um, which the
router meets first (``flow/lsu_top/route.tcl``).

============================================  ============  ==============
after the detailed route (trial ``rb``)       run top-19    with the limit
============================================  ============  ==============
pins over the slew limit (SS)                 570           168
of these, on nets from the upper channel      253           1
global-route overflow at the end              40            1
wire length                                   3.326 m       3.111 m
router violations                             0             0
============================================  ============  ==============

These counts come from the router's own extraction on the routed
database; the rows below come from ``flow/extract.tcl``, which reads as the
sign-off does.

Slew round
----------

A design repair over the whole top also sharpens some 5,000 nets over the
partitions. In the routed-wire repair of run top-19 it changed 8,318 nets,
their route left 40,092 violations, and 21,796 cells went back as they were.
The fourth round of repair on the sign-off's extraction now first runs a
design repair on the nets over the limit at the slow corner alone, with 10%
of the limit in hand and every other net held (``REPAIR_SLEW``). On run
top-20 it found 66 such nets, resized 46 cells and added 3 buffers, and
left the worst slacks as they were.

A trial on the fourth round's layout of trial ``rb`` also put a repeater at
the bend of each long net over the limit and every 130 um along the leg in a
strip (48 repeaters). The route of those changes took 11.7 minutes and setup
fell to -223.9 ps on the estimate, so it was not kept.

Flow report
-----------

==============================================  ===========  ==========  ==================
after (sign-off's extraction)                   setup WNS    hold WNS    slew pins (SS)
==============================================  ===========  ==========  ==================
the routed-wire repair                          -68.3 ps     -27.6 ps    70
round 1                                         -8.1 ps      +9.1 ps     \-
round 2                                         -1.0 ps      +7.6 ps     \-
round 3                                         +9.9 ps      +8.6 ps     \-
round 4 (slew)                                  +9.9 ps      +8.6 ps     \-
round 5 (final)                                 +9.9 ps      +8.6 ps     51
trial ``rb`` (no slew round), final             +9.9 ps      +8.6 ps     78
run top-19, final                               +8.8 ps      +9.5 ps     633
==============================================  ===========  ==========  ==================

The routed-wire repair's slew count was read on trial ``rb``, whose layout
is the same up to round 3. The 51 pins left lie on 42 nets
(``flow/lsu_top/trial/slew_nets.tcl``). The worst are partition 4's three
fetch wires from the lower row channel to the arbiter's queue (411 um of
span, up to 765 ps), and some 30 straight wires of 260 to 290 um from the
south strip at x = 412 um to the lower row channel over partition 1, which
miss by 2 to 108 ps.

Grid trials for the drop
------------------------

The workload's worst drop on run top-19 lies at the fill buses' repeaters at
the top of the south strip under columns 0 and 1: about 250 cells in a 12 by
6 um box draw 1.0 mW there, mostly BUFx6f repeaters of the fill wires at 8 to
10 uW each. ``flow/lsu_top/trial/ir_grid.tcl`` takes the instance powers of
a sign-off power run onto a final layout and rebuilds its grid with other
straps. On run top-19's layout it reads 2.081% and 2.341% (the sign-off read
1.923% and 2.30%).

=============================================  ==========  ==========
grid on run top-19's layout                    VDD         VSS
=============================================  ==========  ==========
as built                                       2.081%      2.341%
M5 straps 0.216 um wide                        1.692%      1.937%
M5 straps every 2.7 um                         1.375%      1.645%
M6 straps every 5.4 um                         1.998%      2.057%
M7 pairs every 10 um                           1.742%      1.850%
M5 0.216 um wide, M7 every 10 um               1.388%      1.462%
M5 every 2.7 um, M6 every 5.4 um               1.267%      1.358%
M5 every 2.7 um, M7 every 10 um                1.022%      1.156%
=============================================  ==========  ==========

The drop falls most with more M5 straps, so most of it lies between the M2
rails and M5. Three trial builds carried a denser grid through the flow
with the route limit above.

==========  ===========================================  ==========================================
trial       grid                                         result
==========  ===========================================  ==========================================
g1          M5 every 2.7 um, M7 every 10 um              routed-wire repair -164.6 ps; round 3 still
                                                         -81.5 ps setup and -49.7 ps hold; stopped
g2          M5 0.216 um wide, M7 every 10 um             the detailed route left 78 violations and
                                                         the routed-wire repair -160.2 ps; stopped
g3          M5 every 2.7 um, M6 every 5.4 um             routed-wire repair -268.9 ps, round 1
                                                         began at -265.1 ps; stopped
==========  ===========================================  ==========================================

Each moved placement and lost 90 to 200 ps of setup against trial ``rb``
(-67.3 ps) before the repairs on routed wires, so none was taken into this
run, and the drop stays open.

Sign-off
--------

The bank's whole run on this machine (commit 9f1809c's tree, build of
``make bank-gds bank-abstract bank-chains``) ended SIGNOFF PASS with 27
checks and the figures of run bank-5. The top's whole run (``signoff run
signoff/lsu_top.toml --record -j 10``, 72 minutes, commit 9f1809c) ended
SIGNOFF OPEN: 27 checks passed, and IR and electrical stayed open on their
pending rows.

==============  ==========================================================
check           run top-20, whole run
==============  ==========================================================
slack           pass: 90 of 90 items; setup +10.0 ps, hold +5.0 ps
clocks          pass: 44 of 44 items (port skew and clock slew)
electrical      100 slew pins over 0.32 ns at SS (40 TT, 38 FF; 793, 506
                and 463 on run top-19), up to 0.765 ns at u_arb.g_queue[4]
                value[32] (partition 4's fetch wires); no capacitance miss
ir              2.077% VDD (14.5 mV at 290.7, 35.4 um), 2.321% VSS
                (16.2 mV at 290.6, 35.1 um)
power           325.18 mW, each partition at the 32.24 mW of its own run
drc, lvs        pass; no judged marker in the 886 of 4,428 windows checked
routing         pass; 3.125 m of signal wire (3.332 m on run top-19)
mutants         pass, 26 of 30 and 19 of 20; survivors 3, 6, 12, 20, 102
==============  ==========================================================

The electrical and IR rows of ``signoff/pending`` carry these figures, and
the run wrote the top's rows of ``runs/signoff.csv``.

The project's own checks
------------------------

``make own-checks`` ran on the final netlists and layouts of run top-20 and
of the rebuilt run bank-5. It ends on flat timing, which fails as its
pending row says.

========================================  ==========================================================
check                                     result
========================================  ==========================================================
floorplan, both levels                    pass; widest channel 9.94 um
scan shift, both levels (netlists)        pass, every chain flop by flop, top at SCANCFG 00, 20, ff
                                          (chains of 17,263 to 17,272 flops at SCANCFG 00)
BIST through the TAP                      pass in 9,857 core cycles; planted stuck bits are reported
reset, four states                        pass at both levels
planted faults of the netlist checks      each check fails as it must
static IR in scan shift                   top 0.458% VDD, 0.486% VSS; bank 0.198%, 0.144%
SLVT share                                7.8% of the top's cells (11.6% of 88,360 logic cells),
                                          6.0% of the bank's
flat timing over both levels              func and bist setup -5.0 ps (SS, TNS -14.1 ps, the
                                          ret_data outputs), hold -32.9 ps (FF, TNS -4,499.7 ps,
                                          the req_offset inputs); shift and capture hold +0.6 ps
                                          (SS), -32.9 ps (FF)
clock arrivals (slow corner)              top's registers 768.5 to 955.0 ps (mean 822.6 ps),
                                          partitions' 748.1 to 818.1 ps, 25.0 to 61.4 ps earlier
                                          on average
========================================  ==========================================================

Flat timing gained 6.6 ps of setup against run top-19 and lost 19.5 ps of
hold, now at the request stage's input registers, whose port budgets count
from a register chosen among both levels' registers when timed flat.

Not done
--------

- DRC checks 886 of the top's 4,428 windows and 60 of the bank's 300 in each
  run; the others were not checked.
- The slew misses and the workload's drop stay open (pending). The next
  steps read from the reports are repeaters for the long straight wires
  placed where the route has room, and more M5 straps confined to the south
  strip's upper rows, where the drop lies, so that placement elsewhere does
  not move.
- The top's clock tree is still the tree builder's; flat timing misses as
  its pending row says.
- The trial builds ``g1`` to ``g3`` ran in checkouts of their own that read
  the bank's views from this build folder; their stages wrote the bank's
  slow and fast views again, and these are byte for byte the ones that run
  top-20's stages hashed.
