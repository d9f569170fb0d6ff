module lsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {rst_n_sync, stage} <= 2'b00;
    else        {rst_n_sync, stage} <= {stage, 1'b1};

endmodule
