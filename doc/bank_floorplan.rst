Floorplan of the bank partition
===============================

The bank partition ``lsu_bank`` is a rectangle of 190.08 by 143.10 um with
eight SRAM macros, placed R0 at every position in the top. Its scripts are
``flow/lsu_bank/floorplan.tcl``, ``pdn.tcl`` and ``place.tcl``, with the
settings of each stage in ``setup.tcl``. Macros are found by their master
and their place in the RTL hierarchy, never by a list of instance names
and coordinates.

Size
----

The core is sized from the first synthesis of the bank RTL at 52%
utilization, counting standard cells and macros over the core. The width
of 190 um from the early estimate is kept, because it sets the top's
columns and the M7 tracks over each partition, and the height follows from
the area.

====================================================  ==================
quantity                                              value
====================================================  ==================
standard cells of the first synthesis (47,720 cells)  8,031 um2
macros (3 x 1,556.1, 702.2 and 4 x 87.8 um2)          5,721.7 um2
cells and macros                                      13,753 um2
core at 52%                                           26,448 um2
core width (3,480 sites of 0.054 um)                  187.92 um
core height (522 rows of 0.27 um)                     140.94 um
core area                                             26,485 um2
margin between core and die, each side                1.08 um
die                                                   190.08 x 143.10 um
====================================================  ==================

An early estimate of 28,000 cells gave 190 by 110 um. The first synthesis
of the RTL gave about 48,000 cells and 14,600 flip-flops, because the
512-bit word select of the slot stage (about 14,000 cells) and the
line-beat queue (about 4,400 flip-flops) need more than the estimate
allowed. The partition is therefore 33 um taller, and three rows of
partitions with two channels of 8.10 um take 445.5 um at the top in place
of 350 um. The latest synthesis gives 50,797 cells and 15,362 registers,
within the limit of 56,000 cells. The 52% above counts the synthesized
cells and macros over the core, which the floorplan check holds. Scan
flip-flops, taps and port buffers raise the placed utilization to about
60%.

Macros
------

The line buffers are 33.25 by 46.8 um, the metadata data macro 16.72 by
42.0 um and each tag macro 14.63 by 6.0 um. Their pins are all on the left
edge, on M4, so the orientation decides which way they face.

============================  ===============  ========================  ======  =====================================
instance                      master           lower left (um)           orient  faces
============================  ===============  ========================  ======  =====================================
``u_out_buffer.u_low``        fakeram7_64x256  18.36, 95.184             MY      east, the slot stage
``u_out_buffer.u_high``       fakeram7_64x256  91.62, 95.184             R0      west, the slot stage
``u_in_buffer``               fakeram7_64x256  18.36, 1.104              MY      east, the fill and decompressor logic
``u_meta_cache.u_data``       fakeram_256x64   172.28, 99.984            R0      west, the lookup logic
``u_meta_cache.g_way[0..3]``  fakeram7_64x28   174.37, 91.824 to 67.344  R0      west, the lookup logic
============================  ===============  ========================  ======  =====================================

The out-buffers stand along the north edge with 40 um between them for
the slot stage, where the read data of both meet, and the line-beat pins
lie above it. The in-buffer stands on the south edge beside the fill pins.
The data macro takes the north-east corner under the line request pins,
and the four tag ways stand in a column below it, 2.16 um apart, so that
the tag read, the compare and the data address stay within one short
region. Macros stand flush with the core on the north, south and east
edges, so no short row remains there. On the west side they stand
17.28 um inside the core, which leaves row pieces of 15.1 um beside them,
above the 14 um below which a row gets no tap, and room for the west pins.

Keep-outs and taps
------------------

Rows stop 2.16 um (8 rows) short of every macro, so no cell is placed in
that halo. Tap cells (``TAPCELL_ASAP7_75t_R``) stand at both ends of every
row piece and every 25 um along it, which keeps each cell within the
30 um that sign-off allows.

Pins
----

