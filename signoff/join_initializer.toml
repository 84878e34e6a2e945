include = ["signoff/join_initializer.limits.toml", "signoff/join_initializer.power.toml"]
design = "designs/join_initializer.json"
patience = 4

[files]
synth = "build/join_initializer/synth/join_initializer.v"
def = "build/join_initializer/final.def"
gds = "build/join_initializer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/join_initializer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/join_initializer.shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ef_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cs_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "join_partition"
lef = "build/join_partition/results/join_partition.lef"
gds = "build/join_partition/final.gds"
lib = { slow = "build/join_partition/results/join_partition_slow.lib", fast = "build/join_partition/results/join_partition_fast.lib", typical = "build/join_partition/results/join_partition_typical.lib" }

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
