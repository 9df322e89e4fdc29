// ===========================================================================
// xpic_fe_driver.sv   Front-end link driver from a test case
// ===========================================================================

`timescale 1ns/1ps

module xpic_fe_driver (
  input  logic        core_clk,
  input  logic        fe_ready,
  output logic        fe_valid,
  output logic [23:0] fe_data_x,
  output logic [23:0] fe_data_y
);

  localparam int MAX_SAMPLES = 1 << 18;

  logic [47:0] samples       [0:MAX_SAMPLES-1];
  logic        valid_pattern [0:MAX_SAMPLES-1];

  int          n_samples = 0;
  int          n_valid = 0;
  int          n_used = 0;
  bit          running = 1'b0;
  bit          always_offer = 1'b0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  longint      traffic_cycle = 0;
  int          accepted = 0;
  longint      last_accept_cycle = -1;

  initial begin
    fe_valid  = 1'b0;
    fe_data_x = 24'h0;
    fe_data_y = 24'h0;
  end

  // ------------------------------------------------------------------------
  // Case load and control
  // ------------------------------------------------------------------------

  task automatic load(input string directory, input int samples_in_case, input int valid_entries);
    n_samples = samples_in_case;
    n_valid   = valid_entries;
    n_used    = samples_in_case;
    $readmemh({directory, "/samples.hex"}, samples, 0, samples_in_case - 1);
    if (valid_entries > 0) $readmemh({directory, "/fe_valid.hex"}, valid_pattern, 0, valid_entries - 1);
  endtask

  // A shorter run feeds whole symbols from the start of the case
  task automatic limit(input int samples_to_feed);
    n_used = (samples_to_feed < n_samples) ? (samples_to_feed & ~1) : n_samples;
  endtask

  // With always_offer set the pattern is ignored and fe_valid is high from
  // the first cycle.
  task automatic start(input bit offer_every_cycle = 1'b0);
    always_offer      = offer_every_cycle;
    traffic_cycle     = 0;
    accepted          = 0;
    last_accept_cycle = -1;
    previous_valid    = 1'b0;
    previous_ready    = 1'b0;
    running           = 1'b1;
  endtask

  task automatic stop();
    running   = 1'b0;
    fe_valid  = 1'b0;
  endtask

  function automatic bit done();
    return accepted >= n_used;
  endfunction

  // ------------------------------------------------------------------------
  // Offer rule
  // ------------------------------------------------------------------------

  // Inputs are driven and fe_ready is read at the falling edge, so both hold
  // the values of the cycle whose closing rising edge makes the transfer.
  always @(negedge core_clk) begin
    if (running) begin
      bit offer;
      bit valid;
      offer = (traffic_cycle < n_valid && !always_offer) ? valid_pattern[traffic_cycle] : 1'b1;
      valid = (accepted < n_used) && (offer || (previous_valid && !previous_ready));
      fe_valid  = valid;
      fe_data_x = (accepted < n_used) ? samples[accepted][47:24] : 24'h0;
      fe_data_y = (accepted < n_used) ? samples[accepted][23:0] : 24'h0;
      previous_valid = valid;
      previous_ready = fe_ready;
      if (valid && fe_ready) begin
        accepted++;
        last_accept_cycle = traffic_cycle;
      end
      traffic_cycle++;
    end
  end

endmodule
