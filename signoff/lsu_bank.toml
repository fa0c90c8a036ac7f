include = "signoff/lsu_bank.limits.toml"
design = "designs/lsu_bank.json"

# the bank's build folder, which make takes as BANK_BUILD (signoff run ... -D build=FOLDER)
[vars]
build = "build/lsu_bank"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsu_bank/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lsu_bank/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lsu_bank/capture.sdc"]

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

# the top's last repeater drives every input, and every output sees its wire and a repeater
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# these ports are registered inside the partition, and the top reaches them over up to 1,000 um with repeaters
[[timing.port]]
name = ["lreq_*", "lbeat_*", "fetch_*", "fill_*", "bist_*", "rst_n", "test_mode", "scan_en", "scan_out*"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# the lockup latch at each chain input closes at the falling edge of clk, so the top's wires get 35%
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0.0, 35.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a positive-level lockup latch (DHLx1) on the bank's own clk at each chain input keeps a bit that the top launches early until the first flop has sampled, which gives half a shift cycle of hold against the top's clock tree"

[[allow]]
what = "unread_input"
names = ["fill_id[7]"]
reason = "the identifier keeps five entry bits for every PENDING, and at PENDING 16 the bank reads four of them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"