=====  =========================================================  ==========  =====
edge   ports                                                      span (um)   count
=====  =========================================================  ==========  =====
north  ``lbeat_*``                                                20 to 126   548
north  ``lreq_*``                                                 126 to 188  237
south  ``fetch_*``, ``fill_*``                                    55 to 188   318
west   ``clk``, ``rst_n``, ``bist_*``, ``test_mode``, ``scan_*``  whole edge  41
=====  =========================================================  ==========  =====

North and south pins are on M5 and west pins on M4, at least two tracks
apart. The line-beat pins may lie over the out-buffers, because the
macros block only M1 to M4.

Power grid
----------

The grid uses M1 to M6. M1 and M2 carry the row rails (0.018 um). M5
straps (0.12 um, a VDD and VSS pair 0.072 um apart) and M6 straps
(0.288 um, 0.096 um apart) repeat every 5.4 um, which is 20 rows, over
the whole core and over the line buffers and the data macro. The M5
straps reach the SRAMs' M4 supply bars inside a 2.16 um halo. Every M6
strap is a supply pin of the partition, and the top joins them from M7.

Each tag macro has M5 straps of its own in place of the core straps. An
SRAM is taken at 3.09 mW in the workload, whatever its size, so a tag
macro draws as much as a line buffer from an eighteenth of its area. The
core straps would cross it with two M5 straps of each rail and leave a
drop of 1.3% there. The tag straps are 0.216 um wide, a VDD and VSS pair
0.096 um apart, and repeat every 1.35 um from 1.0 um inside the pin edge,
so the pins are still reached on M4 from the west. Each crosses all
eight M4 bars of its rail, and the M6 strap of its rail that passes over
the macro feeds it. They take up about half of the M5 tracks over the
tag column, where signal wires need about 8% of them. A strap lands on a
bar with a via of three cuts whose M4 is 24 nm tall: the bars are 96 nm
tall, an even multiple of M4's minimum width, and a via as tall as the bar
breaks rule M4.W.3 where the macro itself is an empty cell in the GDS.

The drop is analysed from the M6 supply pins, each held at the typical
corner's 0.7 V, to every cell and SRAM, against the partition's share.
The workload figures come from sign-off, and the scan-shift figures from
``make bank-ir-shift``. Both rest on the SRAMs' assumed power and are
estimates.

=========================  ==========  ==========  ==============================
case                       VDD         VSS         worst place
=========================  ==========  ==========  ==============================
workload, 1.1 GHz          0.46%       0.45%       the tag macros
scan shift, 100 MHz        0.20%       0.14%       the north-west corner's rows
=========================  ==========  ==========  ==============================

Routing
-------

Signals use M2 to M6 and the clock M4 to M6. Nothing of the partition is
routed above M6.

Placement
---------

Global placement aims at a density of 0.60 and is driven by timing. Ports
get buffers, and slew, load and fanout are repaired before detailed
placement. Setup is then repaired at the slow corner with the constraints'
5% derate (10% on the SRAMs) and 27 ps of uncertainty, on an ideal clock.

Clock tree
----------

The bank has one clock, ``clk``, which enters on the west edge. Its tree
is built after detailed placement from LVT buffers (``BUFx4``, ``BUFx8``
and ``BUFx12``, with a ``BUFx12`` at the root). A leaf drives at most 24
sinks within 40 um. Clock wires are estimated as M5 and M6 while the tree
is built, and are routed on M4 to M6. The 65 clock gates
(``ICGx1_ASAP7_75t_R``) stand in the tree, and the branches behind them
are balanced against the free-running ones.

The SRAM clock pins are disconnected before the tree is built. Each SRAM
then gets a buffer of its own beside its clock pin, of the same size as
the leaf buffer that stands nearest and fed from the same net. The SRAMs
are therefore clocked at the level of the leaves, and no branch of their
own runs ahead of the flip-flops. An SRAM clock pin takes 25 fF, as much
as 50 flip-flops, so a leaf that also drove SRAMs would pass the clock
slew limit of 60 ps.

============================================  =================
figure, slow corner, estimated wires          value
============================================  =================
sinks (15,362 flip-flops, 8 lockup latches)   15,370
clock buffers                                 1,071
levels                                        7 to 8
latency at the registers                      284.6 to 301.3 ps
skew                                          16.7 ps
largest slew at a register                    37.9 ps
============================================  =================

