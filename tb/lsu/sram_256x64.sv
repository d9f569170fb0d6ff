// bench model of the IHP RM_IHPSG13_1P_256x64_c2_bm_bist macro, with the ports of the kit's model
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [256];

  // contents are not reset, so they start as noise
  initial
    for (int row = 0; row < 256; row++) memory[row] = {$urandom, $urandom};

  // A_DOUT carries noise in every cycle that does not follow a plain read, so that
  // a design that uses it at any other time fails the bench
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (sram_write_log::enabled) sram_write_log::writes.push_back('{$time, A_ADDR, A_DIN, A_BM});
    end
    if (A_MEN && A_REN && !A_WEN) A_DOUT <= memory[A_ADDR];
    else A_DOUT <= {$urandom, $urandom};
  end

  // tie-offs
  always @(posedge A_CLK)
    if (A_DLY !== 1'b1 || A_BIST_EN !== 1'b0 || A_BIST_CLK !== 1'b0 || A_BIST_MEN !== 1'b0 ||
        A_BIST_WEN !== 1'b0 || A_BIST_REN !== 1'b0 || A_BIST_ADDR !== '0 || A_BIST_DIN !== '0 ||
        A_BIST_BM !== '0) begin
      $display("BENCH FAIL bank %m has A_DLY or a BIST input off its tie value (time %0t)", $time);
      $fatal(1);
    end

endmodule
