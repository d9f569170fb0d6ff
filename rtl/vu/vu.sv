module vu
  import vu_pkg::*;
#(
  parameter int LANES      = 8,
  parameter int W          = 22,
  parameter int REGS       = 32,
  parameter int BANKS      = 12,
  parameter int PROG_DEPTH = program_depth(LANES)
) (
  input  logic        core_clk,
  input  logic        host_clk,
  input  logic        clk_sel,
  input  logic        core_rst_n,
  input  logic        host_rst_n,

  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic [2:0]  host_req_cmd,
  input  logic [11:0] host_req_addr,
  input  logic [31:0] host_req_data,
  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,
  output logic [1:0]  host_rsp_status,
  output logic [31:0] host_rsp_data
);

  // bank and lane geometry
  localparam int ACC          = acc_width(W);
  localparam int ACC_WORDS    = acc_words(W);
  localparam int PER_BANK     = lanes_per_bank(W);
  localparam int ELEMENTS     = lanes_per_bank(W);
  localparam int SOURCE_BANKS = source_banks(LANES, W);
  localparam int RESULT_BANKS = BANKS - SOURCE_BANKS;
  localparam int SLOTS        = result_slots(LANES, W, BANKS);
  localparam int PW           = $clog2(PROG_DEPTH);
  localparam int RW           = $clog2(REGS);
  localparam int SW           = SLOTS > 1 ? $clog2(SLOTS) : 1;
  localparam int AW           = ACC_WORDS > 1 ? $clog2(ACC_WORDS) : 1;
  localparam int BW           = $clog2(BANKS);

  // parameter checks
  if (W < 2 || W > 32) begin : g_bad_width
    $fatal(1, "vu: W must lie between 2 and 32");
  end
  if (RESULT_BANKS < 1 || BANKS > 16) begin : g_bad_banks
    $fatal(1, "vu: BANKS must exceed the source bank count and be at most 16");
  end
  if (REGS < 2 || REGS > 32 || (1 << RW) != REGS) begin : g_bad_regs
    $fatal(1, "vu: REGS must be a power of two from 2 to 32");
  end
  if (PROG_DEPTH < 2 || PROG_DEPTH > 256 || (1 << PW) != PROG_DEPTH) begin : g_bad_program
    $fatal(1, "vu: PROG_DEPTH must be a power of two from 2 to 256");
  end

  // clocks and resets; the sequencer registers the core reset for its own
  /* verilator lint_off SYNCASYNCNET */
  logic core_clock, core_rst_n_sync, host_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */

  vu_clock_mux u_clock_mux (
    .clk0   (core_clk),
    .clk1   (host_clk),
    .select (clk_sel),
    .clk    (core_clock)
  );

  vu_reset_sync u_core_reset (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_rst_n_sync)
  );

  vu_reset_sync u_host_reset (
    .clk        (host_clk),
    .rst_n      (host_rst_n),
    .rst_n_sync (host_rst_n_sync)
  );

  // host port
  logic        request, acknowledge, armed;
  logic [2:0]  hold_cmd;
  logic [11:0] hold_addr;
  logic [31:0] hold_data;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  vu_host u_host (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n_sync),
    .core_rst_n  (core_rst_n),
    .req_valid   (host_req_valid),
    .req_ready   (host_req_ready),
    .req_cmd     (host_req_cmd),
    .req_addr    (host_req_addr),
    .req_data    (host_req_data),
    .rsp_valid   (host_rsp_valid),
    .rsp_ready   (host_rsp_ready),
    .rsp_status  (host_rsp_status),
    .rsp_data    (host_rsp_data),
    .request     (request),
    .hold_cmd    (hold_cmd),
    .hold_addr   (hold_addr),
    .hold_data   (hold_data),
    .acknowledge (acknowledge),
    .core_ready  (armed),
    .core_status (response_status),
    .core_data   (response_data)
  );

  // request crossing into the core
  logic request_core;

  // reset to one so that a request left over from before a core reset is never taken
  vu_sync #(.RESET_VALUE(1'b1)) u_request (
    .clk   (core_clock),
    .rst_n (core_rst_n_sync),
    .d     (request),
    .q     (request_core)
  );

  // command decode
  logic       take, bad, refused, perform, reading;
  logic [3:0] bank_select;
  logic       seq_busy;

  assign bank_select = hold_addr[11:8];
  assign take        = armed && request_core && !acknowledge && !reading;

  always_comb
    case (hold_cmd)
      CMD_STATUS:                     bad = 1'b0;
      CMD_RF_WRITE, CMD_RF_READ:      bad = hold_addr >= 12'(REGS);
      CMD_BANK_WRITE, CMD_BANK_READ:  bad = bank_select >= 4'(BANKS);
      default:                        bad = hold_addr >= 12'(PROG_DEPTH);
    endcase

  assign refused = seq_busy && hold_cmd inside {CMD_RF_WRITE, CMD_BANK_WRITE, CMD_BANK_READ,
                                                CMD_PROG_WRITE, CMD_START};
  assign perform = take && !bad && !refused;

  logic host_bank, host_write;

  assign host_bank  = perform && (hold_cmd == CMD_BANK_WRITE || hold_cmd == CMD_BANK_READ);
  assign host_write = hold_cmd == CMD_BANK_WRITE;

  // scalar register file
  logic [RW-1:0] scalar_index;
  logic [31:0]   register_read;

  // bits above the last whole element are read by the host only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]   scalar_word;
  /* verilator lint_on UNUSEDSIGNAL */

  vu_regfile #(.ENTRIES(REGS), .WIDTH(32)) u_regfile (
    .clk          (core_clock),
    .write_enable (perform && hold_cmd == CMD_RF_WRITE),
    .write_index  (hold_addr[RW-1:0]),
    .write_data   (hold_data),
    .read_index_a (scalar_index),
    .read_data_a  (scalar_word),
    .read_index_b (hold_addr[RW-1:0]),
    .read_data_b  (register_read)
  );

  // program memory and sequencer
  logic [PW-1:0] fetch_index, seq_pc;
  logic [31:0]   instruction, program_read;
  logic          seq_error;
  logic [15:0]   seq_runs;

  vu_regfile #(.ENTRIES(PROG_DEPTH), .WIDTH(32)) u_program (
    .clk          (core_clock),
    .write_enable (perform && hold_cmd == CMD_PROG_WRITE),
    .write_index  (hold_addr[PW-1:0]),
    .write_data   (hold_data),
    .read_index_a (fetch_index),
    .read_data_a  (instruction),
    .read_index_b (hold_addr[PW-1:0]),
    .read_data_b  (program_read)
  );

  logic       issue, square, accumulate, restart, write_back;
  logic [7:0] seq_addr;
  logic [1:0] scalar_element;
  logic [SW-1:0] write_slot;
  logic [AW-1:0] write_word;

  // The sequencer's reset is taken at a core clock edge, so that write-back and the
  // result banks' inputs change only at edges.
  logic sequencer_rst_n;

  always_ff @(posedge core_clock)
    sequencer_rst_n <= core_rst_n_sync;

  vu_sequencer #(
    .PROG_DEPTH (PROG_DEPTH),
    .REGS       (REGS),
    .SLOTS      (SLOTS),
    .ACC_WORDS  (ACC_WORDS)
  ) u_sequencer (
    .clk            (core_clock),
    .rst_n          (sequencer_rst_n),
    .start          (perform && hold_cmd == CMD_START),
    .start_pc       (hold_addr[PW-1:0]),
    .fetch_index    (fetch_index),
    .instruction    (instruction),
    .busy           (seq_busy),
    .error          (seq_error),
    .pc             (seq_pc),
    .runs           (seq_runs),
    .issue          (issue),
    .bank_addr      (seq_addr),
    .scalar_index   (scalar_index),
    .scalar_element (scalar_element),
    .square         (square),
    .accumulate     (accumulate),
    .restart        (restart),
    .write_back     (write_back),
    .write_slot     (write_slot),
    .write_word     (write_word)
  );

  // scalar broadcast
  logic [W-1:0] scalar_elements [ELEMENTS];
  logic [W-1:0] scalar;

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
    assign scalar_elements[e] = scalar_word[e*W +: W];
  end

  assign scalar = scalar_elements[32'(scalar_element) % ELEMENTS];

  // source banks and lanes
  logic [31:0]          bank_read [BANKS];
  logic [ACC-1:0]       acc [LANES];

  for (genvar b = 0; b < SOURCE_BANKS; b++) begin : g_source
    logic selected;

    assign selected = host_bank && bank_select == 4'(b);

    fakeram7_256x32 u_bank (
      .clk     (core_clock),
      .ce_in   (issue || selected),
      .we_in   (selected && host_write),
      .addr_in (issue ? seq_addr : hold_addr[7:0]),
      .wd_in   (hold_data),
      .rd_out  (bank_read[b])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    vu_lane #(.W(W), .ACC(ACC)) u_lane (
      .clk        (core_clock),
      .element    (bank_read[l / PER_BANK][(l % PER_BANK) * W +: W]),
      .scalar     (scalar),
      .square     (square),
      .accumulate (accumulate),
      .restart    (restart),
      .acc        (acc[l])
    );
  end

  // result banks
  logic [7:0] write_addr;

  assign write_addr = seq_addr;

  for (genvar r = 0; r < RESULT_BANKS; r++) begin : g_result
    localparam int FIRST = r * SLOTS;
    localparam int USED  = LANES - FIRST < SLOTS ? LANES - FIRST : SLOTS;

    logic [ACC_WORDS*32-1:0] words [SLOTS];
    logic                    selected, writing;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      if (s < USED) begin : g_used
        assign words[s] = (ACC_WORDS*32)'($signed(acc[FIRST + s]));
      end else begin : g_empty
        assign words[s] = '0;
      end
    end

    assign selected = host_bank && bank_select == 4'(SOURCE_BANKS + r);
    assign writing  = write_back && 32'(write_slot) < USED;

    fakeram7_256x32 u_bank (
      .clk     (core_clock),
      .ce_in   (writing || selected),
      .we_in   (writing || (selected && host_write)),
      .addr_in (write_back ? write_addr : hold_addr[7:0]),
      .wd_in   (write_back ? words[write_slot][write_word*32 +: 32] : hold_data),
      .rd_out  (bank_read[SOURCE_BANKS + r])
    );
  end

  // core response
  logic [BW-1:0] read_bank;
  logic [31:0] status_word;

  assign status_word = {seq_runs, 8'(seq_pc), 6'd0, seq_error, seq_busy};

  always_ff @(posedge core_clock or negedge core_rst_n_sync)
    if (!core_rst_n_sync) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
      reading     <= 1'b0;
    end else begin
      if (!request_core) armed <= 1'b1;

      if (acknowledge && !request_core) acknowledge <= 1'b0;
      else if (reading) acknowledge <= 1'b1;
      else if (take && !(perform && hold_cmd == CMD_BANK_READ)) acknowledge <= 1'b1;

      reading <= perform && hold_cmd == CMD_BANK_READ;
    end

  always_ff @(posedge core_clock)
    if (reading) begin
      response_status <= STATUS_OK;
      response_data   <= bank_read[read_bank];
    end else if (take) begin
      read_bank       <= bank_select[BW-1:0];
      response_status <= bad ? STATUS_BAD : refused ? STATUS_BUSY : STATUS_OK;
      case (hold_cmd)
        CMD_STATUS:    response_data <= status_word;
        CMD_RF_READ:   response_data <= register_read;
        CMD_PROG_READ: response_data <= program_read;
        default:       response_data <= response_data;
      endcase
    end

endmodule
