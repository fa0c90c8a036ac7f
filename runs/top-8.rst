top-8 to top-11: the channels' repeaters, the fill registers and the grid
=========================================================================

The build folder was lost with its machine, and ``make handoff`` on a clean
checkout of commit b6e70e5 built both levels again. The top came out with
run top-7's figures to the picosecond (setup -265.0 ps and hold -20.7 ps in
the final stage, 110 route violations and 70 after the routed-wire repair),
so the flow repeats at its pinned thread counts. Runs top-8 to top-11 then
take up what run top-7 left, each on the bank of run bank-4, in build folders
``build/top_8`` to ``build/top_11``.

What crowded the row channel
----------------------------

Run top-7's route markers lay in the row channel above partition 2, at
x = 40 to 60 um. The nets at the markers were of two kinds: short nets
between two repeaters that stood side by side in the channel, and the 264
wires from partition 4's second fill register, which the placer had left in
the west strip, running sideways through the channel to the partition's fill
pins. Three causes were found and fixed in turn.

- Moved onto its pin's track, a repeater of a partition's bus drives a
  partition's height of wire, and the scan stage's design repair found 5,763
  such nets too close to their slew limit and buffered them again, into the
  channels. Run top-8 makes every buffer that drives a net over 80 um of half
  perimeter at least a BUFx6f of its flavour after the moves (16,230 cells);
  the scan stage then buffers 1,258 nets, and the channel above partition 2
  holds 4,293 cells after the tree instead of 6,569. The line requests into
  partition 1, which missed setup by 265 ps on run top-7 through BUFx2
  repeaters that drove up to 64 fF, are no longer among the 40 worst ends.
- Moved straight off a partition, a repeater often lands beside the next one
  of its chain: 3,250 pairs stood within 10 um of each other after the tree
  on run top-8. Run top-9 takes out the first buffer of each pair in the
  placement and scan stages (2,273 and 791).
- The second fill register of each bank had no fence. On run top-10 the
  placer spread those of partition 4 over the west strip and the north leg,
  and global routing overflowed by 13 edges, all in the row channel above
  partition 2. Fenced in the top rows of the channel under each bank (run
  top-11A with twelve rows, commit 8feede8, and run top-11B with six, a
  variant that was not committed), the registers pushed the channel's repeaters out to
  the crossings with the column channels, and the estimate at placement
  overflowed by 524 and 703 edges. Run top-11 keeps both fill registers of
  every bank in its column's fill band in the south strip, as the floorplan
  describes, so the fills of the upper banks run up the column on M7.

The grid
--------

On run top-7 the workload's static drop peaked at 22.5 mV on VDD (3.2%,
limit 1.6%) in the top row of the south strip at x = 419 um, and the upper
rows of the strip, which hold the fill bands and their repeaters, read 8 to
15 mV where its lower rows read 2 to 4 mV. The drop was read again with the
sign-off command's sheet resistances, power per instance and feed points on
a copy of that layout whose grid was built anew for each trial (the analysis
alone; signal wires were left as they were):

========================================================  ===========
grid on the layout of run top-7 (VDD)                      worst drop
========================================================  ===========
as built (the sign-off command read 22.5 mV)               22.5 mV
each bump fed over a 16 um pad instead of a point          21.9 mV
partitions' halo 0.3 um instead of 1 um                    22.5 mV
M7 straps every 10 um instead of 20 um                     20.7 mV
M6 straps every 5.4 um instead of 10.8 um                  20.8 mV
M5 straps every 5.4 um                                     12.0 mV
M5 straps every 3.6 um                                      9.4 mV
M5 and M6 straps every 5.4 um                              10.2 mV
M5 straps every 5.4 um and M6 straps 0.576 um wide         10.1 mV
========================================================  ===========

The drop is in the rails between the M5 straps, so the bumps' model and the
upper layers change little. Runs top-10 and top-11 take M5 straps every
5.4 um and M6 straps twice as wide. The VSS net was not read in these
trials: the grid built anew on the routed copy left some VSS vias out, and
the analysis refused the net.

Results
-------

