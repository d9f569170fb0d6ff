module adder #(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  output logic [W-1:0] sum
);
  logic [W-1:0] a_q, b_q, s_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    s_q <= a_q + b_q;
  end

  assign sum = s_q;
endmodule
