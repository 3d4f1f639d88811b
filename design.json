{
  "top": "rancagua_adc",
  "files": [
    "rtl/halfband_coefficients_pkg.sv",
    "rtl/access_bridge.sv",
    "rtl/adc_registers.sv",
    "rtl/axil_regs.sv",
    "rtl/cic_decimator.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/code_statistics.sv",
    "rtl/counter_capture.sv",
    "rtl/dither_gen.sv",
    "rtl/front_end.sv",
    "rtl/halfband_decimator.sv",
    "rtl/ram_1r1w_128x64.sv",
    "rtl/rancagua_adc.sv",
    "rtl/reset_sync.sv",
    "rtl/run_control.sv",
    "rtl/sample_fifo.sv",
    "rtl/split_pair.sv",
    "rtl/stream_out.sv",
    "rtl/sync_bit.sv",
    "rtl/tuning_correction.sv"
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
      "tb/rancagua_adc_tb_pkg.sv",
      "tb/rancagua_adc_tb.sv"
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
  "model": "model/rancagua_adc_model.py",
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
