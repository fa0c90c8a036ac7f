top-5: repeaters on their tracks, and a route that nearly closes
=================================================================

Run top-5 rebuilds the top from its floorplan on the views of the routed
bank of run bank-4, with the flow of commit ce50fae (build folder
``build/top_x``, the same netlist as run top-4, 38,316 cells after
synthesis). It takes the route from 464,162 detailed-route violations to
3,079.

Cause
-----

The top has only vertical tracks (M7) over the partitions. Most of the
overflow of run top-4 came from repeaters that repairs and the tree builder
had left off the straight line between a partition's north or south pin
and the logic it serves: legalized into the west strip, into the 1.6 um
slots beside the column channels' blockages and into the notch border, they
drew their wires sideways across partitions. Counted by region, 6,953 of
the congested gcells of run top-4B's global route lay inside partitions,
where the capacity is zero. The fill buses of banks 2 and 4, for example,
had their repeaters in the west strip, 60 um off their pins.

A second cause hid behind the first: legalization treated the row
channels' soft blockages, which were meant for global placement alone, as
closed, and pushed the line-beat repeaters that the flow had moved there
out into the strips.

Fix
---

- After every repair, each repeater in a chain from a partition's north or
  south pin goes onto that pin's x, as far as the chain stays between the
  strips and within 70 um of the pin, and every cell left over a partition
  or in a closed channel moves straight up or down into the nearest open
  rows (``move_off_partitions`` in ``flow/lsu_top/setup.tcl``, run in the
  placement and clock stages).
- The row channels' soft blockages are removed after global placement; the
  column channels stay closed beside the partitions only, and open where
  they cross the row channels.
- The route runs without the constraints. Read with them, the global route
  held the clock nets to their layers and routed by slack, and after two
  rounds the detailed route had 16,000 to 18,000 violations, 11,000 of them
  shorts on M7; those runs were stopped there. Without them it had 11,400
  after two rounds, 5,700 of them on M7, and went on to the figures below.
  Halfway, the shorts on M7 were 18 pairs of long wires over a partition,
  each pair on one track with no room to step aside; 15 were left at the
  end.

==========================================  ==============  ==============
figure                                      top-4B          top-5
==========================================  ==============  ==============
overflow at placement (3 rounds)            11,192          0
setup WNS at placement, slow corner         -103 ps         -165 ps
hold buffers, functional mode               14,982          12,311
hold buffers, shift mode                    1,757           318
global route overflow after the tree        32,008          4
detailed-route violations at the end        464,162         3,079
shorts among them                           48,183          783
==========================================  ==============  ==============

The detailed route ended after seven rounds, because its count fell too
slowly (from 8,052 to 6,545 in 16 passes). 2,128 of the 3,079 violations
lie in the south strip, 787 in the row channels and 99 in the north strip.
The south strip holds the fill stages of all eight partitions, the arbiter
and 7,600 of the hold buffers in 26 um, and its worst spot is marked "more
nets than tracks" by the router.

Tried and left out
------------------

- A second detailed-route call on the routed database raised the count from
  7,742 to 9,368 in three rounds and was stopped.
- Moving the line requests of the lowest partition of each column to the
  free end of its north edge (run top-5B), so that its bus would not share
  tracks with the middle partition's over the top one, made their turn in
  the row channel overflow (global route 184), and the detailed route had
  50,000 violations after two rounds; it was stopped.
- With a skew limit of 30 ps the tree builder still built 23 levels with a
  latency of 613 to 1,030 ps, and the hold repair still added 12,033
  buffers (12,251 in run top-4A without the limit).
- Repair on the global route: ``repair_design`` had not finished its first
  round after 17 minutes and was stopped.

Clock tree
----------

