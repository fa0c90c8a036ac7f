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

![routed top, run top-15](runs/lsu_top_route.png)

The routed top of run top-15: eight partitions in the L outline, with the
texture filter's notch in the north-east corner, and the top's logic in the
strips and channels around them. Its route is clean.

## Targets and results

The design is not signed off. The bank partition passed a whole sign-off
run on its final layout (run bank-4, commit 920816f), and again after its
machine was replaced and both levels were built anew from a clean checkout
with the same figures (commit b6e70e5), and with the testbench's new checks
(commit 499c9c5). The top's route closed on run top-12, which puts the
repeaters of the column buses onto their pins' tracks, and a whole sign-off
run on that layout (commit 7e25eba) passed 22 checks, and LVS and routing
failed only on their pending rows, which it found stale. Run top-15, whose flow is that of commit 225cb5c and which
`make top-gds` builds again with the same figures, keeps the route clean,
cuts the setup miss to a fifth and feeds each bump as a pad in the IR
analysis ([runs/top-12.rst](runs/top-12.rst)). A whole sign-off run on the
layout of run top-15 (48 minutes at 14 cores) ends SIGNOFF OPEN: 24 checks
pass, among them LVS, routing, gate-level simulation, equivalence, crossings
and the mutants, and everything that fails (slack, electrical, clocks, IR and
DRC) stands in the pending list.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, bank, routed and extracted, every mode and corner | 0.909 ns, no negative slack | met (sign-off `slack`, 72 items; setup 0 ps, hold +2.9 ps) | bank-4, whole run at 920816f |
| core clock, top, routed, every mode and corner (sign-off's extraction) | 0.909 ns, no negative slack | top-15: setup -170.3 ps (SS, 290 endpoints, 9.1 ns), hold -28.8 ps (FF, 862 endpoints, line-beats of partition 5 into their merge registers); top-12: setup -381.0 ps (SS, 1,130 endpoints), hold -0.5 ps (FF, 1 endpoint) | top-15 at 225cb5c; top-12 whole run at 7e25eba |
| core clock, top, flat over both levels on the routed wires | 0.909 ns, no negative slack | func and bist: setup -155.8 ps (SS), hold -51.7 ps (FF, L1 fill inputs); shift and capture: hold -32.9 ps (SS), -51.7 ps (FF) | top-15, `make flat-timing` |
| throughput, `FIGURE halflines_per_kcycle` | >= 1,000 | 1,000 | testbench `test=workload`, top-6 whole run |
| hit latency, `FIGURE hit_latency_cycles` | <= 14 | 13 | testbench `test=latency`, top-6 whole run |
| BIST through the TAP on the netlists of the whole unit, core cycles | <= 40,000 | 9,857 on the routed netlists of both levels | top-15, `make netsim` |
| cells, partition | <= 56,000 | 50,814 synthesized | bank-4, whole run |
| cells, top's own | <= 34,000 planned, 51,000 synthesized | 38,308 synthesized | top-6 whole run |
| utilization, partition | 52% | 53.5% synthesized, 60.2% placed | bank-2, c056413 |
| channels between partitions | <= 10 um | 9.94 um | top-15, `checks/floorplan.py` |
| SLVT share of cells | <= 28% | 6.0% bank, 9.3% top (routed netlists, fill and decap counted) | bank-4, top-15, `make cell-mix` |
| scan chains, partition | balanced within 5%, lockup latches | 8 chains of 1,920 or 1,921, a lockup latch at each input | bank-4 |
| scan chains, top | balanced within 5% | 8 chains of 17,263 to 17,272; top segments 1,903 or 1,904 | top-15, `make top-chains` |
| scan shift simulation | every chain as defined | bank: 8 chains flop by flop; top: SCANCFG 00, 20 and ff, flop by flop (routed netlists) | bank-4, top-15, `make netsim` |
| four-state reset simulation | no control output unknown | pass at both levels (routed netlists) | bank-4, top-15, `make netsim` |
| mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | bank-4, whole run at 499c9c5 |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | top-12 whole run at 7e25eba |
| DRC, LVS, routing, bank | clean | pass | bank-4 whole run |
| static IR drop, bank, workload | <= 0.8% | 0.39% VDD, 0.38% VSS | bank-4, c38892a |
| static IR drop, bank, scan shift | <= 0.8% | 0.20% VDD, 0.14% VSS (`make bank-ir-shift`) | bank-4 |
| clock slew at registers, bank, TT | <= 60 ps | 30.3 ps worst | bank-4, c38892a |
| top: detailed-route violations | 0 | 0 (sign-off `routing` passes) | top-12 whole run, top-15 |
| top: LVS | clean | pass | top-12 whole run, top-15 |
| top: static IR drop, workload | <= 1.6% | 1.90% VDD, 2.59% VSS with each bump fed as a 16 um pad and the partitions at 32.24 mW each, at a cluster of clock buffers in the fill band | top-15 |
| top: static IR drop, scan shift | <= 1.6% | 0.44% VDD, 0.53% VSS (`make top-ir-shift`) | top-15 |
| top: sign-off, whole run in every mode | pass | SIGNOFF OPEN: 24 pass; slack, electrical, clocks, IR and DRC open | top-15 whole run (flow of 225cb5c, sign-off configuration of 23b351b) |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a record.
Every miss stands in [signoff/pending](signoff/pending) with its figure,
the project's own checks under keys without a colon.

## RTL freeze

The RTL is frozen at commit c1f5dad. From then on an RTL change needs a
reason from a report, a review or a failing test, written in the record of
the run that shows it. One such change has been made: the partition's own
assertions start at the sixth clock edge (commit 0415829), because they
fired in the top's gate-level runs of run top-4B from random start states
before the pin reset had reached the partition's units. The synthesized
partition netlist is unchanged by it, byte for byte.

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst)), the interface
([doc/interface.rst](doc/interface.rst)), the test procedure
([doc/test.rst](doc/test.rst)), the design review table
([doc/design_review.rst](doc/design_review.rst)), two protocol models
(`make model`, [doc/models.rst](doc/models.rst)), the RTL of both levels at
full size with the top-level scan chains through the partitions and their
SCANCFG bypass, the self-checking testbench with its reference model, the
constraints of every mode at both levels, the bank partition to a clean
whole sign-off run with its chain definitions and its views for the top
(one corner a session), the top's flow from synthesis to GDS with its chain
definitions, a clean route and a timing repair on the routed wires, LVS and
routing of the top, whole sign-off runs of the top in every mode (runs top-6,
top-12 and top-15), the top's crossings, equivalence and
gate-level checks, and the project's own checks: floorplan and scan
structure, the scan path structure behind the functional false paths,
netlist simulations of scan shift, BIST through the TAP and reset, flat
timing, clock arrivals, the SLVT share and static IR in scan shift at both
levels, each shown to fail on a bad input.

Open, each in [signoff/pending](signoff/pending) with its figure: the top's
timing on routed wires (on run top-15 setup -170.3 ps at the slow corner and
hold -28.8 ps at the fast corner, where the flow's own extraction reads the
worst hold end 5.1 ps clear), flat timing over both levels, slew (998 pins
over 0.32 ns), the clock tree (the tree builder's, not the planned trunk in
the channels, with the request stage's port registers up to 68 ps early and
clock pins up to 103 ps of slew at the typical corner), the workload's IR
drop at the top (1.90% and 2.59% against 1.6%), and 585 M4 width markers in
the DRC windows that were checked. The mutant figures meet their limits at
both levels (top 26 of 30 in the whole run on run top-12, bank 30 of 30).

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
| `make bank-ir-shift`, `make top-ir-shift` | static IR drop in scan shift at each level against its share |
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
