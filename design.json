{
  "top": "xpb_slice",
  "files": [
    "rtl/xpb_sync.v",
    "rtl/xpb_reset_sync.v",
    "rtl/xpb_clock_gate.v",
    "rtl/xpb_cell_ram.v",
    "rtl/xpb_cfg_bridge.v",
    "rtl/xpb_regs.v",
    "rtl/xpb_ingress.v",
    "rtl/xpb_input_arbiter.v",
    "rtl/xpb_crosspoint.v",
    "rtl/xpb_output_scheduler.v",
    "rtl/xpb_egress.v",
    "rtl/xpb_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpb_slice_tb",
    "files": [
      "tb/xpb_ref_model.sv",
      "tb/xpb_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": {
      "workload": "+test=workload +seed=1 +verilator+error+limit+100",
      "zero_load": "+test=zero_load +seed=2 +verilator+error+limit+100",
      "reset_alone": "+test=reset_alone +seed=3 +verilator+error+limit+100",
      "reset_both": "+test=reset_both +seed=4 +verilator+error+limit+100",
      "pause": "+test=pause +seed=5 +verilator+error+limit+100",
      "odd": "+test=odd +seed=6 +verilator+error+limit+100",
      "regs": "+test=regs +seed=7 +verilator+error+limit+100",
      "violation": "+test=violation +seed=8 +verilator+error+limit+100",
      "interleave": "+test=interleave +seed=9 +verilator+error+limit+100",
      "peer": "+test=peer +seed=10 +verilator+error+limit+100",
      "threshold0": "+test=threshold0 +seed=11 +verilator+error+limit+100",
      "random": "+test=random +seed=12 +verilator+error+limit+100"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/xpb_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7 without M8, M9, V7 and V8",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/xpb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
