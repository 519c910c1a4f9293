{
  "top": "lane",
  "files": [
    "rtl/burst_queue.v",
    "rtl/burst_ramp.v",
    "rtl/gmsk_synth.v",
    "rtl/halfband1.v",
    "rtl/halfband2.v",
    "rtl/lane.v",
    "rtl/lane_control.v",
    "rtl/lane_dsp.v",
    "rtl/lane_handoff.v",
    "rtl/lane_input.v",
    "rtl/nco_mixer.v",
    "rtl/sram_1r1w.v",
    "rtl/sram_sp.v",
    "rtl/sync_bit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_div4_free",
      "period_ns": 2.963,
      "target_ns": 2.963
    },
    {
      "port": "clk_lane_div4",
      "period_ns": 2.963,
      "target_ns": 2.963
    },
    {
      "port": "clk_lane_div2",
      "period_ns": 1.4815,
      "target_ns": 1.4815
    },
    {
      "port": "clk_fh",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "rst_div4_sn",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_div2_sn",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_fh_sn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "duc_tb",
    "files": [
      "rtl/clock_gate.v",
      "rtl/clock_reset.v",
      "rtl/combiner.v",
      "rtl/duc.v",
      "rtl/duc4.v",
      "rtl/fh_deframer.v",
      "rtl/frame_timer.v",
      "rtl/halfband3.v",
      "rtl/jesd_tx.v",
      "rtl/out_buffer.v",
      "rtl/ramp_tables.v",
      "rtl/reg_access.v",
      "rtl/reset_sync.v",
      "rtl/ring_node.v",
      "tb/duc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/duc4"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.7407",
      "+test=lanes +period_ns=0.7407",
      "+test=tables +period_ns=0.7407",
      "+test=drops +period_ns=0.7407",
      "+test=underflow +period_ns=0.7407",
      "+test=reset_core +period_ns=0.7407",
      "+test=reset_fh +period_ns=0.7407",
      "+test=reset_jesd +period_ns=0.7407",
      "+test=reset_ring +period_ns=0.7407",
      "+test=reset_all +period_ns=0.7407",
      "+test=ring_reset_write +period_ns=0.7407",
      "+test=regions +period_ns=0.7407"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "DUC4"
    ],
    "instance": "dut.u_duc.gen_lane[0].u_lane"
  },
  "spec": "doc/plan.rst",
  "model": "model/duc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lane/flow.sdc"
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
