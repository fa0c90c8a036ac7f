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

============================  ===============  ======================  ======  =====================================
instance                      master           lower left (um)         orient  faces
============================  ===============  ======================  ======  =====================================
``u_out_buffer.u_low``        fakeram7_64x256  18.36, 95.22            MY      east, the slot stage
``u_out_buffer.u_high``       fakeram7_64x256  91.62, 95.22            R0      west, the slot stage
``u_in_buffer``               fakeram7_64x256  18.36, 1.08             MY      east, the fill and decompressor logic
``u_meta_cache.u_data``       fakeram_256x64   172.28, 100.02          R0      west, the lookup logic
``u_meta_cache.g_way[0..3]``  fakeram7_64x28   174.37, 91.86 to 67.38  R0      west, the lookup logic
============================  ===============  ======================  ======  =====================================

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
the whole core and over the macros. The M5 straps reach the SRAMs' M4
supply bars inside a 2.16 um halo. Every M6 strap is a supply pin of the
partition, and the top joins them from M7. The static drop has not been
analysed yet.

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
