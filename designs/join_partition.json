{
  "top": "join_partition",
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
    "rtl/partition/join_schur_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "join_initializer_tb",
    "files": [
      "rtl/top/join_beat_map.sv",
      "rtl/top/join_distributor.sv",
      "rtl/top/join_drain_buffer.sv",
      "rtl/top/join_fifo.sv",
      "rtl/top/join_ingest.sv",
      "rtl/top/join_initializer.sv",
      "rtl/top/join_load_buffer.sv",
      "rtl/top/join_pilot_gen.sv",
      "rtl/top/join_read_link.sv",
      "rtl/top/join_reset_control.sv",
      "rtl/top/join_ring_node.sv",
      "rtl/top/join_ring_registers.sv",
      "rtl/top/join_round_robin.sv",
      "rtl/top/join_sequencer.sv",
      "rtl/top/join_staging.sv",
      "rtl/top/join_start_handshake.sv",
      "rtl/top/join_status_handshake.sv",
      "rtl/top/join_write_link.sv",
      "tb/join_initializer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 120,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=limits",
      "+test=walk",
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
    "fakeram7_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition.mk",
    "sdc": [
      "constraints/join_partition.func.sdc"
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
