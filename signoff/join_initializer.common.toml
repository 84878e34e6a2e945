# Modes, ports, macros, scan and crossings of the top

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
hold = { scan_en = 0, "join_partition/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, so scan_en is held low to compare the functional mode; chains 0 to 7 pass through the top's own flops before they enter the first partition, which rewires the partitions' scan inputs, and these only shift while scan_en is high"

[[crossing]]
scheme = "synchroniser"
from = ["ring_rst_n", "rst_n"]
reason = "asynchronous reset inputs, each taken through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_start_handshake.request", "u_start_handshake.acknowledge", "u_status_handshake.request", "u_status_handshake.acknowledge"]
reason = "four-phase handshakes between the ring and the core, each request and acknowledge taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_control.unit_reset_n[9]"]
reason = "the core's synchronized reset state, taken into the ring clock through a two-flop synchronizer so that the ring side refuses a start while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_status_handshake.held"]
reason = "status snapshot, held in the core clock from the request until the acknowledge returns, and taken in the ring clock only when the synchronized request is seen"
