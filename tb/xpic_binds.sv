// ===========================================================================
// xpic_binds.sv   Unit assertion binds
// ===========================================================================

// The late change's ERROR_THRESHOLD is the voted value of its register. The
// base has none, and never skips.
bind xpic_coeff_write xpic_update_latency_check #(.LANES(LANES)) u_update_latency_check (
  .clk            (clk),
  .core_reset     (core_reset),
  .slot_tick      (slot_tick),
  .sym_update     (sym_update),
  .control_adapt  (control_adapt),
  .held_error_x   (held_error_x),
  .held_error_y   (held_error_y),
`ifdef XPIC_LATE_CHANGE
  .threshold      (threshold),
`else
  .threshold      (8'hFF),
`endif
  .coeff_wr_valid (coeff_wr_valid),
  .coeff_wr_row   (coeff_wr_row),
  .coeff_wr_group (coeff_wr_group)
);

bind xpic_butterfly xpic_coeff_version_check #(.LANES(LANES)) u_coeff_version_check (
  .clk       (clk),
  .slot_tick (slot_tick),
  .coeffs    (coeffs)
);

bind xpic_sram_256x48 xpic_sram_pin_check #(.ADDR_BITS(8), .DATA_BITS(48)) u_sram_pin_check (
  .clk  (clk),
  .men  (men),
  .wen  (wen),
  .ren  (ren),
  .addr (addr),
  .din  (din)
);

bind xpic_sram_256x32 xpic_sram_pin_check #(.ADDR_BITS(8), .DATA_BITS(32)) u_sram_pin_check (
  .clk  (clk),
  .men  (men),
  .wen  (wen),
  .ren  (ren),
  .addr (addr),
  .din  (din)
);
