module vu_regfile #(
  parameter int ENTRIES = 32,
  parameter int WIDTH   = 32,
  localparam int IW     = $clog2(ENTRIES)
) (
  input  logic             clk,
  input  logic             write_enable,
  input  logic [IW-1:0]    write_index,
  input  logic [WIDTH-1:0] write_data,
  input  logic [IW-1:0]    read_index_a,
  output logic [WIDTH-1:0] read_data_a,
  input  logic [IW-1:0]    read_index_b,
  output logic [WIDTH-1:0] read_data_b
);

  logic [WIDTH-1:0] entries [ENTRIES];

  always_ff @(posedge clk)
    if (write_enable) entries[write_index] <= write_data;

  assign read_data_a = entries[read_index_a];
  assign read_data_b = entries[read_index_b];

endmodule
