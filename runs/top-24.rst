top-24: port buffers in the scan stage, partitions' clocks aligned, a bounded port balance
==========================================================================================

Run top-24 is the flow of commit 3021625 in ``build/lsu_top``, on the bank of
run bank-6 (unchanged). It was run to its final report and not signed off:
its layout missed setup by far more than run top-23's, and the flow of run
top-25 replaces it. Its logs were read; no netlist, database or report of it
is kept.

What changed from run top-23
----------------------------

- Scan stage: a buffer at every port but the clock ports (``buffer_ports``,
  and ``insert_buffer`` for ``scan_en`` and ``test_mode``, which the command
  passes over), each kept out of later repairs. 2,115 ports got one, and no
  port was left bare.
- Clock stage and repair rounds 1 to 3: a partition whose registers (its
  clock pin's arrival and its view's insertion delay, midway between the
  shortest and the longest clock path) stand more than 10 ps before the mean
  of the top's registers at the slow corner gets a chain of BUFx8 ahead of
  its clock pin.
- Port balance (rounds 1 to 3): a leaf takes at most four late port
  registers a round and 24 clock pins in all; a late register with no leaf in
  reach takes a buffer of its own from the first net up its branch that is
  early enough, shared by the registers of its leaf, at most two such buffers
  a net.

What the logs show
------------------

The tree builder clustered a placement that the 2,115 port buffers had moved,
and its tree differs from run top-23's. The port registers of ``clk`` lay
-40.4 to +190.1 ps from the mean of the top's 15,091 registers (752.8 ps) on
the routed wires before round 1 (run top-23's tree: -68.4 to +87.8 ps, 65
late), and some fill registers of the south strip were clocked 260 ps after
the mean, behind two leaf buffers in series and four more levels.

A first form of the balance connected the late registers straight to the net
up their branch: on the eco layout 160 registers climbed, trunk nets took up
to 24 clock pins, every register under them came 300 ps later, and round 1
stopped at the hold repair's buffer limit (29,103 buffers). The form of
commit 3021625 gives them buffers of their own instead.

==============================  ==========================================================
stage                           result (sign-off's extraction)
==============================  ==========================================================
clock stage, alignment          partitions 0, 2, 3, 4, 5 got 1 or 2 buffers, again 1 each
                                in the second pass
round 1, before                 port registers -40.4 to +190.1 ps; 85 raised behind 9
                                buffers, 138 left late
round 1                         setup -151.9 ps (TNS -8,835.9 ps), hold +9.3 ps
rounds 2 and 3                  port registers up to +67.8 and +69.6 ps late; 71 and 75
                                raised, 121 and 106 left; partitions 1, 3, 5, 7 one buffer
                                more in round 1, none after
rounds 4 and 5                  setup -144.8 ps
tune, rounds 6 and 7            setup -109.3 ps
skew, slew                      setup -109.1 ps; the slew stage's route overflowed on 756
                                edges and ended with no router marker
final report                    setup -191.2 ps (TNS -5,720.3 ps), hold -30.5 ps
==============================  ==========================================================

The worst ends of the final report: fill data into partition 5 from the fill
registers clocked 260 ps late (-191.2 ps), and the request stage's
``s1_lead_rel`` registers (-101.1 ps), captured 100 ps before their launch
registers behind the stage's clock gate. Hold missed at four entries of the
arbiter's queue 0 (-30.5 ps), present from round 1 on.

What follows
------------

Run top-25 puts the port buffers in after the tree, at the clock stage, so
that the tree builder sees run top-23's placement.
