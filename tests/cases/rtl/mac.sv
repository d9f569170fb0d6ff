// the product is kept as a net so that the test can find its bits
module mac #(
  parameter int W = 8
) (
  input  logic           clk,
  input  logic           clear,
  input  logic [W-1:0]   a,
  input  logic [W-1:0]   b,
  output logic [2*W-1:0] acc
);
  logic [W-1:0] a_q, b_q;
  logic [2*W-1:0] acc_q;
  (* keep *) logic [2*W-1:0] product;

  assign product = a_q * b_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    acc_q <= clear ? '0 : acc_q + product;
  end

  assign acc = acc_q;
endmodule
