// write data comes from an adder so that bit order has an arithmetic source
module regfile #(
  parameter int ENTRIES = 32,
  parameter int W = 32,
  parameter int READ_PORTS = 1
) (
  input  logic                                   clk,
  input  logic                                   we,
  input  logic [$clog2(ENTRIES)-1:0]             waddr,
  input  logic [W-1:0]                           x,
  input  logic [W-1:0]                           y,
  input  logic [READ_PORTS*$clog2(ENTRIES)-1:0]  raddr,
  output logic [READ_PORTS*W-1:0]                rdata
);
  localparam int A = $clog2(ENTRIES);

  logic [W-1:0] x_q, y_q;
  logic we_q;
  logic [A-1:0] waddr_q;
  logic [W-1:0] mem [ENTRIES];

  always_ff @(posedge clk) begin
    x_q <= x;
    y_q <= y;
    we_q <= we;
    waddr_q <= waddr;
    if (we_q)
      mem[waddr_q] <= x_q + y_q;
  end

  for (genvar port = 0; port < READ_PORTS; port++) begin : read
    logic [A-1:0] addr_q;
    logic [W-1:0] data_q;

    always_ff @(posedge clk) begin
      addr_q <= raddr[port*A +: A];
      data_q <= mem[addr_q];
    end

    assign rdata[port*W +: W] = data_q;
  end
endmodule