================================================  ===========  ===========  ===========  ===========
figure (slow corner unless named)                 top-7        top-8        top-10       top-11
================================================  ===========  ===========  ===========  ===========
setup WNS at placement (estimated wires)          -128 ps      -109 ps      -282 ps      met
setup TNS at placement                            -0.47 ns     -0.24 ns     -1.00 ns     0
buffers added by the scan stage's design repair   7,248        1,590        1,439        1,440
setup after the tree and its repair               -44.3 ps     -59.7 ps     -92.0 ps     +6.4 ps
clock latency at the registers (estimated)        553-972 ps   570-994 ps   456-864 ps   486-929 ps
hold buffers, functional and scan modes           11,235, 710  \-           \-           12,631, 4,676
global route overflow                             2            0            13 (stop)    11
detailed-route violations at the end              110          112          \-           260
after the routed-wire repair                      70           \-           \-           59 (36 shorts)
final setup WNS, TNS                              -265 ps,     \-           \-           -766.6 ps,
                                                  -19.9 ns                               -133 ns
final hold WNS, fast corner                       -20.7 ps     \-           \-           +4.6 ps
================================================  ===========  ===========  ===========  ===========

Run top-9 reached the tree (setup -78.5 ps, TNS -1.0 ns) and its route was
stopped to free the cores for run top-10; run top-8's routed-wire repair was
stopped after its hold rounds, which took hold from -47.3 to -2.8 ps.

On run top-11 the route's markers moved from the row channel above partition 2
to the east end of the row channel above partition 3 (42 of 59 at x = 380 to
400 um, 8 more at x = 400 um above partition 1). That is where the line
request broadcast to partitions 1, 3 and 5 and the fills of partitions 3 and
5 come down and up column 1: the repairs leave many of their repeaters in the
open rows of the notch border east of the column, 10 to 45 um off the pins'
tracks, and the wires then turn sideways through the channel. The move onto a
pin's track follows only chains of single loads, and the broadcast has three
partitions on each bit. The repair of the mended route found the fills into
partition 5, which pass that spot, 766.6 ps late; the same nets were within
200 ps before the router mended its markers around them.

The hold-first rounds of the routed-wire repair were kept on runs top-8 and
top-11 (top-11: -67.4 ps to -16.5 ps, and +4.6 ps at the end), and each
setup round was undone, as on run top-7. Its setup readings used both corners
in one session; for top-11 a session with the slow corner alone read the same
-766.6 ps.

Not done
--------

- Routes of runs top-9 and top-10 and the routed-wire repair of run top-8
  were stopped, and their results were not read.
- The second fill registers fenced in the channels (runs top-11A and
  top-11B) were judged at placement alone.
- Sign-off checks on run top-11: see below. DRC, the timing audits (clocks,
  sdc, constrained, exceptions) and the RTL checks were not run on it.
- The next steps are to keep the column's repeaters out of the notch border
  (extend the move onto a pin's track to the broadcast's three loads), and to
  balance the registers at the unit's ports to the tree's mean, which the
  hold repair now pads by up to 440 ps on the ``ret_data`` outputs.

Sign-off checks on run top-11
-----------------------------

The sign-off command ran ir, slack, electrical, routing and lvs on this
layout (``--only``, commit 499c9c5, 6 cores). DRC, the timing audits and the
RTL checks were not run on it.

==============  =======================================================================
check           result on run top-11
==============  =======================================================================
slack           setup -772.5 ps at the slow corner (225 ends, the fills into
                partition 5), output setup -151.6 ps (556 of 661 output ends,
                ``ret_data``), hold -11.9 ps at the fast corner (33 ends), shift hold
                -22.0 ps (5 ends), removal in shift -1.0 ps (``rst_n``)
electrical      811 pins over 0.32 ns of slew at the slow corner, up to 2.29 ns, and
                6 pins over their capacitance limit
lvs             33 shorts between signal nets, none to a supply (run top-7: 37)
ir              2.41% on VDD and 3.00% on VSS against 1.6% (run top-7 read again:
                3.21% and 3.50%), worst at a cluster of clock buffers at the east end
                of the fill band under partition 1
routing         not finished when this was written
==============  =======================================================================

The grid change took the workload's drop from 3.2% to 2.4% on VDD, not to the
trial's 1.44%: the trials regridded run top-7's placement, and on run top-11
the worst 504 cells lie in one 20 um square at x = 400 to 420 um in the fill
band, where the tree builder set its leaf buffers of the south strip side by
side. The output misses come from the tree clocking the ``ret_data``
registers about 300 ps before the port budgets' mean, so that the hold repair
pads those outputs with up to eleven buffers, which is the clock check's open
item on port registers.
