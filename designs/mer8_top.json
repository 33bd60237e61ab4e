{
  "top": "mer8_top",
  "files": [
    "rtl/mer_sync.v",
    "rtl/mer_reset_sync.v",
    "rtl/mer_clock_gate.v",
    "rtl/mer_sram_256x16.v",
    "rtl/mer_sram_256x32.v",
    "rtl/mer_config_bank.v",
    "rtl/mer_handshake_ring.v",
    "rtl/mer_handshake_core.v",
    "rtl/mer_carry_save_adder.v",
    "rtl/mer_prefix_adder.v",
    "rtl/mer_right_shifter.v",
    "rtl/mer_divider.v",
    "rtl/mer_correlation_sum.v",
    "rtl/mer_freeze.v",
    "rtl/mer_undershoot.v",
    "rtl/mer_baseline.v",
    "rtl/mer_correlator.v",
    "rtl/mer_cfar.v",
    "rtl/mer_capture.v",
    "rtl/mer_edge.v",
    "rtl/mer_echo_table.v",
    "rtl/mer_counters.v",
    "rtl/mer_channel.v",
    "rtl/mer_channel_config.v",
    "rtl/mer_config.v",
    "rtl/mer_ring_node.v",
    "rtl/mer_shot_input.v",
    "rtl/mer_report_port.v",
    "rtl/mer_part.v",
    "rtl/mer8/mer8_part.v",
    "rtl/mer_sram_256x64.v",
    "rtl/mer_sequencer.v",
    "rtl/mer_link_buffer.v",
    "rtl/mer_partition_port.v",
    "rtl/mer_merge.v",
    "rtl/mer_report_stream.v",
    "rtl/mer_ring_master.v",
    "rtl/mer_top_node.v",
    "rtl/mer8/mer8_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mer8_tb",
    "files": [
      "tb/mer_tb_pkg.sv",
      "tb/mer_tb.sv",
      "tb/mer8_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mer8"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=readback +then=merge,late_readback",
      "+test=clipped +ready=random +seed=4",
      "+test=baseline +then=counters,threshold_load",
      "+test=limit +seed=9 +then=applies",
      "+test=noise +ready=random +seed=7",
      "+test=longperiod",
      "+test=ring +seed=3",
      "+test=reset_ring +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_both +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/generate_cases.py",
  "macros": [
    "mer8_part",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mer8_top/setup.tcl",
    "sdc": [
      "constraints/mer8_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
