top-1: first placement of the top
=================================

The top RTL of commit 849ab19 was synthesized with the bank as a black box
and placed with the flow of commit 475033d against the views of run bank-1.
Synthesis ran from a copy of the synthesis script that allowed the reset
synchronizer's asynchronous flip-flops, which the committed script barred
at the time (fixed in the next commit). The top's own logic was 25,998
cells, 9,776 of them registers.

Five placements were tried, each changing how the placement regions hold
the top's units:

====  ==============================================================  ========  ==========  =========
run   placement regions                                               WNS (ps)  TNS (ns)    overflow
====  ==============================================================  ========  ==========  =========
A     regions cover whole strips, other logic squeezed into channels  -1,273    -1,270      1,326,500
B     A, with the line-beat merges held in the north strip            -10,213   -4,232      1,778,589
C     regions hold each unit's logic and leave open bands             -726      -21.7       188,793
D     C with routability-driven placement                             -260      -21.6       202,677
E     D, with the line-beat merges held in regions                    -1,765    -1,088      not run
====  ==============================================================  ========  ==========  =========

Run D is the flow as committed. Its worst paths point at the RTL:

===================================================================  ========
path                                                                 slack
===================================================================  ========
``u_reset.unit_rst_q[0]`` to ``u_reset.all_done``                    -260 ps
``u_req.line_*`` to ``u_bank7/lreq_*`` (no wire stage, about 800 um)  -223 ps
``u_req.s1_lead_rel`` to ``u_req.s1_lead_bank``                       -110 ps
line-beat group register to ``u_xbar.ret_data``                      -99 ps
``u_arb.fill_data`` to ``u_bank4/fill_data``                          -93 ps
``u_arb`` queue count to ``u_arb.pick_addr``                          -90 ps
===================================================================  ========

Most of the overflow lies on the horizontal layers, where bank 1's
line-beats run east along the 8.1 um channel to merge logic that the
placer put in the notch border. In run A the top row of partitions carried
947 and 1,432 of about 2,780 usable M7 tracks, close to the plan's figure,
but in run D the router sent the north leg's line-beats up the channels
instead. The top's flip-flops were not yet swapped to scan flip-flops,
which the floorplan check reports. Hold with an ideal clock was -19.5 ps,
mostly at port registers. No clock tree, routing or IR analysis was run.
