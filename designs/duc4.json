{
  "top": "duc4",
  "files": [
    "rtl/burst_queue.v",
    "rtl/burst_ramp.v",
    "rtl/clock_gate.v",
    "rtl/clock_reset.v",
    "rtl/combiner.v",
    "rtl/duc.v",
    "rtl/duc4.v",
    "rtl/fh_deframer.v",
    "rtl/frame_timer.v",
    "rtl/gmsk_synth.v",
    "rtl/halfband1.v",
    "rtl/halfband2.v",
    "rtl/halfband3.v",
    "rtl/jesd_tx.v",
    "rtl/lane.v",
    "rtl/lane_control.v",
    "rtl/lane_dsp.v",
    "rtl/lane_handoff.v",
    "rtl/lane_input.v",
    "rtl/nco_mixer.v",
    "rtl/out_buffer.v",
    "rtl/ramp_tables.v",
    "rtl/reg_access.v",
    "rtl/reset_sync.v",
    "rtl/ring_node.v",
    "rtl/sram_1r1w.v",
    "rtl/sram_sp.v",
    "rtl/sync_bit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_fh",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_jesd",
      "period_ns": 4.069,
      "target_ns": 4.069
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fh_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_jesd_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duc_tb",
    "files": [
      "tb/duc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/duc4"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=tables",
      "+test=drops",
      "+test=underflow",
      "+test=reset_core",
      "+test=reset_fh",
      "+test=reset_jesd",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=ring_reset_write",
      "+test=regions"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "DUC4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/duc_model.py",
  "macros": [
    "lane",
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
      "constraints/duc4/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_east_samples_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
