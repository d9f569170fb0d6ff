// a delay line of words feeds an eight-way mux tree
module muxtree #(
  parameter int W = 16,
  parameter int WORDS = 8
) (
  input  logic                     clk,
  input  logic [W-1:0]             din,
  input  logic [$clog2(WORDS)-1:0] sel,
  output logic [W-1:0]             dout
);
  logic [W-1:0] line_q [WORDS];
  logic [$clog2(WORDS)-1:0] sel_q;
  logic [W-1:0] out_q;

  always_ff @(posedge clk) begin
    line_q[0] <= din;
    for (int i = 1; i < WORDS; i++)
      line_q[i] <= line_q[i-1];
    sel_q <= sel;
    out_q <= line_q[sel_q];
  end

  assign dout = out_q;
endmodule
