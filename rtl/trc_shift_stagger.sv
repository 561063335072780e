// ============================================================================
// trc_shift_stagger.sv  Four staggered shift phases and shift-select control
// ============================================================================

module trc_shift_stagger (
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] shift_phase,
  output logic       shift_select
);

  logic lead;
  logic lag;
  logic group_start;
  logic shift_request;
  logic select_state;
  logic gate_state;
  logic gate_enable;

  // ==========================================================================
  // Johnson counter
  // ==========================================================================

  // Held at 00 outside test mode, so phase 0 rises on the first scan_clk edge
  // after test_mode rises. Left out of the scan chains.
  always_ff @(posedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      lead <= 1'b0;
      lag  <= 1'b0;
    end else begin
      lead <= ~lag;
      lag  <= lead;
    end
  end

  // The next scan_clk edge raises phase 0
  assign group_start = ~lead & ~lag;

  // ==========================================================================
  // Shift-select sequence
  // ==========================================================================

  trc_sync #(
    .WIDTH (1)
  ) u_scan_en_sync (
    .clk (scan_clk),
    .d   (scan_en),
    .q   (shift_request)
  );

  // Steps fall on the negative edge in state 00, 1 ns from every phase edge
  // and one 8 ns group apart, so the gates are shut whenever shift_select
  // changes. Both flops clear while test_mode is low, so the clock muxes
  // keep the functional clocks when test_mode rises.
  always_ff @(negedge scan_clk or negedge test_mode) begin
    if (!test_mode) begin
      select_state <= 1'b0;
      gate_state   <= 1'b0;
    end else if (group_start) begin
      select_state <= shift_request | (select_state & gate_state);
      gate_state   <= shift_request & select_state;
    end
  end

  // The gates also close at once when scan_en falls, since every flop's scan
  // enable falls with it and a later pulse would load functional data
  assign shift_select = test_mode & select_state;
  assign gate_enable  = test_mode & gate_state & scan_en;

  // ==========================================================================
  // Phase gates
  // ==========================================================================

  // Test enables are tied low, because scan_en forcing these gates open
  // would let a phase reach the stagger muxes while they switch.
  trc_clock_gate u_phase_gate0 (
    .clk         (lead),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_phase[0])
  );

  trc_clock_gate u_phase_gate1 (
    .clk         (lag),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_phase[1])
  );

  trc_clock_gate u_phase_gate2 (
    .clk         (~lead),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_phase[2])
  );

  trc_clock_gate u_phase_gate3 (
    .clk         (~lag),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (shift_phase[3])
  );

endmodule
