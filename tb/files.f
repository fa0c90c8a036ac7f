model/lsu_model_pkg.sv
tb/lsu_tb_pkg.sv
tb/lsu_req_driver.sv
tb/lsu_ret_monitor.sv
tb/lsu_l1_responder.sv
tb/lsu_ring_master.sv
tb/lsu_jtag_driver.sv
tb/lsu_port_checks.sv
tb/lsu_tb.sv
