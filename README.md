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

![routed top, run top-20](runs/lsu_top_route.png)

The routed top of run top-20: eight partitions in the L outline, with the
texture filter's notch in the north-east corner, and the top's logic in the
strips and channels around them. Its route is clean.

## Targets and results

The design is not signed off. The bank partition passes whole sign-off runs
(run bank-4, commit 920816f; run bank-5, commit 5c684a7, rebuilt from
commits 69196d6 and 9f1809c with the same figures). The top's route closed
on run top-12 and its timing on run top-18. Run top-20 (flow of commit
5a8121e, [runs/top-20.rst](runs/top-20.rst)) holds every long net to 1.2
times its span in the route, and its fourth round of repair mends the slew
limit on the nets that still break it. A whole sign-off run on its final
layout (72 minutes at 10 cores, commit 9f1809c) ends SIGNOFF OPEN with 27
checks passed, among them slack (all 90 timing items; setup +10.0 ps, hold
+5.0 ps), clocks (44 of 44), DRC, LVS, routing, levels, power, gate-level
simulation, equivalence, crossings and the mutants. IR and electrical
(slew) stay open on their pending rows, electrical with 100 pins over the
limit where run top-19 had 793. The figures below come from commit 9f1809c
and the runs named in each row.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, bank, routed and extracted, every mode and corner | 0.909 ns, no negative slack | met (sign-off `slack`, 72 items; setup 0 ps, hold +2.9 ps) | bank-4, whole run at 920816f; bank-5, whole run at 5c684a7 |
| core clock, top, routed, every mode and corner (sign-off's extraction) | 0.909 ns, no negative slack | met (sign-off `slack`, 90 timing items, setup +10.0 ps, hold +5.0 ps; the flow's final report on the same extraction: setup +9.9 ps, hold +8.6 ps); top-15 before the rounds of repair: setup -170.3 ps, hold -28.8 ps | top-20, whole run at 9f1809c |
| core clock, top, flat over both levels on the routed wires | 0.909 ns, no negative slack | func and bist: setup -5.0 ps (SS, ret_data outputs), hold -32.9 ps (FF, req_offset inputs); shift and capture: hold +0.6 ps (SS), -32.9 ps (FF) | top-20, `make flat-timing` |
| throughput, `FIGURE halflines_per_kcycle` | >= 1,000 | 1,000 | testbench `test=workload`, top-6 whole run |
| hit latency, `FIGURE hit_latency_cycles` | <= 14 | 13 | testbench `test=latency`, top-6 whole run |
| BIST through the TAP on the netlists of the whole unit, core cycles | <= 40,000 | 9,857 on the routed netlists of both levels | top-20, `make netsim` |
| cells, partition | <= 56,000 | 50,814 synthesized | bank-4, whole run |
| cells, top's own | <= 34,000 planned, 51,000 synthesized | 38,308 synthesized | top-6 whole run |
| utilization, partition | 52% | 53.5% synthesized, 60.2% placed | bank-2, c056413 |
| channels between partitions | <= 10 um | 9.94 um | top-20, `checks/floorplan.py` |
| SLVT share of cells | <= 28% | 6.0% bank, 7.8% top (routed netlists, fill and decap counted; 6.6% and 11.6% of logic cells alone) | bank-5, top-20, `make cell-mix` |
| scan chains, partition | balanced within 5%, lockup latches | 8 chains of 1,920 or 1,921, a lockup latch at each input | bank-4 |
| scan chains, top | balanced within 5% | 8 chains of 17,263 to 17,272; top segments 1,903 or 1,904 | top-20, `make top-chains` |
| scan shift simulation | every chain as defined | bank: 8 chains flop by flop; top: SCANCFG 00, 20 and ff, flop by flop (routed netlists) | bank-5, top-20, `make netsim` |
| four-state reset simulation | no control output unknown | pass at both levels (routed netlists) | bank-5, top-20, `make netsim` |
| mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | bank-4, whole run at 499c9c5 |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (survivors 3, 6, 12, 20 and 102) | top-20 whole run at 9f1809c |
| DRC, LVS, routing, bank | clean | pass | bank-4 and bank-5 whole runs |
| static IR drop, bank, workload | <= 0.8% | 0.455% VDD, 0.447% VSS, at a tag macro (0.39% and 0.38% on bank-4) | bank-5 whole run |
| static IR drop, bank, scan shift | <= 0.8% | 0.20% VDD, 0.14% VSS (`make bank-ir-shift`) | bank-4, bank-5 |
| clock slew at registers, bank, TT | <= 60 ps | 30.3 ps worst | bank-4, bank-5 whole runs |
| top: detailed-route violations | 0 | 0 (sign-off `routing` passes) | top-12 to top-20 whole runs |
| top: LVS | clean | pass | top-12 to top-20 whole runs |
| top: DRC | no marker that the deck judges | none in the 886 of 4,428 windows checked | top-20 whole run |
| top: static IR drop, workload | <= 1.6% | 2.077% VDD, 2.321% VSS with each bump fed as a 16 um pad and the partitions at 32.24 mW each, at the fill buses' repeaters at the top of the south strip (1.923% and 2.30% on top-19) | top-20 whole run |
| top: static IR drop, scan shift | <= 1.6% | 0.458% VDD, 0.486% VSS (`make top-ir-shift`) | top-20 |
| top: port registers from the clock's mean arrival, and clock slew | 45.5 ps, 60 ps at TT | within both (sign-off `clocks`: 44 of 44 items pass) | top-20 whole run |
| top: slew at pins | 0.32 ns | 100 pins over at SS, up to 0.765 ns (40 at TT, 38 at FF; 793, 506 and 463 on top-19); no capacitance miss | top-20 whole run |
| top: sign-off, whole run in every mode | pass | SIGNOFF OPEN: 27 pass, IR and electrical open on their pending rows | top-20 whole run (flow of 5a8121e, bank of 5c684a7) |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a record.
Every miss stands in [signoff/pending](signoff/pending) with its figure,
the project's own checks under keys without a colon.