After the tree the constraints are read again with ``clock_tree_built``
set, so the port delays count from the mean clock arrival at the
registers. Setup is then repaired at the slow corner, and hold at the
slow and fast corners with 5 ps in hand. The SRAM inputs need most of the
hold buffers per pin, because their Liberty asks for 50 ps of hold time.
Hold is checked once more under the shift constraints, where
``test_mode`` opens the clock gates.

=============================  ==============  ==============  ===========
stage                          setup WNS       hold WNS        TNS
=============================  ==============  ==============  ===========
placement, ideal clock         +53.2 ps        not timed       0
clock tree, estimated wires    +12.9 ps        +5.9 ps         0
global route, before repair    -9.6 ps         -0.3 ps
routed, extracted              +27.8 ps        +3.8 ps         0
=============================  ==============  ==============  ===========

The setup figures leave out the lockup latches, which borrow time while
they are open and report a slack of 0. The routed figures come from one
extraction read into both corners. Hold repair added 7,458 buffers, most
of them on the scan paths from one flip-flop's ``QN`` to the next one's
``SI``.

Scan chains
-----------

Every flip-flop of the bank is an ``SDFH`` scan flip-flop after the
floorplan, with ``scan_en`` on its ``SE`` pin. The enable reaches the
15,362 pins through the buffer tree that design repair builds in global
placement. The chains are stitched after global placement, in the
``scan`` stage, by ``flow/lib/scan_stitch.tcl``.

The flip-flops are sorted by height into eight stripes of equal count,
and chain ``k`` takes the stripe whose rank matches that of the
``scan_in[k]`` pin on the west edge. A chain runs east through the upper
half of its stripe and back west through the lower half, in columns of
5.4 um that alternate up and down, so that it starts and ends near the
west edge. Each chain holds 1,920 or 1,921 flip-flops, against the 5%
that the chains may differ.

A lockup latch (``scan_lockup_k``, ``DHLx1_ASAP7_75t_R``, clocked by the
bank's ``clk`` and transparent while it is high) stands between the port
buffer of ``scan_in[k]`` (``scan_in_buffer_k``, kept out of later
repairs) and the first flip-flop, beside the pin. A bit that the top
launches ahead of the bank's rising edge waits at the latch until that
edge has clocked the first flip-flop, and the latch closes at the
falling edge. Hold at the chain input therefore has half a shift cycle
of margin against the skew between the top's tree and the bank's own,
and the bit must arrive before the falling edge, so the constraints
leave the top 35% of the period on ``scan_in``, where the other inputs
leave it 60%. ``scan_out[k]`` is driven by the ``QN`` output of the last
flip-flop through the port buffer that held the output low before
stitching, so the output stays registered. The bank has no synchronizer,
but the stitch never ends a chain on a flip-flop named as a
synchronizer's first stage (``*stage1*``) or on the reset's port
register (``rst_n_q``).

``SDFH`` has only a ``QN`` output, so every flip-flop inverts and a chain
of odd length inverts as a whole.

=====  ========  ==============
chain  flops     ``scan_out``
=====  ========  ==============
0      1,921     inverted
1      1,920     true
2      1,920     true
3      1,920     true
4      1,921     inverted
5      1,920     true
6      1,920     true
7      1,920     true
=====  ========  ==============

The chain definition for test is traced in the final netlist, through
buffers and inverters, by ``flow/lib/scan_chains.py`` and written to
``scan_chains.tsv`` in the build folder (``make bank-chains``). Its
header lines give each chain's ports, length, lockup latch and polarity,
and a row for each flip-flop gives:

================  ====================================================
column            content
================  ====================================================
``chain``         chain number
``position``      place in the chain, 1 next to ``scan_in``
``instance``      flip-flop instance
``cell``          its library cell
``in_inverted``   1 where the flip-flop holds the complement of the bit
                  shifted in at ``scan_in``
``out_inverted``  1 where that bit leaves ``scan_out`` complemented
================  ====================================================

The script fails when a chain breaks, forks or differs from the longest
by more than 5%.
