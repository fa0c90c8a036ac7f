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
