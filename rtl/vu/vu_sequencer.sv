module vu_sequencer
  import vu_pkg::*;
#(
  parameter int PROG_DEPTH = 8,
  parameter int REGS       = 32,
  parameter int SLOTS      = 2,
  parameter int ACC_WORDS  = 2,
  localparam int PW        = $clog2(PROG_DEPTH),
  localparam int RW        = $clog2(REGS),
  localparam int SW        = SLOTS > 1 ? $clog2(SLOTS) : 1,
  localparam int AW        = ACC_WORDS > 1 ? $clog2(ACC_WORDS) : 1
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start,
  input  logic [PW-1:0] start_pc,
  output logic [PW-1:0] fetch_index,
  input  logic [31:0]   instruction,
  output logic          busy,
  output logic          error,
  output logic [PW-1:0] pc,
  output logic [15:0]   runs,

  output logic          issue,
  output logic [7:0]    bank_addr,
  output logic [RW-1:0] scalar_index,
  output logic [1:0]    scalar_element,
  output logic          square,
  output logic          accumulate,
  output logic          restart,

  output logic          write_back,
  output logic [SW-1:0] write_slot,
  output logic [AW-1:0] write_word
);

  typedef enum logic [1:0] {IDLE, FETCH, EXEC, DRAIN} state_t;

  state_t      state;
  // bits 26 and 23 to 21 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ir;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  index;
  logic        valid_read, valid_operand, valid_product;
  logic        first_read, first_operand, first_product;
  logic        square_read;
  logic [1:0]  element_read;
  logic [RW-1:0] register_read;

  // instruction fields
  logic [3:0] op;
  logic       zero_first;
  logic [7:0] count_minus_one, base;

  assign op              = ir[31:28];
  assign zero_first      = ir[27];
  assign count_minus_one = ir[15:8];
  assign base            = ir[7:0];

  logic pipe_empty, last_element, last_write, advance;

  assign pipe_empty   = !valid_read && !valid_operand && !valid_product;
  assign last_element = index == count_minus_one;
  assign last_write   = write_slot == SW'(SLOTS - 1) && write_word == AW'(ACC_WORDS - 1);

  assign issue      = state == EXEC && (op == OP_MACS || op == OP_MACQ);
  assign write_back = state == EXEC && op == OP_WB && pipe_empty;
  assign advance    = (issue && last_element) || (write_back && last_write);
  assign bank_addr  = base + index;

  assign busy        = state != IDLE;
  assign fetch_index = pc;

  // synchronous reset, so that write-back changes only at clock edges
  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= IDLE;
      pc    <= '0;
      error <= 1'b0;
      runs  <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            pc    <= start_pc;
            error <= 1'b0;
            state <= FETCH;
          end
        FETCH:
          state <= EXEC;
        EXEC:
          if (op == OP_HALT) begin
            state <= DRAIN;
          end else if (op != OP_MACS && op != OP_MACQ && op != OP_WB) begin
            error <= 1'b1;
            state <= DRAIN;
          end else if (advance) begin
            if (pc == PW'(PROG_DEPTH - 1)) state <= DRAIN;
            else begin
              pc    <= pc + 1'b1;
              state <= FETCH;
            end
          end
        DRAIN:
          if (pipe_empty) begin
            runs  <= runs + 1'b1;
            state <= IDLE;
          end
      endcase
    end

  // element and write-back counters
  always_ff @(posedge clk)
    if (state == FETCH) begin
      ir         <= instruction;
      index      <= '0;
      write_slot <= '0;
      write_word <= '0;
    end else if (issue || write_back) begin
      index <= index + 1'b1;
      if (write_word == AW'(ACC_WORDS - 1)) begin
        write_word <= '0;
        write_slot <= write_slot + 1'b1;
      end else begin
        write_word <= write_word + 1'b1;
      end
    end

  // lane pipeline control
  always_ff @(posedge clk)
    if (!rst_n) {valid_read, valid_operand, valid_product} <= '0;
    else        {valid_read, valid_operand, valid_product} <= {issue, valid_read, valid_operand};

  always_ff @(posedge clk) begin
    first_read    <= zero_first && index == 8'd0;
    square_read   <= op == OP_MACQ;
    element_read  <= ir[25:24];
    register_read <= ir[16 +: RW];
    first_operand <= first_read;
    first_product <= first_operand;
  end

  assign scalar_index   = register_read;
  assign scalar_element = element_read;
  assign square         = square_read;
  assign accumulate     = valid_product;
  assign restart        = first_product;

endmodule
