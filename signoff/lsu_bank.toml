include = "signoff/lsu_bank.limits.toml"
design = "designs/lsu_bank.json"

[files]
synth = "build/lsu_bank/synth.v"
def = "build/lsu_bank/final.def"
gds = "build/lsu_bank/final.gds"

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

# every port is registered inside the partition, and the top reaches it over up to 1,000 um with repeaters
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift", "capture"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after placement"
