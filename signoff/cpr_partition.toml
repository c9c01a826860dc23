include = "signoff/cpr_partition.limits.toml"
design = "designs/cpr_partition.json"

[vars]
build = "build/cpr_partition"
platform = "$FLOW_HOME/platforms/asap7"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# both modes read one file, which takes the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cpr_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_partition.sdc"]

# port budgets of the partition, which the top's budgets are split from
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
input_pct = [0, 70]
output_pct = [0, 60]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement, so the RTL ties scan_out low"

[[macro]]
name = "fakeregfile_128x64"
lef = "$platform/lef/fakeregfile_128x64.lef"
lib = { typical = "$platform/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]
