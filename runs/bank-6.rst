bank-6: lockup latches at the chain inputs open while clk is high
=================================================================

The lockup latch at each chain input of the partition was a
``DLLx1_ASAP7_75t_R`` on the partition's ``clk``, the clock of the flip-flop
that it feeds. Such a latch is open while ``clk`` is low and closes at the
rising edge at which the first flip-flop samples, so a bit that the top
launches ahead of that edge passes straight through it. Hold at the chain
input rested on the wire and on two to four hold buffers per chain, which
the flow had added against the input's minimum delay of 0. Shift hold
passed, so no path failed, but the half cycle of margin that the
specification gives did not exist. The extended scan path check fails all
eight latches of that netlist:

::

    lockup scan_lockup_0 (DLLx1_ASAP7_75t_R) opens at the falling edge of clk, but
    u_beat_queue.lbeat_data[459]$_SDFF_PP0_ samples at the rising edge of clk and the
    bit comes from another level's tree: no half cycle of hold margin
    scan paths: 8 faults

The stitch now places a ``DHLx1_ASAP7_75t_R`` on the same ``clk``. It is
open while ``clk`` is high, so an early bit waits at the latch until the
partition's own rising edge, and the latch closes at the falling edge. The
layout of commit d818eab came out of the last of four builds:

=================================  ============================================================
build                              result
=================================  ============================================================
``DHLx1``, input budget 60%        setup fails at every latch in ``func`` at SS, down to
                                   -161.7 ps after the route
``DHLx1``, 40%                     flow met (setup 0.0 ps, hold +3.9 ps). Sign-off timing:
                                   slack 72 of 72, but electrical fails ``port_buffers`` on
                                   all eight ``scan_in``, whose only buffers had been the hold
                                   buffers of the old latch
``DHLx1`` behind a port buffer,    ``func`` setup at SS -3.2 ps at five latches, because the
40%                                buffer is kept out of the repairs
``DHLx1`` behind a port buffer,    flow met (setup 0.0 ps, hold +4.8 ps), figures below
35%
=================================  ============================================================

::

    scan_lockup_4/D (DHLx1_ASAP7_75t_R)   674.5  836.2 -161.7 (VIOLATED)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], ...
    scan_lockup_6/D (DHLx1_ASAP7_75t_R)   678.0  681.3   -3.2 (VIOLATED)

``scan_in`` therefore has 35% of the period for the top's wires, in the
constraints and in the sign-off port budgets, every other port keeps 60%,
and a ``BUFx2_ASAP7_75t_R`` (``scan_in_buffer_k``) stands between each
``scan_in`` and its latch. The partition's build folder was rebuilt from
synthesis for each row, at two or three threads.

The figures below are those of the routed and extracted partition, read from
the flow's parasitics in the timer, the worst of the eight chains. The
latch's setup is the time left between the bit's arrival and the closing
edge, for chain 0. The ``DLLx1`` layout was built a second time at three
threads for these figures, and its final report equals that of the first
build at four.

====================================================  ======================  ======================
figure                                                ``DLLx1`` (before)      ``DHLx1`` (after)
====================================================  ======================  ======================
hold, ``scan_in`` to latch, shift, FF                 +10.0 ps                +4,969.9 ps
hold, ``scan_in`` to latch, shift, SS                 +32.3 ps                +4,954.6 ps
buffers between ``scan_in`` and the latch             2 to 4 hold buffers     the port buffer
hold, latch to first flip-flop, shift, FF             +4,991.2 ps             +9.5 ps
setup, latch, shift, SS                               3,798 ps (60%)          1,394 ps (35%)
setup, latch, ``func``, SS                            159 ps (60%)            28 ps (35%)
setup, latch to first flip-flop, shift, SS            +4,799.3 ps             +9,755.7 ps
flow's final report, setup and hold                   0.0 ps, +2.3 ps         0.0 ps, +4.8 ps
scan path check on the routed netlist                 8 faults                pass
partition shift simulation                            not run                 8 chains as defined,
                                                                              15,362 held bits right
====================================================  ======================  ======================

The hold margin has moved from the path that the top's skew decides to the
path from the latch to the first flip-flop, which lies on the partition's
own tree and is closed by the flow like any other. The shift simulation with
``scan_in`` changed just after the falling edge, at the closing edge of the
new latches, measured every chain one flip-flop long and 7,730 held bits
wrong, which is why the partition's testbench now drives after the rising
edge.

Not run: sign-off on the committed layout (the ``--only timing`` run above
was made on the 40% layout without port buffers, whose constraints differ
only in the ``scan_in`` budget), a whole sign-off run, the top on the new
partition's views (its chain definitions, the top's shift simulation and
flat timing over both levels), and the netlist simulations other than the
partition's shift.
