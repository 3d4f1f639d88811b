{
  "top": "rancagua_adc",
  "files": [
    "build/eco2/src/rtl/halfband_coefficients_pkg.sv",
    "build/eco2/src/rtl/access_bridge.sv",
    "build/eco2/src/rtl/adc_registers.sv",
    "build/eco2/src/rtl/axil_regs.sv",
    "build/eco2/src/rtl/cic_decimator.sv",
    "build/eco2/src/rtl/clock_controller.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/code_statistics.sv",
    "build/eco2/src/rtl/counter_capture.sv",
    "build/eco2/src/rtl/dither_gen.sv",
    "build/eco2/src/rtl/front_end.sv",
    "build/eco2/src/rtl/halfband_decimator.sv",
    "build/eco2/src/rtl/ram_1r1w_128x64.sv",
    "build/eco2/src/rtl/rancagua_adc.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/run_control.sv",
    "build/eco2/src/rtl/sample_fifo.sv",
    "build/eco2/src/rtl/split_pair.sv",
    "build/eco2/src/rtl/stream_out.sv",
    "build/eco2/src/rtl/sync_bit.sv",
    "build/eco2/src/rtl/tuning_correction.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "adc_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "adc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dsp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rancagua_adc_tb",
    "files": [
      "build/eco2/src/tb/rancagua_adc_tb_pkg.sv",
      "build/eco2/src/tb/rancagua_adc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=idle_burst",
      "+test=tables",
      "+test=stats",
      "+test=backpressure",
      "+test=lms",
      "+test=dither",
      "+test=resets",
      "+test=reset_tables",
      "+test=capture",
      "+test=fourstate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/model/rancagua_adc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_adc_cycles_per_output",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
