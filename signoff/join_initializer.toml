include = ["signoff/join_initializer.limits.toml", "signoff/join_initializer.power.toml", "signoff/join_initializer.common.toml"]
design = "designs/join_initializer.json"
patience = 4

[files]
synth = "build/join_initializer/synth/join_initializer.v"
def = "build/join_initializer/final.def"
gds = "build/join_initializer/final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_start_handshake.command_line", "u_start_handshake.command_code", "u_start_handshake.command_abort"]
reason = "start or abort command, held in the ring clock from the request until the acknowledge returns, and taken in the core clock only in the cycle that the synchronized request is first seen"

# Power on the workload at TT with the four partitions, a quarter under release 1.1's 386.5 mW (run r048)
# Gating each SRAM's clock by its own accesses is predicted to bring it to about 249 mW.
[[goal]]
figure = "power_mw"
max = 290

# Release 1.3's speed grade, under the specification's ceiling of 0.909 ns
[[goal]]
figure = "period_ns"
max = 0.833
