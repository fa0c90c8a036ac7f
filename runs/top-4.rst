top-4: the top on the routed bank, through scan, clock tree and a first route
=============================================================================

The top was taken past placement for the first time, on the routed bank's
timing views (one corner a session, from the constraints without driving
cells). The RTL now passes the top-level chains through the partitions with
the SCANCFG bypass multiplexers, and the top's own segment of each chain is
stitched after placement. Two layouts were made from one netlist (38,316
cells after synthesis, 15,328 registers).

- Run top-4A (commit e73dd2f) places the top as in run top-3, stitches the
  chains, builds the clock trees and routes globally.
- Run top-4B (the committed flow) closes the column channels between the
  partitions to every cell, and routes to the end with the overflow left in.

Scan
----

Each top segment holds 18 ring flip-flops, a lockup latch on ``ring_clk``
and 1,885 or 1,886 core flip-flops, so the segments are 1,903 or 1,904 long.
The chain definitions (``make top-chains``) trace every chain through the
partitions and the bypass logic: 17,263 to 17,272 flip-flops with SCANCFG
00, each partition's 1,920 or 1,921 fewer when it is left out, and the top
segment alone with SCANCFG ff. The shift simulation on the stitched netlist
before routing matched the definitions flop by flop in all three settings.

Clock tree
----------

The tree builder reads the partitions' insertion delay from their views and
reaches their clock pins about 300 ps ahead of the top's registers, so the
partitions' registers arrive with the top's (their means are 4 to 32 ps
earlier than the top's 918 ps). The top's own registers spread from 861 to
1,099 ps: most lie within 40 ps of the mean, but the arbiter and the fill
registers in the middle of the south strip come up to 190 ps late. With 5%
derates on a 900 ps tree, registers on different branches also lose about
90 ps of setup to each other.

=====================================  ===============  ===============
figure (slow corner, estimated wires)  top-4A           top-4B
=====================================  ===============  ===============
setup WNS at placement                 -35 ps           -103 ps
overflow at placement (3 rounds)       8,849            11,192
clock latency, top registers           861 to 1,099 ps  similar
hold buffers, functional mode          12,251           14,982
hold buffers, shift mode               1,663            1,757
setup WNS after the tree               -94 ps           not read
global route overflow                  55,359           32,008
setup WNS on the global route          -2,302 ps        -1,164 ps
=====================================  ===============  ===============

Overflow
--------

In run top-4A the worst gcells were the column channel between columns 0
and 1 beside banks 4 and 5, and the west edges of the partitions in column
0. The channel held repeaters that repair had added to the line-beats of
bank 3 after placement. Legalized into the nearest free rows, they pulled
the bus off bank 5's column and across partitions that have no horizontal
tracks. Run top-4B puts hard blockages on the column channels, which
removed that hot spot and cut the overflow by 42%. What is left lies at the
partitions' edges, where the last gcell row is mostly inside the partition
and the pins still draw wires into it, and in the south strip around the
arbiter, where the hold buffers gather.

Left open
---------

The route of run top-4B is accepted with its overflow and the detailed
route is bounded to 12 rounds, so that a first layout and its sign-off run
exist. Repair on the global route was left out: in run top-4A it had not
ended after 50 minutes on wires that the overflow had lengthened. The
clock tree is the tree builder's, not the planned trunk in the channels,
and its late south strip is the main cause of the hold buffers.

Sign-off run
------------

One whole ``signoff run signoff/lsu_top.toml`` was made on the layout of
run top-4B, from a clean worktree of commit 3b3d8b2 (output in
``build/signoff/lsu_top``). The bank inside is that of run bank-3.

=============  =======  ===================================================================
check          verdict  note
=============  =======  ===================================================================
lock           PASS
size           PASS     cells inside the partitions not counted
design         PASS
structure      PASS     eight ring lockup latches listed
placement      PASS
bench          PASS
coverage       PASS
grid           PASS
macros         PASS
crossings      FAIL     scan_out against the tester clock, SCANCFG into the chains, the
                        TAP's own reset and the gated synchronizers have no entries
gatesim        FAIL     bank assertions fire from random start states (miss queue,
                        line-beat queue)
equiv, rtl     FAIL     the partitions' chain inputs now come from the top's segments; 16
                        fill-valid registers were not matched to the RTL and not analyzed
lvs            FAIL     721 shorts, VDD to VSS among them, and 1,287 open nets
routing        FAIL     1,302 open signal nets and spacing and cut violations on every
                        layer (3 of 53 items pass)
power, ir      ERROR    the extracted SPEF of the shorted layout did not parse
timing checks  ERROR    parasitics, slack, clocks, electrical, sdc, constrained, corners
                        and exceptions stop on the same SPEF
mutants        OPEN     23 of 30; the new survivor is a bypass select of the chains
drc and later  \-       drc, levels, goals, faults and record had not ended when this
                        record was written
=============  =======  ===================================================================

Own checks on the routed netlists
---------------------------------

The routed top's netlist is logically whole, although its wiring is not, so
the netlist simulations were run on it with the routed bank in every
partition (``make scan-sim-top bist-sim reset-sim-top`` with
``NETSIM_TOP=build/lsu_top/final.v``, 3 min 41 s on two threads):

=====================================  ===============================================
check                                  result
=====================================  ===============================================
scan shift, SCANCFG 00                 8 chains of 17,263 to 17,272 flops, every bit
                                       as the definitions give, 18,296 shift cycles
scan shift, SCANCFG 20 and ff          shorter by bank 5's chain, and by all eight
BIST through the TAP                   pass, 9,857 core cycles (224 tck cycles)
four-state reset                       every control output known; req_ready rises
                                       41 cycles after rst_n is released
SLVT share (``checks/cells.py``)       13.6% of all cells, 17.0% of logic cells
floorplan and scan structure           pass on the final DEF
flat timing                            not run: the routed top has no SPEF
=====================================  ===============================================
