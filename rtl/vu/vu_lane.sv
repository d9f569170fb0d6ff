module vu_lane #(
  parameter int W   = 22,
  parameter int ACC = 2 * W + 8
) (
  input  logic                  clk,
  input  logic signed [W-1:0]   element,
  input  logic signed [W-1:0]   scalar,
  input  logic                  square,
  input  logic                  accumulate,
  input  logic                  restart,
  output logic signed [ACC-1:0] acc
);

  logic signed [W-1:0]   a, b;
  logic signed [2*W-1:0] product;

  always_ff @(posedge clk) begin
    a       <= element;
    b       <= square ? element : scalar;
    product <= a * b;
    if (accumulate) acc <= (restart ? ACC'(0) : acc) + ACC'(product);
  end

endmodule
