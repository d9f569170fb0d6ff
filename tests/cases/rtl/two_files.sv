// two register files of different depth share the write data and one read multiplexer
module two_files #(
  parameter int W = 16,
  parameter int ENTRIES = 8,
  parameter int PROG_ENTRIES = 4
) (
  input  logic                            clk,
  input  logic [1:0]                      we,
  input  logic [$clog2(ENTRIES)-1:0]      waddr,
  input  logic [W-1:0]                    wdata,
  input  logic [$clog2(ENTRIES)-1:0]      raddr,
  input  logic [$clog2(PROG_ENTRIES)-1:0] paddr,
  input  logic                            rsel,
  output logic [W-1:0]                    rdata,
  output logic [W-1:0]                    pdata,
  output logic [W-1:0]                    shared
);
  localparam int A = $clog2(ENTRIES);
  localparam int P = $clog2(PROG_ENTRIES);

  logic [W-1:0] wdata_q, rdata_q, pdata_q, shared_q;
  logic [1:0]   we_q;
  logic [A-1:0] waddr_q, raddr_q;
  logic [P-1:0] paddr_q;
  logic         rsel_q;
  logic [W-1:0] mem [ENTRIES];
  logic [W-1:0] prog [PROG_ENTRIES];

  always_ff @(posedge clk) begin
    wdata_q <= wdata;
    we_q    <= we;
    waddr_q <= waddr;
    raddr_q <= raddr;
    paddr_q <= paddr;
    rsel_q  <= rsel;
    if (we_q[0])
      mem[waddr_q] <= wdata_q;
    if (we_q[1])
      prog[waddr_q[P-1:0]] <= wdata_q;
    rdata_q  <= mem[raddr_q];
    pdata_q  <= prog[paddr_q];
    shared_q <= rsel_q ? prog[waddr_q[P-1:0]] : mem[waddr_q];
  end

  assign rdata = rdata_q;
  assign pdata = pdata_q;
  assign shared = shared_q;
endmodule
