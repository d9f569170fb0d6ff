// each bank's write data comes straight from a register of its own
module sram_write_ihp #(
  parameter int BANKS = 2,
  parameter int W = 64
) (
  input  logic           clk,
  input  logic           men,
  input  logic           wen,
  input  logic           ren,
  input  logic [7:0]     addr,
  input  logic [BANKS*W-1:0] wd
);
  logic men_q, wen_q, ren_q;
  logic [7:0] addr_q;

  always_ff @(posedge clk) begin
    men_q <= men;
    wen_q <= wen;
    ren_q <= ren;
    addr_q <= addr;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_g
    logic [W-1:0] wd_q;
    logic [63:0] din;

    always_ff @(posedge clk) begin
      wd_q <= wd[bank*W +: W];
    end

    assign din = 64'(wd_q);

    // nothing reads the banks, so they are kept by attribute
    (* keep *)
    RM_IHPSG13_1P_256x64_c2_bm_bist ram (
      .A_CLK(clk),
      .A_MEN(men_q),
      .A_WEN(wen_q),
      .A_REN(ren_q),
      .A_ADDR(addr_q),
      .A_DIN(din),
      .A_DLY(1'b1),
      .A_DOUT(),
      .A_BM({64{1'b1}}),
      .A_BIST_CLK(1'b0),
      .A_BIST_EN(1'b0),
      .A_BIST_MEN(1'b0),
      .A_BIST_WEN(1'b0),
      .A_BIST_REN(1'b0),
      .A_BIST_ADDR(8'b0),
      .A_BIST_DIN(64'b0),
      .A_BIST_BM(64'b0)
    );
  end
endmodule
