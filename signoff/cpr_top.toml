include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.power.toml"]
design = "designs/cpr_top.json"
# The top's die is thirteen times the partition's, its DRC runs on a fifth of
# its 1,891 windows of 10 um, and it holds eight partitions beside its own
# 96,000 cells, so every tool gets three times as long.
patience = 3

[vars]
build = "build/cpr_top"
partition = "build/cpr_partition"
platform = "$FLOW_HOME/platforms/asap7"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# both modes read one file, which takes the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/cpr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.sdc"]

# budgets of the ports that the specification leaves open, and of the
# functional ports in shift, as the constraints give them
[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.275]

[[timing.port]]
name = "rst_fabric_n"
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.275]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# crossings, every one a level handshake through cpr_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q", "u_status.request_q"]
reason = "commit or fetch request and status request, levels from clk_fabric registers into clk_core synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ack_q", "u_config.fetch_q", "u_status.answer_q"]
reason = "configuration acknowledge, fetch request after a core reset and status answer, levels from clk_core registers into clk_fabric synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.ready_q"]
reason = "core ready, which falls with rst_core_n, so that the fabric side sees a core reset and answers reads of core status with ERROR"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_set_q"]
reason = "committed set, held while the request is high and loaded into a bank on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.held_*"]
reason = "status snapshot, held until the answer falls and taken on the synchronized answer"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ alike, and IDLE and BUSY alike, so only ahb_htrans[1] is read (interface manual, AHB-Lite transfers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a bit above bit 15, and bits not listed ignore writes (interface manual, Registers)"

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

# the hardened partition, by the views of its own run
[[macro]]
name = "cpr_partition"
lef = "$partition/cpr_partition.lef"
gds = "$partition/final.gds"
lib = { slow = "$partition/cpr_partition_slow.lib", typical = "$partition/cpr_partition_typical.lib", fast = "$partition/cpr_partition_fast.lib" }
