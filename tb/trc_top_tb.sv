// ============================================================================
// trc_top_tb.sv  Self-checking testbench of the comparator top
// ============================================================================

`timescale 1ns/1ps

module trc_top_tb;

  import trc_pkg::*;

  // ==========================================================================
  // Sizes and operation codes
  // ==========================================================================

  localparam int LIBRARY_DEPTH  = 24 * COLUMNS;
  localparam int PROGRAM_DEPTH  = 8192;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int MAX_FRAMES     = 64;
  localparam int MAX_EVENTS     = 32;

  localparam logic [7:0] OP_CONFIG     = 8'h01;
  localparam logic [7:0] OP_COVERAGE   = 8'h02;
  localparam logic [7:0] OP_FRAME      = 8'h10;
  localparam logic [7:0] OP_TAP_ERROR  = 8'h20;
  localparam logic [7:0] OP_RESET      = 8'h21;
  localparam logic [7:0] OP_TAP_PAUSE  = 8'h22;
  localparam logic [7:0] OP_TAP_DEPTH  = 8'h23;
  localparam logic [7:0] OP_TAP_ORDER  = 8'h24;
  localparam logic [7:0] OP_TRICKLE    = 8'h25;
  localparam logic [7:0] OP_RESET_NOW  = 8'h26;
  localparam logic [7:0] OP_PAUSE      = 8'h30;
  localparam logic [7:0] OP_WAIT_FRAME = 8'h31;
  localparam logic [7:0] OP_END        = 8'hFF;

  localparam int RESET_CORE       = 1;
  localparam int RESET_LINK       = 2;
  localparam int RESET_KEEP_WRITES = 16;

  localparam real LINK_PERIOD = 1.6667;

  // A tap or lane counts as stalled after this many core cycles without a pixel
  localparam int QUIET_CYCLES     = 300;
  localparam int TAP_FIFO_ENTRIES = 16;

  // Reset timing seen at the ports, in edges of the port's clock
  localparam int DROP_EDGES    = 4;
  localparam int RELEASE_EDGES = 2;

  // ==========================================================================
  // Clocks and run selection
  // ==========================================================================

  real   core_period;
  string test_name;
  logic  clk_core;
  logic  clk_link;
  longint core_cycle;

  initial begin
    core_period = 0.943;
    test_name   = "workload";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
  end

  // Halves rounded to the picosecond so that the full period stays exact
  initial begin : core_clock
    real half;
    clk_core = 1'b0;
    #(0.2);
    half = $rtoi(core_period * 500.0) / 1000.0;
    forever begin
      #(half);
      clk_core = 1'b1;
      #(core_period - half);
      clk_core = 1'b0;
    end
  end

  // The link clock starts at an unrelated phase
  initial begin : link_clock
    real half;
    clk_link = 1'b0;
    #(0.517);
    half = $rtoi(LINK_PERIOD * 500.0) / 1000.0;
    forever begin
      #(half);
      clk_link = 1'b1;
      #(LINK_PERIOD - half);
      clk_link = 1'b0;
    end
  end

  initial core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [19:0]  tap_tdata  [LANES];
  logic         tap_tvalid [LANES];
  logic         tap_tready [LANES];
  logic         tap_tlast  [LANES];
  logic         tap_tuser  [LANES];

  logic [127:0] cov_tdata;
  logic         cov_tuser;
  logic         cov_tlast;
  logic         cov_tvalid;
  logic         cov_tready;

  logic [63:0]  defect_tdata;
  logic         defect_tvalid;
  logic         defect_tready;

  logic         rst_core_n;
  logic         rst_link_n;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Capture mode runs the functional clocks with test_mode high, while
  // scan_clk turns the stagger counter and its select control settles low.
  // test_mode rises after a few scan_clk edges, which start the counter
  // from its reset state.
  logic capture_mode;

  // test_mode can also rise while the functional clocks run, first with
  // scan_clk parked once RESUME is taken, then, after it has fallen
  // again, 5.5 ns after scan_clk starts, while SRAM writes stream in
  logic test_mode_parked;
  logic test_mode_scan;
  logic resume_taken;
  logic memory_write_taken;

  // scan_clk runs from here on, and test_mode rises 5.5 ns later
  task automatic start_scan_clock();
    fork
      forever #(1.0) scan_clk = ~scan_clk;
      #(5.5) test_mode = 1'b1;
    join
  endtask

  initial begin
    capture_mode     = $test$plusargs("capture");
    test_mode_parked = $test$plusargs("test_mode_parked");
    test_mode_scan   = $test$plusargs("test_mode_scan");
    scan_clk         = 1'b0;
    test_mode        = 1'b0;
    scan_en          = 1'b0;
    scan_in          = '0;
    if (capture_mode) start_scan_clock();
  end

  initial begin : test_mode_rise
    resume_taken       = 1'b0;
    memory_write_taken = 1'b0;
    if (test_mode_parked) begin
      while (!resume_taken) @(posedge clk_core);
      repeat (3) @(posedge clk_core);
      #0.3;
      test_mode = 1'b1;
      $display("test_mode rises at %0.3f ns with scan_clk parked", $realtime);
    end
    if (test_mode_scan) begin
      if (test_mode_parked) begin
        while (!(frame_number_of[0] >= 0 && frame_received(0))) @(posedge clk_core);
        #0.3;
        test_mode = 1'b0;
        $display("test_mode falls at %0.3f ns", $realtime);
      end
      while (!memory_write_taken) @(posedge clk_core);
      $display("scan_clk starts at %0.3f ns, test_mode rises 5.5 ns later", $realtime);
      start_scan_clock();
    end
  end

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
    .tap0_tdata    (tap_tdata[0]),
    .tap0_tvalid   (tap_tvalid[0]),
    .tap0_tready   (tap_tready[0]),
    .tap0_tlast    (tap_tlast[0]),
    .tap0_tuser    (tap_tuser[0]),
    .tap1_tdata    (tap_tdata[1]),
    .tap1_tvalid   (tap_tvalid[1]),
    .tap1_tready   (tap_tready[1]),
    .tap1_tlast    (tap_tlast[1]),
    .tap1_tuser    (tap_tuser[1]),
    .tap2_tdata    (tap_tdata[2]),
    .tap2_tvalid   (tap_tvalid[2]),
    .tap2_tready   (tap_tready[2]),
    .tap2_tlast    (tap_tlast[2]),
    .tap2_tuser    (tap_tuser[2]),
    .tap3_tdata    (tap_tdata[3]),
    .tap3_tvalid   (tap_tvalid[3]),
    .tap3_tready   (tap_tready[3]),
    .tap3_tlast    (tap_tlast[3]),
    .tap3_tuser    (tap_tuser[3]),
    .tap4_tdata    (tap_tdata[4]),
    .tap4_tvalid   (tap_tvalid[4]),
    .tap4_tready   (tap_tready[4]),
    .tap4_tlast    (tap_tlast[4]),
    .tap4_tuser    (tap_tuser[4]),
    .tap5_tdata    (tap_tdata[5]),
    .tap5_tvalid   (tap_tvalid[5]),
    .tap5_tready   (tap_tready[5]),
    .tap5_tlast    (tap_tlast[5]),
    .tap5_tuser    (tap_tuser[5]),
    .tap6_tdata    (tap_tdata[6]),
    .tap6_tvalid   (tap_tvalid[6]),
    .tap6_tready   (tap_tready[6]),
    .tap6_tlast    (tap_tlast[6]),
    .tap6_tuser    (tap_tuser[6]),
    .tap7_tdata    (tap_tdata[7]),
    .tap7_tvalid   (tap_tvalid[7]),
    .tap7_tready   (tap_tready[7]),
    .tap7_tlast    (tap_tlast[7]),
    .tap7_tuser    (tap_tuser[7]),
    .cov_tdata     (cov_tdata),
    .cov_tuser     (cov_tuser),
    .cov_tlast     (cov_tlast),
    .cov_tvalid    (cov_tvalid),
    .cov_tready    (cov_tready),
    .defect_tdata  (defect_tdata),
    .defect_tvalid (defect_tvalid),
    .defect_tready (defect_tready)
  );

  // ==========================================================================
  // Test data
  // ==========================================================================

  logic [127:0] library_coverage [LIBRARY_DEPTH];
  logic [135:0] program_memory   [PROGRAM_DEPTH];
  logic [87:0]  expected_memory  [EXPECTED_DEPTH];

  int frame_count;
  int frame_program_index [MAX_FRAMES];
  int frame_start_row     [MAX_FRAMES];
  int frame_rows          [MAX_FRAMES];

  int tap_error_count;
  int tap_error_frame  [MAX_EVENTS];
  int tap_error_lane   [MAX_EVENTS];
  int tap_error_row    [MAX_EVENTS];
  int tap_error_column [MAX_EVENTS];
  int tap_error_kind   [MAX_EVENTS];

  int tap_pause_count;
  int tap_pause_frame  [MAX_EVENTS];
  int tap_pause_lane   [MAX_EVENTS];
  int tap_pause_row    [MAX_EVENTS];
  int tap_pause_column [MAX_EVENTS];
  int tap_pause_cycles [MAX_EVENTS];
  int tap_pause_fired  [MAX_EVENTS];

  int reset_count;
  int reset_frame  [MAX_EVENTS];
  int reset_lane   [MAX_EVENTS];
  int reset_row    [MAX_EVENTS];
  int reset_column [MAX_EVENTS];
  int reset_delay  [MAX_EVENTS];
  int reset_kind   [MAX_EVENTS];
  int reset_length [MAX_EVENTS];

  int order_count;
  int order_frame          [MAX_EVENTS];
  int order_lane           [MAX_EVENTS];
  int order_row            [MAX_EVENTS];
  int order_column         [MAX_EVENTS];
  int order_watched        [MAX_EVENTS];
  int order_watched_row    [MAX_EVENTS];
  int order_watched_column [MAX_EVENTS];
  int order_fired          [MAX_EVENTS];

  logic trickle_enabled;
  int   trickle_frame;
  int   trickle_lane;
  int   trickle_remaining;
  int   trickle_period;
  int   trickle_last_entry;

  int lane_first [LANES];
  int lane_end   [LANES];

  // Number that the block gives each frame: the count of FRAME_START
  // packets taken since rst_core_n when the frame's own one was taken
  int frame_number_of [MAX_FRAMES];
  int frame_starts_taken;

  logic loaded;

  // ==========================================================================
  // Progress of the streams
  // ==========================================================================

  logic tap_done         [LANES];
  int   mark_time_first  [LANES];
  int   mark_time_last   [LANES];
  real  mark_ns_first    [LANES];
  real  mark_ns_last     [LANES];
  int   pixels_sent      [LANES];
  int   tap_frame_now    [LANES];
  int   tap_accepted     [LANES];
  int   tap_depth        [LANES];
  longint tap_last_cycle [LANES];
  int   reset_fired      [MAX_EVENTS];
  int   lane_next    [LANES];
  int   records_checked;
  int unsigned ready_random;
  longint last_activity;

  initial begin : load
    logic [135:0] operation;
    logic [127:0] payload;
    int           entry;
    int           lane;

    loaded          = 1'b0;
    frame_count     = 0;
    tap_error_count = 0;
    tap_pause_count = 0;
    reset_count     = 0;
    order_count     = 0;
    trickle_enabled = 1'b0;
    for (int i = 0; i < PROGRAM_DEPTH; i++) program_memory[i] = {OP_END, 128'h0};
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected_memory[i] = {16'hFFFF, 72'h0};
    #0.01;
    $readmemh("tests/cases/library_coverage.hex", library_coverage);
    $readmemh($sformatf("tests/cases/%0s_program.hex", test_name), program_memory);
    $readmemh($sformatf("tests/cases/%0s_expected.hex", test_name), expected_memory);

    // Program index
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      operation = program_memory[i];
      payload   = operation[127:0];
      if (operation[135:128] == OP_END) break;
      if (operation[135:128] == OP_FRAME) begin
        frame_program_index[frame_count] = i;
        frame_start_row[frame_count]     = int'(payload[31:16]);
        frame_rows[frame_count]          = int'(payload[47:32]);
        frame_count++;
      end
      if (operation[135:128] == OP_TAP_ERROR) begin
        tap_error_frame[tap_error_count]  = int'(payload[15:0]);
        tap_error_lane[tap_error_count]   = int'(payload[23:16]);
        tap_error_row[tap_error_count]    = int'(payload[39:24]);
        tap_error_column[tap_error_count] = int'(payload[55:40]);
        tap_error_kind[tap_error_count]   = int'(payload[63:56]);
        tap_error_count++;
      end
      if (operation[135:128] == OP_TAP_PAUSE) begin
        tap_pause_frame[tap_pause_count]  = int'(payload[15:0]);
        tap_pause_lane[tap_pause_count]   = int'(payload[23:16]);
        tap_pause_row[tap_pause_count]    = int'(payload[39:24]);
        tap_pause_column[tap_pause_count] = int'(payload[55:40]);
        tap_pause_cycles[tap_pause_count] = int'(payload[71:56]);
        tap_pause_fired[tap_pause_count]  = 0;
        tap_pause_count++;
      end
      if (operation[135:128] == OP_TAP_ORDER) begin
        order_frame[order_count]          = int'(payload[15:0]);
        order_lane[order_count]           = int'(payload[23:16]);
        order_row[order_count]            = int'(payload[39:24]);
        order_column[order_count]         = int'(payload[55:40]);
        order_watched[order_count]        = int'(payload[63:56]);
        order_watched_row[order_count]    = int'(payload[79:64]);
        order_watched_column[order_count] = int'(payload[95:80]);
        order_fired[order_count]          = 0;
        order_count++;
      end
      if (operation[135:128] == OP_TRICKLE) begin
        trickle_enabled   = 1'b1;
        trickle_frame     = int'(payload[15:0]);
        trickle_lane      = int'(payload[23:16]);
        trickle_remaining = int'(payload[39:24]);
        trickle_period    = int'(payload[55:40]);
      end
      if (operation[135:128] == OP_RESET) begin
        reset_frame[reset_count]  = int'(payload[15:0]);
        reset_lane[reset_count]   = int'(payload[23:16]);
        reset_row[reset_count]    = int'(payload[39:24]);
        reset_column[reset_count] = int'(payload[55:40]);
        reset_delay[reset_count]  = int'(payload[71:56]);
        reset_kind[reset_count]   = int'(payload[79:72]);
        reset_length[reset_count] = int'(payload[111:80]);
        reset_count++;
      end
    end

    // Expected records, grouped by lane
    for (int k = 0; k < LANES; k++) begin
      lane_first[k] = 0;
      lane_end[k]   = 0;
    end
    entry = 0;
    while (entry < EXPECTED_DEPTH && expected_memory[entry][87:72] != 16'hFFFF) begin
      lane = int'(expected_memory[entry][66:64]);
      if (entry == 0 || int'(expected_memory[entry - 1][66:64]) != lane) lane_first[lane] = entry;
      lane_end[lane] = entry + 1;
      entry++;
    end
    for (int k = 0; k < LANES; k++) lane_next[k] = lane_first[k];

    // Last record of the trickled frame, which must be the final solve
    trickle_last_entry = -1;
    if (trickle_enabled) begin
      for (int i = lane_first[trickle_lane]; i < lane_end[trickle_lane]; i++) begin
        if (int'(expected_memory[i][87:72]) == trickle_frame) trickle_last_entry = i;
      end
      if (trickle_last_entry < 0 || expected_memory[trickle_last_entry][48:40] != 9'd0
          || int'(expected_memory[trickle_last_entry][63:52]) != frame_rows[trickle_frame] - 1) begin
        $display("BENCH FAIL: the trickled frame does not end on a record of column 0 of its last row");
        $finish;
      end
    end
    $display("run %0s: %0d frames, %0d expected records, %0d resets", test_name, frame_count,
             entry, reset_count);
    loaded = 1'b1;
  end

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int tap_gap_percent;
  int tap_stall_percent;
  int cov_gap_percent;
  int ready_percent;
  int tap_start_delay [LANES];
  int time_limit_us;
  int unsigned seed;

  initial begin
    tap_gap_percent   = 0;
    tap_stall_percent = 0;
    cov_gap_percent   = 0;
    ready_percent     = 100;
    time_limit_us     = 100;
    seed              = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int k = 0; k < LANES; k++) tap_start_delay[k] = 0;
    #0.001;
    if (test_name == "backpressure") begin
      tap_gap_percent = 30;
      cov_gap_percent = 40;
      ready_percent   = 35;
    end
    if (test_name == "halo") begin
      tap_stall_percent  = 2;
      tap_start_delay[0] = 0;
      tap_start_delay[1] = 37;
      tap_start_delay[2] = 3;
      tap_start_delay[3] = 52;
      tap_start_delay[4] = 11;
      tap_start_delay[5] = 0;
      tap_start_delay[6] = 45;
      tap_start_delay[7] = 20;
    end
    void'($value$plusargs("tap_gap=%d", tap_gap_percent));
    void'($value$plusargs("tap_stall=%d", tap_stall_percent));
    void'($value$plusargs("cov_gap=%d", cov_gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    if (test_name == "reset_core" || test_name == "reset_link") begin
      ready_percent = 80;
      tap_start_delay[1] = 9;
      tap_start_delay[4] = 23;
      tap_start_delay[6] = 4;
    end
  end

  function automatic int unsigned shuffle(input int unsigned state);
    int unsigned value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Reset state seen by each port
  // ==========================================================================

  // Edges counted since each reset pin fell or rose, in both clocks
  int core_low_core;
  int core_high_core;
  int core_low_link;
  int core_high_link;
  int link_low_link;
  int link_high_link;

  initial begin
    core_low_core  = 0;
    core_high_core = 100;
    core_low_link  = 0;
    core_high_link = 100;
    link_low_link  = 0;
    link_high_link = 100;
  end

  always @(posedge clk_core) begin
    core_low_core  <= rst_core_n ? 0 : core_low_core + 1;
    core_high_core <= rst_core_n ? (core_high_core < 100 ? core_high_core + 1 : 100) : 0;
  end

  always @(posedge clk_link) begin
    core_low_link  <= rst_core_n ? 0 : core_low_link + 1;
    core_high_link <= rst_core_n ? (core_high_link < 100 ? core_high_link + 1 : 100) : 0;
    link_low_link  <= rst_link_n ? 0 : link_low_link + 1;
    link_high_link <= rst_link_n ? (link_high_link < 100 ? link_high_link + 1 : 100) : 0;
  end

  // A port may still complete a transfer on the first edges after a reset
  // pin falls, but never later while the pin is low, nor in the first edges
  // after it rises, when the synchronizers still hold the logic in reset.
  function automatic logic core_port_in_reset();
    if (!rst_core_n) return core_low_core + 1 >= DROP_EDGES;
    return core_high_core < RELEASE_EDGES;
  endfunction

  function automatic logic tap_port_in_reset();
    logic by_core;
    logic by_link;
    by_core = !rst_core_n ? (core_low_link + 1 >= DROP_EDGES) : (core_high_link < RELEASE_EDGES);
    by_link = !rst_link_n ? (link_low_link + 1 >= DROP_EDGES) : (link_high_link < RELEASE_EDGES);
    return by_core || by_link;
  endfunction

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int error_count;
  initial error_count = 0;

  task automatic fail(input string message);
    $display("ERROR at %0.3f ns: %0s", $realtime, message);
    error_count++;
    if (error_count >= 10) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endtask

  // ==========================================================================
  // Reset control
  // ==========================================================================

  logic started;
  logic freeze;
  int   resume_frame;
  logic cov_need_resume;
  logic tap_need_redirect [LANES];
  logic ready_hold;
  logic flush_request;
  logic cov_keep_writes;
  int   reset_trigger;
  int   resets_done;
  int   tap_touched [LANES];
  int   cov_touched;

  initial begin
    started           = 1'b0;
    freeze            = 1'b0;
    resume_frame      = 0;
    cov_need_resume   = 1'b0;
    for (int k = 0; k < LANES; k++) tap_need_redirect[k] = 1'b0;
    ready_hold        = 1'b0;
    flush_request     = 1'b0;
    cov_keep_writes   = 1'b0;
    reset_trigger     = -1;
    resets_done       = 0;
  end

  task automatic apply_reset(input int kind, input int length_ps, input int offset_ps);
    int  latest;
    real asserted;

    // Every stream restarts at the first frame that none of them has begun
    #(offset_ps / 1000.0);
    latest = cov_touched;
    for (int k = 0; k < LANES; k++) if (tap_touched[k] > latest) latest = tap_touched[k];
    resume_frame      = latest + 1;
    freeze            = 1'b1;
    cov_need_resume   = 1'b1;
    for (int k = 0; k < LANES; k++) tap_need_redirect[k] = 1'b1;
    ready_hold        = 1'b0;
    cov_keep_writes   = (kind & RESET_KEEP_WRITES) != 0;
    if (kind & RESET_CORE) rst_core_n = 1'b0;
    if (kind & RESET_LINK) rst_link_n = 1'b0;
    asserted = $realtime;
    $display("reset %0s at %0.3f ns, resuming at frame %0d%0s",
             (kind & 3) == RESET_CORE ? "core" : (kind & 3) == RESET_LINK ? "link" : "core and link",
             $realtime, resume_frame, cov_keep_writes ? ", configuration packets sent on" : "");
    $display("  taps at frame, row, column: %0d,%0d,%0d %0d,%0d,%0d %0d,%0d,%0d %0d,%0d,%0d %0d,%0d,%0d %0d,%0d,%0d %0d,%0d,%0d %0d,%0d,%0d",
             g_tap[0].frame, g_tap[0].row, g_tap[0].column, g_tap[1].frame, g_tap[1].row, g_tap[1].column,
             g_tap[2].frame, g_tap[2].row, g_tap[2].column, g_tap[3].frame, g_tap[3].row, g_tap[3].column,
             g_tap[4].frame, g_tap[4].row, g_tap[4].column, g_tap[5].frame, g_tap[5].row, g_tap[5].column,
             g_tap[6].frame, g_tap[6].row, g_tap[6].column, g_tap[7].frame, g_tap[7].row, g_tap[7].column);

    // Records still in flight may leave until the defect port drops
    if (kind & RESET_CORE) begin
      repeat (DROP_EDGES) @(posedge clk_core);
      #0.1;
      flush_request = 1'b1;
      #(length_ps / 1000.0 - ($realtime - asserted));
    end else begin
      #(length_ps / 1000.0);
    end
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;

    repeat (8) @(posedge clk_core);
    #0.1;
    if (!(kind & RESET_CORE)) flush_request = 1'b1;
    repeat (8) @(posedge clk_core);
    #0.1;
    freeze          = 1'b0;
    cov_keep_writes = 1'b0;
    resets_done++;
    for (int i = 0; i < reset_count; i++) begin
      if (reset_fired[i] == 0 && reset_frame[i] < resume_frame) begin
        reset_fired[i] = 1;
        resets_done++;
        $display("scheduled reset %0d not applied, its frame was cut", i);
      end
    end
  endtask

  // ==========================================================================
  // Coverage driver
  // ==========================================================================

  int   cov_pointer;
  logic cov_in_span;
  int   cov_span_row;
  int   cov_span_column;
  int   cov_span_last;
  logic cov_span_flip;
  int   cov_pause;
  int   cov_wait_frame;
  logic cov_done;
  int unsigned cov_random;
  int   cov_beats;

  initial begin
    cov_tvalid     = 1'b0;
    cov_tdata      = '0;
    cov_tuser      = 1'b0;
    cov_tlast      = 1'b0;
    cov_pointer    = 0;
    cov_in_span    = 1'b0;
    cov_pause      = 0;
    cov_wait_frame = -1;
    cov_done       = 1'b0;
    cov_touched    = -1;
    cov_random     = 32'h1234_5679;
    #0.003;
    cov_random     = cov_random ^ seed;
    cov_beats      = 0;
  end

  function automatic logic [127:0] config_beat(input logic [11:0] address, input logic [31:0] data);
    return {76'h0, 8'hFF, address, data};
  endfunction

  // Pixels that each tap holds while its lane waits for FRAME_START
  task automatic note_tap_depth();
    for (int k = 0; k < LANES; k++) begin
      tap_depth[k] = tap_accepted[k];
      if (tap_frame_now[k] != 0 || tap_depth[k] < TAP_FIFO_ENTRIES) begin
        fail($sformatf("tap %0d holds %0d pixels of frame %0d, not a full path, when its depth is noted",
                       k, tap_depth[k], tap_frame_now[k]));
      end
    end
    $display("  tap depths %0d %0d %0d %0d %0d %0d %0d %0d", tap_depth[0], tap_depth[1], tap_depth[2],
             tap_depth[3], tap_depth[4], tap_depth[5], tap_depth[6], tap_depth[7]);
  endtask

  always @(posedge clk_core) begin : coverage_driver
    logic         busy;
    logic         produced;
    logic [135:0] operation;
    logic [127:0] beat;
    logic         user;
    logic         last;

    busy = cov_tvalid;
    if (cov_tvalid && cov_tready) begin
      if (core_port_in_reset()) fail("coverage beat accepted while the core domain is in reset");
      busy = 1'b0;
      cov_beats++;
      if (cov_tuser && cov_tdata[43:32] == ADDRESS_FRAME_START) begin
        if (cov_tdata[127]) frame_number_of[cov_touched] = frame_starts_taken % 128;
        frame_starts_taken++;
      end
      if (cov_tuser && cov_tdata[43:32] == ADDRESS_RESUME) resume_taken = 1'b1;
      if (cov_tuser && cov_tdata[43:42] == 2'b01 && frame_number_of[1] >= 0 && frame_received(1)) begin
        memory_write_taken = 1'b1;
      end
    end
    if (!rst_core_n) frame_starts_taken = 0;

    produced = 1'b0;
    beat     = '0;
    user     = 1'b0;
    last     = 1'b0;

    // RESUME is the first transfer after each reset
    if (started && cov_need_resume && (core_port_in_reset() || (!freeze && !busy))) begin
      cov_need_resume = 1'b0;
      cov_pointer     = frame_program_index[resume_frame < frame_count ? resume_frame : frame_count - 1];
      if (resume_frame >= frame_count) begin
        while (program_memory[cov_pointer][135:128] != OP_END) cov_pointer++;
      end
      cov_in_span    = 1'b0;
      cov_pause      = 0;
      cov_wait_frame = -1;
      beat           = config_beat(ADDRESS_RESUME, 32'h0);
      user           = 1'b1;
      produced       = 1'b1;
      busy           = 1'b0;
    end

    cov_random = shuffle(cov_random);
    if (started && !busy && !produced && (!freeze || cov_keep_writes) && !cov_done
        && (cov_random % 100) >= cov_gap_percent) begin
      for (int guard = 0; guard < 64 && !produced; guard++) begin
        // Through a reset only the configuration packets before the next
        // coverage beat or FRAME_START go on
        if (freeze && (cov_in_span || program_memory[cov_pointer][135:128] != OP_CONFIG
                       || program_memory[cov_pointer][43:32] == ADDRESS_FRAME_START)) break;
        if (cov_pause > 0) begin
          cov_pause--;
          break;
        end
        if (cov_wait_frame >= 0) begin
          if (!frame_received(cov_wait_frame)) break;
          cov_wait_frame = -1;
        end
        if (cov_in_span) begin
          beat          = library_coverage[cov_span_row * COLUMNS + cov_span_column];
          last          = (cov_span_column == COLUMNS - 1) ^ cov_span_flip;
          produced      = 1'b1;
          cov_span_column++;
          if (cov_span_column > cov_span_last) cov_in_span = 1'b0;
          break;
        end
        operation = program_memory[cov_pointer];
        case (operation[135:128])
          OP_CONFIG: begin
            beat     = operation[127:0];
            user     = 1'b1;
            produced = 1'b1;
          end
          OP_COVERAGE: begin
            cov_in_span     = 1'b1;
            cov_span_row    = int'(operation[15:0]);
            cov_span_column = int'(operation[31:16]);
            cov_span_last   = int'(operation[47:32]);
            cov_span_flip   = operation[48];
          end
          OP_FRAME:      cov_touched    = int'(operation[15:0]);
          OP_PAUSE:      cov_pause      = int'(operation[31:0]);
          OP_WAIT_FRAME: cov_wait_frame = int'(operation[15:0]);
          OP_TAP_DEPTH:  note_tap_depth();
          OP_RESET_NOW: begin
            reset_fired[int'(operation[15:0])] = 1;
            reset_trigger = int'(operation[15:0]);
          end
          OP_END:        cov_done       = 1'b1;
          default: ;
        endcase
        if (operation[135:128] != OP_END) cov_pointer++;
        if (cov_done) break;
      end
    end

    if (produced) begin
      cov_tvalid <= 1'b1;
      cov_tdata  <= beat;
      cov_tuser  <= user;
      cov_tlast  <= last;
    end else if (!busy) begin
      cov_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // Tap drivers
  // ==========================================================================

  initial for (int i = 0; i < MAX_EVENTS; i++) reset_fired[i] = 0;

  // The watched lane has accepted its pixel when its tap has taken that
  // pixel and a full path behind it
  task automatic check_order(input int index);
    int watched;
    int needed;
    int taken;

    watched = order_watched[index];
    needed  = order_watched_row[index] * COLUMNS + order_watched_column[index] + 1 + tap_depth[watched];
    taken   = tap_frame_now[watched] > order_frame[index] ? needed
            : tap_frame_now[watched] < order_frame[index] ? 0 : tap_accepted[watched];
    if (tap_depth[watched] < 0) begin
      fail($sformatf("depth of tap %0d not noted before its order check", watched));
    end else if (taken < needed) begin
      fail($sformatf("lane %0d had not accepted row %0d column %0d of frame %0d when tap %0d handed over row %0d column %0d (tap %0d took %0d, needs %0d)",
                     watched, order_watched_row[index], order_watched_column[index], order_frame[index],
                     order_lane[index], order_row[index], order_column[index], watched, taken, needed));
    end else begin
      $display("  lane %0d accepted row %0d column %0d of frame %0d before tap %0d handed over row %0d column %0d",
               watched, order_watched_row[index], order_watched_column[index], order_frame[index],
               order_lane[index], order_row[index], order_column[index]);
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tap
    logic [19:0] library_tap [LIBRARY_DEPTH];
    int          frame;
    int          row;
    int          column;
    int          delay;
    int          stall;
    int unsigned random_state;

    initial begin
      #0.01;
      $readmemh($sformatf("tests/cases/library_tap%0d.hex", lane), library_tap);
    end

    initial begin
      tap_tvalid[lane]  = 1'b0;
      tap_tdata[lane]   = '0;
      tap_tlast[lane]   = 1'b0;
      tap_tuser[lane]   = 1'b0;
      tap_done[lane]    = 1'b0;
      tap_touched[lane] = -1;
      pixels_sent[lane] = 0;
      tap_frame_now[lane]  = 0;
      tap_accepted[lane]   = 0;
      tap_last_cycle[lane] = 0;
      tap_depth[lane]      = -1;
      frame             = 0;
      row               = 0;
      column            = 0;
      stall             = 0;
      random_state      = 32'h9E37_79B9 + lane * 32'h0101_0107;
      delay             = 0;
      #0.002;
      delay             = tap_start_delay[lane];
      random_state      = random_state ^ (seed * 32'h0001_0003);
    end

    function automatic logic [21:0] pixel(input int f, input int r, input int c);
      logic last;
      logic user;
      last = (c == COLUMNS - 1);
      user = (r == 0 && c == 0);
      for (int i = 0; i < tap_error_count; i++) begin
        if (tap_error_frame[i] == f && tap_error_lane[i] == lane
            && tap_error_row[i] == r && tap_error_column[i] == c) begin
          if (tap_error_kind[i] & 1) last = !last;
          if (tap_error_kind[i] & 2) user = 1'b1;
        end
      end
      return {user, last, library_tap[(frame_start_row[f] + r) * COLUMNS + c]};
    endfunction

    always @(posedge clk_link) begin : driver
      logic        busy;
      logic [21:0] beat;

      busy = tap_tvalid[lane];
      if (tap_tvalid[lane] && tap_tready[lane]) begin
        if (tap_port_in_reset()) fail($sformatf("tap %0d accepted a pixel while in reset", lane));
        busy = 1'b0;
        pixels_sent[lane]++;

        // Rate marks inside the second workload frame
        if (frame == 1 && column == 0 && row == 1) begin
          mark_time_first[lane] = int'(core_cycle);
          mark_ns_first[lane]   = $realtime;
        end
        if (frame == 1 && column == 0 && row == frame_rows[1] - 1) begin
          mark_time_last[lane] = int'(core_cycle);
          mark_ns_last[lane]   = $realtime;
        end

        for (int i = 0; i < reset_count; i++) begin
          if (reset_fired[i] == 0 && reset_frame[i] == frame && reset_lane[i] == lane
              && reset_row[i] == row && reset_column[i] == column) begin
            reset_fired[i] = 1;
            reset_trigger  = i;
          end
        end

        for (int i = 0; i < order_count; i++) begin
          if (order_fired[i] == 0 && order_frame[i] == frame && order_lane[i] == lane
              && order_row[i] == row && order_column[i] == column) begin
            order_fired[i] = 1;
            check_order(i);
          end
        end

        column++;
        if (column == COLUMNS) begin
          column = 0;
          row++;
          if (row == frame_rows[frame]) begin
            row = 0;
            frame++;
            if (frame >= frame_count) tap_done[lane] = 1'b1;
          end
        end
        tap_frame_now[lane]  = frame;
        tap_accepted[lane]   = row * COLUMNS + column;
        tap_last_cycle[lane] = core_cycle;
      end

      // The first pixel after a reset is the first pixel of the resumed frame
      if (tap_need_redirect[lane] && tap_port_in_reset()) begin
        tap_need_redirect[lane] = 1'b0;
        frame  = resume_frame;
        row    = 0;
        column = 0;
        busy   = 1'b0;
        tap_frame_now[lane] = frame;
        tap_accepted[lane]  = 0;
        if (frame >= frame_count) begin
          tap_done[lane]    = 1'b1;
          tap_tvalid[lane] <= 1'b0;
        end else begin
          tap_done[lane]    = 1'b0;
          tap_touched[lane] = frame;
          beat = pixel(frame, 0, 0);
          tap_tvalid[lane] <= 1'b1;
          tap_tdata[lane]  <= beat[19:0];
          tap_tlast[lane]  <= beat[20];
          tap_tuser[lane]  <= beat[21];
          busy = 1'b1;
        end
      end

      // Scheduled pause before one pixel
      if (!busy && started && !freeze && !tap_done[lane]) begin
        for (int i = 0; i < tap_pause_count; i++) begin
          if (tap_pause_fired[i] == 0 && tap_pause_lane[i] == lane && tap_pause_frame[i] == frame
              && tap_pause_row[i] == row && tap_pause_column[i] == column) begin
            tap_pause_fired[i] = 1;
            stall = stall + tap_pause_cycles[i];
          end
        end
      end

      random_state = shuffle(random_state);
      if (!busy) begin
        if (!started || freeze || tap_done[lane]) begin
          tap_tvalid[lane] <= 1'b0;
        end else if (delay > 0) begin
          delay--;
          tap_tvalid[lane] <= 1'b0;
        end else if (stall > 0) begin
          stall--;
          tap_tvalid[lane] <= 1'b0;
        end else if (random_state % 100 < tap_gap_percent) begin
          tap_tvalid[lane] <= 1'b0;
        end else begin
          if ((random_state >> 8) % 1000 < tap_stall_percent * 10) begin
            stall = 1 + (random_state >> 20) % 60;
          end
          beat = pixel(frame, row, column);
          if (frame > tap_touched[lane]) tap_touched[lane] = frame;
          tap_tvalid[lane] <= 1'b1;
          tap_tdata[lane]  <= beat[19:0];
          tap_tlast[lane]  <= beat[20];
          tap_tuser[lane]  <= beat[21];
        end
      end
    end
  end

  // ==========================================================================
  // Defect checker
  // ==========================================================================

  initial begin
    defect_tready   = 1'b0;
    records_checked = 0;
    ready_random    = 32'h2545_F491;
    #0.003;
    ready_random    = ready_random ^ (seed * 7);
    last_activity   = 0;
    for (int k = 0; k < LANES; k++) lane_next[k] = 0;
  end

  initial begin
    frame_starts_taken = 0;
    for (int f = 0; f < MAX_FRAMES; f++) frame_number_of[f] = -1;
  end

  function automatic int expected_frame(input int entry);
    return int'(expected_memory[entry][87:72]);
  endfunction

  function automatic logic frame_received(input int f);
    for (int k = 0; k < LANES; k++) begin
      if (lane_next[k] < lane_end[k] && expected_frame(lane_next[k]) <= f) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic all_taps_done();
    for (int k = 0; k < LANES; k++) if (!tap_done[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic all_received();
    for (int k = 0; k < LANES; k++) if (lane_next[k] < lane_end[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string describe(input logic [63:0] record);
    return $sformatf("row %0d column %0d chrome %0d phase %0d over_c %0d over_p %0d above %0d clamped %0d framing %0d frame %0d",
                     record[63:52], record[51:40], record[39:26], record[25:12], record[11],
                     record[10], record[9], record[8], record[7], record[6:0]);
  endfunction

  // ==========================================================================
  // Record trickle at a frame end
  // ==========================================================================

  // Records of the trickled lane leave one at a time until its drain ends
  // with the record FIFO full. The lane must then accept row 0 and columns 0
  // and 1 of row 1 of the next frame, whose slots solve nothing, and stop at
  // column 2 of row 1, the first slot that needs room for a record.
  localparam int TRICKLE_WAIT     = 0;
  localparam int TRICKLE_TAKING   = 1;
  localparam int TRICKLE_HOLDING  = 2;
  localparam int TRICKLE_FINISHED = 3;

  int trickle_state;
  int trickle_countdown;
  int trickle_plateau;
  logic trickle_plateau_set;

  initial begin
    trickle_state       = TRICKLE_WAIT;
    trickle_countdown   = 0;
    trickle_plateau     = 0;
    trickle_plateau_set = 1'b0;
  end

  task automatic step_trickle();
    int lane;
    int accepted;

    lane = trickle_lane;
    case (trickle_state)
      TRICKLE_WAIT: begin
        if (trickle_last_entry + 1 - lane_next[lane] <= trickle_remaining) begin
          trickle_state     = TRICKLE_TAKING;
          trickle_countdown = trickle_period;
          $display("  trickle of lane %0d records starts, %0d left in frame %0d", lane,
                   trickle_last_entry + 1 - lane_next[lane], trickle_frame);
        end
      end
      TRICKLE_TAKING: begin
        if (!trickle_plateau_set && core_cycle - tap_last_cycle[lane] > QUIET_CYCLES) begin
          trickle_plateau     = pixels_sent[lane];
          trickle_plateau_set = 1'b1;
          if (tap_frame_now[lane] != trickle_frame + 1 || tap_accepted[lane] >= COLUMNS) begin
            fail($sformatf("lane %0d stalled at row %0d column %0d of frame %0d, not in the drain of frame %0d",
                           lane, tap_accepted[lane] / COLUMNS, tap_accepted[lane] % COLUMNS,
                           tap_frame_now[lane], trickle_frame));
          end
        end else if (trickle_plateau_set && pixels_sent[lane] != trickle_plateau) begin
          trickle_state = TRICKLE_HOLDING;
        end
      end
      TRICKLE_HOLDING: begin
        if (core_cycle - tap_last_cycle[lane] > QUIET_CYCLES) begin
          accepted      = tap_frame_now[lane] == trickle_frame + 1 ? tap_accepted[lane] - tap_depth[lane] : -1;
          trickle_state = TRICKLE_FINISHED;
          if (tap_depth[lane] < 0) begin
            fail($sformatf("depth of tap %0d not noted before the record trickle", lane));
          end else if (accepted != COLUMNS + 2) begin
            fail($sformatf("lane %0d accepted %0d pixels of frame %0d with its record FIFO full, not %0d",
                           lane, accepted, trickle_frame + 1, COLUMNS + 2));
          end else begin
            $display("  lane %0d accepted %0d pixels of frame %0d with its record FIFO full", lane, accepted,
                     trickle_frame + 1);
          end
        end
      end
      default: ;
    endcase
  endtask

  always @(posedge clk_core) begin : defect_checker
    int          lane;
    int          entry;
    logic [63:0] expected;
    logic [6:0]  frame_field;
    int          dropped;

    // Cut frames are dropped once the defect port is known to be in reset
    if (flush_request) begin
      flush_request = 1'b0;
      dropped = 0;
      for (int k = 0; k < LANES; k++) begin
        while (lane_next[k] < lane_end[k] && expected_frame(lane_next[k]) < resume_frame) begin
          lane_next[k]++;
          dropped++;
        end
      end
      $display("  %0d expected records of cut frames dropped", dropped);
    end

    if (started && defect_tvalid && defect_tready) begin
      last_activity = core_cycle;
      if (core_port_in_reset()) fail("defect record sent while the core domain is in reset");
      lane = int'(defect_tdata[51:49]);
      entry = lane_next[lane];
      if (entry >= lane_end[lane]) begin
        fail($sformatf("lane %0d sent an unexpected record: %0s", lane, describe(defect_tdata)));
      end else begin
        expected    = expected_memory[entry][63:0];
        frame_field = 7'(frame_number_of[expected_frame(entry)]);
        if (frame_number_of[expected_frame(entry)] < 0) begin
          fail($sformatf("lane %0d sent a record of frame %0d, whose FRAME_START was not taken: %0s", lane,
                         expected_frame(entry), describe(defect_tdata)));
        end else if (reset_count == 0 && expected[6:0] != frame_field) begin
          fail($sformatf("frame %0d: the model numbers it %0d, the FRAME_START count %0d", expected_frame(entry),
                         expected[6:0], frame_field));
        end
        if (defect_tdata[63:7] != expected[63:7] || defect_tdata[6:0] != frame_field) begin
          expected[6:0] = frame_field;
          fail($sformatf("lane %0d record %0d of frame %0d\n  got      %0s\n  expected %0s", lane,
                         entry - lane_first[lane], expected_frame(entry), describe(defect_tdata),
                         describe(expected)));
        end
        lane_next[lane] = entry + 1;
        records_checked++;
      end
    end

    if (started && trickle_enabled) step_trickle();

    if (!started) begin
      defect_tready <= 1'b0;
    end else if (freeze) begin
      defect_tready <= 1'b1;
    end else if (trickle_state == TRICKLE_TAKING) begin
      trickle_countdown--;
      defect_tready <= trickle_countdown == 0;
      if (trickle_countdown == 0) trickle_countdown = trickle_period;
    end else if (trickle_state == TRICKLE_HOLDING) begin
      defect_tready <= 1'b0;
    end else begin
      ready_random   = shuffle(ready_random);
      defect_tready <= (ready_random % 100) < ready_percent && !ready_hold;
    end
  end

  task automatic report_state();
    $display("  coverage: operation %0d, valid %0d, ready %0d, user %0d, done %0d", cov_pointer,
             cov_tvalid, cov_tready, cov_tuser, cov_done);
    for (int k = 0; k < LANES; k++) begin
      $display("  lane %0d: %0d of %0d records, %0d pixels sent, tap valid %0d ready %0d", k,
               lane_next[k] - lane_first[k], lane_end[k] - lane_first[k], pixels_sent[k],
               tap_tvalid[k], tap_tready[k]);
      if (lane_next[k] < lane_end[k]) begin
        $display("    next expected in frame %0d: %0s", expected_frame(lane_next[k]),
                 describe(expected_memory[lane_next[k]][63:0]));
      end
    end
  endtask

  // ==========================================================================
  // Progress watchdog
  // ==========================================================================

  always @(posedge clk_core) begin
    if ((cov_tvalid && cov_tready) || (tap_tvalid[0] && tap_tready[0])) last_activity = core_cycle;
    if (started && core_cycle - last_activity > 8000) begin
      $display("BENCH FAIL: no transfer for 8000 core cycles (records %0d, coverage beats %0d)",
               records_checked, cov_beats);
      report_state();
      $finish;
    end
  end

  // ==========================================================================
  // Scheduled resets and time limit
  // ==========================================================================

  initial begin : reset_schedule
    int unsigned random_state;
    int          index;

    random_state = 32'h6A09_E667;
    while (!started) @(posedge clk_core);
    forever begin
      @(posedge clk_core);
      if (reset_trigger >= 0) begin
        index         = reset_trigger;
        reset_trigger = -1;
        ready_hold    = test_name != "reset_both";
        repeat (reset_delay[index]) @(posedge clk_core);
        random_state = shuffle(random_state);
        apply_reset(reset_kind[index], reset_length[index],
                    10 + random_state % (int'(core_period * 1000.0) - 20));
      end
    end
  end

  initial begin : time_limit
    while (!loaded) #1;
    #(time_limit_us * 1000.0);
    $display("BENCH FAIL: time limit of %0d us reached", time_limit_us);
    report_state();
    $finish;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : run_sequence
    int   lowest_interval;
    real  lowest_rate;
    real  rate;
    int   interval;

    rst_core_n   = 1'b0;
    rst_link_n   = 1'b0;
    while (!loaded) #1;

    // From an unknown state, both resets together at their minimum length
    if (test_name == "reset_both") begin
      rst_core_n = 1'b1;
      rst_link_n = 1'b1;
      #(37.3);
      rst_core_n = 1'b0;
      rst_link_n = 1'b0;
    end
    // Capture waits 9 scan_clk cycles for the select control to settle
    if (capture_mode) #(18.0);
    #(20.0);
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #0.1;
    started = 1'b1;

    while (!(cov_done && all_taps_done() && all_received() && resets_done == reset_count)) @(posedge clk_core);
    repeat (1200) @(posedge clk_core);

    if (!all_received()) fail("records missing at the end");
    for (int i = 0; i < order_count; i++) begin
      if (order_fired[i] == 0) fail($sformatf("order check %0d never triggered", i));
    end
    if (trickle_enabled && trickle_state != TRICKLE_FINISHED) fail("record trickle never finished");
    $display("checked %0d records, %0d resets, %0d core cycles, %0.1f ns", records_checked, resets_done,
             core_cycle, $realtime);

    if (test_name == "workload") begin
      lowest_rate     = 1.0e9;
      lowest_interval = 1000000;
      for (int k = 0; k < LANES; k++) begin
        rate     = (frame_rows[1] - 2) * COLUMNS * 1000.0 / (mark_ns_last[k] - mark_ns_first[k]);
        interval = mark_time_last[k] - mark_time_first[k];
        $display("lane %0d: %0d pixels in %0d core cycles, %0.1f Mpixel/s", k,
                 (frame_rows[1] - 2) * COLUMNS, interval, rate);
        if (rate < lowest_rate) lowest_rate = rate;
        if (interval < lowest_interval) lowest_interval = interval;
      end
      $display("FIGURE pixel_rate_mpps %0.1f", lowest_rate);
      $display("FIGURE solver_macs %0d", $rtoi(24.0 * (frame_rows[1] - 2) * COLUMNS / lowest_interval + 0.5));
    end

    if (error_count > 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
