top-19: leaf buffers in the fences, port registers at the mean, supply pairs
============================================================================

Run top-19 is the flow of commit 69196d6 in ``build/lsu_top``, on the bank
of run bank-5 (commit 5c684a7), whose views are unchanged. Against run top-18
it changes the clock stage, the first rounds of repair after the route and
the M7 straps of the grid; the bumps of the static analysis also moved.
Four trial layouts of the same commits in ``build/scratch`` (below) came
before it.

Leaf buffers in the fences
--------------------------

A fence is closed to every cell outside its group, and the tree builder
legalized its buffers clear of them. On run top-18 the leaf buffers of the
south strip's registers stood in the 20 um gap west of column 1's fill fence
and in the gap east of it: their leaf nets reached 77 um across, clock pins
had up to 103.6 ps of slew at the typical corner, and the cluster was the
workload's worst drop (18.3 mV on VSS at 273.6, 29.2 um). After the tree is
built, each clock buffer whose loads stand mostly in one fence now joins that
fence at its loads' centre (``clock_buffers_into_fences``, 932 buffers on run
top-19). With the leaves short, the tree builder's estimate of the clock
skew fell from 298.5 to 197.4 ps, the clock stage's setup and hold repairs
added 11,497 hold buffers (15,689 on run top-18; the message of commit
c88e03f counted 8,983, the hold repair's own and the first of the setup
repair's, and left out 2,513 more that the setup repair added), and the
rounds after the route added 7,913 (14,747).

Port registers at the clock's mean
----------------------------------

The sign-off holds the registers on port paths within 5% of the period of
the clock's mean arrival at its registers (45.5 ps). On run top-18 the
request stage's input registers stood 44 to 66 ps early at the slow corner
(1,278 of 1,998 over the limit), and the tree's estimates before the route had
read them 16 to 35 ps later than the extracted wires, by region, so the
correction is made after the route. In each of the first three rounds of
repair on the sign-off's extraction, the port registers of a leaf that stand
more than 35 ps before the mean get a chain of buffers of their own, one for
each 18 ps by which the earliest misses, and a register more than 35 ps after
it moves to the nearest leaf within 40 um whose registers stand within 25 ps
of it on average, behind the same clock gate and edge.

=========  ==============================================  =======================================
round      port registers from the mean (slow corner)      change
=========  ==============================================  =======================================
1          -41.5 to +78.0 ps                               8 buffers before 117 registers, 6 moved
2          -36.0 to +30.7 ps                               1 buffer before 16 registers
3          -35.0 to +30.7 ps                               none
=========  ==============================================  =======================================

A first trial of the move (commit 8f7cc15, trial layout ``fd``) let five fill
registers of the arbiter move from the core clock's tree onto a leaf of a
queue's gated clock; its timing closed, but the workload failed on that
netlist in the sign-off's power run (a wrong bit in a line-beat). Commit
fbde4af traces every leaf back through buffers and inverters to the gate or
port that feeds it, and a register moves only between leaves with the same
source and parity. On run top-19 the 1,998 port registers hang from the core
clock's tree (886) and from the request stage's clock gate (1,112), as on run
top-18.

Supply pairs and bumps
----------------------

The static analysis takes a partition's current in at the partition's middle.
On run top-18 a VDD strap on M7 passed 0.3 um from the middles and the
nearest VSS strap 10 um from them, and the partitions' nodes read 6.6 mV of
drop on VDD and 14.8 mV on VSS. The M7 straps now stand in VSS and VDD
pairs 0.256 um apart, one pair across each partition's middle, with the same
width and the same 20 um pitch for each rail. An IR-only sign-off run on a
trial layout (``fc``) read the partitions at 6.1 to 6.6 mV on VDD and 7.2 to
7.4 mV on VSS; its worst drop was 1.87% on VDD and 2.56% on VSS, at the fill
buses' drivers at the top of the south strip under column 1 (290, 35 um),
where 934 cells stand in 40 by 6.5 um.

The VSS bumps, which began at (50, 50) um, now begin at (50, 25) um, so that
both rails have a row of bumps inside the south strip (1,844 VSS feed points,
1,740 before); each rail keeps a bump every 50 um over the L.
``signoff/lsu_top.bumps.toml`` is written again by ``signoff/bumps.py``, and
the shift analysis places its bumps the same way.

Trial layouts
-------------

==========  ===========================================================  =========================================================
layout      flow                                                         result (the flow's final report, sign-off's extraction)
==========  ===========================================================  =========================================================
fa          leaf buffers in the fences, balancing aimed at the mean      stopped in round 3: the script changed under the run
fc          as fa, the pairs, balancing aimed at the mean (limit 0), and  setup -17.7 ps, hold +8.3 ps; 1,574 slew pins over
            the lowest banks' line-beats in one hop from the lower        0.32 ns (616 on run top-18), up to 1.15 ns; not kept
            channel to the north strip
fd          as run top-19 but with commit 8f7cc15's move                 setup +6.8 ps, hold +9.6 ps; 639 slew pins; the workload
                                                                         failed on its netlist (above)
fe          as run top-19, and the middle row's line-beat pins driving   setup -88.9 ps; 1,361 slew pins, up to 0.98 ns; not kept
            their wires to the north strip themselves
==========  ===========================================================  =========================================================

Both ways of taking repeaters out of the upper row channel (``fc``, ``fe``),
which holds about 2,000 repeaters in each column on run top-18 and from which
the worst slew misses leave, made the slew far worse: a line-beat wire of
300 um from one repeater, or of 150 um from the partition's own output,
misses the 0.32 ns limit by itself. The slew misses stay open.

Flow report
-----------

The final report on the sign-off's extraction reads setup +8.8 ps and hold
+9.5 ps, TNS 0, and 633 pins over the slew limit at the slow corner (616 on
run top-18).

========================================  ===========  ==========
after (sign-off's extraction)             setup WNS    hold WNS
========================================  ===========  ==========
the routed-wire repair                    -79.2 ps     -4.8 ps
round 1                                   -2.2 ps      +9.5 ps
round 2                                   -0.4 ps      +9.5 ps
round 3                                   +8.9 ps      +9.5 ps
round 4                                   +8.8 ps      +9.5 ps
round 5 (final)                           +8.8 ps      +9.5 ps
========================================  ===========  ==========

Setup is read at the slow corner and hold at the fast one (run top-18 before
its rounds: -170.3 and -28.8 ps).

Rebuild on a new machine
------------------------

The layouts of the earlier runs were lost with their machine. A clean build
of commit 69196d6 (``make bank-gds bank-abstract bank-chains top-gds
top-chains``, 30 minutes) came out of every stage of both levels with the
figures above: the bank's final report as on run bank-5, the top's first
round of port balancing again -41.5 to +78.0 ps with 8 buffers before 117
registers and 6 moved, and the top's final report setup +8.8 ps, hold +9.5
ps and 633 slew pins. The figures below come from that build.

Sign-off checks
---------------

A whole ``signoff run signoff/lsu_bank.toml --record`` (10 cores) on the
rebuilt bank ended SIGNOFF PASS: 27 checks passed, and it wrote the same
figures to ``runs/signoff.csv`` as run bank-5 (power 32.241 mW, setup 0 ps,
hold +2.86 ps).

A whole ``signoff run signoff/lsu_top.toml --record`` (12 cores,
64 minutes) then ran on the final layout of run top-19, with the pending rows
of run top-18 and the clocks row among them. It ended SIGNOFF FAIL on one item: the clocks check met every
port-skew and clock-slew item at every corner (44 of 45) and failed only on
the pending row of run top-18, which no longer failed anything ("remove the
row"). 26 checks passed, among them slack (90 of 90; setup +8.7 ps, hold
+1.7 ps), drc, lvs, routing, levels, power (325.3 mW with each partition at
the 32.24 mW of its own run), gatesim, equiv, crossings, exceptions, sdc and
the mutants, and ir and electrical were open on their pending rows. It wrote the top's rows of
``runs/signoff.csv``.

==============  ==========================================================
check           run top-19, whole run
==============  ==========================================================
slack           pass: 90 of 90 items, every mode and corner
clocks          every port-skew and clock-slew item passes at SS, TT and FF;
                failed only on the removed pending row (below)
electrical      793 slew pins over 0.32 ns at SS (506 TT, 463 FF), up to
                1.039 ns at u_arb.g_queue[4] value[32] (fetch wires of
                partition 4); no capacitance miss
ir              1.923% VDD (13.5 mV at 90.5, 35.4 um), 2.30% VSS (16.1 mV
                at 284.9, 35.1 um); the partitions' nodes 6.1 to 6.6 mV on
                VDD and 7.2 to 7.4 mV on VSS
drc, lvs        pass; no judged marker in the 886 of 4,428 windows checked
mutants         pass; survivors 3, 6, 12, 20 and 102 (a miss queue's direct
                load, a slot's pending flag, the BIST enable's wait, a fill
                metadata bit, the arbiter's idle)
==============  ==========================================================

The clocks row is removed from ``signoff/pending`` (commit 88b4897), and the
electrical and IR rows carry the figures above.
An ``--only clocks`` run (8 cores, 74 minutes, in its own folder) with the
pending list of commit 88b4897 then passed, 44 of 44 items.

The project's own checks
------------------------

``make own-checks`` ran on the final netlists and layouts of run top-19 and
of the rebuilt run bank-5 in ``build/lsu_top`` and ``build/lsu_bank``, with
the clock report now ahead of flat timing (commit 0ae7572); it ends on flat
timing, which fails as its pending row says.

========================================  ==========================================================
check                                     result
========================================  ==========================================================
floorplan, both levels                    pass; widest channel 9.94 um
scan shift, both levels (netlists)        pass, every chain flop by flop, top at SCANCFG 00, 20, ff
                                          (chains of 17,263 to 17,272 flops at SCANCFG 00)
BIST through the TAP                      pass in 9,857 core cycles; planted stuck bits are reported
reset, four states                        pass at both levels
planted faults of the netlist checks      each check fails as it must
static IR in scan shift                   top 0.468% VDD, 0.517% VSS; bank 0.198%, 0.144%
SLVT share                                8.0% of the top's cells (12.1% of 86,503 logic cells),
                                          6.0% of the bank's
flat timing over both levels              func and bist setup -11.6 ps (SS, TNS -463.9 ps, the
                                          ret_data outputs), hold -13.4 ps (FF, TNS -224.3 ps, the
                                          L1 fill inputs); shift and capture hold +9.7 ps (SS),
                                          -13.4 ps (FF)
clock arrivals (slow corner)              top's registers 779.2 to 934.9 ps (mean 821.2 ps),
                                          partitions' 750.5 to 831.9 ps, 9.8 to 57.7 ps earlier
                                          on average
========================================  ==========================================================

Against run top-18, flat timing gained 41 ps of setup and 47.7 ps of hold at
the unit's ports, and the top's latest register arrival fell from 1,093 to
935 ps, with the leaf buffers in the fences.

Not done
--------

- DRC checks 886 of the top's 4,428 windows and 60 of the bank's 300 in each
  run; the others were not checked.
- The slew misses and the workload's drop at the fill buses' drivers are
  open (pending). The trial layouts above did not close them; the next steps
  read from the paths are a route for the wires from the upper row channel
  to the north strip that does not detour (the widest miss, net42119, takes
  383 um of wire for 150 um of span), repeaters for partition 4's fetch
  wires short of the lower row channel, and spreading the bank's fill pins,
  now packed in 24.5 um, so that the fill fences' drivers spread too.
- The top's five mutant survivors have no better test yet.
- The partition's own parasitics still come from the router's extraction;
  its sign-off passes on the sign-off's own extraction, and its timing views
  were not written again from the other.
