// three adder lanes and a read register that selects one lane's result; with
// SCALAR set every lane adds the one scalar operand instead of its own
module lanes_read #(
  parameter int W = 8,
  parameter bit SCALAR = 0
) (
  input  logic           clk,
  input  logic [W-1:0]   s,
  input  logic [3*W-1:0] x,
  input  logic [3*W-1:0] z,
  input  logic [1:0]     sel,
  output logic [W-1:0]   r
);
  logic [W-1:0] s_q, r_q;
  logic [W-1:0] y [3];
  logic [1:0] sel_q;

  for (genvar lane = 0; lane < 3; lane++) begin : lane_g
    logic [W-1:0] x_q, z_q, y_q;

    always_ff @(posedge clk) begin
      x_q <= x[lane*W +: W];
      z_q <= z[lane*W +: W];
      y_q <= x_q + (SCALAR ? s_q : z_q);
    end

    assign y[lane] = y_q;
  end

  always_ff @(posedge clk) begin
    s_q   <= s;
    sel_q <= sel;
    r_q   <= sel_q == 2'd0 ? y[0] : sel_q == 2'd1 ? y[1] : y[2];
  end

  assign r = r_q;
endmodule
