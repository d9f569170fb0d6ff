module lsu_bank_xbar #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      load_request,
  input  logic [LANES-1:0][9:0] load_word,
  output logic [LANES-1:0]      load_grant,
  input  logic                  drain_request,
  input  logic [9:0]            drain_word,
  input  logic [63:0]           drain_data,
  input  logic [7:0]            drain_mask,
  output logic                  drain_grant,
  output logic [3:0]            bank_men,
  output logic [3:0]            bank_wen,
  output logic [3:0]            bank_ren,
  output logic [3:0][7:0]       bank_row,
  output logic [3:0][63:0]      bank_din,
  output logic [3:0][63:0]      bank_bm
);

  localparam int BANKS      = 4;
  localparam int REQUESTERS = LANES + 1;
  localparam int RW         = $clog2(REQUESTERS);

  // rotation
  logic [RW-1:0] rot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                 rot <= '0;
    else if (rot == RW'(LANES)) rot <= '0;
    else                        rot <= rot + 1'b1;

  logic [LANES:0][RW-1:0] order;

  for (genvar k = 0; k <= LANES; k++) begin : g_order
    assign order[k] = RW'(32'(rot) + k >= REQUESTERS ? 32'(rot) + k - REQUESTERS : 32'(rot) + k);
  end

  // requests, drain last
  logic [BANKS-1:0][LANES:0] request, grant;
  logic [LANES:0][9:0]       word;

  assign word = {drain_word, load_word};

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester
      assign request[b][r] = (r < LANES ? load_request[r % LANES] : drain_request)
                             && word[r][1:0] == 2'(b);
    end
  end

  // one grant per bank
  always_comb
    for (int b = 0; b < BANKS; b++) begin
      grant[b] = '0;
      for (int k = LANES; k >= 0; k--)
        if (request[b][order[k]]) begin
          grant[b]           = '0;
          grant[b][order[k]] = 1'b1;
        end
    end

  always_comb begin
    load_grant  = '0;
    drain_grant = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      load_grant  |= grant[b][LANES-1:0];
      drain_grant |= grant[b][LANES];
    end
  end

  // request crossbar
  logic [BANKS-1:0][7:0] row;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      row[b] = '0;
      for (int r = 0; r < REQUESTERS; r++)
        row[b] |= word[r][9:2] & {8{grant[b][r]}};
    end

  // bank access registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_men[b] <= |grant[b];
        bank_wen[b] <= grant[b][LANES];
        bank_ren[b] <= |grant[b][LANES-1:0];
      end
    end

  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++) begin
      bank_row[b] <= row[b];
      bank_din[b] <= drain_data & {64{grant[b][LANES]}};
      for (int i = 0; i < 8; i++)
        bank_bm[b][8*i +: 8] <= {8{drain_mask[i] && grant[b][LANES]}};
    end

endmodule
