# the 1.1 GHz grade of the cluster: the cluster's sources, with the row tag registers,
# synthesized and laid out at the grade's period as a drop-in for the 995 MHz cluster
include = ["signoff/cabac_cluster_1100.limits.toml", "signoff/cabac_cluster.bumps.toml"]
design = "designs/cabac_cluster_1100.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/cabac_cluster_1100/synth/synth.v"
def = "$build/cabac_cluster_1100/pnr/6_final.def"
gds = "$build/cabac_cluster_1100/pnr/6_final.gds"

# a drop-in: the routed 995 MHz cluster is the reference for what the chip sees
[frozen]
start = "$build/cabac_cluster/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops in for the 995 MHz cluster: the chip's floorplan, bumps and routing to the cluster stay as they are, and only timing views, power and IR maps differ"

# the grade's own goals, derived in the plan before its runs: release 1.1's power with
# the dynamic part at the grade's clock and 5% for faster cells
[[goal]]
figure = "power_mw"
max = 385

[[mode]]
name = "func"
sdc = ["constraints/cabac_cluster_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_cluster_1100.shift.sdc"]

# ports that the specification gives no budget: the scan ports are held still by the
# tester outside the shift mode, and the resets are asynchronous with a delay bound
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n", "reg_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "cabac_partition"
lef = "$build/cabac_partition_1100/views/cabac_partition.lef"
gds = "$build/cabac_partition_1100/pnr/6_final.gds"
report = "$build/signoff/cabac_partition_1100/report.json"
lib = { slow = "$build/cabac_partition_1100/views/cabac_partition_slow.lib", typical = "$build/cabac_partition_1100/views/cabac_partition_typical.lib", fast = "$build/cabac_partition_1100/views/cabac_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# the register port's crossings, all inside reg_port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge_q", "u_reg_port.request_q"]
reason = "the four-phase handshake's request and acknowledge levels cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset_sync.u_sync.meta"]
reason = "the register port's reset is asynchronous at its pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.meta"]
reason = "the core reset is asynchronous at its pin"

[[crossing]]
scheme = "reset"
from = ["u_port_reset_sync.u_sync.q"]
reason = "reg_rst_n is synchronized into clk, so that it alone clears both halves of the handshake. rst_n does not cross into reg_clk, because it only holds back an access waiting for the core, and an acknowledge already given stays until reg_req falls"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data_q"]
to = ["u_reg_port.reg_rdata"]
reason = "the read data is held by the core until the synchronized acknowledge loads it"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_addr", "u_reg_port.access_wdata", "u_reg_port.access_write"]
reason = "address, data and direction are held by the register side while the request crosses; the core loads them only after the synchronized request"

# the registers run against the BIST start rule of the interface (Registers)
[[fault]]
patch = "tests/faults/start_accepted_busy.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/start_refused_idle.patch"
fails = "bench:run/test=registers"
