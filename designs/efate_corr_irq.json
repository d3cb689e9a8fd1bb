{
  "top": "efate_corr",
  "files": [
    "build/irq/src/rtl/common/clock_gate.sv",
    "build/irq/src/rtl/common/pass_accumulator_rf.sv",
    "build/irq/src/rtl/common/sram_256x64.sv",
    "build/irq/src/rtl/slice/chip_buffer.sv",
    "build/irq/src/rtl/slice/chip_writer.sv",
    "build/irq/src/rtl/slice/corr_slice.sv",
    "build/irq/src/rtl/slice/correlator_lane.sv",
    "build/irq/src/rtl/slice/drain.sv",
    "build/irq/src/rtl/slice/interpolator.sv",
    "build/irq/src/rtl/slice/long_term_accumulator.sv",
    "build/irq/src/rtl/slice/map_request_queue.sv",
    "build/irq/src/rtl/slice/pass_accumulator.sv",
    "build/irq/src/rtl/slice/phasor_rotator.sv",
    "build/irq/src/rtl/slice/slice_control.sv",
    "build/irq/src/rtl/slice/window_reader.sv",
    "build/irq/src/rtl/top/axi_lite_slave.sv",
    "build/irq/src/rtl/top/broadcast_pipeline.sv",
    "build/irq/src/rtl/top/clock_divider.sv",
    "build/irq/src/rtl/top/clock_mux.sv",
    "build/irq/src/rtl/top/clock_reset.sv",
    "build/irq/src/rtl/top/code_generator.sv",
    "build/irq/src/rtl/top/cube_bus.sv",
    "build/irq/src/rtl/top/efate_corr.sv",
    "build/irq/src/rtl/top/event_window.sv",
    "build/irq/src/rtl/top/map_readout.sv",
    "build/irq/src/rtl/top/pass_parameters.sv",
    "build/irq/src/rtl/top/phasor_table.sv",
    "build/irq/src/rtl/top/register_file.sv",
    "build/irq/src/rtl/top/reset_synchronizer.sv",
    "build/irq/src/rtl/top/sequencer.sv",
    "build/irq/src/rtl/top/skid_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "bus_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efate_corr_tb",
    "files": [
      "build/irq/src/tb/efate_corr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=targets",
      "+test=handshake",
      "+test=backtoback",
      "+test=markers",
      "+test=saturation",
      "+test=resets",
      "+test=registers",
      "+test=bus",
      "+test=interrupt"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/efate_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "corr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/efate_corr/config.mk",
    "sdc": [
      "constraints/efate_corr_func.sdc",
      "eco/efate_corr_irq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
