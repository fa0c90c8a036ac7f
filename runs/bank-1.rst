bank-1: first synthesis and placement of the bank
=================================================

The bank RTL of commit 346d9b6 was synthesized at full size and taken
through the floorplan, the scan-flop swap, global and detailed placement
with the flow of commit fc4e4c6 (``make bank-place``).

Sizing
------

The partition's function needs about twice the plan's estimate of 28,000
cells. Synthesis with the hierarchy kept gave these counts for the three
legal corners of ``PENDING``:

==========  ======  =========  ================================  ==========================
PENDING     cells   registers  timing by synthesis's estimate    workload (half-lines/kcycle)
==========  ======  =========  ================================  ==========================
8           49,396  13,944     missed by 98 ps                   507
16          53,160  14,651     met, 3 ps to spare                1,000
32          66,348  18,875     met, 3 ps to spare                not run
==========  ======  =========  ================================  ==========================

The 512-bit 32-to-1 word select of the slot stage (about 14,000 cells)
and the eight-entry line-beat queue (about 4,900 registers) dominate.
``PENDING`` 8 comes nearest the estimate but streams at half the required
rate, because 8 entries cannot cover the L1 latency of a region's lines
(``make bench-pending8``). ``PENDING`` is therefore 16, and the locked
limit of 56,000 cells still holds.

The flow's synthesis gave 49,126 cells and 14,658 flip-flops. At 52%
counting cells and macros over the core the partition is 190.08 by
143.10 um, 33 um taller than the plan's estimate.

Placement
---------

=====================================  ==========================
figure                                 value
=====================================  ==========================
utilization, synthesized cells         52.4%
utilization, placed                    58.9%
SLVT share of placed logic cells       10.5%
setup WNS / TNS                        +6.6 ps / 0
hold, ideal clock                      +19 ps
setup WNS after a trial global route   -16.6 ps (TNS -34.5 ps)
=====================================  ==========================

The five worst paths all started at the ``rst_n`` port, which reached
about 14,600 flip-flops within 40% of the period, followed by the
decompressor's output into the out-buffer's write data (-119 to -194 ps in
synthesis's estimate, +14 ps after repair). Both went back to the RTL
(run bank-2). The trial global route was run outside the flow and is not
reproducible from the committed scripts. Clock tree, routing, hold at the
fast corner and IR drop were not run.
