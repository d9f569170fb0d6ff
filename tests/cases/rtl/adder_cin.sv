// the carry-in comes from a register, or straight from its port when
// CARRY_PORT is set; with ENABLE every register loads under one enable
module adder_cin #(
  parameter int W = 16,
  parameter bit CARRY_PORT = 0,
  parameter bit ENABLE = 0
) (
  input  logic         clk,
  input  logic         en,
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         cin,
  output logic [W-1:0] sum
);
  logic [W-1:0] a_q, b_q, s_q;
  logic c_q, en_q, carry, load;

  assign carry = CARRY_PORT ? cin : c_q;
  assign load = ENABLE ? en_q : 1'b1;

  always_ff @(posedge clk) begin
    en_q <= en;
    if (load) begin
      a_q <= a;
      b_q <= b;
      c_q <= cin;
      s_q <= a_q + b_q + W'(carry);
    end
  end

  assign sum = s_q;
endmodule
