top-18: repair on the sign-off's extraction, and the tag macros' vias
======================================================================

Run top-18 is the flow of commit 1cd5bd2 in ``build/lsu_top``. Its stages
up to the routed-wire repair are those of run top-15 and came out the same
(setup -170.3 ps and hold -28.8 ps on the sign-off's extraction before the
first new round); the rounds of repair after them are new. The first whole
sign-off run on it merged the partitions' GDS of commit e3635e5; the DRC and
LVS checks, and then a second whole run, ran on the GDS with run bank-5
(commit 5c684a7), whose LEF and Liberty views are the same byte for byte,
so the top's stages did not change.

Two extractions
---------------

On the layout of run top-15 the flow's final report read hold at the fast
corner 5.0 ps clear and the sign-off command -28.8 ps, on the line-beats of
partition 5 into column 1's merge registers. Timed in one session with each
SPEF, the router's own extraction gave +5.0 ps and the sign-off's -28.8 ps,
so the difference lies in the parasitics. The sign-off extracts with
OpenROAD's extractor, its cuts priced from the platform's wire values. The
router's extractor, in its default engine and each older one that it offers,
with and without those cut prices, read the worst hold +2.0 to +5.0 ps. On
that path the sign-off's parasitics put the merge register's clock 52.6 ps
later and the partition's clock pin 18.0 ps later than the router's. On one
long clock net of the capture branch (``clknet_12_4_0_clk``) the two SPEFs
have the same resistance within 1% and 6% more capacitance in the
sign-off's, and its Elmore delay to the load is 55 ps there against 41 ps.
``flow/extract.tcl`` extracts a routed DEF the sign-off's way, and on the
layout of run top-15 it gave hold -28.8 ps and TNS -11,726.9 ps, the sign-off
command's figures.

Rounds of repair
----------------

After the routed-wire repair (the router's own loop, unchanged), each round
writes the layout as DEF, extracts it the sign-off's way, and then
(``flow/lsu_top/repair.tcl``) repairs hold 3 ps clear and setup by sizing and
threshold swaps alone, and routes what changed. The first round lifts the
fences and takes the fillers out; the fillers come back after each route.
With the fences in place the hold repair found no room near column 1's merge
registers (their fence was 83% full) and stopped 14.6 ps short, and with the
fillers in it found none anywhere.

=================================================  ===========  ===========  =========  ==========
after (sign-off's extraction, the flow's report)   setup WNS    setup TNS    hold WNS   changes
=================================================  ===========  ===========  =========  ==========
the routed-wire repair (as run top-15)             -170.3 ps    -10.2 ns     -28.8 ps   \-
round 1                                            -21.4 ps     -158.9 ps    +6.7 ps    12,047 hold buffers, 630 cells sized
round 2                                            -3.6 ps      -13.9 ps     +9.5 ps    1,721 hold buffers, 80 cells sized
round 3, aimed 10 ps clear                         -16.0 ps     -16.0 ps     +4.0 ps    687 hold buffers, 949 cells sized
round 4                                            -0.7 ps      -1.1 ps      +9.4 ps    211 hold buffers, 2 cells sized
round 5                                            +0.7 ps      0            +9.4 ps    81 hold buffers, 2 cells sized
=================================================  ===========  ===========  =========  ==========

Setup is read at the slow corner and hold at the fast one; TNS of hold is 0
from round 1 on. A third round aimed at zero, in place of the one above,
read -10.0 ps after its route on an end that had met before it, and one
aimed 10 ps clear left one end at -16.0 ps and all others at +0.2 ps or
more: the route of the cells that a round changes moves the long line-beat
paths of partitions 1 and 3 into column 1's merge registers by several
picoseconds, since they detour around the full M7 tracks over partition 5
(below). Every round's detailed route ended with no violation and no
marker. The rounds added 14,747 hold buffers, which take the top's logic
from 86,625 to 101,372 cells (fill, decap and taps not counted). All five
rounds ran a second time from the routed-wire repair and gave the same final
DEF, byte for byte.

A ``--only slack,electrical,clocks`` run of the sign-off command on the
layout after round 2 passed 88 of 90 slack items: hold in every mode and
corner, and setup everywhere but the slow corner of func and bist
(-3.3 ps at 9 of 34,902 ends, 12.2 ps in all), where the flow's report read
-3.6 ps. Its clocks check was stopped unfinished to free the cores.

The tag macros' vias (run bank-5)
---------------------------------

All 751 DRC markers of the whole run on run top-15 (M4.W.3, a vertical M4
width that is an even multiple of the minimum) lay inside the partitions,
at 175 to 187 um across and 67 to 97 um up in each of them: on the four tag
macros, whose supply pins are M4 bars 96 nm tall. The tag grid's vias from
its M5 straps filled each bar with two rows of cuts, and their M4, 216 by
96 nm, is what the deck flagged; the macros' own GDS is empty. The bank's
own whole runs check 60 of its 300 windows and had not drawn one there.

Commit e3635e5 gave those vias one row of cuts, and the bank's own whole
run passed on it, but the via rule for wide straps still drew the via's M4
as tall as the bar, and the top's whole run on run top-18 found 641 markers
at the same places. Run bank-5 (commit 5c684a7) bars that rule for the tag
grid's connection to M4, and the straps land with ``VIA45_1_3_58_58``, whose
M4 is 216 by 24 nm. Its LEF, Liberty views of every corner, netlist and
chain definitions are the same as run bank-4's byte for byte (its parasitics
differ a little), so the top's stages, which read the bank's LEF and
Liberty, did not change, and only the top's GDS was merged again. A whole
``signoff run signoff/lsu_bank.toml --record`` on run bank-5 in
``build/lsu_bank`` passed (27 checks, SIGNOFF PASS, 7 cores); its figures in
``runs/signoff.csv`` are run bank-4's, and its drop is 0.455% on VDD and
0.447% on VSS against 0.8% (0.39% and 0.38% on run bank-4), at a tag macro.

