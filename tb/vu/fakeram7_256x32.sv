// bench model of the ASAP7 fakeram7_256x32 macro, with the ports of the kit's model
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  // the write check below also watches these between clock edges
  /* verilator lint_off SYNCASYNCNET */
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  // the kit's model ORs write data into the word, and reads X with ce_in low;
  // this one writes plainly and reads noise with ce_in low, so that a design that
  // uses rd_out outside a read fails the bench
  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= $urandom;
    end

  // Off a rising clock edge, we_in must not move in the same time step as addr_in or
  // wd_in, because in silicon the three arrive apart and the macro can write a stray
  // word. A time step is judged once a later one begins, when every event of it,
  // the clock edge included, has been seen. Time zero is skipped, where a netlist
  // settles from its random start.
  realtime     step_time;
  bit          step_edge, enable_moved, port_moved;
  logic        clk_last, we_last;
  logic [7:0]  addr_last;
  logic [31:0] data_last;

  always @(clk or we_in or addr_in or wd_in) begin
    if ($realtime != step_time) begin
      if (step_time > 0.0 && enable_moved && port_moved && !step_edge) begin
        $display("BENCH FAIL %m: we_in moved with addr_in or wd_in between clock edges (time %0t ps)",
                 step_time);
        $fatal(1);
      end
      step_time    = $realtime;
      step_edge    = 1'b0;
      enable_moved = 1'b0;
      port_moved   = 1'b0;
    end
    if (clk && !clk_last) step_edge = 1'b1;
    if (we_in != we_last) enable_moved = 1'b1;
    if (addr_in != addr_last || wd_in != data_last) port_moved = 1'b1;
    clk_last  = clk;
    we_last   = we_in;
    addr_last = addr_in;
    data_last = wd_in;
  end

endmodule
