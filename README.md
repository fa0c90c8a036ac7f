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

![routed top, run top-7](runs/lsu_top_route.png)

The routed top of run top-7: eight partitions in the L outline, with the
texture filter's notch in the north-east corner, and the top's logic in the
strips and channels around them. Its route is nearly closed but not clean.

## Targets and results

The design is not signed off. The bank partition passed a whole sign-off
run on its final layout (run bank-4, commit 920816f), and again after its
machine was replaced and both levels were built anew from a clean checkout
with the same figures (commit b6e70e5), and with the testbench's new checks
(commit 499c9c5). The top has had a whole sign-off run
in every mode on the layout of run top-6 (commit ea93c8d, 201 minutes): 17
checks pass, four more (sdc, constrained, exceptions, record) failed only on
pending rows that it found stale, and nine stay open. Run top-7 (flow of
commit 3084d85) builds the top with its pins clear of the grid's straps, a
heavier M8 and M9 mesh, an SLVT clock tree and a timing repair on the routed
wires, and the sign-off checks run on it read the figures below marked
top-7. Runs top-8 to top-11 (flow of commit 5375382) strengthen the drivers of
long nets, take out stacked repeaters, keep every bank's fill registers in the
south strip, repair hold first on the routed wires and halve the pitch of the
M5 straps. Run top-11 meets setup and hold after the tree for the first time,
but its route leaves 59 markers at the east end of the row channel above
partition 3, and the router's mending there makes the fills into partition 5
766.6 ps late ([runs/top-8.rst](runs/top-8.rst)).

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, bank, routed and extracted, every mode and corner | 0.909 ns, no negative slack | met (sign-off `slack`, 72 items; setup 0 ps, hold +2.9 ps) | bank-4, whole run at 920816f |
| core clock, top, routed, every mode and corner (sign-off's extraction) | 0.909 ns, no negative slack | top-7: setup -248.9 ps (SS, 390 endpoints, line requests into partition 1), hold -36.9 ps (FF, 60 endpoints); top-11: setup -772.5 ps (SS, fills into partition 5 detoured by the router's mending), output setup -151.6 ps, hold -11.9 ps (FF), shift hold -22.0 ps | top-7 at 3084d85; top-11 at 5375382, `--only` at 499c9c5 |
| core clock, top, flat over both levels on the routed wires | 0.909 ns, no negative slack | func and bist: setup -265.2 ps (SS), hold -20.7 ps (FF); shift and capture: hold -34.9 ps (SS) | top-7, `make flat-timing` |
| throughput, `FIGURE halflines_per_kcycle` | >= 1,000 | 1,000 | testbench `test=workload`, top-6 whole run |
| hit latency, `FIGURE hit_latency_cycles` | <= 14 | 13 | testbench `test=latency`, top-6 whole run |
| BIST through the TAP on the netlists of the whole unit, core cycles | <= 40,000 | 9,857 on the routed netlists of both levels | top-7, `make netsim` |
| cells, partition | <= 56,000 | 50,814 synthesized | bank-4, whole run |
| cells, top's own | <= 34,000 planned, 51,000 synthesized | 38,308 synthesized | top-6 whole run |
| utilization, partition | 52% | 53.5% synthesized, 60.2% placed | bank-2, c056413 |
| channels between partitions | <= 10 um | 9.94 um | top-7, `checks/floorplan.py` |
| SLVT share of cells | <= 28% | 6.0% bank, 6.3% top (routed netlists, fill and decap counted) | bank-4, top-7, `make cell-mix` |
| scan chains, partition | balanced within 5%, lockup latches | 8 chains of 1,920 or 1,921, a lockup latch at each input | bank-4 |
| scan chains, top | balanced within 5% | 8 chains of 17,263 to 17,272; top segments 1,903 or 1,904 | top-7, `make top-chains` |
| scan shift simulation | every chain as defined | bank: 8 chains flop by flop; top: SCANCFG 00, 20 and ff, flop by flop (routed netlists) | bank-4, top-7, `make netsim` |
| four-state reset simulation | no control output unknown | pass at both levels (routed netlists) | bank-4, top-7, `make netsim` |
| mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | bank-4, whole run at 499c9c5 |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off `--only lock,design,bench,coverage,mutants` at 3291f59 |
| DRC, LVS, routing, bank | clean | pass | bank-4 whole run |
| static IR drop, bank, workload | <= 0.8% | 0.39% VDD, 0.38% VSS | bank-4, c38892a |
| static IR drop, bank, scan shift | <= 0.8% | 0.20% VDD, 0.14% VSS (`make bank-ir-shift`) | bank-4 |
| clock slew at registers, bank, TT | <= 60 ps | 30.3 ps worst | bank-4, c38892a |
| top: detailed-route violations | 0 | top-7: 70 (44 shorts), 67 of them in the row channel above partition 2; top-11: 59 (36 shorts), 58 of them at the east end of the row channels above partitions 3 and 1 | top-7, top-11 |
| top: LVS | clean | 37 shorts (top-7), 33 shorts (top-11) between signal nets, none to a supply | top-7, top-11 |
| top: static IR drop, workload | <= 1.6% | top-7: 3.24% VDD, 4.08% VSS in the south strip; top-11, with M5 straps every 5.4 um: 2.41% VDD, 3.00% VSS at a cluster of clock buffers in the fill band | top-7, top-11 |
| top: static IR drop, scan shift | <= 1.6% | 0.94% VDD, 1.01% VSS (`make top-ir-shift`) | top-7 |
| top: sign-off, whole run in every mode | pass | 17 pass; mutants, routing, IR, DRC, LVS, slack, clocks, electrical and levels open | top-6, whole run at ea93c8d |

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
definitions and a timing repair on the routed wires, a whole sign-off run of
the top in every mode (run top-6), the top's crossings, equivalence and
gate-level checks, and the project's own checks: floorplan and scan
structure, the scan path structure behind the functional false paths,
netlist simulations of scan shift, BIST through the TAP and reset, flat
timing, clock arrivals, the SLVT share and static IR in scan shift at both
levels, each shown to fail on a bad input.

Open, each in [signoff/pending](signoff/pending) with its figure: the top's
detailed route (59 markers on run top-11 at the east end of the row channels
above partitions 3 and 1, where the repairs leave column 1's broadcast and
fill repeaters in the notch border), and with it LVS (33 shorts), routing
and DRC; the top's timing on routed wires (on run top-11 setup -772.5 ps on
the fills into partition 5 that the router's mending detoured, output setup
-151.6 ps on `ret_data`, hold -11.9 ps) and slew; the workload's IR drop at
the top (2.41% and 3.00% against 1.6% on run top-11); the top's clock tree
(the tree builder's, with the registers on port paths up to 300 ps from the
mean, not the planned trunk in the channels); and a whole sign-off run of
the top on a clean layout. The mutant figures now meet their limits at both
levels (top 26 of 30, bank 30 of 30, `--only` runs at commit 3291f59).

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
