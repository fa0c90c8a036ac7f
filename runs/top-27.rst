top-27: output margins for flat timing, a second slew pass
===========================================================

Run top-27 is the flow of commit d129578 in ``build/lsu_top``, on the bank of
run bank-6 rebuilt at commit e3dfd9d. The build folder of the earlier runs was
lost with the machine, so both levels were built again from their sources
with ``make bank-gds bank-abstract bank-chains top-gds top-chains``, at
commit e3dfd9d. That build repeated run top-26 stage by stage (round 1 setup
-49.1 ps, round 3 -23.7 ps, the final report +0.1 ps setup and +1.4 ps hold)
and its layout is the one judged below as run top-26. Run top-27 then
differs from run top-26 in two stages after the ports stage, whose layouts
are those of run top-26 up to there:

- ``flow/lsu_top/margins.tcl`` times the outputs of the core clock against
  budgets 20 ps tighter than the constraints' and aims every path 5 ps clear,
  repairs by sizing and threshold swaps, then hold, and routes what changed.
- ``flow/lsu_top/slew.tcl`` runs a second time (``slew2``) on the margins
  stage's routed wires, with legs of at most 100 um; a net with several loads
  that no size brings within the target now gets one buffer at the centre of
  its loads that stand over it.

Sign-off checks on run top-26
-----------------------------

The rebuilt layout of run top-26 was copied aside and given
``signoff run signoff/lsu_top.toml --only slack,clocks,electrical``
(6 cores, commit e3dfd9d):

- slack: pass, 90 of 90 items.
- electrical: open (13 of 25 items; the pending row stood for it). Every slew
  item failed: 9 pins over 0.32 ns at SS, 8 at TT and FF, in every mode:
  ``load_slew57206/A`` 0.4018 ns, seven scan enable pins of
  ``g_bank_port[1].u_fill_bank_stage`` at 0.347 to 0.348 ns, and
  ``load_slew47499/A`` 0.3210 ns. The slew stage had estimated 5 pins. The
  first two are on one scan enable net (``net57170``) that runs 136 um from a
  BUFx6f to its eight loads; a probe on that net found that no driver size
  brings it within the limit (0.373 ns with a BUFx24). ``port_buffers``
  passed.
- clocks: stopped after 85 minutes, with two of the check's timing sessions
  still running, when the layout of run top-27 was ready; no verdict.

Flat timing on the trials
-------------------------

``make flat-timing`` on the layout of a first pass of the margins stage
(outputs 20 ps tighter, aimed at zero, no second slew pass): setup +1.8 ps at
SS, hold -9.9 ps at FF (TNS -308.2 ps, ``l1_rsp_valid`` into
``u_arb.fill_valid[0]``). At the top alone that input path holds 34.8 ps at
FF and has 22.4 ps of setup at SS (a probe on run top-26): timed flat, the
reference register of the input budgets stands about 45 ps earlier at FF,
since the partitions' registers are aligned to the top's at SS only. A second
pass with 15 ps of hold margin on the core clock's inputs put in 331 hold
buffers and left the final report at -0.2 ps of setup
(``u_arb.fill_data[91]``), and a third, aimed at zero with outputs alone, at
-0.1 ps (``u_arb.fill_valid[1]``), after the second slew pass. The stage as
committed aims every path 5 ps clear and takes outputs alone.

Flow
----

