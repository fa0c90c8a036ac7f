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

![placed top, run top-3](runs/lsu_top_place.png)

The placed top of run top-3: eight partitions in the L outline, with the
texture filter's notch in the north-east corner.

## Targets and results

The design is not signed off. The bank partition is routed and has been
through one whole sign-off run (run bank-3): 22 checks pass, and the port
buffer on `rst_n`, the gate-level runs from random start states, IR drop
and clock slew behind clock gates still fail. The top is placed with setup met;
its clock trees, routing, GDS and sign-off run are still open.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, bank, routed and extracted, every mode and corner | 0.909 ns, no negative slack | met (sign-off `slack`, 72 items) | bank-3, 3dc8474 |
| core clock, top, at placement | 0.909 ns, WNS >= -45 ps | WNS +13.3 ps, TNS 0 | top-3, 306c132 |
| throughput, `FIGURE halflines_per_kcycle` | >= 1,000 | 1,000 | testbench `test=workload`, 5d8f9d9 |
| hit latency, `FIGURE hit_latency_cycles` | <= 14 | 13 | testbench `test=latency`, 5d8f9d9 |
| BIST through the TAP, core cycles | <= 40,000 | about 9,400 (RTL) | testbench `test=tap`, 5d8f9d9 |
| cells, partition | <= 56,000 | 50,797 synthesized | bank-2, c056413 |
| cells, top's own | <= 34,000 planned, 51,000 synthesized | 38,121 synthesized | top-3, 306c132 |
| utilization, partition | 52% | 53.5% synthesized, 60.2% placed | bank-2, c056413 |
| channels between partitions | <= 10 um | 9.94 um | top-3, 306c132 |
| SLVT share of cells | <= 28% | 3.4% bank (routed), 7.9% top (placed) | bank-3, top-3 |
| scan chains in the partition | balanced within 5%, lockup latches | 8 chains of 1,920 or 1,921, a lockup latch at each input | bank-3, 3dc8474 |
| mutants caught, bank | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 5d8f9d9 |
| mutants caught, top | 26 of 30, 14 of 20 | 24 of 30, 19 of 20 | 5d8f9d9 |
| DRC, LVS, routing, bank | clean | pass | bank-3, 3dc8474 |
| static IR drop, bank | <= 0.8% | 1.30% VDD, 1.31% VSS | bank-3, 3dc8474 |
| clock slew at registers, bank, TT | <= 60 ps | 155 ps on 52 of 15,370 pins | bank-3, 3dc8474 |
| top: hold, IR drop, scan chains, routing; BIST and scan shift on netlists | as specified | not run | |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a record.
Every miss stands in [signoff/pending](signoff/pending) with its figure,
the project's own checks under keys without a colon.

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst)) and the interface
([doc/interface.rst](doc/interface.rst)), the design review table
([doc/design_review.rst](doc/design_review.rst)), two protocol models
(`make model`, [doc/models.rst](doc/models.rst)), the RTL of both levels at
full size, the self-checking testbench with its reference model (every run
passes on the RTL, in Verilator and in the four-state simulator), the
constraints of every mode at both levels, both levels' flows through
placement, and the bank's flow to GDS with its scan chains and their
definition file. `signoff run --early` passes at both levels, and the bank's
netlist after global placement is proved equivalent to its RTL.

Open: the top's mutant figure (24 of 30), the top's 484 slew misses and
8,006 tracks of overflow at placement, the bank's port buffer on `rst_n`, its
gate-level runs, its IR drop (1.3% against 0.8%) and the clock slew behind
its clock gates, the top's scan chains,
clock trees and routing, the partition views from the routed bank, GDS of
the top, the hand-off views, IR drop, the scan shift and BIST simulations on
the netlists, and the whole sign-off run at the top.

## Building and testing

The test command, which `.ci/run` calls on a clean clone, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, takes the bank through global placement, proves that netlist
equivalent to the RTL, runs `signoff run --early` on both levels, and holds
both floorplans to their targets with `checks/floorplan.py`, which is shown
to fail on planted faults by `tests/checks/floorplan_faults.sh`.

Other targets:

| command | what it does |
| --- | --- |
| `make` | the bank to GDS with its chain definitions, and the top through placement |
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
| `flow/` | flow library and each level's setup, floorplan, grid and placement scripts |
| `tools/` | everything that names a tool: make include, synthesis and equivalence scripts |
| `signoff/`, `designs/`, `design.json` | sign-off configuration and locked limits |
| `checks/`, `tests/` | the project's own checks and their cases |
| `doc/` | specification, interface, floorplan, models and review |
| `runs/` | run table, run records and layout pictures |
