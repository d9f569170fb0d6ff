module mult #(
  parameter int W = 16
) (
  input  logic           clk,
  input  logic [W-1:0]   a,
  input  logic [W-1:0]   b,
  output logic [2*W-1:0] p
);
  logic [W-1:0] a_q, b_q;
  logic [2*W-1:0] p_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    p_q <= a_q * b_q;
  end

  assign p = p_q;
endmodule
