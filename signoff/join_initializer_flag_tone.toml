include = ["signoff/join_initializer.limits.toml", "signoff/join_initializer.power.toml", "signoff/join_initializer.common.toml"]
name = "join_initializer-flag_tone"
design = "designs/join_initializer_flag_tone.json"
patience = 4

[files]
synth = "build/join_initializer_flag_tone/synth/join_initializer.v"
def = "build/join_initializer_flag_tone/final.def"
gds = "build/join_initializer_flag_tone/final.gds"

[[crossing]]
scheme = "qualified"
from = ["u_start_handshake.command_line", "u_start_handshake.command_code", "u_start_handshake.command_abort"]
reason = "start or abort command, held in the ring clock from the request until the acknowledge returns, and taken in the core clock only in the cycle that the synchronized request is first seen"

# No layers are listed, so the routing and via layers of the top are free
[frozen]
start = "build/join_initializer/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the ECO changes FLAG_TONE[15] by rewiring spare cells of the finished top on the metal layers alone, so every cell, fill and tap keeps its master and place, the clock tree keeps its cells and sinks, and the ports, pins, pin order and outline stay as the partitions and chip integration see them"

# Release 1.3's power and speed grade
[[goal]]
figure = "power_mw"
max = 290

[[goal]]
figure = "period_ns"
max = 0.833

# A metal-only fix: no cell added, removed, moved or resized, and about ten touched nets with a few neighbours
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
