include = "signoff/join_initializer.limits.toml"
design = "designs/join_initializer.json"
patience = 4

[files]
synth = "build/join_initializer/synth.v"
def = "build/join_initializer/final.def"
gds = "build/join_initializer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/join_initializer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/join_initializer.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "join_partition"
lef = "build/join_partition/join_partition.lef"
gds = "build/join_partition/final.gds"
lib = { slow = "build/join_partition/join_partition_slow.lib", fast = "build/join_partition/join_partition_fast.lib", typical = "build/join_partition/join_partition_typical.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, so scan_en is held low to compare the functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n", "rst_n"]
reason = "asynchronous reset inputs, each taken through its own two-flop synchronizer"
