module lsu_sbuf #(
  parameter int LANES   = 4,
  parameter int ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          group,
  input  logic                          leave,
  input  logic [LANES-1:0]              store_valid,
  input  logic [LANES-1:0][9:0]         store_word,
  input  logic [LANES-1:0][63:0]        store_data,
  input  logic [LANES-1:0][7:0]         store_mask,
  output logic                          allocate,
  output logic [LANES-1:0][ENTRIES-1:0] older,

  output logic                          head_valid,
  output logic [9:0]                    head_word,
  output logic [63:0]                   head_data,
  output logic [7:0]                    head_mask,
  input  logic                          drain,

  input  logic [LANES-1:0][9:0]         look_word,
  input  logic [LANES-1:0][ENTRIES-1:0] look_older,
  output logic [LANES-1:0][7:0]         forward_mask,
  output logic [LANES-1:0][63:0]        forward_data
);

  localparam int PW = $clog2(ENTRIES);
  localparam int CW = $clog2((LANES > ENTRIES ? LANES : ENTRIES) + 1);
  localparam int LW = LANES > 1 ? $clog2(LANES) : 1;

  logic [ENTRIES-1:0]       valid, young;
  logic [ENTRIES-1:0][9:0]  word;
  logic [ENTRIES-1:0][63:0] data;
  logic [ENTRIES-1:0][7:0]  mask;
  logic [PW-1:0]            head, tail;
  logic [CW-1:0]            count, stores;
  logic                     allocated, snapshot;

  // slots in lane order from the tail
  logic [LANES-1:0][PW-1:0]      slot;
  logic [LANES-1:0][ENTRIES-1:0] claim, lower;
  logic [ENTRIES-1:0]            taken;

  always_comb begin
    stores = '0;
    for (int i = 0; i < LANES; i++) begin
      slot[i] = tail + PW'(stores);
      stores  = stores + CW'(store_valid[i]);
    end
  end

  // room is counted before this cycle's drain
  assign snapshot = group && !allocated && 32'(ENTRIES) - 32'(count) >= 32'(stores);
  assign allocate = snapshot && store_valid != '0;

  for (genvar i = 0; i < LANES; i++) begin : g_claim
    assign claim[i] = allocate && store_valid[i] ? ENTRIES'(1) << slot[i] : '0;
  end

  assign lower[0] = '0;

  for (genvar i = 1; i < LANES; i++) begin : g_lower
    assign lower[i] = lower[i-1] | claim[i-1];
  end

  always_comb begin
    taken = '0;
    for (int i = 0; i < LANES; i++) taken |= claim[i];
  end

  // older masks
  logic [LANES-1:0][ENTRIES-1:0] older_mask;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        allocated <= 1'b0;
    else if (leave)    allocated <= 1'b0;
    else if (snapshot) allocated <= 1'b1;

  always_ff @(posedge clk)
    if (snapshot)
      for (int i = 0; i < LANES; i++) older_mask[i] <= valid | lower[i];

  // a group without stores snapshots in its first cycle, when its loads may already win
  for (genvar i = 0; i < LANES; i++) begin : g_older
    assign older[i] = allocated ? older_mask[i] : valid | lower[i];
  end

  // fifo state
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid <= '0;
      young <= '0;
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      valid <= (valid | taken) & ~(ENTRIES'(drain) << head);
      young <= leave ? '0 : young | taken;
      head  <= head + PW'(drain);
      if (allocate) tail <= tail + PW'(stores);
      count <= count + (allocate ? stores : '0) - CW'(drain);
    end

  // entry write, one lane per entry
  logic [ENTRIES-1:0][LW-1:0] source;

  always_comb
    for (int e = 0; e < ENTRIES; e++) begin
      source[e] = '0;
      for (int i = 0; i < LANES; i++)
        if (claim[i][e]) source[e] = LW'(i);
    end

  always_ff @(posedge clk)
    for (int e = 0; e < ENTRIES; e++)
      if (taken[e]) begin
        word[e] <= store_word[source[e]];
        data[e] <= store_data[source[e]];
        mask[e] <= store_mask[source[e]];
      end

  // drain
  // the head waits until its group has left the address stage, so that an older
  // load of the same group reads the bank before the store is written
  assign head_valid = count != '0 && !young[head];
  assign head_word  = word[head];
  assign head_data  = data[head];
  assign head_mask  = mask[head];

  // lookup, youngest older entry per byte
  logic [ENTRIES-1:0] wrapped;

  assign wrapped = (ENTRIES'(1) << head) - 1'b1;

  for (genvar i = 0; i < LANES; i++) begin : g_lookup
    logic [ENTRIES-1:0] hit;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_hit
      assign hit[e] = look_older[i][e] && valid[e] && word[e] == look_word[i];
    end

    for (genvar b = 0; b < 8; b++) begin : g_byte
      logic [ENTRIES-1:0]   match, pick;
      logic [2*ENTRIES-1:0] age, youngest;
      logic [7:0]           value;

      for (genvar e = 0; e < ENTRIES; e++) begin : g_match
        assign match[e] = hit[e] && mask[e][b];
      end

      // entries below the head wrapped around, so they rank above the rest
      assign age = {match & wrapped, match & ~wrapped};

      for (genvar k = 0; k < 2*ENTRIES; k++) begin : g_youngest
        if (k == 2*ENTRIES - 1) begin : g_top
          assign youngest[k] = age[k];
        end else begin : g_rest
          assign youngest[k] = age[k] && !(|age[2*ENTRIES-1:k+1]);
        end
      end

      assign pick = youngest[2*ENTRIES-1:ENTRIES] | youngest[ENTRIES-1:0];

      always_comb begin
        value = '0;
        for (int e = 0; e < ENTRIES; e++)
          value |= data[e][8*b +: 8] & {8{pick[e]}};
      end

      assign forward_mask[i][b]        = |match;
      assign forward_data[i][8*b +: 8] = value;
    end
  end

endmodule
