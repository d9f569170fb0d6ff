// one bank whose read word passes an XOR to a register that writes it
// back, with its byte mask from a register of its own
module sram_read_ihp #(
  parameter int MASK_BITS = 16
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [7:0]           addr,
  input  logic [MASK_BITS-1:0] bm,
  input  logic [63:0]          key
);
  logic men_q, wen_q, ren_q;
  logic [7:0] addr_q;
  logic [MASK_BITS-1:0] bm_q;
  logic [63:0] key_q, rd_q, dout;

  always_ff @(posedge clk) begin
    men_q <= men;
    wen_q <= wen;
    ren_q <= ren;
    addr_q <= addr;
    bm_q <= bm;
    key_q <= key;
    rd_q <= dout ^ key_q;
  end

  // no port reads the bank, so it is kept by attribute
  (* keep *)
  RM_IHPSG13_1P_256x64_c2_bm_bist ram (
    .A_CLK(clk),
    .A_MEN(men_q),
    .A_WEN(wen_q),
    .A_REN(ren_q),
    .A_ADDR(addr_q),
    .A_DIN(rd_q),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(64'(bm_q)),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN(64'b0),
    .A_BIST_BM(64'b0)
  );
endmodule