Slew
----

The slew misses are not short of buffers. Of the 531 nets behind the 616
pins that the flow's final report finds over 0.32 ns at the slow corner, 111
are routed over twice their pins' span plus 20 um, and the worst are the
line-beat and request wires of partitions 1 and 3 that cross partition 5 on
their way north: their pins are 148 to 153 um apart in a straight column,
and the router took them 310 to 440 um round, with 90 to 330 um of it on M2
to M6. ``net40228`` (0.86 ns) left its column for the notch border and came
back along the north strip; on run top-15 it measured 9.7 kOhm and 87 fF,
59 fF of it coupling. Partitions 1, 3 and 5 put the same bit on the same x,
and over partition 5 the M7 tracks of that span carry the line-beats of two
partitions besides the power straps. A design repair on routed wires
(``repair_design``), tried once on a trial layout of the first round, buffered
6,935 nets with 9,973 buffers, and the detailed route after it stood at
685,977 violations when it was stopped. Not kept.

Sign-off checks
---------------

The first whole ``signoff run signoff/lsu_top.toml --record`` on run top-18
(``build/lsu_top``, sign-off configuration and pending rows of commit
1cd5bd2, 14 cores, 50 minutes) merged the partitions' GDS of commit e3635e5.
It ended SIGNOFF FAIL: 23 checks passed, slack and levels failed, and ir,
drc, clocks and electrical were open on their pending rows.

- slack: all 90 timing items passed, setup and hold in every mode and corner
  and at the outputs (setup +1.0 ps, hold +4.1 ps). The check failed only on
  its pending row, which no longer failed anything ("remove the row").
- levels: the partitions' GDS had been judged by the bank's whole run in
  ``build/bank_v``, a build of the same commit in another folder, and not by
  a run on ``build/lsu_bank`` itself. For the same reason that run took the
  partitions' power from their Liberty views alone, so its power (68.8 mW)
  and its drop leave the partitions out.
- drc: 641 M4.W.3 markers at the places of run top-15 (above).

After run bank-5 the top's GDS was merged again, and ``--only drc,lvs``
(7 cores) ran on it: LVS passes, and the deck found no marker that it judges
in the 886 windows; drc failed only on its pending row, which is removed.

A second whole ``signoff run signoff/lsu_top.toml --record`` then ran on the
final layout (the GDS with run bank-5, after run bank-5's own whole run in
``build/lsu_bank``, with the pending rows of this record; 12 cores, 50
minutes). It ends SIGNOFF OPEN: 26 checks pass, among them slack (90 of 90),
drc, lvs, routing, levels, power (each partition at the 32.24 mW of its own
run, 326.7 mW in all), gatesim, equiv, crossings, sdc and the mutants, and
ir, clocks and electrical are open on their pending rows. It wrote the top's
rows of ``runs/signoff.csv``.

==============  ==========================================================
check           run top-18, second whole run
==============  ==========================================================
slack           pass: setup +1.0 ps (SS), hold +4.1 ps, every mode and corner
drc, lvs        pass; no judged marker in the 886 of 4,428 windows checked
electrical      857 slew pins over 0.32 ns at SS (587 TT, 515 FF), up to
                0.86 ns; no capacitance miss
clocks          port skew 66.1 ps at SS (1,278 of 1,998 port registers over
                45.5 ps), 58.8 ps TT, 55.0 ps FF; clock slew 103.6 ps at TT
                (537 of 15,336 pins)
ir              1.92% VDD, 2.61% VSS (the first run, without the
                partitions' power: 1.90% and 2.58%)
==============  ==========================================================

The project's own checks
------------------------

``make own-checks`` ran on the final netlists and layouts of run top-18 and
run bank-5 in ``build/lsu_top`` and ``build/lsu_bank``; it stopped at flat
timing, which fails as its pending row says, and ``make clock-report
cell-mix`` ran after it.

========================================  ==========================================================
check                                     result
========================================  ==========================================================
floorplan, both levels                    pass; widest channel 9.94 um
scan path structure of the partition      8 chain inputs, 8 lockup latches, 15,362 scan flip-flops
scan shift, both levels (netlists)        pass, every chain flop by flop, top at SCANCFG 00, 20, ff
BIST through the TAP                      pass in 9,857 core cycles; planted stuck bits are reported
reset, four states                        pass at both levels
planted faults of the netlist checks      each check fails as it must
static IR in scan shift                   top 0.444% VDD, 0.522% VSS; bank 0.198%, 0.144%
SLVT share                                8.5% of the top's cells (11.7% of logic cells), 6.0% of
                                          the bank's
flat timing over both levels              func setup -52.6 ps (SS, ret_data outputs), hold -61.1 ps
                                          (FF, L1 fill inputs); shift and capture hold -13.0 ps (SS)
clock arrivals (slow corner)              top's registers 780 to 1,093 ps, partitions' 761 to 838 ps
========================================  ==========================================================

Flat timing reads the top's parasitics from the sign-off's extraction and
the partition's from the router's (the partition's views come from those).
Its misses lie at the unit's ports, whose budgets it counts from a
reference register chosen among both levels' registers; the sign-off, which
times the top on the partition's views, meets them.

Not done
--------

- DRC checks 886 of the top's 4,428 windows and 60 of the bank's 300 in each
  run; the others were not checked.
- The slew misses, the port registers' skew, the clock slew at the typical
  corner and the drop at the fill fences' clock buffers are open (pending).
- The partition's own parasitics still come from the router's extraction;
  its sign-off passes on the sign-off's own extraction, and its timing views
  were not written again from the other.
