# the 1.1 GHz grade of the partition: the partition's sources, synthesized and laid out at
# the grade's period in the outline of the 995 MHz partition
include = "signoff/cabac_partition_1100.limits.toml"
design = "designs/cabac_partition_1100.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/cabac_partition_1100/synth/synth.v"
def = "$build/cabac_partition_1100/pnr/6_final.def"
gds = "$build/cabac_partition_1100/pnr/6_final.gds"

# the grade's own goal, derived in the plan before its runs: the release's power with the
# dynamic part at the grade's clock and 5% for faster cells
[[goal]]
figure = "power_mw"
max = 48

[[mode]]
name = "func"
sdc = ["constraints/cabac_partition_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_partition.shift.sdc"]

# the partition's own port budgets, derived in the plan from the top's wiring: the north
# links take the cluster's 400 ps and the top's share of the wire, which the period does
# not change, and the spine links half the period; the first entry that matches a port
# binds it, so the named groups stand ahead of "*";
# the scan ports are held still by the tester outside the shift mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["syn_*", "rate_req_*", "rate_rsp_ready"]
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = ["syn_ready", "rate_req_ready", "rate_rsp_valid", "rate_rsp_data*"]
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["rate_req_data[36]", "rate_req_data[37]", "rate_req_data[38]", "rate_req_data[39]", "rate_req_data[40]", "rate_req_data[41]", "rate_req_data[42]", "rate_req_data[43]", "rate_req_data[44]", "rate_req_data[45]", "rate_req_data[46]", "rate_req_data[47]"]
reason = "bits 47:36 of a pricing beat are reserved and 0, so the partition does not store them"
