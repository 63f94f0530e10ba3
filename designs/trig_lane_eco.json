{
  "top": "trig_lane",
  "files": [
    "build/eco_source/rtl/common/trig_pkg.sv",
    "build/eco_source/rtl/common/trig_clock_gate.sv",
    "build/eco_source/rtl/lane/trig_divide_step.sv",
    "build/eco_source/rtl/lane/trig_front.sv",
    "build/eco_source/rtl/lane/trig_history.sv",
    "build/eco_source/rtl/lane/trig_interpolator.sv",
    "build/eco_source/rtl/lane/trig_lane.sv",
    "build/eco_source/rtl/lane/trig_lane_regs.sv",
    "build/eco_source/rtl/lane/trig_limit_tester.sv",
    "build/eco_source/rtl/lane/trig_loop_filter.sv",
    "build/eco_source/rtl/lane/trig_nco.sv",
    "build/eco_source/rtl/lane/trig_phase_detector.sv",
    "build/eco_source/rtl/lane/trig_slot_pack.sv",
    "build/eco_source/rtl/lane/trig_sram_256x128.sv",
    "build/eco_source/rtl/lane/trig_sram_256x64.sv",
    "build/eco_source/rtl/lane/trig_threshold.sv",
    "build/eco_source/rtl/lane/trig_unload.sv"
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
      "build/eco_source/rtl/common/trig_sync.sv",
      "build/eco_source/rtl/top/trig_cfg_fanout.sv",
      "build/eco_source/rtl/top/trig_cmd_decoder.sv",
      "build/eco_source/rtl/top/trig_freeze_ctrl.sv",
      "build/eco_source/rtl/top/trig_readout_arbiter.sv",
      "build/eco_source/rtl/top/trig_readout_fifo.sv",
      "build/eco_source/rtl/top/trig_reset_ctrl.sv",
      "build/eco_source/rtl/top/trig_sample_pipe.sv",
      "build/eco_source/rtl/top/trig_top.sv",
      "build/eco_source/rtl/top/trig_top_regs.sv",
      "build/eco_source/rtl/top/trig_trigger_merge.sv",
      "build/eco_source/tb/trig_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_source/tests/cases"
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
      "+test=rearm",
      "+test=gate",
      "+test=gate_overflow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco_source/doc/specification.rst",
  "model": "build/eco_source/model/trig_model.py",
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
