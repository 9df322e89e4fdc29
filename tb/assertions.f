tb/xpic_update_latency_check.sv
tb/xpic_coeff_version_check.sv
tb/xpic_sram_pin_check.sv
tb/xpic_binds.sv
