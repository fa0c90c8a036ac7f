top-3: setup met at placement, line-beat repeaters on their tracks
==================================================================

Run top-2 left four groups of paths between -42 and -69 ps, and 103,215
tracks of overflow. Commit 306c132 fixes the paths at their cause and
moves the line-beat repeaters out of the channels where they crowded
(``make top-place`` on the views of the bank's placement).

Paths
-----

The coalescer's lead bank ran from the base register through a 14-bit
ripple add and a 32-way select. The carries into bits 7, 11 and 14 are now
formed by blocks, and the bank's field sums are formed while they settle.
The lowest-lane search and the select of the first lane are one tree of
two-way selects. The arbiter's pick waited for the quick reset, which came
about 450 um from the west strip; the reset now only clears
``l1_req_valid``, and the credit test is registered. The crossbar's two
64-entry queues read their head from a register, which takes the 64-to-1
read select off the pull path, and the beat count is registered once
before the status logic.

Overflow
--------

The line-beat buses of banks 0 to 3 had 2,800 repeaters in the channel
between columns 0 and 1 and about 2,000 in the west strip, from where the
buses jogged back over partitions that have no horizontal tracks for the
top. After repair, each repeater of a line-beat chain is moved onto its
pin's track, in the channel above it, the next channel up or the north
strip.

=====  ==============================================================  ========  ========  =========
run    change                                                          WNS (ps)  TNS (ns)  overflow
=====  ==============================================================  ========  ========  =========
top-2  commit d0609f4, placed twice: identical DEFs                    -69.2     -4.23     103,215
A      the path fixes above                                            +20.9     0         100,180
B      A, one shared second fill register per column                   -9.2      -0.009    138,998
C      A, buffers over partitions moved to the partition edge          -81.2     -0.11     100,892
D      A, soft blockages in the row channels removed                   met       0         123,322
E      A, line-beat repeaters of banks 0 to 3 moved onto their tracks  +20.9     0         9,715
F      E, line-request and fill chains moved as well                   -649      -43.2     49,077
G      E with the final RTL, chains stopped at their length limit      -63.7     -0.064    not read
H      G, with the chains taking their length limit's buffers          +13.3     0         8,006
I      H, then design repair after the move                            -221      -6.38     99,762
J      H, moved repeaters upsized                                      +13.3     0         31,660
=====  ==============================================================  ========  ========  =========

Run H is the committed flow. Two placements of the same inputs gave
byte-identical DEFs, so placement repeats at four threads; the difference
seen in run top-2 came from a bank view rebuilt between two runs.

Left open
---------

Run H leaves 484 pins above the slew limit (up to 468 ps against 320 ps)
where the legalizer pushed moved repeaters sideways in the crowded channel
above the middle row, and a plain design repair undoes the move (run I).
The line-request and fill buses and the line-beats of banks 4 and 5 were
not moved. The top has 38,121 cells after synthesis and 15,328 registers.
Hold with an ideal clock is -9.7 ps at input port registers. Clock tree,
routing and sign-off were not run at the top, and the bank's views are
still those of its placement.