===========================  ==============================================================
stage                        result (sign-off's extraction)
===========================  ==============================================================
stages to ports              as run top-26
margins                      TNS -3,141.5 ps with the outputs 20 ps tighter; 410 ends
                             repaired by sizing and swaps (1,016 cells: 36 up, 323 down,
                             657 threshold swaps), then 141 hold buffers; route overflow
                             0, no marker
slew2                        before: 2 nets, 9 pins over the limit at SS; ``net57170``'s
                             driver to a BUFx24 and a BUFx24 at its eight loads at
                             (329.5, 26.9) um, ``rebuffer17666`` to a BUFx24; none left
                             estimated; route overflow 0, no marker
final report                 setup +4.7 ps, hold +1.4 ps (TNS 0)
===========================  ==============================================================

Own checks on the final netlist
-------------------------------

Run: ``make own-checks`` (commit d129578, beside the sign-off run), which ends
on flat timing and fails there.

- Floorplan of both levels, scan paths with the lockup latches, reset paths
  (and their planted faults, each caught): pass.
- Netlist simulations on the routed netlists: scan shift flop by flop at
  SCANCFG 00 (chains of 17,264 to 17,274 flops), 20 and ff, and the bank's 8
  chains; BIST through the TAP passes in 9,857 core cycles (224 ``tck``);
  five stuck bits each set their own fail bit; four-state reset: the top's
  ports known from the third core edge, ``req_ready`` 43 cycles after
  ``rst_n``; each netlist check fails on its planted fault.
- Static IR in scan shift: top 0.613% VDD, 0.719% VSS; bank 0.248%, 0.198%.
- SLVT share: 6.4% of the top's cells (10.0% of 87,802 logic cells), 7.5% of
  the bank's.
- Flat timing: FAIL on hold. func and bist setup +5.0 ps at SS (met), hold
  -11.2 ps at FF (TNS -349.6 ps, ``l1_rsp_id[9]`` into
  ``u_arb.fill_valid[2]``); shift and capture hold +16.1 ps at SS and
  -11.2 ps at FF. Run top-26: setup -15.6 ps (TNS -1,688.4 ps), hold
  -11.3 ps (TNS -372.3 ps). Run top-20, listed before the RTL repairs: setup
  -5.0 ps (TNS -14.1 ps), hold -32.9 ps (TNS -4,499.7 ps).
- Clock report: at SS the top's registers 822.3 to 1,032.9 ps (mean
  886.5 ps), the partitions' means 0.8 to 22.2 ps before it; at FF the top's
  mean is 615.3 ps and the partitions' means stand from 46.9 ps before it
  (``u_bank4``) to 2.7 ps after it (``u_bank6``).

Sign-off
--------

The bank: ``signoff run signoff/lsu_bank.toml --record -j 8`` at commit
e3dfd9d on the rebuilt bank ends **SIGNOFF PASS**, 27 checks passed (slack
72 of 72, hold +2.7 ps; IR 0.520%; power 32.24 mW; gatesim 22 of 22), as
its run at commit 6fdcc1a did.

The top: ``signoff run signoff/lsu_top.toml --record -j 10`` at commit
d129578, started at once after the layout, with the pending list of that
commit, took 2 hours 22 minutes and ends **SIGNOFF FAIL**, 26 checks passed;
failed: electrical; open: ir, clocks:

===============  =========  ===================================================
check            verdict    figure
===============  =========  ===================================================
slack            pass       90 of 90 items, setup +2.9 ps, hold +1.3 ps
electrical       FAIL       25 of 26: every slew, capacitance and port buffer
                            item passes (worst slew 0.3190 ns at SS, 0.3137 ns
                            at TT, 0.3193 ns at FF); the pending row
                            ``lsu_top:electrical`` had nothing under it any
                            more, which the check fails
clocks           open       40 of 44: the port registers of every clock lie
                            within 45.5 ps of the mean in every mode and
                            corner; clock-pin slew at TT 79.57 ps at
                            ``u_arb.g_queue[4].u_queue.write_ptr[0]``, 23 of
                            15,346 pins over 60 ps, in every mode
ir               open       VDD 2.6974% (18.9 mV) at ``load_slew51768``
                            (285.5, 34.8) um, VSS 2.6576% (18.6 mV) at
                            ``rebuffer17742`` (285.3, 35.1) um, against 1.6%
gatesim          pass       24 of 24
mutants          pass       26 of 30 and 19 of 20 (survivors 3, 6, 12, 20, 102)
bench            pass       17 of 17 (the runs took 104 s in all)
lock, size,      pass
structure,
design,
placement,
crossings,
equiv, rtl,
coverage, grid,
macros,
parasitics,
power, corners,
lvs, routing,
exceptions,
constrained,
sdc, levels,
goals
drc              pass       886 of 4,428 windows, 0 violations (509,764
                            markers in the 16 rules that stock blocks break,
                            not judged)
===============  =========  ===================================================

The worst clock-pin slew stands on the leaf ``clknet_leaf_295_clk``, whose
BUFx16f drives 23 clock pins, within the 24 that the port balance allows a
leaf; a probe at TT on the sign-off's extraction read 79.58 ps there. The
leaves of the other 22 pins over the limit were not read.

The workload's VDD drop is 0.004 points above run top-23's 2.693%, at the same
place in the south strip's top rows; VSS is 0.014 points below. The cells that
the margins and second slew stages changed were not analysed for it.
