include = "signoff/cabac_cluster.limits.toml"
design = "designs/cabac_cluster.json"

[files]
synth = "build/cabac_cluster/synth/synth.v"
def = "build/cabac_cluster/pnr/6_final.def"
gds = "build/cabac_cluster/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabac_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_cluster.shift.sdc"]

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
lef = "build/cabac_partition/views/cabac_partition.lef"
gds = "build/cabac_partition/pnr/6_final.gds"
lib = { slow = "build/cabac_partition/views/cabac_partition_slow.lib", typical = "build/cabac_partition/views/cabac_partition_typical.lib", fast = "build/cabac_partition/views/cabac_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
