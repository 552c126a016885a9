{
  "top": "cdu",
  "files": [
    "build/gate/src/rtl/cdu.sv",
    "build/gate/src/rtl/cdu_age_compare.sv",
    "build/gate/src/rtl/cdu_ahb_slave.sv",
    "build/gate/src/rtl/cdu_cdc_handshake.sv",
    "build/gate/src/rtl/cdu_clock_gate.sv",
    "build/gate/src/rtl/cdu_core_if.sv",
    "build/gate/src/rtl/cdu_dir_bank.sv",
    "build/gate/src/rtl/cdu_l2_if.sv",
    "build/gate/src/rtl/cdu_mshr.sv",
    "build/gate/src/rtl/cdu_mshr_arbiter.sv",
    "build/gate/src/rtl/cdu_mshr_entry.sv",
    "build/gate/src/rtl/cdu_mshr_note_queue.sv",
    "build/gate/src/rtl/cdu_regs.sv",
    "build/gate/src/rtl/cdu_reset_sync.sv",
    "build/gate/src/rtl/cdu_resolver.sv",
    "build/gate/src/rtl/cdu_revision_field.sv",
    "build/gate/src/rtl/cdu_snoop_if.sv",
    "build/gate/src/rtl/cdu_sram_32x46.sv",
    "build/gate/src/rtl/cdu_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mesh",
      "period_ns": 0.9375,
      "target_ns": 0.9375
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
      "build/gate/src/tb/cdu_ref_pkg.sv",
      "build/gate/src/tb/cdu_driver.sv",
      "build/gate/src/tb/cdu_l2_agent.sv",
      "build/gate/src/tb/cdu_ahb_master.sv",
      "build/gate/src/tb/cdu_checker.sv",
      "build/gate/src/tb/cdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=backoff",
      "+test=ordering",
      "+test=mshr",
      "+test=regs",
      "+test=reset_mesh",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=read_gate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/gate/src/tb/cdu_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cdu_6400_func.sdc",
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
