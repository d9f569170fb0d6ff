// every lane adds the one scalar operand s_q to its own operand
module lanes #(
  parameter int W = 8,
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic [W-1:0]       s,
  input  logic [LANES*W-1:0] x,
  output logic [LANES*W-1:0] y
);
  logic [W-1:0] s_q;

  always_ff @(posedge clk)
    s_q <= s;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_g
    logic [W-1:0] x_q, y_q;

    always_ff @(posedge clk) begin
      x_q <= x[lane*W +: W];
      y_q <= x_q + s_q;
    end

    assign y[lane*W +: W] = y_q;
  end
endmodule
