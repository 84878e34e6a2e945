rtl/common/join_sync_bit.sv
rtl/common/join_reset_sync.sv
rtl/top/join_reset_control.sv
rtl/top/join_sequencer.sv
rtl/top/join_status_handshake.sv
rtl/top/join_start_handshake.sv
rtl/top/join_ring_node.sv
rtl/top/join_ring_registers.sv
tests/unit/top_ring_tb.sv
