top-23: a slew stage after the skew stage
=========================================

Run top-23 is the flow of commit 3d21c9f in ``build/lsu_top``, on the bank of
run bank-6 (unchanged). Its stages up to the skew stage are those of run
top-22, and the make rules took their layouts as they were, since none of
their inputs changed. One stage follows the skew stage:
``flow/lsu_top/slew.tcl``, on the skew stage's layout and its parasitics
from the sign-off's extraction. It sizes up the drivers of the nets that
still break the slew limit at the slow corner, and puts repeaters on the
routed wire of each single load that a size does not mend, as many as cut
the wire into legs of at most 150 um, each at the point of the wire nearest
its even share that stands in open rows. The final stage takes its layout.

Why the stage
-------------

The whole run on run top-22 counted 103 pins over 0.32 ns at SS in every
mode (27 at TT, 25 at FF), up to 0.560 ns. Read on the skew stage's layout
with the case analysis of ``scan_en`` and ``test_mode`` lifted, as the
sign-off counts them, they were on 19 nets:

- 87 scan enable pins of the fill stages and the arbiter's queue in the
  south strip, on five leaves of the scan enable's tree: a BUFx2, a BUFx5 or
  a BUFx6f driving 14 to 30 loads along 100 to 150 um of wire (up to
  0.381 ns). ``scan_en`` is held constant in every mode, so these nets carry
  no timed path.
- 16 single loads at the end of 190 to 400 um of wire, most driven by a
  BUFx16f or a BUFx24: from the south strip up to the lower row channel (for
  one, 150 um up on M5 in the channel between partitions 1 and 6, then
  125 um along the row channel), and from the lower row channels to the east
  edges of partitions 3 and 5 (the worst, 400 um from a BUFx16f). Their loads
  had 51 ps or more of setup and 64 ps or more of hold to spare.

The tune stage had found no spot on these wires: it looks for the ends of a
net's longest M7 leg, a spread of loads or a halfway point in open rows,
and their long legs are on M5 and M6, or their halfway points over a
partition.

Flow
----

The stage on run top-23 (its log, ``slew:`` lines):

=============================================  ==========================================
step                                           result
=============================================  ==========================================
before                                         19 nets, 103 pins over the limit at SS
sizing                                         5 drivers: three BUFx2 to BUFx3, a BUFx5 to
                                               BUFx8 and a BUFx6f to BUFx24, the five
                                               scan enable leaves (380.6 ps at most before,
                                               319.5 ps after); 14 single loads left
repeaters                                      19 on the 14 nets, 1 or 2 a net, each the
                                               driver's own cell
route of the changes                           overflow 0, router violations 0
final report (sign-off's extraction)           setup +2.6 ps, hold +1.4 ps, as on run top-22
=============================================  ==========================================

A first trial of the stage on the same layout also sized eight single-load
drivers from BUFx16f or BUFx6f to BUFx24, which took each net's slew down by
only 5 to 35 ps, before their repeaters; on the sign-off's extraction it too
left no pin over the limit, with the same slacks. The stage keeps a single
load's driver unless its size alone brings the net within 300 ps, since the
larger buffers add leakage and current in the south strip, where the IR
drop peaks. Read on the sign-off's extraction in the same way as the final
report, with the case analysis lifted, run top-23's layout has no pin over
the limit at the slow or the fast corner.

Sign-off
--------

The top's whole run (``signoff run signoff/lsu_top.toml --record -j 12``,
from commit bdce267, whose pending list no longer had the slew row) took
2 hours 8 minutes and ends **SIGNOFF FAIL**, 26 checks passed:

===============  =========  ===================================================
check            verdict    figure
===============  =========  ===================================================
slack            pass       90 of 90 items, setup +3.1 ps and hold +1.4 ps
                            (recorded figures), every mode and corner
electrical       FAIL       24 of 25: every slew and capacitance item passes
                            (worst slew 0.3194 ns at SS, 0.3118 ns at TT,
                            0.3175 ns at FF); ``port_buffers`` fails, 11 ports
                            meeting logic with no buffer or pad between
clocks           FAIL       34 of 44: port skew of clk up to 85.0 ps at SS at
                            ``u_arb.fill_valid[1]`` (limit 45.5 ps; 60 of
                            1,998 port registers over at SS, 39 at TT, 34 at
                            FF); clock-pin slew at TT up to 114.5 ps at
                            ``u_arb.fill_valid[2]`` (limit 60 ps, 78 pins)
ir               open       VDD 2.693% (18.9 mV) at (285.0, 34.8) um, VSS
                            2.672% (18.7 mV) at (285.3, 35.1) um, against 1.6%
drc              pass       886 of 4,428 windows, 0 violations (510,864
                            markers in the 16 rules that stock blocks break,
                            not judged)
