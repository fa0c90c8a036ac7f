top-12 to top-17: the column buses on their tracks and a closed route
=====================================================================

Runs top-12 to top-17 start from run top-11's synthesis and the bank of run
bank-4, each in a build folder of its own (``build/top_12`` to
``build/top_17``). Run top-15 is the layout of commit 225cb5c: that commit
removes two lines that changed nothing (run top-17 rebuilt the tree stage
with the same figures), and ``make top-gds`` on commit 23b351b built it again
in ``build/lsu_top`` with the same final figures and a GDS of the same size.
Later commits change only comments in the flow.

The column buses
----------------

On run top-11, 720 repeaters of column 1's buses stood in the open rows of
the notch border beside partitions 3 and 5, and they drove 69 of the 75 nets
at the route's markers. The move onto a pin's track followed only chains of
single loads, and the line request broadcast has three partitions on each
bit. Run top-12 follows every net that buffers and inverters join from a
partition's north or south pin, and when all the partition pins of that bit
lie on one x in a column of partitions, each repeater of the bit between the
strips goes onto that track. The detailed route then ended with no marker,
and the routed-wire repair had none to mend. Run top-12 still took repeaters
only within 200 um of the track, and the fetches of partition 4 went east
through the notch border to the arbiter and were 337 ps late; run top-13 takes
them at any distance.

The port budgets' reference register
------------------------------------

The constraints count the port budgets from the register nearest the tree's
mean arrival, and they pick it when they are read. The routed-wire repair and
the final report read them before any parasitics, and on run top-11 a session
in that order picked a register about 130 ps late. The hold repair then padded
the ``ret_data`` outputs (seven more buffers on ``ret_data[221]``) and output
setup failed by 151.6 ps. From run top-12 the wires are extracted first. The
whole sign-off run on run top-12 finds no output setup or hold miss.

Timing after the tree
---------------------

