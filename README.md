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

![placed top, run top-1D](runs/lsu_top_place.png)

The placed top of run top-1D: eight partitions in the L outline, with the
texture filter's notch in the north-east corner.

## Targets and results

The design is not signed off. It has been synthesized and placed at both
levels; clock trees, routing, GDS and the whole sign-off run are still open.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, slow corner, at placement (bank) | 0.909 ns, WNS >= -45 ps | WNS +55.7 ps, TNS 0 | bank-2, c056413 |
| core clock, slow corner, at placement (top) | 0.909 ns, WNS >= -45 ps | WNS -260 ps, TNS -21.6 ns | top-1D, 475033d |
| throughput, `FIGURE halflines_per_kcycle` | >= 1,000 | 1,000 | bench `test=workload`, c056413 |
| hit latency, `FIGURE hit_latency_cycles` | <= 14 | 11 | bench `test=latency`, c056413 |
| BIST through the TAP, core cycles | <= 40,000 | 9,373 (RTL) | bench `test=tap`, c056413 |
| cells, partition | <= 56,000 | 50,797 | bank-2, c056413 |
| cells, top's own | <= 34,000 | 25,998 | top-1D, 475033d |
| utilization, partition | 52% | 53.5% synthesized, 60.2% placed | bank-2, c056413 |
| channels between partitions | <= 10 um | 9.94 um | top-1D, 475033d |
| SLVT share of cells | <= 28% | 10.3% bank, 19.9% top (placed) | bank-2, top-1D |
| mutants caught | 26 of 30, 14 of 20 | 20 of 30 | CI trial, 849ab19 |
| hold, IR drop, DRC, LVS, scan balance, lockup latches | as specified | not run | |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a record.
Every miss stands in [signoff/pending](signoff/pending) with its figure,
the project's own checks under keys without a colon.

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst)) and the interface
([doc/interface.rst](doc/interface.rst)), the design review table
([doc/design_review.rst](doc/design_review.rst)), two protocol models
(`make model`, [doc/models.rst](doc/models.rst)), the RTL of both levels at
full size, the self-checking testbench with its reference model (every run
passes on the RTL), the constraints of every mode at both levels, and both
levels' flows through placement. `signoff run --early` passes at both levels.
The bank's netlist after global placement is proved equivalent to its RTL.

Open: the top's placed timing (-260 ps, run top-1D), the mutant figure,
scan flip-flops at the top, scan chains and lockup latches, clock trees,
routing, GDS, the hand-off views, the power grid's IR drop, and the whole
sign-off run at both levels.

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
| `make bank-place top-place` | both levels through placement |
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
