// ============================================================================
// shift_tb.sv  Scan load, capture and unload of a final netlist
// ============================================================================

`timescale 1ps/1ps

module shift_tb;

  import trc_pkg::*;

`ifdef SHIFT_TOP
  localparam int CHAINS = SCAN_CHAINS;
`else
  localparam int CHAINS = LANE_SCAN_CHAINS;
`endif

  localparam int CORE_PERIOD   = 943;
  localparam int LINK_PERIOD   = 1667;
  localparam int SCAN_PERIOD   = 2000;
  localparam int PHASE_SPACING = SCAN_PERIOD;
  localparam int PORT_DELAY    = 1000;
  localparam int SETTLE_CYCLES = 9;
  localparam int START_LIMIT   = 32;
  localparam int SELECT_SETTLE = 12;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic              clk_core;
  logic              clk_link     = 1'b0;
  logic              scan_clk     = 1'b0;
  logic              rst_core_n   = 1'b0;
  logic              rst_link_n   = 1'b0;
  logic              test_mode    = 1'b0;
  logic              scan_en      = 1'b0;
  logic [CHAINS-1:0] scan_in      = '0;
  logic [CHAINS-1:0] scan_out;
  logic [3:0]        phase_clock;
  logic              select_seen;

`ifdef SHIFT_TOP
  trc_top dut (
    .clk_core      (clk_core),
    .clk_link      (clk_link),
    .scan_clk      (scan_clk),
    .rst_core_n    (rst_core_n),
    .rst_link_n    (rst_link_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tap0_tdata    ('0),
    .tap0_tvalid   (1'b0),
    .tap0_tready   (),
    .tap0_tlast    (1'b0),
    .tap0_tuser    (1'b0),
    .tap1_tdata    ('0),
    .tap1_tvalid   (1'b0),
    .tap1_tready   (),
    .tap1_tlast    (1'b0),
    .tap1_tuser    (1'b0),
    .tap2_tdata    ('0),
    .tap2_tvalid   (1'b0),
    .tap2_tready   (),
    .tap2_tlast    (1'b0),
    .tap2_tuser    (1'b0),
    .tap3_tdata    ('0),
    .tap3_tvalid   (1'b0),
    .tap3_tready   (),
    .tap3_tlast    (1'b0),
    .tap3_tuser    (1'b0),
    .tap4_tdata    ('0),
    .tap4_tvalid   (1'b0),
    .tap4_tready   (),
    .tap4_tlast    (1'b0),
    .tap4_tuser    (1'b0),
    .tap5_tdata    ('0),
    .tap5_tvalid   (1'b0),
    .tap5_tready   (),
    .tap5_tlast    (1'b0),
    .tap5_tuser    (1'b0),
    .tap6_tdata    ('0),
    .tap6_tvalid   (1'b0),
    .tap6_tready   (),
    .tap6_tlast    (1'b0),
    .tap6_tuser    (1'b0),
    .tap7_tdata    ('0),
    .tap7_tvalid   (1'b0),
    .tap7_tready   (),
    .tap7_tlast    (1'b0),
    .tap7_tuser    (1'b0),
    .cov_tdata     ('0),
    .cov_tuser     (1'b0),
    .cov_tlast     (1'b0),
    .cov_tvalid    (1'b0),
    .cov_tready    (),
    .defect_tdata  (),
    .defect_tvalid (),
    .defect_tready (1'b1)
  );

  // The phases are seen where they enter lanes 0 to 3
  assign phase_clock = {dut.u_lane3.clk_shift, dut.u_lane2.clk_shift,
                        dut.u_lane1.clk_shift, dut.u_lane0.clk_shift};
  assign select_seen = dut.u_lane0.shift_select;
`else
  logic [3:0] stagger_phase;
  logic       stagger_select;
  logic       deposit_run;

  // The lane takes phase 0 and its select from the top's own stagger RTL.
  // A deposit run holds both low, because its state is written directly.
  trc_shift_stagger u_stagger (
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .shift_phase  (stagger_phase),
    .shift_select (stagger_select)
  );

  assign phase_clock = deposit_run ? 4'b0000 : stagger_phase;
  assign select_seen = deposit_run ? 1'b0 : stagger_select;

  trc_lane dut (
    .clk_core             (clk_core),
    .clk_shift            (phase_clock[0]),
    .shift_select         (select_seen),
    .rst_n                (rst_core_n),
    .restart              (1'b0),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .lane_index           (3'd0),
    .pix_tdata            ('0),
    .pix_tvalid           (1'b0),
    .pix_tready           (),
    .pix_tlast            (1'b0),
    .pix_tuser            (1'b0),
    .cov_tdata            ('0),
    .cov_tvalid           (1'b0),
    .cov_tready           (),
    .cov_tlast            (1'b0),
    .cfg_valid            (1'b0),
    .cfg_ready            (),
    .cfg_address          ('0),
    .cfg_data             ('0),
    .halo_left_in_valid   (1'b0),
    .halo_left_in_row     ('0),
    .halo_left_in_data    ('0),
    .halo_left_out_valid  (),
    .halo_left_out_row    (),
    .halo_left_out_data   (),
    .halo_right_in_valid  (1'b0),
    .halo_right_in_row    ('0),
    .halo_right_in_data   ('0),
    .halo_right_out_valid (),
    .halo_right_out_row   (),
    .halo_right_out_data  (),
    .defect_tdata         (),
    .defect_tvalid        (),
    .defect_tready        (1'b1)
  );
`endif

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int          shift_count;
  int          log_file    = 0;
  int          seed;
  string       log_name;
  string       chain_name;
  logic [7:0]  chain_phase [CHAINS];
  logic [3:0]  head_phase  [CHAINS];
  logic [3:0]  tail_phase  [CHAINS];
  int          pulses      [4];
  int          failures    = 0;
  logic        shifting    = 1'b0;

  initial begin
`ifndef SHIFT_TOP
    deposit_run = $test$plusargs("deposit");
`endif
    if (!$value$plusargs("shift_count=%d", shift_count)) shift_count = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("log=%s", log_name)) log_name = "";
    if (!$value$plusargs("chains=%s", chain_name)) chain_name = "";
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_running = 1'b0;
  logic link_running = 1'b0;
  logic scan_running = 1'b0;
  logic core_free    = 1'b0;
  logic core_capture = 1'b0;

  // Free-running edges stop low when a clock is parked, and the capture
  // edge is given on its own
  assign clk_core = core_free | core_capture;

  always begin
    #(CORE_PERIOD / 2);
    core_free = core_running & ~core_free;
  end

  always begin
    #(LINK_PERIOD / 2);
    clk_link = link_running & ~clk_link;
  end

  always begin
    #(SCAN_PERIOD / 2);
    scan_clk = scan_running & ~scan_clk;
  end

  // Rising scan_clk edges since test_mode rose, so that phase P rises on
  // edge 4m+P+1
  int scan_edge = 0;

  always @(posedge scan_clk or negedge test_mode) begin
    scan_edge = test_mode ? scan_edge + 1 : 0;
  end

  // ==========================================================================
  // scan_en against clk_core
  // ==========================================================================

  // The flow constraints give paths from scan_en four core cycles for setup
  // and keep their hold check at the launch edge. That holds only while
  // scan_en changes at least half a core period after a core edge and no
  // core edge follows within four periods of a change.
  time scan_en_changed = 0;
  time core_edge       = 0;

  always @(scan_en) begin
    scan_en_changed = $time;
    if (core_edge != 0 && $time - core_edge < CORE_PERIOD / 2) begin
      $display("FAIL scan_en changed %0t ps after a clk_core edge", $time - core_edge);
      failures++;
    end
  end

  always @(posedge clk_core) begin
    core_edge = $time;
    if (scan_en_changed != 0 && $time - scan_en_changed < 4 * CORE_PERIOD) begin
      $display("FAIL clk_core edge %0t ps after scan_en changed, under four core periods",
               $time - scan_en_changed);
      failures++;
    end
  end

  // ==========================================================================
  // Pulse service
  // ==========================================================================

  // Each phase pulse shifts the chains of that phase once. One port delay
  // later the chains whose tail is on it are sampled, and those whose head
  // is on it get their next bit, as the tester times each scan port against
  // its own phase.
  for (genvar phase = 0; phase < 4; phase++) begin : g_phase
    always @(posedge phase_clock[phase]) begin
      logic [CHAINS-1:0] consumed;
      int                index;

      consumed = scan_in;
      index    = pulses[phase];
      pulses[phase] = pulses[phase] + 1;
      #(PORT_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shifting && head_phase[chain] == phase) begin
          scan_in[chain] = 1'($urandom);
        end
      end
      if (log_file != 0) begin
        $fdisplay(log_file, "E %0t %0d %0d %h %h", $time - PORT_DELAY, phase, index, consumed, scan_out);
      end
    end
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic wait_scan_cycles(input int cycles);
    repeat (cycles) @(negedge scan_clk);
  endtask

  // Enter shift, give count pulses on every phase, and leave shift
  task automatic shift_session(input int count);
    int start;
    int waited;
    int seen;

    // Pulses draw new bits only inside a session, so that power-up pulses
    // leave the patterns alike in every run
    @(negedge scan_clk);
    scan_en = 1'b1;
    shifting = 1'b1;
    core_running = $test$plusargs("core_in_shift");
    $fdisplay(log_file, "B %0t", $time);

    waited = 0;
    while (!select_seen) begin
      wait_scan_cycles(1);
      waited++;
      if (waited > START_LIMIT) begin
        $display("FAIL shift_select did not rise within %0d scan_clk cycles of scan_en", START_LIMIT);
        $fatal(1);
      end
    end

    start = pulses[0];
    waited = 0;
    while (pulses[0] - start < count) begin
      wait_scan_cycles(1);
      waited++;
      if (waited > 4 * count + START_LIMIT) begin
        $display("FAIL %0d phase-0 pulses in %0d scan_clk cycles", pulses[0] - start, waited);
        $fatal(1);
      end
    end

    // scan_en falls on the falling scan_clk edge after the group's phase-3
    // edge, so the last group is whole. That edge is 1 ns ahead of the next
    // phase-0 edge, against a gate setup of at most 155 ps at SS.
    while (scan_edge % 4 != 0) begin
      wait_scan_cycles(1);
    end
    scan_en = 1'b0;
    $fdisplay(log_file, "L %0t", $time);
    waited = 0;
    while (select_seen || waited < SETTLE_CYCLES) begin
      wait_scan_cycles(1);
      waited++;
      if (waited > START_LIMIT) begin
        $display("FAIL shift_select did not fall within %0d scan_clk cycles of scan_en", START_LIMIT);
        $fatal(1);
      end
    end

    // The gates close before shift_select falls, so no phase may pulse now
    seen = pulses[0] + pulses[1] + pulses[2] + pulses[3];
    wait_scan_cycles(8);
    if (pulses[0] + pulses[1] + pulses[2] + pulses[3] != seen) begin
      $display("FAIL phase pulses after shift_select fell");
      failures++;
    end
    shifting = 1'b0;
    $fdisplay(log_file, "F %0t", $time);
  endtask

  import "DPI-C" function void shift_state_start();
  import "DPI-C" function void shift_state_record();

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    shift_state_start();
    if ($test$plusargs("deposit")) begin
      // Loaded state written directly, then one core edge
      rst_core_n = 1'b1;
      rst_link_n = 1'b1;
      test_mode  = 1'b1;
      #(10 * CORE_PERIOD);
      core_capture = 1'b1;
      #(CORE_PERIOD / 2);
      core_capture = 1'b0;
      #(10 * CORE_PERIOD);
      shift_state_record();
      $display("DEPOSIT DONE");
      $finish;
    end

    if (shift_count <= 0 || chain_name == "" || log_name == "") begin
      $display("FAIL +shift_count, +chains and +log must be given");
      $fatal(1);
    end
    $readmemh(chain_name, chain_phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      head_phase[chain] = chain_phase[chain][7:4];
      tail_phase[chain] = chain_phase[chain][3:0];
      if (head_phase[chain] > 3 || tail_phase[chain] > 3) begin
        $display("FAIL no phase for chain %0d in %s", chain, chain_name);
        $fatal(1);
      end
    end
    log_file = $fopen(log_name, "w");
    void'($urandom(seed));
    pulses = '{0, 0, 0, 0};

    // Functional reset with every clock running, which also clears the
    // stagger counter under its reset
    core_running = 1'b1;
    link_running = 1'b1;
    scan_running = 1'b1;
    #(20 * LINK_PERIOD);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    #(20 * LINK_PERIOD);

    // Park the functional clocks, then test mode with scan_clk running
    core_running = 1'b0;
    link_running = 1'b0;
    #(2 * LINK_PERIOD);
    test_mode = 1'b1;
    wait_scan_cycles(SELECT_SETTLE);
    $fdisplay(log_file, "T %0t", $time);

    // Load
    shift_session(shift_count);

    // Capture: one core edge, with the loaded state recorded before it
    shift_state_record();
    $fdisplay(log_file, "C %0t %h", $time, scan_out);
    core_capture = 1'b1;
    #(CORE_PERIOD / 2);
    core_capture = 1'b0;
    #(CORE_PERIOD / 2);
    $fdisplay(log_file, "D %0t %h", $time, scan_out);
    wait_scan_cycles(2);

    // Unload while loading, then unload the second load
    shift_session(2 * shift_count);

    $fdisplay(log_file, "P %0d %0d %0d %0d", pulses[0], pulses[1], pulses[2], pulses[3]);
    $fclose(log_file);
    if (failures != 0) begin
      $display("FAIL %0d sequence errors", failures);
      $fatal(1);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
