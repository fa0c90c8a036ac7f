bank-4: the bank's drop, clock slew and reset buffer mended
===========================================================

Commit c38892a rebuilds the partition from its floorplan with three fixes
for the misses of run bank-3, on the same floorplan, pins and macro places.
The checks that those fixes touch were run on the new layout
(``signoff run signoff/lsu_bank.toml --only
ir,clocks,electrical,slack,drc,lvs,routing``); a whole run on it has not
been made.

The drop peaked at the tag macros. Sign-off feeds the partition from its
M6 supply pins and counts every SRAM at 3.09 mW from its Liberty, so a tag
macro draws as much as a line buffer from about an eighteenth of the area,
and only two M5 straps a rail crossed it. The tag macros now have their
own M5 straps. The 52 slow clock pins were not behind clock gates: they
were on the five leaves where the flow hung the SRAM clock pins after the
tree, one of which carried all four tag macros. Each SRAM now gets its own
buffer beside its pin. Setup repair had taken out the reset's port buffer
as a plain buffer; the buffer is now kept out of later repairs.

====================================  ==========================  ==========================
figure                                bank-3                      bank-4
====================================  ==========================  ==========================
static drop, VDD / VSS (limit 0.8%)   1.30% / 1.31%               0.39% / 0.38%
drop in scan shift (own check)        0.22% / 0.19%               0.20% / 0.14%
clock slew over 60 ps at TT           52 of 15,370 pins, 155 ps   none, worst 30.3 ps
port buffer on ``rst_n``              missing                     present
slack, 72 items                       pass, FF hold +3.9 ps       pass, FF hold +2.9 ps
drc, lvs, routing                     pass                        pass, 0 router violations
clock tree                            latency 285 to 301 ps       923 buffers, 271 to 294 ps
====================================  ==========================  ==========================

The DRC deck checks 60 of 300 windows a run; two draws passed. The shift
check uses a switching estimate at the typical corner, not real patterns.
Fast-corner hold is thin at +2.9 ps. The top of run top-4 was built on the
bank of run bank-3, not on this one.

Whole sign-off run
------------------

A whole ``signoff run signoff/lsu_bank.toml --record`` was then made on this
layout from a clean worktree of commit 920816f (93 minutes on 8 cores, 461
minutes of processor time). Every check passed but two, and those two
failed only because their pending rows had gone stale: the gate-level runs
passed all 21 items from random start states, and the record item had no
row before this run wrote one. Both rows were taken off the pending list
with the figures (commit 49aa589). Levels, goals and faults do not apply to
the partition.

=============================================  ===============================
figure (run of commit 920816f)                  value
=============================================  ===============================
checks passed                                   26 of 28 (gatesim, record:
                                                stale pending rows)
setup slack, slow corner                        0 ps (met)
hold slack, fast corner                         +2.9 ps
power, typical corner                           32.2 mW
cells after synthesis                           50,814
cell area                                       10,736 um2
wire length                                     610,716 um
DRC windows                                     60 of 300
mutants                                         pass; survivors 10, 23, 90, 92
                                                and 98 listed in the report
=============================================  ===============================

Whole run on a rebuilt machine
------------------------------

The build folder was lost with its machine, so both levels were built again
from a clean checkout of commit b6e70e5 with ``make handoff``. The bank came
out of synthesis, placement, the tree and routing with the same figures as
before (final setup 0.0 ps and hold +2.3 ps in the flow's own report), and a
whole ``signoff run signoff/lsu_bank.toml --record`` on it (76 minutes on 6
cores) ended in SIGNOFF PASS, with 27 checks passed and the rest not
applicable. It wrote the same fifteen figures to ``runs/signoff.csv`` as the
run of commit 920816f, so that file is unchanged. Mutant survivors 10 and 23
of that run were caught afterwards by the testbench's stuck-cell BIST run
(``test=bist_fault``, commit 3291f59), in an ``--only`` run of the function
checks: 30 of 30 and 17 of 20.

A third whole run, of commit 499c9c5 (84 minutes on 4 cores), covers
the testbench's new checks on this layout. Its first try, of commit 008f330,
failed only in the gate-level runs of ``test=bist_fault``: the sign-off
command flattens the partition netlist and prefixes the names inside it, so
the SRAM models planted no fault. With the models matching the partition's
name and then a path below it, the run ended in SIGNOFF PASS with 27 checks
passed, the mutants at 30 of 30 and 17 of 20, and the same fifteen figures.
