tb/cdu_ref_pkg.sv
tb/cdu_driver.sv
tb/cdu_l2_agent.sv
tb/cdu_ahb_master.sv
tb/cdu_checker.sv
tb/cdu_tb.sv
