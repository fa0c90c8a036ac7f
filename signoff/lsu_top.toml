include = ["signoff/lsu_top.limits.toml", "signoff/lsu_top.bumps.toml"]
design = "design.json"

# the whole unit is read flat, eight partitions with it, so every tool gets three times its time
patience = 3

# the top's build folder, which make takes as TOP_BUILD (signoff run ... -D build=FOLDER), and the
# routed bank's views; CI's early check takes the placed bank's
[vars]
build = "build/lsu_top"
bank_views = "build/lsu_bank"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lsu_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsu_top/capture.sdc"]

# the routed bank, from its own run
[[macro]]
name = "lsu_bank"
lef = "$bank_views/lsu_bank.lef"
gds = "build/lsu_bank/final.gds"
lib = { slow = "$bank_views/lsu_bank_slow.lib", typical = "$bank_views/lsu_bank_typical.lib", fast = "$bank_views/lsu_bank_fast.lib" }

[[macro]]
name = "fakeram7_64x28"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib" }
model = ["sim/fakeram7_64x28.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["sim/fakeram7_64x256.v"]

# the shader core's last repeater drives every input, clocks included, and each output sees about 20 um of wire and a flip-flop
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# budgets that the specification leaves open: req_ready as the return port, and in the scan modes every
# core port keeps its functional share of the 10 ns tester period
[[timing.port]]
name = ["req_ready"]
modes = ["func", "bist", "shift", "capture"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["req_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["ret_*"]
modes = ["shift", "capture"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["l1_*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_pct = [0.0, 40.0]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_reset.u_reset_sync.*", "u_ring.u_reset_sync.*", "u_reset.u_reset_clocked.*", "u_ring.u_reset_clocked.*"]
modes = ["func", "bist"]
reason = "each reset clears the two stages of its own reset synchronizer asynchronously, and they release it on their clock. Their output reaches only the first stage of a second two-stage synchronizer, which takes it on the clock again for every other flip-flop of the domain. The pin also reaches that stage's D input through the test_mode bypass, held off in these modes"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_reset_sync.*"]
modes = ["func", "bist"]
reason = "the TAP's three synchronizers (acknowledge, busy and done) take trst_n through a two-stage reset synchronizer of their own, whose output a second two-stage synchronizer takes on tck again"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "trst_n clears the TAP's own flops asynchronously, as IEEE 1149.1 allows, because the TAP is on no chain. Released, the TAP sits in Test-Logic-Reset, where the instruction, SCANCFG and tdo load their reset values again, the other flops hold theirs, and the state can move only to Run-Test/Idle, one bit away, so a release near a tck edge still leaves a legal state"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives each reset in step with its clock"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
to = ["u_ring.u_request_sync.*"]
gated_by = ["u_reset.unit_rst_n[3]"]
reason = "ring request into the core domain, cleared in both stages by the registers' unit reset, a core-domain register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ack"]
to = ["u_ring.u_ack_sync.*"]
reason = "core acknowledge back to the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_write", "u_ring.held_addr", "u_ring.held_data"]
reason = "held while the ring request is high, and read by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.read_data"]
to = ["u_ring.response"]
reason = "held while the core acknowledge is high, and read by the ring node only after the synchronized acknowledge"

# BIST start and status through the TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request"]
to = ["u_bist.u_start_sync.*"]
reason = "BIST start request from the TAP into the core domain, a level held until the TAP sees the acknowledge. The synchronizer has no reset, so that a request still high when a core reset ends is answered and starts no run"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.start_ack"]
to = ["u_tap.u_ack_sync.*"]
reason = "acknowledge of the BIST start request into the TAP domain, a level that stays until the request has fallen. It follows busy and done by two core cycles, so the TAP sees their new values once it sees it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.busy", "u_bist.done"]
to = ["u_tap.u_busy_sync.*", "u_tap.u_done_sync.*"]
reason = "BIST busy and done, each a register of its own, into the TAP domain"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail"]
to = ["u_tap.dr_shift"]
reason = "the fail bits are still after a run, and the TAP captures them only once done is synchronized"

# scan configuration and chain outputs
[[crossing]]
scheme = "static"
from = ["u_tap.scancfg"]
to = ["scan_out", "u_bank*.scan_in"]
reason = "SCANCFG changes only in Update-DR of its instruction or in Test-Logic-Reset, and the test procedure writes it only while the chains are not shifting. Its bypass selects reach only the partitions' chain inputs, which feed a lockup latch ahead of a scan input, and scan_out"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "bist"]
reason = "scan_out is the end of the chains' bypass multiplexers and is read by the tester only in shift and capture, where it is timed on clk. In the functional modes it shows whatever the last flip-flop of each chain holds, and nothing samples it"

[[allow]]
what = "latch"
names = ["scan_ring_lockup_*"]
reason = "a negative-level lockup latch (DLLx1) on ring_clk, the launching clock, where each chain moves from the ring node's flip-flops to the core's. It keeps the old bit until the falling edge after the ring flop's edge, which gives half a shift cycle of hold against the skew between the ring and core trees"

# The stitched top segments now drive the partitions' chain inputs. These reach only a lockup latch ahead
# of a scan input, which no function reads while scan_en is low, so they are held like the test pins.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains, with the partitions' chain inputs, are stitched after placement"

# Nothing is moved here. The three-register fill-valid path of each bank (u_arb.fill_valid, then stages 1 and
# 2 of u_fill_valid_stage) stands in the synthesized and final netlists as in the RTL, and equiv proves it
# register by register. The RTL reader turns the one-bit stage array into a vector whose bit 2 is the array's
# element 0, the arbiter's register, so by name the comparison pairs it with the second wire register.
[[retimed]]
registers = ["u_arb.fill_valid", "g_bank_port*.u_fill_valid_stage.*"]
reason = "the RTL reader names the arbiter's fill-valid register after bit 2 of the one-bit stage array, which the netlists give to the last wire register, so these 24 registers rest on the random runs instead of a pairing by name"

