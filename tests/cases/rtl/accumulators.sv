// all lanes share one clock and one enable, so their flops have one signature
module accumulators #(
  parameter int W = 8,
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               en,
  input  logic [LANES*W-1:0] x,
  output logic [LANES*W-1:0] acc
);
  logic en_q;

  always_ff @(posedge clk)
    en_q <= en;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_g
    logic [W-1:0] x_q, acc_q;

    always_ff @(posedge clk) begin
      x_q <= x[lane*W +: W];
      if (en_q)
        acc_q <= acc_q + x_q;
    end

    assign acc[lane*W +: W] = acc_q;
  end
endmodule
