// the carry-in comes from a register, or straight from its port when CARRY_PORT is set
module adder_cin #(
  parameter int W = 16,
  parameter bit CARRY_PORT = 0
) (
  input  logic         clk,
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         cin,
  output logic [W-1:0] sum
);
  logic [W-1:0] a_q, b_q, s_q;
  logic c_q, carry;

  assign carry = CARRY_PORT ? cin : c_q;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    c_q <= cin;
    s_q <= a_q + b_q + W'(carry);
  end

  assign sum = s_q;
endmodule
