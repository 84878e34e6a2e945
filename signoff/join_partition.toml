include = "signoff/join_partition.limits.toml"
design = "designs/join_partition.json"
patience = 4

[files]
synth = "build/join_partition/synth/join_partition.v"
def = "build/join_partition/final.def"
gds = "build/join_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/join_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/join_partition.shift.sdc"]

# Port budgets: the top keeps 60% of 833 ps, and each input group's minimum delay is its own
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.045, 0.4998]
output_ns = [0.0, 0.4998]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.025, 0.4998]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "drain_ready"
modes = ["func"]
input_ns = [0.030, 0.4998]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.030, 0.4998]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.4998]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.045, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.025, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "drain_ready"
modes = ["shift"]
input_ns = [0.030, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.030, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.025, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.035, 6.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, so scan_en is held low to compare the functional mode"

# Power on the workload at TT, a quarter under release 1.1's 88.3 mW (run r048)
# Gating each SRAM's clock by its own accesses is predicted to bring it to about 56 mW.
[[goal]]
figure = "power_mw"
max = 66

# Release 1.3's speed grade, under the specification's ceiling of 0.909 ns
[[goal]]
figure = "period_ns"
max = 0.833
