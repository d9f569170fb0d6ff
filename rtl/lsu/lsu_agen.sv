module lsu_agen #(
  parameter int LANE_BITS = 32
) (
  input  logic [12:0]          base,
  input  logic [12:0]          index,
  input  logic [1:0]           scale,
  input  logic [11:0]          offset,
  input  logic [1:0]           size,
  input  logic [LANE_BITS-1:0] wdata,
  output logic [1:0]           access_size,
  output logic [9:0]           word,
  output logic [2:0]           byte_offset,
  output logic [63:0]          data,
  output logic [7:0]           mask
);

  localparam logic [1:0] LANE_SIZE = 2'($clog2(LANE_BITS / 8));

  logic [12:0]     address;
  logic [2:0]      low;
  logic [7:0][7:0] lane_bytes;

  assign address     = base + (index << scale) + {offset[11], offset};
  assign access_size = {1'b0, size} > {1'b0, LANE_SIZE} ? LANE_SIZE : size;
  assign low         = ~(3'b111 << access_size);
  assign word        = address[12:3];
  assign byte_offset = address[2:0] & ~low;
  assign lane_bytes  = 64'(wdata);

  // store bytes repeat across the word, so each byte lane needs no shifter
  for (genvar b = 0; b < 8; b++) begin : g_byte
    assign data[8*b +: 8] = lane_bytes[3'(b) & low];
    assign mask[b]        = (3'(b) & ~low) == byte_offset;
  end

endmodule
