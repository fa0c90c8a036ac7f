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

![routed top, run top-5](runs/lsu_top_route.png)

The routed top of run top-5: eight partitions in the L outline, with the
texture filter's notch in the north-east corner, and the top's logic in the
strips and channels around them. Its route is nearly closed but not clean.

## Targets and results

The design is not signed off. The bank partition passed a whole sign-off
run on its final layout (run bank-4, commit 920816f): every check passed but
two pending rows that the run found stale and that were then removed. The
top has been routed on that partition (run top-5, flow of commit ce50fae):
the global route has 4 tracks of overflow, and the detailed route ended
with 3,079 violations, 783 of them shorts, most of them in the south strip.
The sign-off command's extraction reads that layout, and its logic checks
pass, but its LVS, timing, electrical and IR checks miss. Its clock tree is
still the tree builder's. The flow of commit 295925e raises the south strip
to 36.72 um, and its route (run top-6) ends with 108 violations, 35 of them
shorts, at the unit's pins; no sign-off check has been run on that layout,
so the sign-off figures below are those of run top-5.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, bank, routed and extracted, every mode and corner | 0.909 ns, no negative slack | met (sign-off `slack`, 72 items; setup 0 ps, hold +2.9 ps) | bank-4, whole run at 920816f |
| core clock, top, after the clock tree (estimated wires, flat over both levels) | 0.909 ns | func, slow corner: setup -48.4 ps, hold +19.7 ps | top-5, ce50fae, `make flat-timing` |
| core clock, top, routed, every mode and corner | 0.909 ns, no negative slack | setup -327.6 ps (SS), hold -39.2 ps (FF), shift hold -758.6 ps, on the sign-off command's extraction of a layout with 783 shorts | top-5, ce50fae |
| throughput, `FIGURE halflines_per_kcycle` | >= 1,000 | 1,000 | testbench `test=workload`, bank-4 whole run |
| hit latency, `FIGURE hit_latency_cycles` | <= 14 | 13 | testbench `test=latency`, bank-4 whole run |
| BIST through the TAP on the netlists of the whole unit, core cycles | <= 40,000 | 9,857 on the routed netlists of both levels | top-5, `make netsim` |
| cells, partition | <= 56,000 | 50,814 synthesized | bank-4, whole run |
| cells, top's own | <= 34,000 planned, 51,000 synthesized | 38,316 synthesized | top-5, ce50fae |
| utilization, partition | 52% | 53.5% synthesized, 60.2% placed | bank-2, c056413 |
| channels between partitions | <= 10 um | 9.94 um | top-5, `checks/floorplan.py` |
| SLVT share of cells | <= 28% | 6.0% bank, 6.6% top (routed netlists, fill and decap counted) | bank-4, top-5, `make cell-mix` |
| scan chains, partition | balanced within 5%, lockup latches | 8 chains of 1,920 or 1,921, a lockup latch at each input | bank-4 |
| scan chains, top | balanced within 5% | 8 chains of 17,263 to 17,272; top segments 1,903 or 1,904 | top-5, `make top-chains` |
| scan shift simulation | every chain as defined | bank: 8 chains flop by flop; top: SCANCFG 00, 20 and ff, flop by flop (routed netlists) | bank-4, top-5, `make netsim` |
| four-state reset simulation | no control output unknown | pass at both levels (routed netlists) | bank-4, top-5, `make netsim` |
| mutants caught, bank | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | bank-4 whole run |
| mutants caught, top | 26 of 30, 14 of 20 | 24 of 30, 19 of 20 | 857b365, `signoff --only mutants` |
| DRC, LVS, routing, bank | clean | pass | bank-4 whole run |
| static IR drop, bank, workload | <= 0.8% | 0.39% VDD, 0.38% VSS | bank-4, c38892a |
| static IR drop, bank, scan shift | <= 0.8% | 0.20% VDD, 0.14% VSS (`make bank-ir-shift`) | bank-4, c38892a |
| clock slew at registers, bank, TT | <= 60 ps | 30.3 ps worst | bank-4, c38892a |
| top: detailed-route violations | 0 | 3,079 (783 shorts); 108 (35 shorts) with the taller south strip | top-5, ce50fae; top-6, 295925e |
| top: static IR drop, workload | <= 1.6% | 8.05% VDD, 6.66% VSS, worst in the south strip | top-5, ce50fae |
| top: sign-off checks (all but DRC, goals, faults and record) | pass | lock, size, structure, design, placement, crossings, bench, grid, macros, equiv, rtl and coverage pass; gatesim passes since b6df0a7; lvs, slack, electrical, ir and mutants open | top-5, ce50fae |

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
definitions, the top's crossings, equivalence and gate-level checks, and
the project's own checks: floorplan and scan structure, the scan path
structure behind the functional false paths, netlist simulations of scan
shift, BIST through the TAP and reset, flat timing, clock arrivals and the
SLVT share, each shown to fail on a bad input.

Open, each in [signoff/pending](signoff/pending) with its figure: the top's
detailed route (108 violations at the unit's pins in run top-6, after 3,079
in run top-5, most of them in a south strip then 26 um tall), and with it
LVS, routing and DRC; the top's timing on routed wires (setup
-327.6 ps, hold -39.2 ps, shift hold -758.6 ps), slew at the scan enables,
IR drop (8.05%) and flat timing on routed wires; the top's clock tree (the
tree builder's, with the arbiter's gated branches and the south strip up to
140 ps later than the rest and 12,300 hold buffers, not the planned trunk
in the channels); the top's mutant figure (24 of 30); a whole sign-off run
of the top on a clean layout and its record row.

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