The tree is still the tree builder's. With estimated wires at the slow
corner, the top's registers arrive within 934 to 947 ps (10th to 90th
percentile) in the north strip, the notch border and the west strip, and
the partitions' clock pins 645 to 703 ps, about their own insertion delay
earlier. The south strip spreads wider (90th percentile 1,013 ps, latest
1,081 ps), and the arbiter's queues, behind their clock gates, run from 697
to 1,081 ps. With the global route's wires the late branches grow by up to
280 ps more (a fill-stage register at 1,222 ps against 913 ps at its
partition port's register), which shows on the global route as -331 ps of
setup and -91 ps of hold at the slow corner.

Sign-off run
------------

The flow's extractor refused the routed layout (1,063 faults, "no
parasitics are kept"), so the flow wrote no SPEF. The sign-off command's own
extraction read it, and its timing, power and IR checks ran. Every check but
DRC, goals, faults and record was run on this layout from a clean worktree
of commit ce50fae (``signoff run signoff/lsu_top.toml -D build=build/top_x
--only ...``, output in ``build/signoff/top5``). This is not a whole run.

=============  =======  ===================================================================
check          verdict  note
=============  =======  ===================================================================
lock, size     PASS
structure      PASS
design         PASS
placement      PASS
crossings      PASS     19 of 19 items; 0 unlisted crossings in func, bist and capture
bench          PASS     15 of 15 items
grid, macros   PASS
equiv, rtl     PASS     registers 15,328 of 15,328 and 18,198 of 18,198 matched
coverage       PASS     lines 98.9%, branches 96.2%
gatesim        FAIL     19 of 20: the TAP run on the final netlist fired a partition's
                        tag-macro assertion while the new shift with every partition
                        left out drove the partitions' reset pins from the top's
                        segment; with the assertions held off there (commit b6df0a7)
                        a run of its own passed 20 of 20
parasitics     FAIL     3 of 4: the sign-off command extracted the layout, and only the
                        stale pending row failed; the row is removed
corners        FAIL     17 of 18, likewise the stale pending row alone
power          FAIL     5 of 6, likewise the stale pending row alone
lvs            OPEN     308 shorts, VSS to l1_rsp_data[101] among them
mutants        OPEN     24 of 30 (needs 26), 19 of 20 in control logic
slack          OPEN     70 of 90: setup -327.6 ps at SS in func and bist (571
                        endpoints), -69.9 ps at TT; hold -39.2 ps at FF (158
                        endpoints); shift hold -758.6 ps, removal -51.2 ps
electrical     OPEN     slew up to 2.84 ns at scan-enable pins (7,186 pins at SS), 6
                        pins over their capacitance limit
ir             OPEN     8.05% on VDD and 6.66% on VSS against 1.6%, worst at
                        (274.8, 14.3) um in the south strip
others         \-       routing, clocks, sdc, constrained, exceptions, levels and
                        antenna had not ended when this record was written
=============  =======  ===================================================================

Own checks
----------

The project's own checks were run on the final netlists of run top-5 with
the routed bank of run bank-4 in every partition (``make netsim
NETSIM_TOP=build/top_x/final.v NETSIM_TOP_CHAINS=build/top_x/scan_chains.tsv``,
``make cell-mix``, ``checks/floorplan.py`` on the final DEF, and one flat
timing run on the database after the clock tree).

=====================================  ===============================================
check                                  result
=====================================  ===============================================
chain definitions                      17,263 to 17,272 flops a chain with SCANCFG 00,
                                       top segments 1,903 or 1,904
scan shift, SCANCFG 00, 20 and ff      every chain as its definition gives, flop by
                                       flop (18,296, 16,375 and 2,928 shift cycles)
BIST through the TAP                   pass, 9,857 core cycles (224 tck cycles)
four-state reset                       every control output known; req_ready rises
                                       41 cycles after rst_n is released
SLVT share (``make cell-mix``)         6.6% of all cells, 11.0% of logic cells
floorplan and scan structure           pass on the final DEF, channels 9.94 um
flat timing, func, slow corner         setup -48.4 ps, hold +19.7 ps, with estimated
                                       wires after the clock tree; the routed top
                                       has no SPEF of its own
=====================================  ===============================================
