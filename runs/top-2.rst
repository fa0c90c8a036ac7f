top-2: reset tree, wire stages and placement regions
====================================================

Run top-1D left the top at -260 ps, and the revised bank views of run
bank-2 moved it to -1,036 ps (TNS -21.1 ns) with the committed flow. The
failing paths were structural, so the fixes went into the RTL and the
placement regions of commit d0609f4, and each placement was read before
the next (``make top-place``).

Causes and fixes
----------------

The request stage's reset and the reset-done logic hung on one register.
The reset now fans out through a register per unit and per bank group,
and the test-mode bypass is folded into a register, so no bank sees
``rst_n`` through logic. The line-request broadcast to the south-east
banks crossed about 800 um in one cycle, the line-beat group registers fed
the crossbar from the columns, and one fill register fed all eight banks.
These paths got wire stages, the same count for every bank: one on the
broadcast, two on the line-beat path and two on the fill path. The hit
latency rose from 11 to 13 cycles, within the limit of 14. The coalescer
now computes each lane's bank in the lane stage from the field sums and
their carries, and the arbiter picks one-hot.

Repair buffers were put into their driver's placement region and then
legalized up to 400 um away. They now join the region they stand in, or
none, which was the largest single gain (run 3).

=====  ===============================================================  ========  ==========  =========
run    change                                                           WNS (ps)  TNS (ns)    overflow
=====  ===============================================================  ========  ==========  =========
0      committed flow on the bank-2 views                               -1,036    -21.1       201,260
1      reset tree, scan swap, layer settings, column regions            -1,268    -5.1        181,366
2      test-mode bypass in a register, repair buffers out of regions    -1,552    -1,396      578,222
3      repair buffers join the region they stand in                     -31.8     -0.23       191,040
4      bank from carries, line-beat and line-request regions split      -524      -3.2        79,330
5      reset synchronizer in the west strip, counters by enable         -102      -10.1       84,617
6      one adder per lane, arbiter in the middle of the south strip     -68.4     -0.07       84,382
7      second repair round after legalization                           -59.1     -0.25       not read
8      BIST fail bits staged, second round dropped                      -110      -0.22       not read
9      fill region in the row channel                                   stopped   \-          \-
10     second fill register per bank                                    -105      -6.7        101,652
11     first lead line selected before one increment (committed)        -69.2     -4.2        103,215
=====  ===============================================================  ========  ==========  =========

Run 9 stopped in global placement because the region had no free rows
(GPL-0303). Runs 6 and 7 had the same netlist and scripts up to the first
legalization and still differed by about 50 ps, so the placement did not
repeat exactly at four threads. That is not explained yet.

Where it stands
---------------

The worst paths of run 11 are the coalescer's lead bank from the base
register (-69 ps), the arbiter's queue counts into its pick (-50 to
-59 ps), the crossbar's need flags (-54 ps) and the coalescer's relative
line (-42 ps). Overflow now lies in the channel between columns 0 and 1
and in the west strip, where the bottom-row banks' line-beat repeaters are
legalized, because no rows run over the partitions. Steering those buses
onto M7 over the partitions is not done yet. The top holds 15,198 scan
flip-flops and passes the floorplan check. Hold was not repaired at this
stage (worst -10 ps with an ideal clock, at the ``req_offset`` inputs).
Equivalence, clock tree and routing were not run at the top.