================================================  ===========  ===========  ===========  ===========
figure (slow corner unless named)                 top-11       top-12       top-13       top-15
================================================  ===========  ===========  ===========  ===========
global route overflow at placement                319          0            0            0
global route overflow after the tree              11           4            0            0
detailed-route violations at the end              260          0            0            0
after the routed-wire repair                      59           0            0            0
hold buffers after the tree, functional mode      12,951       16,751       11,580       15,689
hold buffers, scan modes                          4,676        2,500        2,607        3,039
setup WNS after the tree (estimated wires)        +6.4 ps      -1.5 ps      -92.8 ps     -18.9 ps
final setup WNS, TNS (the flow's extraction)      -766.6 ps,   -336.9 ps,   -235.2 ps,   -155.8 ps,
                                                  -134.8 ns    -59.8 ns     -30.9 ns     -7.9 ns
final hold WNS, fast corner                       +4.6 ps      -16.5 ps     -2.3 ps      +5.0 ps
================================================  ===========  ===========  ===========  ===========

Run top-13 also moved every clock buffer whose loads all lie in one fence
into that fence, at the centre of its loads (805 buffers), because the tree
builder legalizes its buffers outside the fences and left 143 leaf buffers of
column 1's fill registers in two strips 3.7 um wide at the ends of their
fence. Its tree reached the registers up to 1,026 ps after the port, against
934 ps on run top-12, but the tree builder reported that before the move, so
the longer tree comes from the new placement; the move's own effect on timing
and on the drop was not measured apart. Run top-15 leaves the move out and
makes the fences inclusive while the tree is built instead. That changed
nothing (the tree builder placed its buffers as before, 515 to 1,026 ps), and
commit 225cb5c takes it out.

Run top-15 makes the drivers of long nets strong again after the tree's setup
repair. That repair sizes cells down for area (14,736 on run top-12), and on
run top-13 it had turned four of the five BUFx6f repeaters of a line request
into group 2 into BUFx2 and BUFx3; 147 such ends then missed setup by up to
235 ps on the routed wires. From run top-13 the cap on hold buffers is 30% of
the cells instead of 20%, because on run top-12 it stopped the tree's hold
repair at 15,815 buffers, 83 ps short.

Tried and not kept:

- Run top-14 pulled the hold buffers into their loads' fences as well. None
  moved: the hold repair had already put all but 130 of 11,546 in a fence.
- Run top-16 repaired setup and hold after the tree on the global route's
  parasitics, since on placement estimates the request inputs' wires read
  65 ps where the route gave 165 ps (fast corner, run top-12). The hold repair
  reached its cap after 24,089 buffers and stopped the stage (RSZ-0060).
- Run top-17 aimed the routed-wire hold repair 40 ps clear instead of 10 ps,
  to cover the sign-off extraction's later clock on deep branches of the tree
  (below). 17,305 ends then asked for buffers, the router could not place
  them clean, and the rounds that were kept left hold at -46.3 ps.

The remaining setup misses on run top-15 (the flow's extraction) are the
request inputs (``u_req.s0_offset``, 136 ends, up to 120 ps), which the tree's
hold repair pads on placement estimates (six buffers on the worst end of run
top-12), the register block's metadata base (18 ends, 112 ps), where chains of
six to eight hold buffers sit on the functional path, and the line request
stages (30 ends, 156 ps).

The grid and the bumps
----------------------

The whole sign-off run on run top-12 and the ``--only`` run on run top-15
count each partition at the 32.24 mW of its own run. The ``--only`` runs on
run top-7 (read again) and run top-11 counted the partitions at 0 mW, so
their drops (3.21% and 3.50%, 2.41% and 3.00%) carried only the top's own
power (68 mW on run top-11) and are not comparable. With the partitions, run top-12 read 2.36% on VDD and 4.57% on
VSS, worst in a stack of bus repeaters at the top of the south strip under
partition 1 (x = 296 um), and VSS read 2 to 4 times VDD's drop over the
whole die. That last ratio was not explained: the two rails' straps and vias
were counted and agree within 12%.

The sign-off configuration fed each bump at one point on the middle of its
three M9 straps. The top's own shift analysis feeds each bump as a 16 um pad
over all three, and the workload analysis now does the same, at points 4 um
apart on the straps under the pad (``signoff/bumps.py``). On the layout of
run top-12, the analysis alone read VSS at 4.57% with one point and 3.01% with
the pad (the sign-off command's resistances and power, in a session of its
own). Run top-15 reads 1.90% on VDD and 2.59% on VSS against 1.6%, worst at
a cluster of clock buffers at the west end of column 1's fill fence
(273.6, 29.2 um).

Sign-off checks
---------------

A whole ``signoff run signoff/lsu_top.toml --record`` ran on run top-12 in
every mode (commit 7e25eba, 7 cores), with one feed point a bump. The
``--only`` checks power, ir, slack, electrical, lvs, routing and clocks then
ran on run top-15 with the pad feed points (4 cores), and after them a whole
``signoff run signoff/lsu_top.toml --record`` on the same layout rebuilt in
``build/lsu_top`` (sign-off configuration of commit 23b351b with the pending
rows of this record, 48 minutes at 14 cores), which wrote the top's rows of
``runs/signoff.csv``. It ends SIGNOFF OPEN: 24 checks pass, and slack,
electrical, clocks, ir and drc are open on their pending rows. Its figures
for the checks that the ``--only`` run made are the same.

==============  ========================================  ========================================
check           run top-12, whole run                     run top-15, whole run
==============  ========================================  ========================================
lvs             pass; the pending row is stale            pass
routing         pass; the pending row is stale            pass
slack           setup -381.0 ps (SS, 1,130 ends,          setup -170.3 ps (SS, 290 ends, 9.1 ns),
                53.9 ns), -226.2 ps (TT), -128.2 ps       hold -28.8 ps (FF, 862 ends, 11.6 ns),
                (FF), hold -0.5 ps (FF, 1 end)            -3.6 ps (TT, 6 ends)
electrical      1,216 slew pins over 0.32 ns, up to       998 slew pins, up to 0.92 ns
                1.91 ns
ir              2.36% VDD, 4.57% VSS                      1.90% VDD, 2.59% VSS
clocks          port skew 86.5 ps (6 of 1,998 port        port skew 67.7 ps (1,289 of 1,998 port
                registers over 45.5 ps); clock slew       registers over 45.5 ps, the request
                84.1 ps at TT (619 of 15,336 pins)        stage's registers early); clock slew
                                                          103.4 ps at TT (493 pins)
drc             585 M4.W.3 width markers in the 886       751 M4.W.3 width markers in the 886
                of 4,428 windows checked                  of 4,428 windows checked
others          22 checks pass, mutants (26 of 30,        24 checks pass, mutants, gatesim,
                19 of 20), gatesim, equiv and sdc         equiv, crossings and sdc among them
                among them
==============  ========================================  ========================================

The hold misses of run top-15 are the line-beats of partition 5 into their
merge registers at the fast corner. The flow's final report reads the worst
of them 5.1 ps clear; the sign-off command's extraction puts that register's
clock, at the end of a branch of 25 buffers, 34 ps later against the partition's
clock pin. The two extractions were not compared net by net.

The project's own checks
------------------------

The project's own checks ran on the final netlists and layouts of run top-15
in ``build/lsu_top`` and of run bank-4 (the steps of ``make own-checks``, each
called with the bank's outputs held as built):

========================================  ==========================================================
check                                     result
========================================  ==========================================================
floorplan, both levels                    pass; widest channel 9.94 um
scan path structure of the partition      8 chain inputs, 8 lockup latches, 15,362 scan flip-flops
scan shift, both levels (netlists)        pass, every chain flop by flop, top at SCANCFG 00, 20, ff
BIST through the TAP                      pass in 9,857 core cycles; a planted stuck bit is reported
reset, four states                        pass at both levels
planted faults of the netlist checks      each check fails as it must
static IR in scan shift                   top 0.44% VDD, 0.53% VSS; bank 0.198%, 0.144%
SLVT share                                9.3% of the top's cells, 6.0% of the bank's
flat timing over both levels              setup -155.8 ps (SS), hold -51.7 ps (FF), shift and
                                          capture hold -32.9 ps (SS)
clock arrivals (slow corner)              top's registers 744 to 1,054 ps, partitions' 730 to 802 ps
========================================  ==========================================================

Not done
--------

- DRC checks 886 of the die's 4,428 windows in each whole run; the others were
  not checked.
- The request inputs' hold padding, the metadata base's shared hold buffers
  and the flow's optimism on deep clock branches at the fast corner are open.
- The leaf clock buffers at the ends of the fill fences are open; run top-13
  moved them into the fences, and what that did to the drop was not read.
