{
  "top": "sched_slice",
  "files": [
    "rtl/sched_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/metal_revision.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_1p_64x28.sv",
    "rtl/common/sram_2p_32x46.sv",
    "rtl/common/sync_cell.sv",
    "rtl/slice/evt_intake.sv",
    "rtl/slice/grant_out.sv",
    "rtl/slice/pause_timer.sv",
    "rtl/slice/port_select.sv",
    "rtl/slice/refill_scan.sv",
    "rtl/slice/ring_stop.sv",
    "rtl/slice/sched_slice.sv",
    "rtl/slice/sel_tree.sv",
    "rtl/slice/state_rmw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "egress_sched_tb",
    "files": [
      "rtl/top/ahb_crossing.sv",
      "rtl/top/ahb_slave.sv",
      "rtl/top/egress_sched.sv",
      "rtl/top/pfc_intake.sv",
      "rtl/top/profile_table.sv",
      "rtl/top/ring_master.sv",
      "rtl/top/timebase.sv",
      "tb/sched_model.sv",
      "tb/ahb_master.sv",
      "tb/queue_manager.sv",
      "tb/port_logic.sv",
      "tb/egress_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=pfc_storm",
      "+test=single_class",
      "+test=drr_ratio",
      "+test=shaper",
      "+test=min_quantum",
      "+test=credit",
      "+test=registers",
      "+test=port_rr",
      "+test=queue_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sched_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_64x28",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sched_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_rate_gps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Scalable, High-Performance Customized Priority Queue (Huang, Lim, Cong)",
      "Fast and Scalable Priority Queue Architecture for High-Speed Network Switches (Bhagwan, Lin)",
      "Revisiting Hardware Priority Queue Architectures (Wu, Rovinski)"
    ]
  }
}
