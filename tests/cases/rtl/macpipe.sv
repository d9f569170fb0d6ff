module macpipe #(
  parameter int W = 8
) (
  input  logic           clk,
  input  logic           en,
  input  logic [W-1:0]   a,
  input  logic [W-1:0]   b,
  output logic [2*W+3:0] acc
);
  logic [W-1:0] a_q, b_q;
  logic [2*W-1:0] prod_q;
  logic [2*W+3:0] acc_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    prod_q <= a_q * b_q;
    if (en)
      acc_q <= acc_q + prod_q;
  end

  assign acc = acc_q;
endmodule
