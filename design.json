{
  "top": "roskilde_nsc",
  "files": [
    "rtl/nsc_clock_gate.sv",
    "rtl/nsc_clock_mux.sv",
    "rtl/nsc_sync.sv",
    "rtl/nsc_reset_sync.sv",
    "rtl/nsc_sram_state.sv",
    "rtl/nsc_sram_ring.sv",
    "rtl/nsc_sram_synapse.sv",
    "rtl/nsc_prefix_adder.sv",
    "rtl/nsc_carry_tree.sv",
    "rtl/nsc_multiplier.sv",
    "rtl/nsc_exp_table.sv",
    "rtl/nsc_integrator_engine.sv",
    "rtl/nsc_integrator.sv",
    "rtl/nsc_interpolator.sv",
    "rtl/nsc_row_reader.sv",
    "rtl/nsc_ring_accumulator.sv",
    "rtl/nsc_bist_collar.sv",
    "rtl/nsc_lane.sv",
    "rtl/nsc_crossbar.sv",
    "rtl/nsc_param_bank.sv",
    "rtl/nsc_sequencer.sv",
    "rtl/nsc_spi_port.sv",
    "rtl/nsc_registers.sv",
    "rtl/nsc_async_fifo.sv",
    "rtl/nsc_input_port.sv",
    "rtl/nsc_output_port.sv",
    "rtl/nsc_bist_controller.sv",
    "rtl/nsc_core.sv",
    "rtl/roskilde_nsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "in_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "roskilde_nsc_tb",
    "files": [
      "tb/roskilde_nsc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=bist",
      "+test=resets",
      "+test=ring",
      "+test=input",
      "+test=spi",
      "+test=overrun",
      "+test=numeric",
      "+test=populations"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nsc_network.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc",
      "constraints/roskilde_nsc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
