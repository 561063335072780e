// ============================================================================
// four_state_tb.sv  Unknown control outputs of the top after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  import trc_pkg::*;

  localparam real CORE_PERIOD  = 0.943;
  localparam real LINK_PERIOD  = 1.6667;
  localparam real RESET_LENGTH = 20.0;
  localparam int  CHECK_CYCLES = 64;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core;
  logic clk_link;

  initial begin
    clk_core = 1'b0;
    #(0.2);
    forever begin
      #(0.471);
      clk_core = 1'b1;
      #(CORE_PERIOD - 0.471);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_link = 1'b0;
    #(0.517);
    forever begin
      #(0.833);
      clk_link = 1'b1;
      #(LINK_PERIOD - 0.833);
      clk_link = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test, every stream idle
  // ==========================================================================

  logic                   rst_core_n;
  logic                   rst_link_n;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [LANES-1:0]       tap_tready;
  logic                   cov_tready;
  logic [63:0]            defect_tdata;
  logic                   defect_tvalid;

  trc_top dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .scan_clk      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .tap0_tdata    (20'h0),
    .tap0_tvalid   (1'b0),
    .tap0_tready   (tap_tready[0]),
    .tap0_tlast    (1'b0),
    .tap0_tuser    (1'b0),
    .tap1_tdata    (20'h0),
    .tap1_tvalid   (1'b0),
    .tap1_tready   (tap_tready[1]),
    .tap1_tlast    (1'b0),
    .tap1_tuser    (1'b0),
    .tap2_tdata    (20'h0),
    .tap2_tvalid   (1'b0),
    .tap2_tready   (tap_tready[2]),
    .tap2_tlast    (1'b0),
    .tap2_tuser    (1'b0),
    .tap3_tdata    (20'h0),
    .tap3_tvalid   (1'b0),
    .tap3_tready   (tap_tready[3]),
    .tap3_tlast    (1'b0),
    .tap3_tuser    (1'b0),
    .tap4_tdata    (20'h0),
    .tap4_tvalid   (1'b0),
    .tap4_tready   (tap_tready[4]),
    .tap4_tlast    (1'b0),
    .tap4_tuser    (1'b0),
    .tap5_tdata    (20'h0),
    .tap5_tvalid   (1'b0),
    .tap5_tready   (tap_tready[5]),
    .tap5_tlast    (1'b0),
    .tap5_tuser    (1'b0),
    .tap6_tdata    (20'h0),
    .tap6_tvalid   (1'b0),
    .tap6_tready   (tap_tready[6]),
    .tap6_tlast    (1'b0),
    .tap6_tuser    (1'b0),
    .tap7_tdata    (20'h0),
    .tap7_tvalid   (1'b0),
    .tap7_tready   (tap_tready[7]),
    .tap7_tlast    (1'b0),
    .tap7_tuser    (1'b0),
    .cov_tdata     (128'h0),
    .cov_tuser     (1'b0),
    .cov_tlast     (1'b0),
    .cov_tvalid    (1'b0),
    .cov_tready    (cov_tready),
    .defect_tdata  (defect_tdata),
    .defect_tvalid (defect_tvalid),
    .defect_tready (1'b1)
  );

  // ==========================================================================
  // Reset and check
  // ==========================================================================

  int unknown_count;

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) $display("  %0s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  task automatic check_outputs();
    for (int lane = 0; lane < LANES; lane++) check($sformatf("tap%0d_tready", lane), tap_tready[lane]);
    check("cov_tready", cov_tready);
    check("defect_tvalid", defect_tvalid);
    if (scan_out !== '0) begin
      unknown_count++;
      if (unknown_count <= 20) $display("  scan_out is %b at %0.3f ns", scan_out, $realtime);
    end
  endtask

  initial begin : sequence_run
    logic skip_reset;
    logic test_mode_parked;

    skip_reset       = $test$plusargs("skip_reset");
    test_mode_parked = $test$plusargs("test_mode_parked");
    test_mode        = 1'b0;
    unknown_count    = 0;
    rst_core_n    = 1'b1;
    rst_link_n    = 1'b1;

    // Both resets together at their minimum length, with both clocks running
    #(7.3);
    if (!skip_reset) begin
      rst_core_n = 1'b0;
      rst_link_n = 1'b0;
    end
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    $display("resets %0s for %0.1f ns, released at %0.3f ns", skip_reset ? "never asserted" : "asserted",
             RESET_LENGTH, $realtime);

    // Release crosses two synchronizer stages and one reset stage in each domain
    repeat (8) @(posedge clk_link);
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      check_outputs();
    end

    // test_mode rises with scan_clk parked, and the stagger muxes must
    // keep the functional clocks
    if (test_mode_parked) begin
      test_mode = 1'b1;
      $display("test_mode rises at %0.3f ns with scan_clk parked", $realtime);
      repeat (CHECK_CYCLES) begin
        @(negedge clk_core);
        check_outputs();
        check("shift_select", dut.shift_select);
        if (dut.shift_select === 1'b1) begin
          unknown_count++;
          if (unknown_count <= 20) $display("  shift_select is high at %0.3f ns", $realtime);
        end
      end
    end

    $display("outputs after reset: tap_tready %b, cov_tready %b, defect_tvalid %b", tap_tready, cov_tready,
             defect_tvalid);
    if (unknown_count == 0) begin
      $display("FOUR STATE PASS: no control output unknown for %0d core cycles%0s", CHECK_CYCLES,
               test_mode_parked ? ", nor shift_select after test_mode rose" : "");
    end else begin
      $display("FOUR STATE FAIL: %0d unknown control output samples", unknown_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1000.0);
    $display("FOUR STATE FAIL: time limit reached");
    $finish;
  end

endmodule
