top-26: partitions' clocks aligned, a bounded port balance, a port stage
=========================================================================

Run top-26 is the flow of commit 715887b with the ports stage as committed with this record in ``build/lsu_top``, on the bank of
run bank-6 (unchanged). Its stages up to the eco stage are run top-23's: the
flow's scripts changed, so make ran them again, and they gave the same
layouts (the port balance of round 1 read the same 1,998 port registers,
-68.4 to +87.8 ps from the same mean of 829.5 ps). From round 1 on it
differs from run top-23 in three places:

- Rounds 1 to 3 bring each partition's registers within 10 ps of the mean
  of the top's registers at the slow corner, by a chain of BUFx8 ahead of
  the partition's clock pin. The partition's registers are taken to lie
  behind the pin by its view's insertion delay, midway between its shortest
  and longest clock path at the pin's slew (251 to 258 ps at SS; the clock
  report of run top-23 measured 262 ps).
- The port balance of rounds 1 to 3 lets a leaf take at most four late port
  registers a round and 24 clock pins in all, and gives a late register with
  no leaf in reach a BUFx4 of its own from the first net up its branch that
  stands one buffer's step inside the limit; the registers of one leaf that
  climb to the same net share it, and a net takes at most two.
- A stage after the slew stage (``flow/lsu_top/ports.tcl``) puts a BUFx4 at
  each input port whose net meets any cell but one buffer or inverter, and
  keeps the cell at every input port out of later edits. Outputs are left as
  the repairs made them; a first pass of the stage that also gave 48
  ``ring_out_data`` outputs buffers of their own left their old nets with the
  ports' names inside the netlist, and the flat timer found 48 drivers
  without parasitics, so outputs were taken out of the stage.

Flow
----

=================================  ===================================================================
stage                              result (sign-off's extraction)
=================================  ===================================================================
round 1                            partitions 0, 2 and 3 three buffers, 4 and 5 two (they stood 36 to
                                   54 ps before the top's mean of 829.5 ps); port registers -68.4 to
                                   +87.8 ps: 1,115 early ones delayed by 87 buffers, 12 late ones moved
                                   to another leaf, 28 raised behind 6 buffers, 25 left; setup -49.1 ps
round 2                            port registers -27.6 to +90.3 ps: 25 moved, 5 raised behind 2
                                   buffers, none left; no partition buffer; setup -30.6 ps
round 3                            port registers -26.2 to +32.4 ps, nothing to do; setup -23.7 ps
rounds 4 to 7, tune                setup -24.1 to -25.0 ps on the router's figures
skew                               15 registers clocked later, 9 hold buffers off at port registers
slew                               104 pins on 19 nets over the limit before, 5 pins after, estimated
ports                              a BUFx4 at 13 input ports (nine ``ring_in_data`` bits,
                                   ``ring_rst_n``, ``trst_n``, ``scan_en``, ``test_mode``); 1,446
                                   input ports keep their cell; route overflow 0, no marker
final report                       setup +0.1 ps, hold +1.4 ps (TNS 0)
=================================  ===================================================================

Own checks on the final netlist
-------------------------------

Run: ``make flat-timing clock-report`` with the final netlist and parasitics.
Other own checks (netlist simulations, IR in scan shift, floorplan, scan and
reset paths, SLVT share) were not run on this layout.

- Flat timing: FAIL. func and bist setup -15.6 ps at SS (TNS -1,688.4 ps, the
  ``ret_data`` outputs), hold -11.3 ps at FF (TNS -372.3 ps, ``l1_rsp_id``
  into the arbiter); shift and capture hold +16.1 ps at SS and -11.3 ps at
  FF. Run top-23: setup -26.9 ps (TNS -3,409.5 ps), hold -35.8 ps (TNS
  -1,146.1 ps). Run top-20: setup -5.0 ps (TNS -14.1 ps), hold -32.9 ps (TNS
  -4,499.7 ps). Hold is better than both in every mode and corner; setup is
  not as good as run top-20's.
- Clock report at SS: the top's registers 822.3 to 1,033.0 ps (mean
  886.5 ps); the partitions' means 0.7 to 22.2 ps before it (run top-23: 2.4
  to 71.2 ps).

Sign-off
--------

No sign-off run was made on run top-26: the session ended first. A run of
the slack, clocks and electrical checks alone was started on the first pass
of the ports stage and stopped when that pass was found wrong; its output was
not read.

