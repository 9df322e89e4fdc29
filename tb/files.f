tb/xpic_tb_pkg.sv
tb/xpic_ring_master.sv
tb/xpic_fe_driver.sv
tb/xpic_dec_sink.sv
tb/xpic_link_checks.sv
tb/xpic_update_latency_check.sv
tb/xpic_coeff_version_check.sv
tb/xpic_sram_pin_check.sv
tb/xpic_binds.sv
tb/xpic_tb.sv
