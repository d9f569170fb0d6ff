module vu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  assign clk = select ? clk1 : clk0;

endmodule
