package vu_pkg;

  // host commands
  localparam logic [2:0] CMD_STATUS     = 3'd0;
  localparam logic [2:0] CMD_RF_WRITE   = 3'd1;
  localparam logic [2:0] CMD_RF_READ    = 3'd2;
  localparam logic [2:0] CMD_BANK_WRITE = 3'd3;
  localparam logic [2:0] CMD_BANK_READ  = 3'd4;
  localparam logic [2:0] CMD_PROG_WRITE = 3'd5;
  localparam logic [2:0] CMD_PROG_READ  = 3'd6;
  localparam logic [2:0] CMD_START      = 3'd7;

  // response status
  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_BUSY  = 2'd1;
  localparam logic [1:0] STATUS_BAD   = 2'd2;
  localparam logic [1:0] STATUS_ABORT = 2'd3;

  // sequencer operations
  localparam logic [3:0] OP_HALT = 4'd0;
  localparam logic [3:0] OP_MACS = 4'd1;
  localparam logic [3:0] OP_MACQ = 4'd2;
  localparam logic [3:0] OP_WB   = 4'd3;

  // one program entry per lane, rounded up to a power of two, and at least four
  function automatic int program_depth(int lanes);
    return lanes > 4 ? 1 << $clog2(lanes) : 4;
  endfunction

  // bank geometry
  function automatic int acc_width(int w);
    return 2 * w + 8;
  endfunction

  function automatic int acc_words(int w);
    return (acc_width(w) + 31) / 32;
  endfunction

  function automatic int lanes_per_bank(int w);
    return 32 / w;
  endfunction

  function automatic int source_banks(int lanes, int w);
    return (lanes + lanes_per_bank(w) - 1) / lanes_per_bank(w);
  endfunction

  function automatic int result_slots(int lanes, int w, int banks);
    int results = banks - source_banks(lanes, w);
    return results > 0 ? (lanes + results - 1) / results : 1;
  endfunction

endpackage
