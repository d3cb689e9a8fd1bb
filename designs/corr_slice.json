{
  "top": "corr_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/pass_accumulator_rf.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/slice/chip_buffer.sv",
    "rtl/slice/chip_writer.sv",
    "rtl/slice/corr_slice.sv",
    "rtl/slice/correlator_lane.sv",
    "rtl/slice/drain.sv",
    "rtl/slice/interpolator.sv",
    "rtl/slice/long_term_accumulator.sv",
    "rtl/slice/map_request_queue.sv",
    "rtl/slice/pass_accumulator.sv",
    "rtl/slice/phasor_rotator.sv",
    "rtl/slice/slice_control.sv",
    "rtl/slice/window_reader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "efate_corr_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/pass_accumulator_rf.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/top/axi_lite_slave.sv",
      "rtl/top/broadcast_pipeline.sv",
      "rtl/top/clock_divider.sv",
      "rtl/top/clock_mux.sv",
      "rtl/top/clock_reset.sv",
      "rtl/top/code_generator.sv",
      "rtl/top/cube_bus.sv",
      "rtl/top/efate_corr.sv",
      "rtl/top/event_window.sv",
      "rtl/top/map_readout.sv",
      "rtl/top/pass_parameters.sv",
      "rtl/top/phasor_table.sv",
      "rtl/top/register_file.sv",
      "rtl/top/reset_synchronizer.sv",
      "rtl/top/sequencer.sv",
      "rtl/top/skid_buffer.sv",
      "tb/efate_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "instance": "dut.partition[0].slice",
    "plusargs": [
      "+test=workload",
      "+test=markers",
      "+test=resets",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efate_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corr_slice/config.mk",
    "sdc": [
      "constraints/corr_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
