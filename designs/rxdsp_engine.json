{
  "top": "rxdsp_engine",
  "files": [
    "rtl/rxdsp_pkg.sv",
    "rtl/engine/eng_band_store.sv",
    "rtl/engine/eng_booth_rows.sv",
    "rtl/engine/eng_csa_tree.sv",
    "rtl/engine/eng_delay.sv",
    "rtl/engine/eng_eighth_rotator.sv",
    "rtl/engine/eng_equalizer.sv",
    "rtl/engine/eng_fft.sv",
    "rtl/engine/eng_fft_stage.sv",
    "rtl/engine/eng_gradient.sv",
    "rtl/engine/eng_ifft.sv",
    "rtl/engine/eng_output_store.sv",
    "rtl/engine/eng_pair_stage.sv",
    "rtl/engine/eng_real_split.sv",
    "rtl/engine/eng_rotator.sv",
    "rtl/engine/eng_saturate.sv",
    "rtl/engine/eng_split_unit.sv",
    "rtl/engine/eng_twiddle.sv",
    "rtl/engine/rxdsp_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxdsp_tb",
    "files": [
      "rtl/common/rxdsp_clock_gate.sv",
      "rtl/common/rxdsp_clock_mux.sv",
      "rtl/common/rxdsp_reset_sync.sv",
      "rtl/common/rxdsp_sram_32x46.sv",
      "rtl/common/rxdsp_sram_64x64.sv",
      "rtl/common/rxdsp_sync.sv",
      "rtl/top/rxdsp.sv",
      "rtl/top/rxdsp_carrier.sv",
      "rtl/top/rxdsp_clocking.sv",
      "rtl/top/rxdsp_coef_store.sv",
      "rtl/top/rxdsp_collector.sv",
      "rtl/top/rxdsp_config.sv",
      "rtl/top/rxdsp_converter_fifo.sv",
      "rtl/top/rxdsp_dealer.sv",
      "rtl/top/rxdsp_engine_column.sv",
      "rtl/top/rxdsp_input_writer.sv",
      "rtl/top/rxdsp_product_sum.sv",
      "rtl/top/rxdsp_round_control.sv",
      "rtl/top/rxdsp_sincos.sv",
      "rtl/top/rxdsp_soft_output.sv",
      "rtl/top/rxdsp_tracker.sv",
      "tb/rxdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_axi",
      "+test=sleep",
      "+test=converter_rate",
      "+test=offset_step",
      "+test=offset_limit",
      "+test=offset_down",
      "+test=axi_coef",
      "+test=phase",
      "+test=offset_write"
    ],
    "timescale": "1ps/1fs",
    "instance": "dut.engine_instance[0].u_engine"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxdsp_engine.cfg.tcl",
    "sdc": [
      "constraints/rxdsp_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
