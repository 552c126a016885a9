{
  "top": "cdu",
  "files": [
    "rtl/cdu.sv",
    "rtl/cdu_age_compare.sv",
    "rtl/cdu_ahb_slave.sv",
    "rtl/cdu_cdc_handshake.sv",
    "rtl/cdu_clock_gate.sv",
    "rtl/cdu_core_if.sv",
    "rtl/cdu_dir_bank.sv",
    "rtl/cdu_l2_if.sv",
    "rtl/cdu_mshr.sv",
    "rtl/cdu_mshr_arbiter.sv",
    "rtl/cdu_mshr_entry.sv",
    "rtl/cdu_mshr_note_queue.sv",
    "rtl/cdu_regs.sv",
    "rtl/cdu_reset_sync.sv",
    "rtl/cdu_resolver.sv",
    "rtl/cdu_snoop_if.sv",
    "rtl/cdu_sram_32x46.sv",
    "rtl/cdu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mesh",
      "period_ns": 1.071,
      "target_ns": 1.071
    },
    {
      "port": "clk_fabric",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_mesh_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdu_tb",
    "files": [
      "tb/cdu_ref_pkg.sv",
      "tb/cdu_driver.sv",
      "tb/cdu_l2_agent.sv",
      "tb/cdu_ahb_master.sv",
      "tb/cdu_checker.sv",
      "tb/cdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=ordering",
      "+test=mshr",
      "+test=regs",
      "+test=reset_mesh",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cdu_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdu_func.sdc",
      "constraints/cdu_block.sdc"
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
