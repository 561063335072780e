// ============================================================================
// trc_coverage_split.sv  Coverage port, decode and per-lane FIFOs
// ============================================================================

module trc_coverage_split
  import trc_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       lane_clk,
  input  logic [LANES-1:0]       lane_reset,

  // Coverage port
  input  logic [127:0]           cov_tdata,
  input  logic                   cov_tuser,
  input  logic                   cov_tlast,
  input  logic                   cov_tvalid,
  output logic                   cov_tready,

  // Lane ports
  output logic [LANES-1:0][15:0] lane_cov_tdata,
  output logic [LANES-1:0]       lane_cov_tvalid,
  input  logic [LANES-1:0]       lane_cov_tready,
  output logic [LANES-1:0]       lane_cov_tlast,
  output logic [LANES-1:0]       lane_cfg_valid,
  input  logic [LANES-1:0]       lane_cfg_ready,
  output logic [LANES-1:0][11:0] lane_cfg_address,
  output logic [LANES-1:0][31:0] lane_cfg_data
);

  logic                   beat_valid;
  logic                   beat_user;
  logic                   beat_last;
  logic [127:0]           beat_data;
  logic                   accept;

  logic [LANES-1:0]       lane_write;
  logic [LANES-1:0][44:0] lane_entry;
  logic [LANES-1:0][3:0]  lane_fill;
  logic [LANES-1:0]       lane_room;
  logic [3:0]             pending;
  logic [6:0]             frame_number;

  // ==========================================================================
  // Port register
  // ==========================================================================

  assign accept = cov_tvalid & cov_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // The beat is taken every cycle and used only while beat_valid is set
  always_ff @(posedge clk) begin
    beat_user <= cov_tuser;
    beat_last <= cov_tlast;
    beat_data <= cov_tdata;
  end

  // Frame number, one count per FRAME_START taken since rst_core_n
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_number <= '0;
    end else if (beat_valid & beat_user & (beat_data[43:32] == ADDRESS_FRAME_START)) begin
      frame_number <= frame_number + 7'd1;
    end
  end

  // ==========================================================================
  // Room in every lane FIFO
  // ==========================================================================

  // Ready is registered, so it reserves a slot for the beat in the port
  // register and for one that may arrive while it is high, in every lane
  // FIFO whatever the beat's mask.
  assign pending = 4'(beat_valid) + 4'(cov_tready) + 4'd1;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_room[lane] = lane_fill[lane] + pending <= 4'(FIFO_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      cov_tready <= 1'b0;
    end else begin
      cov_tready <= &lane_room;
    end
  end

  // ==========================================================================
  // Decode and lane FIFOs
  // ==========================================================================

  trc_config_decode u_config_decode (
    .beat_valid   (beat_valid),
    .beat_user    (beat_user),
    .beat_last    (beat_last),
    .beat_data    (beat_data),
    .frame_number (frame_number),
    .lane_write   (lane_write),
    .lane_entry   (lane_entry)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    trc_coverage_fifo #(
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk         (lane_clk[lane]),
      .reset       (lane_reset[lane]),
      .scan_en     (scan_en),
      .push        (lane_write[lane]),
      .push_entry  (lane_entry[lane]),
      .fill        (lane_fill[lane]),
      .cov_tdata   (lane_cov_tdata[lane]),
      .cov_tvalid  (lane_cov_tvalid[lane]),
      .cov_tready  (lane_cov_tready[lane]),
      .cov_tlast   (lane_cov_tlast[lane]),
      .cfg_valid   (lane_cfg_valid[lane]),
      .cfg_ready   (lane_cfg_ready[lane]),
      .cfg_address (lane_cfg_address[lane]),
      .cfg_data    (lane_cfg_data[lane])
    );
  end

endmodule
