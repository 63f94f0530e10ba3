{
  "top": "trig_lane",
  "files": [
    "rtl/common/trig_pkg.sv",
    "rtl/common/trig_clock_gate.sv",
    "rtl/lane/trig_divide_step.sv",
    "rtl/lane/trig_front.sv",
    "rtl/lane/trig_history.sv",
    "rtl/lane/trig_interpolator.sv",
    "rtl/lane/trig_lane.sv",
    "rtl/lane/trig_lane_regs.sv",
    "rtl/lane/trig_limit_tester.sv",
    "rtl/lane/trig_loop_filter.sv",
    "rtl/lane/trig_nco.sv",
    "rtl/lane/trig_phase_detector.sv",
    "rtl/lane/trig_slot_pack.sv",
    "rtl/lane/trig_sram_256x128.sv",
    "rtl/lane/trig_sram_256x64.sv",
    "rtl/lane/trig_threshold.sv",
    "rtl/lane/trig_unload.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trig_tb",
    "files": [
      "rtl/common/trig_sync.sv",
      "rtl/top/trig_cfg_fanout.sv",
      "rtl/top/trig_cmd_decoder.sv",
      "rtl/top/trig_freeze_ctrl.sv",
      "rtl/top/trig_readout_arbiter.sv",
      "rtl/top/trig_readout_fifo.sv",
      "rtl/top/trig_reset_ctrl.sv",
      "rtl/top/trig_sample_pipe.sv",
      "rtl/top/trig_top.sv",
      "rtl/top/trig_top_regs.sv",
      "rtl/top/trig_trigger_merge.sv",
      "tb/trig_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=overflow",
      "+test=kinds",
      "+test=runlength",
      "+test=hysteresis",
      "+test=latency",
      "+test=reset",
      "+test=link",
      "+test=unload",
      "+test=rearm"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/trig_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trig_lane/config.tcl",
    "sdc": [
      "flow/sdc/trig_lane.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
