top-7: pins off the straps, a new tree and a heavier mesh
=========================================================

Run top-7 is the first top built with the whole flow from synthesis to GDS,
timing repair on the routed wires included (flow of commit 3084d85, build
folder ``build/top_7``, on the partition of run bank-4). It takes up what
sign-off and the router found on runs top-5 and top-6:

- The unit's M5 pins on the north and south edges keep 0.25 um clear of the
  M5 straps, which reach the die's edge. On run top-6, 70 of the 108 route
  violations lay between such pins and VDD or VSS.
- M8 and M9 carry a 2 um strap of each rail every 12.5 um on M8 and three
  2 um straps under each column of bumps on M9, in place of single 1.6 um
  straps. The workload's drop on run top-5 was 2 to 8% of the supply along
  the strips.
- The scan enable's tree is taken out and built again after placement. On
  run top-6, 299 of its nets had loads up to 725 um from their buffer, and
  sign-off read up to 3.29 ns of slew at the scan-enable pins.
- The tree is built from SLVT buffers, and a chain of 45 buffers behind the
  ``ring_clk`` port delays the ring's tree to the core registers it talks to
  (868 against 881 ps), so that the scan modes, where one source drives both
  clocks, hold on the paths between them. Run top-5 missed hold there by up
  to 759 ps.
- Hold in the scan modes is repaired in a session of its own, with the shift
  constraints alone.
- A timing repair on the routed wires follows the detailed route.

==============================================  ==============  ==============
figure                                          top-6           top-7
==============================================  ==============  ==============
setup WNS at placement, slow corner             -160 ps         -128 ps
clock latency at registers (tree builder)       775 to 1,323    553 to 972 ps
setup after the tree and repair, slow corner    not read        -44.3 ps
hold buffers, functional modes                  18,602          11,235
hold buffers, scan modes                        7,927           710
global route overflow after the tree            5               2
detailed-route violations at the end            108             110
after the routed-wire repair and mending        \-              70 (44 shorts)
violations at the unit's pins                   70              0
==============================================  ==============  ==============

The route
---------

The detailed route ended with 110 violations, and the routed-wire stage
brought them to 70. Of these, 67 lie in one spot, the row channel above
partition 2 between x = 20 and 60 um. Each partition's 512 line-beat data
pins sit in 102 um of its north edge (20 to 122 um from its west edge), so
the buses of partitions 0 and 2 run north over the same stretch to the
column's merge registers in the north strip. The flow moves the repeaters of
partition 0's buses onto their pins' tracks, the second of each into the
channel above partition 2, where partition 2's own first repeaters stand,
and the repeaters that later repairs add over partition 2 are moved into the
nearest open rows of the same channel. 695 buffers stand in 30 um of it, and
the router cannot reach all of their pins. Spreading these repeaters along
the channel, or merging each column's line-beats in the channels rather than
in the north strip, is the next step; neither was tried.

The routed-wire repair read setup -265.0 ps and hold -20.7 ps at its start.
Each of its three rounds added buffers (6,938 in the first) that the router
could not place clean, so every round was taken back; its extra routing
passes are what brought the violations from 108 to 73.

Timing
------

The final stage extracts with the layout's faults allowed, since the
extractor refuses the 70 markers. On those parasitics the functional mode
at the slow corner reads:

======================  ===========  ==============================================
check                   slack        worst path
======================  ===========  ==============================================
setup                   -265.0 ps    line requests into partition 1 (``lreq_word``)
setup, total            -19,876 ps
hold                    -20.7 ps     arbiter queues, from the partitions' fetches
slew                    1,058 ps     long wires left unbuffered over the partitions
======================  ===========  ==============================================

After the tree no path missed by more than 44.3 ps, so the routed wires cost
the line request buses to the bottom row of partitions, farthest from the
request stage, at least 200 ps. The slew misses are wires whose repeaters the
flow keeps out of the partitions, so they run over a partition on M7
unbuffered.

Sign-off checks
---------------

The sign-off command ran on this layout with every check but DRC and the
record (``--only``, commit 9f4be29, 6 cores). Its RTL checks (rtl, bench,
coverage, mutants) were left out, because the synthesized netlist is the one
of run top-6 byte for byte and the whole run there covers them.

==============  =======================================================================
result          checks
==============  =======================================================================
pass            lock, size, design, structure, placement, equiv, grid, macros, gatesim
                (20 of 20), power, parasitics, corners, crossings (after commit be7bdd5)
open            slack, electrical, lvs, ir, routing
not finished    clocks, sdc, constrained, exceptions and levels, when this was written
==============  =======================================================================

- slack: setup -248.9 ps at the slow corner in func and bist (390 endpoints,
  15.7 ns in all), -17.3 ps at the typical corner; hold -36.9 ps at the fast
  corner in every mode (60 endpoints, partition fetch addresses into the
  arbiter's queues). The scan modes, 758.6 ps short of hold on run top-5,
  now miss only these same arbiter paths, and no removal check fails.
- electrical: 795 pins over 0.32 ns of slew at the slow corner, up to
  1.09 ns; 57 of them are scan-enable pins in the arbiter, at up to 0.43 ns
  (3.29 ns on run top-6). No pin is over its capacitance limit.
- lvs: 37 shorts between signal nets, none to a supply.
- ir: 3.24% on VDD and 4.08% on VSS against 1.6% (7.38% and 6.34% on run
  top-6), worst in the upper half of the south strip, under partition 1 and at
  the column channel east of it.
- crossings: the first pass failed one item, because a chain of this
  stitching ends on ``u_ring.read_data`` and the read data's entry named no
  reader; with the entry naming the ring node's response it passes 19 of 19.

Own checks
----------

============================  ===========================================================
check                         result on run top-7
============================  ===========================================================
floorplan and pins            pass; no M5 pin within 0.25 um of a strap
scan chains                   8 chains of 17,263 to 17,272 flops, top segments 1,903 or 1,904
scan shift simulation         pass, every chain flop by flop (routed netlists)
BIST through the TAP          pass, 9,857 core cycles (limit 40,000)
reset, four-state             pass; ``req_ready`` rises 41 cycles after ``rst_n``
SLVT share                    6.3% of all cells, 10.1% of logic cells (limit 28%)
static IR in scan shift       0.935% VDD, 1.006% VSS (limit 1.6%)
flat timing, func and bist    setup -265.2 ps (SS), hold -20.7 ps (FF)
flat timing, scan modes       hold -34.9 ps (SS, ``scan_in[0]`` into the ring node)
clock arrivals, slow corner   top's registers 806 to 990 ps, partitions' 777 to 834 ps
============================  ===========================================================

The scan-shift IR analysis gives each partition 19.01 mW at its M6 pins, from
the partition's own shift analysis, and 25.4 mW to the top's own cells; the
worst point is a repeater in the row channel above partition 3.
