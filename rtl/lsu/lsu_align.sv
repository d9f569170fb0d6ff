module lsu_align #(
  parameter int LANE_BITS = 32
) (
  input  logic [63:0]          sram_data,
  input  logic [7:0]           forward_mask,
  input  logic [63:0]          forward_data,
  input  logic [2:0]           byte_offset,
  input  logic [1:0]           size,
  input  logic                 sign_extend,
  output logic [LANE_BITS-1:0] data
);

  localparam int LANE_BYTES = LANE_BITS / 8;

  logic [7:0][7:0]       merged;
  logic [LANE_BITS-1:0]  rotated;
  logic [LANE_BYTES-1:0] keep;
  logic [7:0]            top;
  logic [2:0]            last;
  logic                  fill;

  // forwarding merge
  for (genvar b = 0; b < 8; b++) begin : g_merge
    assign merged[b] = forward_mask[b] ? forward_data[8*b +: 8] : sram_data[8*b +: 8];
  end

  // byte rotate and extend
  assign last = ~(3'b111 << size);
  assign keep = LANE_BYTES'(~(8'hff << (4'd1 << size)));
  assign fill = sign_extend && top[last];

  for (genvar b = 0; b < 8; b++) begin : g_byte
    if (b < LANE_BYTES) begin : g_lane
      assign rotated[8*b +: 8] = merged[3'(b) + byte_offset];
      assign top[b]            = rotated[8*b + 7];
      assign data[8*b +: 8]    = keep[b] ? rotated[8*b +: 8] : {8{fill}};
    end else begin : g_beyond
      assign top[b] = 1'b0;
    end
  end

endmodule
