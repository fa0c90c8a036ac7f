# Eyedropper-LSU

Eyedropper-LSU is the load unit of a GPU shader core for sparse, partially
resident buffers. It takes a 32-lane load, splits it into 128-byte line
requests, looks up each line's residency and compression code in a metadata
cache, fetches the compressed sectors from L1, expands them and returns the
lanes' words in two beats of 16 lanes. It is built in ASAP7 for 1.1 GHz as
two levels: the top `lsu_top` (request stage, return crossbar, L1 arbiter,
register ring node, TAP and BIST controller) and the bank partition
`lsu_bank` (metadata cache, miss queue, line buffers, decompressor), which
is hardened once and placed eight times with eight SRAM macros each.

![routed top, run top-4B](runs/lsu_top_route.png)

The first routed top (run top-4B): eight partitions in the L outline, with
the texture filter's notch in the north-east corner. Its route still has
overflow and violations.

## Targets and results

The design is not signed off. The bank partition is routed and clean in
DRC, LVS and timing. Its last whole sign-off run (bank-3) left IR drop,
clock slew at the SRAM clocks, gate-level runs from random start states and
a port buffer open; the flow now mends the first three of those, which the
checks they touch confirm on the new layout (bank-4), and the gate-level
runs were mended in the testbench, but no whole run has been made on that
layout yet. The top has been taken through scan stitching, its
clock trees and a first route on the routed bank's views, and through one
whole sign-off run (top-4B), but the route does not close: it keeps the
global router's overflow, 464,162 detailed-route violations and 48,183
shorts, so the top's parasitics, timing, IR drop, DRC and LVS are not met.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, bank, routed and extracted, every mode and corner | 0.909 ns, no negative slack | met (sign-off `slack`, 72 items) | bank-3, 3dc8474 |
| core clock, top, after the clock tree (estimated wires) | 0.909 ns | WNS -94 ps | top-4A, e73dd2f |
| core clock, top, routed | 0.909 ns | not timed: the layout has shorts and is not extracted | top-4B, 3b3d8b2 |
| throughput, `FIGURE halflines_per_kcycle` | >= 1,000 | 1,000 | testbench `test=workload`, 5d8f9d9 |
| hit latency, `FIGURE hit_latency_cycles` | <= 14 | 13 | testbench `test=latency`, 5d8f9d9 |
| BIST through the TAP on the netlists of the whole unit, core cycles | <= 40,000 | 9,857 on the routed netlists of both levels | top-4B, `make bist-sim` |
| cells, partition | <= 56,000 | 50,822 synthesized | bank-3 flow, 3b3d8b2 |
| cells, top's own | <= 34,000 planned, 51,000 synthesized | 38,316 synthesized | top-4, 3b3d8b2 |
| utilization, partition | 52% | 53.5% synthesized, 60.2% placed | bank-2, c056413 |
| channels between partitions | <= 10 um | 9.94 um | top-3, 306c132 |
| SLVT share of cells | <= 28% | 3.6% bank, 13.6% top (routed netlists) | bank-3, top-4B, `checks/cells.py` |
| scan chains, partition | balanced within 5%, lockup latches | 8 chains of 1,920 or 1,921, a lockup latch at each input | bank-3, 3dc8474 |
| scan chains, top | balanced within 5% | 8 chains of 17,263 to 17,272; top segments 1,903 or 1,904 | top-4B, 3b3d8b2 |
| scan shift simulation | every chain as defined | bank: 8 chains flop by flop; top: SCANCFG 00, 20 and ff, flop by flop (routed netlists) | bank-3, top-4B, `make netsim` |
| four-state reset simulation | no control output unknown | pass at both levels (routed netlists) | bank-3, top-4B, `make netsim` |
| mutants caught, bank | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 5d8f9d9 |
| mutants caught, top | 26 of 30, 14 of 20 | 23 of 30, 19 of 20 | top-4B sign-off, 3b3d8b2 |
| DRC, LVS, routing, bank | clean | pass | bank-4, c38892a |
| static IR drop, bank, workload | <= 0.8% | 0.39% VDD, 0.38% VSS | bank-4, c38892a |
| static IR drop, bank, scan shift | <= 0.8% | 0.20% VDD, 0.14% VSS (`make bank-ir-shift`) | bank-4, c38892a |
| clock slew at registers, bank, TT | <= 60 ps | 30.3 ps worst | bank-4, c38892a |
| top: routing, DRC, LVS, IR drop, timing, flat timing | as specified | not met, see `signoff/pending` | top-4B, 3b3d8b2 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a record.
Every miss stands in [signoff/pending](signoff/pending) with its figure,
the project's own checks under keys without a colon.

