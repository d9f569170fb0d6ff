// one decoded operand feeds a wide and a narrow adder
module decode_adders #(
  parameter int W = 8,
  parameter int N = 6
) (
  input  logic         clk,
  input  logic [1:0]   mode,
  input  logic [W-1:0] op,
  input  logic [W-1:0] a,
  input  logic [N-1:0] b,
  output logic [W-1:0] wide,
  output logic [N-1:0] narrow
);
  logic [1:0]   mode_q;
  logic [W-1:0] op_q, a_q, wide_q, operand;
  logic [N-1:0] b_q, narrow_q;

  always_comb
    case (mode_q)
      2'd0: operand = op_q;
      2'd1: operand = ~op_q;
      2'd2: operand = {op_q[W-2:0], 1'b0};
      default: operand = {W{op_q[W-1]}};
    endcase

  always_ff @(posedge clk) begin
    mode_q   <= mode;
    op_q     <= op;
    a_q      <= a;
    b_q      <= b;
    wide_q   <= a_q + operand;
    narrow_q <= b_q + operand[N-1:0];
  end

  assign wide = wide_q;
  assign narrow = narrow_q;
endmodule
