top-6: a taller south strip
===========================

Run top-5 left 2,128 of its 3,079 detailed-route violations in the south
strip, which holds the fill stages of all eight partitions, the memory
arbiter and about 7,600 hold buffers in 25.92 um, and where the router
marked its worst spot "more nets than tracks". Run top-6 raises the south
strip to 36.72 um (35 um rounded up to the row grid) and changes nothing
else; the outline grows from 526.50 to 537.30 um in height, and the
partitions move up with it. It was built with the flow of commit ce50fae and
this one floorplan setting, which commit 295925e takes into the flow (build
folder ``build/top_z``).

==========================================  ==============  ==============
figure                                      top-5           top-6
==========================================  ==============  ==============
south strip                                 25.92 um        36.72 um
overflow at placement (3 rounds)            0               0
setup WNS at placement, slow corner         -165 ps         -160 ps
clock tree levels, latency                  23, 613 to      32, 775 to
                                            1,030 ps        1,323 ps
hold buffers, functional mode               12,311          18,602
hold buffers, shift mode                    318             7,927
global route overflow after the tree        4               5
detailed-route violations at the end        3,079           108
shorts among them                           783             35
faults that stop the flow's extraction      1,063           42
==========================================  ==============  ==============

The detailed route ended after 11 rounds, when the count no longer fell.
The violations left lie at the unit's pins: on M5 at the north edge among
the ``req_*`` pins (x 200 to 400 um), at the ``l1_*`` pins on the south edge
and at the west edge near y = 300 um. The router asks for more room at those
pins.

The tree builder did worse on this placement: 32 levels instead of 23, and
half again as many hold buffers, so the taller strip settles the route but
not the clock. No sign-off check was run on this layout, and its timing was
not read.

Whole sign-off run
------------------

A whole ``signoff run signoff/lsu_top.toml --record`` was later made on this
layout in every mode (commit ea93c8d, 201 minutes at 8 cores). It wrote the
top's row of ``runs/signoff.csv``.

==============  =======================================================================
result          checks
==============  =======================================================================
pass            lock, size, design, structure, placement, bench, coverage, crossings,
                equiv, grid, rtl, macros, gatesim, power, parasitics, corners, goals
stale rows      sdc, constrained, exceptions and record passed every item but their
                pending row, and those rows are removed
open            mutants, electrical, slack, lvs, ir, routing, clocks, drc, levels
==============  =======================================================================

The open checks read:

- slack: setup -530.7 ps at the slow corner in func and bist (1,408
  endpoints, line-beats of partition 1 into their merge register), output
  setup -172.3 ps at ``ret_data``, hold -146.7 ps in func and -933.9 ps in
  shift, where the ring's tree reached its registers some 850 ps before the
  core's.
- electrical: up to 3.29 ns of slew (6,506 pins over at the slow corner),
  most at the scan enables.
- clocks: registers on port paths up to 300.6 ps from the clock's mean at the
  slow corner (398 of 1,998 over 45.5 ps), and clock pins up to 69.6 ps of
  slew at the typical corner (96 over 60 ps).
- lvs: 8 shorts, routing: the 108 markers, drc: 10 M4 and 2 M6 spacing
  markers at the same places, 718 M4 width markers (M4.W.3) and 2 V0.M1.AUX.3
  markers, in 886 of the 4,428 windows.
- ir: 7.38% on VDD and 6.34% on VSS, in the south strip.
- mutants: 24 of 30, the same six survivors.
- levels: the partition's last whole sign-off report says FAIL (the two
  stale rows of run bank-4) and predates the RTL change of commit 0415829.