## RTL freeze

The RTL is frozen at commit c1f5dad. From then on an RTL change needs a
reason from a report, a review or a failing test, written in the record of
the run that shows it. The last changes before the freeze passed the
top-level chains through the partitions with their SCANCFG bypass and moved
the top's assertions to the fourth clock edge. The first change that the
freeze will have to admit is already known: the partitions' own assertions
fire in the top's gate-level runs from random start states, as the top's
did.

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst)), the interface
([doc/interface.rst](doc/interface.rst)), the test procedure
([doc/test.rst](doc/test.rst)), the design review table
([doc/design_review.rst](doc/design_review.rst)), two protocol models
(`make model`, [doc/models.rst](doc/models.rst)), the RTL of both levels at
full size with the top-level scan chains through the partitions and their
SCANCFG bypass, the self-checking testbench with its reference model, the
constraints of every mode at both levels, the bank's flow to GDS with its
chain definitions and its views for the top (one corner a session, from the
routed bank), the top's flow from synthesis to GDS with its chain
definitions, and the project's own checks: floorplan and scan structure,
the scan path structure behind the functional false paths, netlist
simulations of scan shift, BIST through the TAP and reset, flat timing,
clock arrivals and the SLVT share, each shown to fail on a bad input.

Open: the top's route (overflow at the partitions' edges and in the south
strip), its clock tree (the tree builder's, with the south strip up to
190 ps late and 12,000 to 15,000 hold buffers, not the planned trunk), and
everything that depends on a clean top layout (extraction, timing, IR
drop, DRC, LVS, flat timing); the top's crossings entries and gate-level
runs; the top's mutant figure; a whole sign-off run on the bank of run
bank-4, the top rebuilt on it, and the record row of a clean whole run.

## Building and testing

The test command, which `.ci/run` calls on a clean clone, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, takes the bank through global placement, proves that netlist
equivalent to the RTL, runs `signoff run --early` on both levels, and holds
both floorplans to their targets with `checks/floorplan.py`. The floorplan
check and the scan path check are shown to fail on planted faults
(`tests/checks/`).

Other targets:

| command | what it does |
| --- | --- |
| `make` | the bank to GDS with its chain definitions, and the top through placement |
| `make top-gds top-chains` | the top to GDS on the routed bank's views, and its chain definitions |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF, SDC and chain definitions of both levels in `build/handoff` |
| `make signoff` | both levels from a clean checkout, the sign-off command on each, then the own checks |
| `make netsim` | scan shift, BIST through the TAP and reset on the netlists; `make netsim-faults` shows each failing |
| `make flat-timing`, `make clock-report`, `make cell-mix` | flat timing over the hierarchy, clock arrivals at both levels, the SLVT share |
| `make bench` | every testbench run in Verilator |
| `make bench-fourstate` | the same runs in the four-state simulator |
| `make bench-pending8` | the workload at `PENDING` 8 |
| `make model` | the protocol models (needs the Debian package rumur) |
| `make pictures` | the layout pictures in `runs/` |

The project needs the installed sign-off command `signoff`, which is the
project's sign-off, and the tools named in [tools/README.rst](tools/README.rst)
for synthesis, placement and routing, simulation and equivalence. OpenROAD
draws the pictures. `build/` may be a link to a cache folder.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | RTL: `common/` package and wrappers, `top/`, `bank/` |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `tb/`, `model/` | testbench, reference model and protocol models |
| `constraints/` | SDC of each level by mode |
| `flow/` | flow library and each level's stage scripts, from floorplan to views |
| `tools/` | everything that names a tool: make include, synthesis and equivalence scripts |
| `signoff/`, `designs/`, `design.json` | sign-off configuration and locked limits |
| `checks/`, `tests/` | the project's own checks and their cases |
| `doc/` | specification, interface, test procedure, floorplan, models and review |
| `runs/` | run table, run records and layout pictures |
