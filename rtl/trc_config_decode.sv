// ============================================================================
// trc_config_decode.sv  Coverage beat to per-lane FIFO entries
// ============================================================================

module trc_config_decode
  import trc_pkg::*;
(
  input  logic                   beat_valid,
  input  logic                   beat_user,
  input  logic                   beat_last,
  input  logic [127:0]           beat_data,
  input  logic [6:0]             frame_number,

  output logic [LANES-1:0]       lane_write,
  output logic [LANES-1:0][44:0] lane_entry
);

  logic [31:0]      config_data;
  logic [11:0]      config_address;
  logic [LANES-1:0] lane_mask;

  // Configuration packet fields
  // A FRAME_START carries the frame number in bits [22:16] of its data.
  assign config_address = beat_data[43:32];
  assign lane_mask      = beat_data[44 +: LANES];

  always_comb begin
    config_data = beat_data[31:0];
    if (config_address == ADDRESS_FRAME_START) begin
      config_data[22:16] = frame_number;
    end
  end

  // Entry is {configuration, address, data}, and a slice is {tlast, P, C} in the data field.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_write[lane] = beat_valid & (~beat_user | lane_mask[lane]);
      if (beat_user) begin
        lane_entry[lane] = {1'b1, config_address, config_data};
      end else begin
        lane_entry[lane] = {1'b0, 12'h000, 15'h0000, beat_last, beat_data[16 * lane +: 16]};
      end
    end
  end

endmodule
