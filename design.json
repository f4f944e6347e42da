{
  "top": "sjc",
  "files": [
    "rtl/sjc_pkg.sv",
    "rtl/sjc_capture.sv",
    "rtl/sjc_capture_buffer.sv",
    "rtl/sjc_capture_multiply.sv",
    "rtl/sjc_capture_window.sv",
    "rtl/sjc_clock_gate.sv",
    "rtl/sjc_cmul.sv",
    "rtl/sjc_cordic.sv",
    "rtl/sjc_corrector.sv",
    "rtl/sjc_corrector_angle.sv",
    "rtl/sjc_corrector_factor.sv",
    "rtl/sjc_corrector_fifo.sv",
    "rtl/sjc_corrector_output.sv",
    "rtl/sjc_corrector_read.sv",
    "rtl/sjc_corrector_rotate.sv",
    "rtl/sjc_corrector_split.sv",
    "rtl/sjc_corrector_twiddle.sv",
    "rtl/sjc_fft.sv",
    "rtl/sjc_fft_butterfly.sv",
    "rtl/sjc_fft_first_stage.sv",
    "rtl/sjc_fft_index.sv",
    "rtl/sjc_fft_lane.sv",
    "rtl/sjc_fft_macro_stage.sv",
    "rtl/sjc_fft_normalize.sv",
    "rtl/sjc_fft_stage.sv",
    "rtl/sjc_fft_twiddle.sv",
    "rtl/sjc_fft_twiddle_rom.sv",
    "rtl/sjc_mbist.sv",
    "rtl/sjc_mbist_macro.sv",
    "rtl/sjc_regs.sv",
    "rtl/sjc_reset.sv",
    "rtl/sjc_rf_1r1w.sv",
    "rtl/sjc_sram_1rw.sv",
    "rtl/sjc_sync.sv",
    "rtl/sjc_tap.sv",
    "rtl/sjc_tracker.sv",
    "rtl/sjc_tracker_capture.sv",
    "rtl/sjc_tracker_fit.sv",
    "rtl/sjc_tracker_mul.sv",
    "rtl/sjc_tracker_peak.sv",
    "rtl/sjc_tracker_prep.sv",
    "rtl/sjc_tracker_product.sv",
    "rtl/sjc_tracker_reciprocal.sv",
    "rtl/sjc_tracker_split.sv",
    "rtl/sjc_tracker_twiddle.sv",
    "rtl/sjc_tracker_update.sv",
    "rtl/sjc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "aclk",
      "period_ns": 1.428,
      "target_ns": 1.428
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sjc_tb",
    "files": [
      "rtl/models/fakeram7_256x32.v",
      "rtl/models/fakeram_256x64.v",
      "rtl/models/fakeregfile_128x64.v",
      "rtl/models/fakeregfile_32x46.v",
      "rtl/models/fakeregfile_64x64.v",
      "tests/models/ICGx1_ASAP7_75t_R.v",
      "tb/sjc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=framing",
      "+test=config",
      "+test=edges",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=bist",
      "+test=trst",
      "+test=tables",
      "+test=concurrent"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sjc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sjc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
