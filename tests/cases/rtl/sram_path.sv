// read data of each SRAM passes one gate to a capture register
module sram_path #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                we,
  input  logic                ce,
  input  logic [7:0]          addr,
  input  logic [LANES*32-1:0] wd,
  input  logic [LANES*32-1:0] key,
  output logic [LANES*32-1:0] rd
);
  logic we_q, ce_q;
  logic [7:0] addr_q;

  always_ff @(posedge clk) begin
    we_q <= we;
    ce_q <= ce;
    addr_q <= addr;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_g
    logic [31:0] wd_q, key_q, rd_q, ram_out;

    fakeram7_256x32 ram (
      .clk(clk),
      .ce_in(ce_q),
      .we_in(we_q),
      .addr_in(addr_q),
      .wd_in(wd_q),
      .rd_out(ram_out)
    );

    always_ff @(posedge clk) begin
      wd_q <= wd[lane*32 +: 32];
      key_q <= key[lane*32 +: 32];
      rd_q <= ram_out ^ key_q;
    end

    assign rd[lane*32 +: 32] = rd_q;
  end
endmodule
