// a multiplier beside a register-file read whose select nets have a large fanout
module select_path #(
  parameter int W = 8,
  parameter int ENTRIES = 32,
  parameter int RW = 16
) (
  input  logic                       clk,
  input  logic [W-1:0]               a,
  input  logic [W-1:0]               b,
  output logic [2*W-1:0]             p,
  input  logic                       we,
  input  logic [$clog2(ENTRIES)-1:0] waddr,
  input  logic [RW-1:0]              wdata,
  input  logic [$clog2(ENTRIES)-1:0] raddr,
  output logic [RW-1:0]              rdata
);
  logic [W-1:0] a_q, b_q;
  logic [2*W-1:0] p_q;
  logic we_q;
  logic [$clog2(ENTRIES)-1:0] waddr_q, raddr_q;
  logic [RW-1:0] wdata_q, rdata_q;
  logic [RW-1:0] mem [ENTRIES];

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    p_q <= a_q * b_q;
    we_q <= we;
    waddr_q <= waddr;
    wdata_q <= wdata;
    raddr_q <= raddr;
    if (we_q)
      mem[waddr_q] <= wdata_q;
    rdata_q <= mem[raddr_q];
  end

  assign p = p_q;
  assign rdata = rdata_q;
endmodule
