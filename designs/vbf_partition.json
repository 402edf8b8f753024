{
  "top": "vbf_partition",
  "files": [
    "rtl/common/vbf_pkg.sv",
    "rtl/common/vbf_sync.sv",
    "rtl/common/vbf_reset_sync.sv",
    "rtl/ihp/vbf_clock_gate.sv",
    "rtl/ihp/vbf_trace_bank.sv",
    "rtl/partition/vbf_channel.sv",
    "rtl/partition/vbf_channel_sum.sv",
    "rtl/partition/vbf_interpolator.sv",
    "rtl/partition/vbf_leg.sv",
    "rtl/partition/vbf_leg_fraction.sv",
    "rtl/partition/vbf_partition.sv",
    "rtl/partition/vbf_seed_receiver.sv",
    "rtl/partition/vbf_weight.sv",
    "rtl/partition/vbf_word_builder.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "clk_ingest",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vbf_tb",
    "files": [
      "rtl/common/vbf_pkg.sv",
      "rtl/common/vbf_sync.sv",
      "rtl/common/vbf_reset_sync.sv",
      "rtl/ihp/vbf_clock_gate.sv",
      "rtl/ihp/vbf_trace_bank.sv",
      "rtl/ihp/vbf_geometry_table.sv",
      "rtl/top/vbf_apb_regs.sv",
      "rtl/top/vbf_cross_sum.sv",
      "rtl/top/vbf_fifo.sv",
      "rtl/top/vbf_ingest.sv",
      "rtl/top/vbf_isqrt.sv",
      "rtl/top/vbf_raw_pipe.sv",
      "rtl/top/vbf_seed_bus.sv",
      "rtl/top/vbf_seed_engine.sv",
      "rtl/top/vbf_seed_multiplier.sv",
      "rtl/top/vbf_sequencer.sv",
      "rtl/top/vbf_table_port.sv",
      "rtl/top/vbf_top.sv",
      "tb/vbf_tb_pkg.sv",
      "tb/vbf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=3",
      "+test=idle +seed=4",
      "+test=settings +seed=5",
      "+test=distance +seed=12",
      "+test=queue +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ingest +seed=8",
      "+test=reset_apb +seed=9",
      "+test=reset_table +seed=10",
      "+test=reset_min +seed=11"
    ],
    "instance": "dut.u_part_nw"
  },
  "spec": "doc/specification.rst",
  "model": "model/vbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/synth/vbf_partition/config.mk",
    "sdc": [
      "flow/constraints/vbf_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_ingest_n",
      "active": "low",
      "sync": false
    }
  ]
}
