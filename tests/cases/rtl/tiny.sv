module tiny (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum
);
  logic [15:0] a_q, b_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      sum <= '0;
    end else begin
      a_q <= a;
      b_q <= b;
      sum <= a_q + b_q;
    end
endmodule
