module lsu #(
  parameter int LANES     = 4,
  parameter int LANE_BITS = 32,
  parameter int ENTRIES   = 16,
  parameter int FWD_STAGE = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,

  output logic                       req_ready,
  input  logic [LANES-1:0]           req_valid,
  input  logic [LANES-1:0]           req_store,
  input  logic [2*LANES-1:0]         req_size,
  input  logic [LANES-1:0]           req_signed,
  // upper address bits alias, so only the low 13 are taken
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32*LANES-1:0]        req_base,
  input  logic [32*LANES-1:0]        req_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2*LANES-1:0]         req_scale,
  input  logic [12*LANES-1:0]        req_offset,
  input  logic [LANE_BITS*LANES-1:0] req_wdata,

  output logic [LANES-1:0]           resp_valid,
  output logic [LANE_BITS*LANES-1:0] resp_data
);

  localparam int BANKS = 4;

  // parameter checks
  if (LANES < 1 || LANES > 8) begin : g_bad_lanes
    $fatal(1, "lsu: LANES must lie between 1 and 8");
  end
  if (!(LANE_BITS inside {8, 16, 32, 64})) begin : g_bad_lane_bits
    $fatal(1, "lsu: LANE_BITS must be 8, 16, 32 or 64");
  end
  if (ENTRIES < 2 || ENTRIES < LANES || (1 << $clog2(ENTRIES)) != ENTRIES) begin : g_bad_entries
    $fatal(1, "lsu: ENTRIES must be a power of two of at least 2 and of at least LANES");
  end
  if (FWD_STAGE != 1 && FWD_STAGE != 2) begin : g_bad_stage
    $fatal(1, "lsu: FWD_STAGE must be 1 or 2");
  end

  // reset
  logic reset_n;

  lsu_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (reset_n)
  );

  // request register
  logic [LANES-1:0]                s0_valid, s0_store, s0_signed;
  logic [LANES-1:0][1:0]           s0_size, s0_scale;
  logic [LANES-1:0][12:0]          s0_base, s0_index;
  logic [LANES-1:0][11:0]          s0_offset;
  logic [LANES-1:0][LANE_BITS-1:0] s0_wdata;
  logic                            s0_group, s0_move;

  assign s0_group  = |s0_valid;
  assign req_ready = reset_n && (!s0_group || s0_move);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)       s0_valid <= '0;
    else if (req_ready) s0_valid <= req_valid;

  always_ff @(posedge clk)
    if (req_ready) begin
      s0_store  <= req_store;
      s0_signed <= req_signed;
      s0_size   <= req_size;
      s0_scale  <= req_scale;
      s0_offset <= req_offset;
      s0_wdata  <= req_wdata;
      for (int i = 0; i < LANES; i++) begin
        s0_base[i]  <= req_base[32*i +: 13];
        s0_index[i] <= req_index[32*i +: 13];
      end
    end

  // address generation
  logic [LANES-1:0][1:0]  agen_size;
  logic [LANES-1:0][9:0]  agen_word;
  logic [LANES-1:0][2:0]  agen_offset;
  logic [LANES-1:0][63:0] agen_data;
  logic [LANES-1:0][7:0]  agen_mask;

  for (genvar i = 0; i < LANES; i++) begin : g_agen
    lsu_agen #(.LANE_BITS(LANE_BITS)) u_agen (
      .base        (s0_base[i]),
      .index       (s0_index[i]),
      .scale       (s0_scale[i]),
      .offset      (s0_offset[i]),
      .size        (s0_size[i]),
      .wdata       (s0_wdata[i]),
      .access_size (agen_size[i]),
      .word        (agen_word[i]),
      .byte_offset (agen_offset[i]),
      .data        (agen_data[i]),
      .mask        (agen_mask[i])
    );
  end

  // address register
  logic [LANES-1:0]       a_valid, a_store, a_signed;
  logic [LANES-1:0][1:0]  a_size;
  logic [LANES-1:0][9:0]  a_word;
  logic [LANES-1:0][2:0]  a_offset;
  logic [LANES-1:0][63:0] a_data;
  logic [LANES-1:0][7:0]  a_mask;
  logic [LANES-1:0]       a_stores, a_loads, a_left, load_request, load_grant;
  logic                   a_group, a_leave, allocate;

  assign a_stores = a_valid & a_store;
  assign a_loads  = a_valid & ~a_store;

  // loads wait for the stores of their own group
  assign load_request = a_stores == '0 ? a_loads : '0;
  assign a_left       = a_valid & ~load_grant & ~(allocate ? a_store : '0);
  assign a_group      = |a_valid;
  assign a_leave      = a_group && a_left == '0;
  assign s0_move      = s0_group && a_left == '0;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n)     a_valid <= '0;
    else if (s0_move) a_valid <= s0_valid;
    else              a_valid <= a_left;

  always_ff @(posedge clk)
    if (s0_move) begin
      a_store  <= s0_store;
      a_signed <= s0_signed;
      a_size   <= agen_size;
      a_word   <= agen_word;
      a_offset <= agen_offset;
      a_data   <= agen_data;
      a_mask   <= agen_mask;
    end

  // store buffer
  logic [LANES-1:0][ENTRIES-1:0] older, look_older;
  logic [LANES-1:0][9:0]         look_word;
  logic [LANES-1:0][7:0]         forward_mask;
  logic [LANES-1:0][63:0]        forward_data;
  logic                          head_valid, drain_grant;
  logic [9:0]                    head_word;
  logic [63:0]                   head_data;
  logic [7:0]                    head_mask;

  lsu_sbuf #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) u_sbuf (
    .clk          (clk),
    .rst_n        (reset_n),
    .group        (a_group),
    .leave        (a_leave),
    .store_valid  (a_stores),
    .store_word   (a_word),
    .store_data   (a_data),
    .store_mask   (a_mask),
    .allocate     (allocate),
    .older        (older),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_data    (head_data),
    .head_mask    (head_mask),
    .drain        (drain_grant),
    .look_word    (look_word),
    .look_older   (look_older),
    .forward_mask (forward_mask),
    .forward_data (forward_data)
  );

  // arbitration and bank access registers
  logic [BANKS-1:0]       bank_men, bank_wen, bank_ren;
  logic [BANKS-1:0][7:0]  bank_row;
  logic [BANKS-1:0][63:0] bank_din, bank_bm, bank_dout;

  lsu_bank_xbar #(.LANES(LANES)) u_xbar (
    .clk           (clk),
    .rst_n         (reset_n),
    .load_request  (load_request),
    .load_word     (a_word),
    .load_grant    (load_grant),
    .drain_request (head_valid),
    .drain_word    (head_word),
    .drain_data    (head_data),
    .drain_mask    (head_mask),
    .drain_grant   (drain_grant),
    .bank_men      (bank_men),
    .bank_wen      (bank_wen),
    .bank_ren      (bank_ren),
    .bank_row      (bank_row),
    .bank_din      (bank_din),
    .bank_bm       (bank_bm)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (bank_men[b]),
      .A_WEN       (bank_wen[b]),
      .A_REN       (bank_ren[b]),
      .A_ADDR      (bank_row[b]),
      .A_DIN       (bank_din[b]),
      .A_DLY       (1'b1),
      .A_DOUT      (bank_dout[b]),
      .A_BM        (bank_bm[b]),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (64'd0),
      .A_BIST_BM   (64'd0)
    );
  end

  // bank access and read stage lane info
  logic [LANES-1:0]       b_valid, b_signed, r_valid, r_signed;
  logic [LANES-1:0][1:0]  b_bank, b_size, r_bank, r_size;
  logic [LANES-1:0][2:0]  b_offset, r_offset;
  logic [LANES-1:0][7:0]  r_forward_mask;
  logic [LANES-1:0][63:0] r_forward_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      b_valid <= '0;
      r_valid <= '0;
    end else begin
      b_valid <= load_grant;
      r_valid <= b_valid;
    end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) b_bank[i] <= a_word[i][1:0];
    b_size   <= a_size;
    b_offset <= a_offset;
    b_signed <= a_signed;
    r_bank   <= b_bank;
    r_size   <= b_size;
    r_offset <= b_offset;
    r_signed <= b_signed;
  end

  // forwarding lookup register
  if (FWD_STAGE == 1) begin : g_lookup_grant
    logic [LANES-1:0][7:0]  b_forward_mask;
    logic [LANES-1:0][63:0] b_forward_data;

    assign look_word  = a_word;
    assign look_older = older;

    always_ff @(posedge clk) begin
      b_forward_mask <= forward_mask;
      b_forward_data <= forward_data;
      r_forward_mask <= b_forward_mask;
      r_forward_data <= b_forward_data;
    end
  end else begin : g_lookup_read
    logic [LANES-1:0][9:0]         b_word;
    logic [LANES-1:0][ENTRIES-1:0] b_older;

    assign look_word  = b_word;
    assign look_older = b_older;

    always_ff @(posedge clk) begin
      b_word         <= a_word;
      b_older        <= older;
      r_forward_mask <= forward_mask;
      r_forward_data <= forward_data;
    end
  end

  // return crossbar and read data register
  logic [LANES-1:0]       d_valid, d_signed;
  logic [LANES-1:0][1:0]  d_size;
  logic [LANES-1:0][2:0]  d_offset;
  logic [LANES-1:0][7:0]  d_forward_mask;
  logic [LANES-1:0][63:0] d_sram, d_forward_data;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) d_valid <= '0;
    else          d_valid <= r_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) d_sram[i] <= bank_dout[r_bank[i]];
    d_size         <= r_size;
    d_offset       <= r_offset;
    d_signed       <= r_signed;
    d_forward_mask <= r_forward_mask;
    d_forward_data <= r_forward_data;
  end

  // merge, alignment and response register
  logic [LANES-1:0][LANE_BITS-1:0] aligned;

  for (genvar i = 0; i < LANES; i++) begin : g_align
    lsu_align #(.LANE_BITS(LANE_BITS)) u_align (
      .sram_data    (d_sram[i]),
      .forward_mask (d_forward_mask[i]),
      .forward_data (d_forward_data[i]),
      .byte_offset  (d_offset[i]),
      .size         (d_size[i]),
      .sign_extend  (d_signed[i]),
      .data         (aligned[i])
    );
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) resp_valid <= '0;
    else          resp_valid <= d_valid;

  always_ff @(posedge clk)
    resp_data <= aligned;

endmodule
