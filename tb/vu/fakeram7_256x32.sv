// bench model of the ASAP7 fakeram7_256x32 macro, with the ports of the kit's model
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  // the kit's model ORs write data into the word, and reads X with ce_in low;
  // this one writes plainly and reads noise with ce_in low, so that a design that
  // uses rd_out outside a read fails the bench
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= $urandom;
    end

endmodule
