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

![routed top, run top-27](runs/lsu_top_route.png)

The routed top of run top-27: eight partitions in the L outline, with the
texture filter's notch in the north-east corner, and the top's logic in the
strips and channels around them.

## Targets and results

The partition is signed off: its whole sign-off run on run bank-6, rebuilt
at commit e3dfd9d, ends SIGNOFF PASS with 27 checks passed (8 cores;
[runs/top-27.rst](runs/top-27.rst)), as its run at commit 6fdcc1a did. The
top is not signed off.

The top's layout is run top-27 (flow of commit d129578,
[runs/top-27.rst](runs/top-27.rst)): the M9 grid of a 2 um strap every 6 um
(both rails built), seven rounds of repair on the sign-off's extraction, the
first three of which also bring the partitions' registers and the port
registers to the mean clock arrival of the top's registers, a tune stage after
round 5, a skew stage, a slew stage, a stage that puts a buffer at each input
port whose net meets other logic, a margins stage that times the core clock's
outputs 20 ps tighter and aims every path 5 ps clear (flat timing takes that
much from them), and the slew stage once more on the final wires. Its flow's
final report, on the sign-off's extraction, reads setup +4.7 ps and hold
+1.4 ps. Its whole sign-off run (10 cores, commit d129578, 2 hours 22 minutes) ends
SIGNOFF FAIL with 26 checks passed, among them slack (setup +2.9 ps, hold
+1.3 ps), drc, lvs, routing, gatesim and the constraint checks. Clocks and
ir are open on their pending rows. Electrical fails only on its pending row:
every slew, capacitance and port buffer item passed, and the check fails a
row with nothing under it, so the row is gone.
Figures name their run.

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, bank, routed and extracted, every mode and corner | 0.909 ns, no negative slack | met (sign-off `slack`, 72 items; setup 0 ps, hold +2.7 ps) | bank-6, whole run at 6fdcc1a |
| core clock, top, routed, every mode and corner (sign-off's extraction) | 0.909 ns, no negative slack | met (sign-off `slack`, 90 items; setup +2.9 ps, hold +1.3 ps) | top-27 whole run at d129578 |
| core clock, top, flat over both levels on the routed wires | 0.909 ns, no negative slack | setup met in every mode and corner (func and bist +5.0 ps at SS); FAIL on hold: -11.2 ps at FF in every mode (TNS -349.6 ps, the L1 response inputs); shift and capture hold +16.1 ps at SS | top-27, `make flat-timing` |
| throughput, `FIGURE halflines_per_kcycle` | >= 1,000 | 1,000 (the peak holds up to an L1 latency of 55 cycles, `make bench-latency`) | testbench `test=workload`, bank-6 whole run |
| hit latency, `FIGURE hit_latency_cycles` | <= 14 | 13 | testbench `test=latency`, bank-6 whole run |
| BIST through the TAP on the netlists of the whole unit, core cycles | <= 40,000 | 9,857 (224 `tck` cycles) on the routed netlists of both levels | top-27, `make netsim` |
| cells, partition | <= 56,000 | 50,814 synthesized | bank-6 whole run |
| cells, top's own | <= 34,000 planned, 51,000 synthesized | 38,306 synthesized; `size` passes | top-27 whole run |
| utilization, partition | 52% | 53.5% synthesized | bank-6, `checks/floorplan.py` |
| channels between partitions | <= 10 um | 9.94 um | top-27, `checks/floorplan.py` |
| SLVT share of cells | <= 28% | 7.5% bank, 6.4% top (routed netlists, fill and decap counted; 8.4% and 10.0% of logic cells alone) | bank-6, top-27, `make cell-mix` |
| scan chains, partition | balanced within 5%, lockup latches | 8 chains of 1,920 or 1,921, a `DHLx1` lockup latch on the partition's `clk` at each input | bank-6, `checks/scan_paths.py` |
| scan chains, top | balanced within 5% | 8 chains of 17,264 to 17,274 flip-flops through the top's segments (1,904 to 1,906) and the partitions | top-27, `make top-chains` |
| scan shift simulation | every chain as defined | bank: 8 chains flop by flop; top: SCANCFG 00, 20 and ff, flop by flop (routed netlists) | bank-6, top-27, `make netsim` |
| four-state reset simulation | no control output unknown | pass at both levels; the top's ports known from the third core edge, `req_ready` 43 cycles after `rst_n` (routed netlists) | bank-6, top-27, `make netsim` |
| no asynchronous reset assertion at a data input | none but the synchronizers' | pass on the routed top (the resets reach 4 inputs, all at the allowed synchronizers) | top-27, `make reset-paths` |
| mutants caught, bank | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | bank-6 whole run |
| mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 (survivors 3, 6, 12, 20 and 102) | top-27 whole run |
| gate-level runs | every run from random starts | bank: pass; top: 24 of 24 | bank-6 whole run at e3dfd9d, top-27 whole run |
| DRC, LVS, routing, bank | clean | pass | bank-6 whole run |
| static IR drop, bank, workload | <= 0.8% | 0.520% VDD, 0.477% VSS | bank-6 whole run |
| static IR drop, bank, scan shift | <= 0.8% | 0.248% VDD, 0.198% VSS (`make bank-ir-shift`) | bank-6 |
| top: LVS, grid, placement, power | clean, 5 of 5 | pass | top-27 whole run |
| top: DRC, routing | clean | pass (DRC on 886 of 4,428 windows of 10 um, as the sign-off samples a die of this size) | top-27 whole run |
| top: clocks, port registers within 5% of the period of the mean, clock-pin slew at TT | 45.5 ps, 60 ps | port registers: pass in every mode and corner; FAIL on clock-pin slew at TT: 23 of 15,346 pins over, up to 79.57 ps at `u_arb.g_queue[4].u_queue.write_ptr[0]` | top-27 whole run |
| top: static IR drop, workload, bumps on a 50 um array | <= 1.6% | VDD 2.697%, VSS 2.658%, at the fill buses' repeaters at the top of the south strip (run top-23: 2.693%, 2.672%) | top-27 whole run |
| top: static IR drop, scan shift | <= 1.6% | VDD 0.613%, VSS 0.719% (`make top-ir-shift`) | top-27 |
| top: slew at pins | 0.32 ns | met in every mode and corner (worst 0.3190 ns at SS, 0.3137 ns at TT, 0.3193 ns at FF); no capacitance miss | top-27 whole run |
| top: a buffer at each port that switches | every port | pass (`electrical`: the ports stage's buffers at 13 input ports, and at each output the buffer or inverter of synthesis and the repairs) | top-27 whole run |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a record.
Every miss stands in [signoff/pending](signoff/pending) with its figure,
the project's own checks under keys without a colon. The trial scripts in
`flow/lsu_top/trial/` run on the layout of commit e0319b0 (run top-20), and
are not part of the build or of CI.

## RTL freeze

The RTL is frozen at commit c1f5dad. From then on an RTL change needs a
reason from a report, a review or a failing test, written in the record of
the run that shows it. Four such changes have been made. The partition's
own assertions start at the sixth clock edge (commit 0415829), because they
fired in the top's gate-level runs of run top-4B from random start states
before the pin reset had reached the partition's units; with the clocked
reset copies they start at the eighth, and the partition's netlist is
unchanged by either. The other three are recorded in run top-21: the
arbiter's idle no longer waits for L1 credits (commit 83ef8a6), every
flip-flop of the core and ring domains takes its reset from a clocked copy
behind the reset synchronizer (commit 014df5e), and the BIST start is a
request and acknowledge handshake with the TAP's update stage on the
falling edge of `tck` (commit 38ecba5).

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst)), the interface
([doc/interface.rst](doc/interface.rst)), the test procedure
([doc/test.rst](doc/test.rst)), the design review table
([doc/design_review.rst](doc/design_review.rst)), two protocol models
(`make model`, [doc/models.rst](doc/models.rst)), the RTL of both levels at
full size with the top-level scan chains through the partitions and their
SCANCFG bypass, the self-checking testbench with its reference model, the
constraints of every mode at both levels, both levels' flows from synthesis
to GDS with their chain definitions, the partition's sign-off, and the project's own
checks (shown on run top-27's layout): floorplan
and scan structure with the lockup latches' type and clock, the scan path
structure behind the functional false paths, the reset paths, netlist
simulations of scan shift, BIST through the TAP and reset, the SLVT share
and the IR drop in scan shift at both levels, each shown to fail on a bad
input.

Open, each in [signoff/pending](signoff/pending) with its figure: the top's
clocks check (on run top-27 the port registers pass, but 23 clock pins have
up to 79.57 ps of slew at TT against 60 ps); its IR drop in the workload
(VDD 2.697% and VSS 2.658% against 1.6% on run top-27, VDD 0.004 points
above run top-23's 2.693%); flat
timing over both levels (an own check; on run top-27 setup is met and hold
misses by 11.2 ps at the fast corner, TNS -349.6 ps, against -32.9 ps and
-4,499.7 ps listed before the RTL repairs); and the clock tree (the tree
builder's, not the planned trunk in the channels, with the partitions'
registers aligned to the top's at the slow corner alone). The testbench's
twelve runs take about 104 s together in Verilator (the top's whole run on
run top-27), over the 40 s that keep the gate-level and mutant checks short.

## Building and testing

The test command, which `.ci/run` calls on a clean clone, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks at both
levels, takes the bank through global placement, proves that netlist
equivalent to the RTL, runs `signoff run --early` on both levels, holds
both floorplans to their targets with `checks/floorplan.py`, and runs the
reset path check on the synthesized top. The floorplan, scan path and reset
path checks are shown to fail on planted faults (`tests/checks/`).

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
| `make bench-latency` | the workload at fixed L1 latencies of 8 to 64 cycles |
| `make reset-paths` | no data input but a synchronizer's takes an asynchronous reset assertion |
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
