{
  "top": "join_initializer",
  "files": [
    "rtl/common/join_pkg.sv",
    "rtl/partition/join_extend_pkg.sv",
    "rtl/common/join_clock_gate.sv",
    "rtl/common/join_reset_sync.sv",
    "rtl/common/join_sram_128x64.sv",
    "rtl/common/join_sram_256x64.sv",
    "rtl/common/join_sync_bit.sv",
    "rtl/partition/join_complex_multiplier.sv",
    "rtl/partition/join_drain_engine.sv",
    "rtl/partition/join_estimate_buffer.sv",
    "rtl/partition/join_extend_core.sv",
    "rtl/partition/join_extend_operands.sv",
    "rtl/partition/join_extend_sequencer.sv",
    "rtl/partition/join_inverse_buffer.sv",
    "rtl/partition/join_lane_multiplier.sv",
    "rtl/partition/join_lane_reduction.sv",
    "rtl/partition/join_load_engine.sv",
    "rtl/partition/join_load_queue.sv",
    "rtl/partition/join_mac_lane.sv",
    "rtl/partition/join_multiplier.sv",
    "rtl/partition/join_normalizer.sv",
    "rtl/partition/join_partition.sv",
    "rtl/partition/join_pilot_correlator.sv",
    "rtl/partition/join_schur_unit.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_beat_map.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_distributor.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_drain_buffer.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_fifo.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_ingest.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_initializer.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_load_buffer.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_pilot_gen.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_read_link.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_reset_control.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_ring_node.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_ring_registers.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_round_robin.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_sequencer.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_staging.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_start_handshake.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_status_handshake.sv",
    "build/join_initializer_flag_tone/src/rtl/top/join_write_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "join_initializer_tb",
    "files": [
      "build/join_initializer_flag_tone/src/tb/join_initializer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 120,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=flag_rise",
      "+test=flag_tone",
      "+test=review",
      "+test=ring",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+14",
      "+test=abort",
      "+test=abort_settle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/initializer.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "join_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flag_tone.mk",
    "sdc": [
      "constraints/join_initializer.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_tone",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Quantization errors in digital signal processors of radar systems",
      "TIES narrowband signal conversion unit design report"
    ]
  }
}