## RTL freeze

The RTL is frozen at commit c1f5dad. From then on an RTL change needs a
reason from a report, a review or a failing test, written in the record of
the run that shows it. Four such changes have been made. The partition's
own assertions start at the sixth clock edge (commit 0415829), because they
fired in the top's gate-level runs of run top-4B from random start states
before the pin reset had reached the partition's units. The synthesized
partition netlist is unchanged by it, byte for byte. The arbiter's idle no
longer waits for the L1 partner's credits, which the interface lets the
partner keep, so STATUS.idle, a flush and a BIST drain no longer wait for
them. The core and ring resets now reach the flip-flops of their domains
through a second, clocked synchronizer behind each reset synchronizer, so
no port flip-flop takes an asynchronous assertion on its D input. The
partition's assertions start two edges later with it, at the eighth, and
the netlist of the partition is unchanged. The BIST start
between the TAP and the BIST controller is a request and acknowledge
handshake, and the TAP's update stage works on the falling edge of `tck`
(commit 38ecba5), because RTL simulations showed three faults: a core reset
during a start made a whole new run, a run that ended while `tck` was
stopped was never shown as done, and a start acted only on the rising edge
that leaves Update-DR.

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
definitions, a clean route, the top's timing in every mode and corner on
the sign-off's extraction (rounds of repair on that extraction after the
route), LVS, routing and DRC of the top in the windows that the sign-off
checks, whole sign-off runs of the top in every mode (runs top-6, top-12,
top-15, top-18, top-19 and top-20), the top's clock check (port registers
within 45.5 ps of the clock's mean arrival, clock slew), the top's crossings, equivalence and
gate-level checks, and the project's own checks: floorplan and scan
structure, the scan path structure behind the functional false paths,
netlist simulations of scan shift, BIST through the TAP and reset, flat
timing, clock arrivals, the SLVT share and static IR in scan shift at both
levels, each shown to fail on a bad input.

Open, each in [signoff/pending](signoff/pending) with its figure (run
top-20): flat timing over both levels (setup -5.0 ps at the ret_data
outputs and hold -32.9 ps at the req_offset inputs, where the port budgets
count from a register chosen among both levels' registers; the sign-off
times the top on the partition's views and meets both), slew (100 pins over
0.32 ns, up to 0.765 ns, on partition 4's fetch wires to the arbiter and on
straight wires of 260 to 290 um from the south strip to the lower row
channel), the clock tree (the tree builder's, not the planned trunk in the
channels), and the workload's IR drop at the top (2.077% and 2.321% against
1.6%, at the fill buses' repeaters at the top of the south strip; denser M5
straps would meet it, but three trial builds with denser grids lost 90 to
200 ps of setup after the route). The mutant figures meet
their limits at both levels (top 26 of 30 and 19 of 20 in the whole run on
run top-20, bank 30 of 30). The top's five survivors (a miss queue's direct
load, a slot's pending flag, the BIST enable's wait, a fill metadata bit,
the arbiter's idle) were traced through the RTL to logic that masks them
under the interface's rules (the specification's section on mutant
survivors), so no test was added for them.

Since the core and ring resets gained their clocked copies, the ports fall
quiet two edges later after a reset asserts, and the core and ring domains
leave reset two edges later (`req_ready` 43 cycles after `rst_n` is
released). The testbench and the netlists' reset check follow these
edges. The netlists predate the change, so the reset check cannot pass on
them and stands in [signoff/pending](signoff/pending) until they are
rebuilt.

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