routing, lvs     pass       6 of 6, 7 of 7
gatesim          pass       24 of 24
mutants          pass       26 of 30 and 19 of 20 (survivors 3, 6, 12, 20, 102)
power            pass       324.97 mW, the partitions at their own 32.24 mW
sdc,             pass       40 of 40, 33 of 33, 3 of 3, 1 of 1
constrained,
exceptions,
levels
grid, macros,    pass
placement, size,
structure,
crossings,
equiv, rtl,
bench, coverage,
lock, design,
parasitics,
corners, goals
===============  =========  ===================================================

The run wrote its figures to ``runs/signoff.csv``. The pending list had no
row for clocks or electrical, so both failed where they would have been
open; the rows that state them (``lsu_top:clocks``,
``lsu_top:electrical``) were written after the run.

The electrical check's ``port_buffers`` item names ``ring_in_data[0]``,
``[17]``, ``[23]``, ``[25]`` and ``[27]`` and six more. In the layout's
netlist nine ``ring_in_data`` bits, ``ring_rst_n`` and ``trst_n`` reach an
AO32 gate or a flip-flop with no buffer between (``test_mode`` too, which
case analysis holds). The top's flow inserts no port buffers; at the other
ports an inverter from synthesis or a buffer from the repairs stands
between. The whole run on run top-22 counted 13 failed electrical items,
12 of them slew and the thirteenth only in its report, which that run never
wrote, so this item was most likely failing there too, hidden under the
slew row.

The clocks check: the clock leaf ``clknet_leaf_156_clk``, a BUFx4, drove
15 clock pins after the routed-wire repair and 55 from round 3 of repair
on, whose port balance moves registers between leaves of the same gate and
edge; it spans 105 um, and its 55 pins include ``u_arb.fill_valid[2]``,
the worst clock-pin slew. The port register ``u_arb.fill_valid[1]``, the
worst port skew, sits on a leaf of 14 pins (``clknet_leaf_290_clk``, also a
BUFx4). Its clock runs through two leaf buffers of the tree,
``clkbuf_leaf_14_clk`` and then ``clkbuf_leaf_17_clk`` (which also drives
clock gates of the arbiter's queue), and four more levels under them; that
branch stands as it did after the routed-wire repair, and the port balance
of rounds 1 to 3 did not bring this register back within its 35 ps. The whole run on
run top-19 passed the check, 44 of 44; runs top-20 to top-22 have no
verdict on it.

The IR drop (the sign-off's voltage and power files): the drop is deepest
in the south strip's top rows, 18.9 mV at x 260 to 300 um under partition 1
and 16.7 mV at x 80 to 100 um under partition 0 (VDD). At the first of
these the run's power puts 5.56 mW in 50 x 13 um, 3.76 mW of it in 1,055
repeaters of the repairs where the fill buses run, 0.68 mW in 304
flip-flops and 0.44 mW in 43 buffers of the clock tree's upper levels.

Own checks
----------

On run top-23's final netlists and layout (``make own-checks``), with the
same results as on run top-22 wherever a figure is given:

=========================================  ==============================================================
check                                      result
=========================================  ==============================================================
floorplan, both levels                     pass; widest channel between partitions 9.94 um, 15,235 of the
                                           top's flip-flops scan flip-flops
scan paths, partition                      pass
reset paths, routed top                    pass, only the synchronizers' own stages reached; each planted
                                           fault caught
IR in scan shift                           partition 0.248% VDD, 0.198% VSS; top 0.616% VDD, 0.719% VSS
                                           (limit 1.6%)
SLVT share                                 6.3% of the top's cells, 9.5% of its 92,632 logic cells;
                                           partition 7.5%
netlist simulations                        scan shift (SCANCFG 00, 20, ff), BIST through the TAP (pass,
                                           9,857 core cycles, 224 ``tck`` cycles), five stuck bits each
                                           setting its own fail bit, reset (ports known from the third
                                           edge, ``req_ready`` 43 cycles after ``rst_n``), each check
                                           failing on its planted fault
clock arrivals (``make clock-report``)     top's registers 822.4 to 1,031.8 ps at SS (mean 885.5 ps), the
                                           partitions' 797.9 to 900.5 ps
flat timing (``make flat-timing``)         FAIL: func and bist setup -26.9 ps at SS (TNS -3,409.5 ps),
                                           hold -35.8 ps at FF (TNS -1,146.1 ps); shift and capture hold
                                           +6.4 ps at SS and -35.8 ps at FF (TNS -1,159.6 ps)
=========================================  ==============================================================

``make own-checks`` stops at the flat timing with an error, after all the
others. It ran beside the whole sign-off run.
