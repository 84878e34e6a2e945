rtl/common/join_pkg.sv
rtl/common/join_clock_gate.sv
rtl/common/join_sram_128x64.sv
rtl/common/join_sram_256x64.sv
rtl/models/fakeram7_128x64.sv
rtl/models/fakeram_256x64.sv
rtl/partition/join_load_queue.sv
rtl/partition/join_estimate_buffer.sv
rtl/partition/join_pilot_correlator.sv
rtl/partition/join_inverse_buffer.sv
rtl/partition/join_load_engine.sv
rtl/partition/join_drain_engine.sv
tests/unit/partition_mem_tb.sv
