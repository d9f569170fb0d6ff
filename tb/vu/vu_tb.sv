`timescale 1ps / 1ps

module vu_tb
  import vu_pkg::*;
#(
  parameter int LANES      = 8,
  parameter int W          = 22,
  parameter int REGS       = 32,
  parameter int BANKS      = 12,
  parameter int PROG_DEPTH = program_depth(LANES)
);

  localparam int ACC          = acc_width(W);
  localparam int ACC_WORDS    = acc_words(W);
  localparam int PER_BANK     = lanes_per_bank(W);
  localparam int ELEMENTS     = lanes_per_bank(W);
  localparam int SOURCE_BANKS = source_banks(LANES, W);
  localparam int RESULT_BANKS = BANKS - SOURCE_BANKS;
  localparam int SLOTS        = result_slots(LANES, W, BANKS);

  // response codes, with one more for a response lost to a host reset
  localparam int OK    = 0;
  localparam int BUSY  = 1;
  localparam int BAD   = 2;
  localparam int ABORT = 3;
  localparam int LOST  = 4;

  // ports
  logic        host_req_valid, host_req_ready;
  logic [2:0]  host_req_cmd;
  logic [11:0] host_req_addr;
  logic [31:0] host_req_data;
  logic        host_rsp_valid, host_rsp_ready;
  logic [1:0]  host_rsp_status;
  logic [31:0] host_rsp_data;

  // clocks
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic clk_sel;
  logic core_rst_n, host_rst_n;
  int   core_half, host_half;

  always begin
    #(core_half) core_clk = ~core_clk;
  end

  // Block outputs are sampled a picosecond ahead of each rising host edge, where the
  // block's own flops sample them. A netlist has no clock-to-output delay, so at the
  // edge itself the bench could read either the old or the new value.
  logic        ready_seen, rsp_valid_seen;
  logic [1:0]  rsp_status_seen;
  logic [31:0] rsp_data_seen;
  realtime     host_edge_time, sample_time = -1.0;
  int          host_rises;

  function automatic void sample_outputs();
    ready_seen      = host_req_ready;
    rsp_valid_seen  = host_rsp_valid;
    rsp_status_seen = host_rsp_status;
    rsp_data_seen   = host_rsp_data;
  endfunction

  initial begin
    wait (host_half > 1);
    forever begin
      #(host_half - 1);
      if (!host_clk) begin
        sample_time = $realtime;
        sample_outputs();
        host_rises++;
      end
      #1;
      host_edge_time = $realtime;
      host_clk       = ~host_clk;
    end
  end

  // A reset asserted in the sampling step moves the outputs in that step, either side
  // of the sample. The block's flops see the new value at the edge, so the samples
  // follow it.
  always @(host_req_ready or host_rsp_valid or host_rsp_status or host_rsp_data)
    if ($realtime == sample_time) sample_outputs();

  // a netlist has no parameters, so the block keeps its defaults unless the bench
  // is built for another configuration
`ifdef VU_TB_CONFIGURE
  vu #(
    .LANES      (LANES),
    .W          (W),
    .REGS       (REGS),
    .BANKS      (BANKS),
    .PROG_DEPTH (PROG_DEPTH)
  ) dut (.*);
`else
  vu dut (.*);
`endif

  string phase = "power-up";

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (time %0t ps, %s)", reason, $time, phase);
    $fatal(1);
  endfunction

  function automatic int core_period();
    return 2 * (clk_sel ? host_half : core_half);
  endfunction

  // A reset input never moves at the time of a host edge, which in hardware would fall
  // in the setup and hold window of the port's flops.
  realtime core_reset_time = -1.0;

  task automatic reset_input(bit core, bit value);
    if ($time % host_half == 0) #1;
    if (core) begin
      if (!value) core_reset_time = $realtime;
      core_rst_n = value;
    end else begin
      host_rst_n = value;
    end
  endtask

  // reset monitors
  wire core_clock = clk_sel ? host_clk : core_clk;
  int  host_edges, core_edges;

  always @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) host_edges <= 0;
    else if (host_edges < 8) host_edges <= host_edges + 1;

  always @(posedge core_clock or negedge core_rst_n)
    if (!core_rst_n) core_edges <= 0;
    else if (core_edges < 8) core_edges <= core_edges + 1;

  // each domain's logic stays in reset for two edges after its input is released
  int accepted_count;
  bit powered_up;

  always @(posedge host_clk) begin
    if (host_req_valid && ready_seen) begin
      accepted_count <= accepted_count + 1;
      if (!host_rst_n || host_edges < 2) fail("request accepted while the host logic is in reset");
    end
    if (rsp_valid_seen && powered_up && (!host_rst_n || host_edges < 2))
      fail("response offered while the host logic is in reset");
  end

  always @(negedge host_rst_n) begin
    #1;
    if (powered_up && host_req_ready) fail("request ready during host reset");
    if (powered_up && host_rsp_valid) fail("response valid during host reset");
  end

  // A ready that moved just ahead of a host edge could be seen high by the host and low
  // by the port, or the other way round. It moves only with the clock, except that it
  // falls at once when either reset is asserted.
  always @(host_req_ready)
    if (host_rst_n && $realtime != host_edge_time && $realtime > 0 &&
        !(!host_req_ready && $realtime == core_reset_time))
      fail("request ready changed between host clock edges");

  // Ready is low at every host edge while the core reset is asserted or the core logic
  // is in reset, and at the first four edges after the release (R1 to R4). A reset that
  // began and ended since the last edge makes this edge R1.
  int      release_edges = 8;
  realtime previous_rise = 0.0;

  always @(posedge host_clk) begin
    if (!core_rst_n) release_edges = 0;
    else if (core_reset_time > previous_rise) release_edges = 1;
    else if (release_edges < 8) release_edges++;
    previous_rise = $realtime;
    if (powered_up && ready_seen) begin
      if (!core_rst_n) fail("request ready at a host edge with core_rst_n asserted");
      if (release_edges < 5) fail($sformatf("request ready at host edge R%0d of a core reset", release_edges));
      if (core_edges < 2) fail("request ready at a host edge while the core logic is in reset");
    end
  end

  // One response for every accepted request. Other than ABORT, it is seen no earlier than
  // the fourth host edge after acceptance, since the request's own acknowledge takes two
  // synchronizer edges and the response one more. ABORT goes only to a request accepted
  // before a core reset was asserted, and an access that was offered when a reset ended
  // is served. The driver keeps the times that the last rule needs.
  realtime offered_time, release_time;

  bit      outstanding, standing_at_release;
  int      accepted_rise, aborts, waited;
  realtime accepted_time, accepted_offer;

  always @(posedge host_clk or negedge host_rst_n)
    if (!host_rst_n) begin
      outstanding <= 1'b0;
    end else begin
      if (rsp_valid_seen && !outstanding) fail("response offered with no request outstanding");
      if (rsp_valid_seen && outstanding) begin
        if (rsp_status_seen != 2'(ABORT) && host_rises - accepted_rise < 4)
          fail($sformatf("response at host edge %0d after its acceptance, before the request's own acknowledge",
                         host_rises - accepted_rise));
        if (rsp_status_seen == 2'(ABORT) && core_reset_time < accepted_time)
          fail("request accepted after the last core reset assertion returned ABORT");
      end
      if (rsp_valid_seen && host_rsp_ready) begin
        if (standing_at_release && rsp_status_seen != 2'(OK))
          fail($sformatf("access standing at the end of a reset returned %0d", rsp_status_seen));
        if (rsp_status_seen == 2'(ABORT)) aborts <= aborts + 1;
        else if (accepted_offer < core_reset_time && core_reset_time < accepted_time) waited <= waited + 1;
        outstanding <= 1'b0;
      end
      if (host_req_valid && ready_seen) begin
        if (outstanding) fail("request accepted while another is outstanding");
        outstanding         <= 1'b1;
        accepted_time       <= $realtime;
        accepted_offer      <= offered_time;
        accepted_rise       <= host_rises;
        standing_at_release <= offered_time <= release_time && $realtime > release_time;
      end
    end

  // reference model
  logic [31:0]          model_rf    [REGS];
  bit                   rf_known    [REGS];
  logic [31:0]          model_prog  [PROG_DEPTH];
  bit                   prog_known  [PROG_DEPTH];
  logic [31:0]          model_bank  [BANKS][256];
  bit                   bank_known  [BANKS][256];
  logic signed [ACC-1:0] model_acc  [LANES];
  bit                   acc_known   [LANES];
  logic [15:0]          model_runs;
  bit                   runs_known;
  bit                   model_error;
  int                   model_pc;

  int checks, result_checks, programs_run, resets_done;

  function automatic logic signed [W-1:0] lane_element(int lane, int addr);
    logic [31:0] word = model_bank[lane / PER_BANK][addr];
    return word[(lane % PER_BANK) * W +: W];
  endfunction

  function automatic bit lane_element_known(int lane, int addr);
    return bank_known[lane / PER_BANK][addr];
  endfunction

  // runs the program on the model, as the sequencer will
  // Icarus takes a break out of this loop as a continue, so it ends on a flag
  function automatic void model_program(int start_pc);
    int pc = start_pc;
    bit stop = 1'b0;
    model_error = 1'b0;
    while (!stop) begin
      logic [31:0] ir = model_prog[pc];
      logic [3:0]  op = ir[31:28];
      int count = int'(ir[15:8]) + 1;
      int base  = int'(ir[7:0]);
      if (!prog_known[pc]) fail("model ran a program entry of unknown value");
      if (op == OP_HALT) begin
        stop = 1'b1;
      end else if (op == OP_MACS || op == OP_MACQ) begin
        int reg_index = int'(ir[20:16]) % REGS;
        int element   = int'(ir[25:24]) % ELEMENTS;
        logic signed [W-1:0] scalar = model_rf[reg_index][element * W +: W];
        for (int i = 0; i < count; i++) begin
          int addr = (base + i) % 256;
          for (int l = 0; l < LANES; l++) begin
            logic signed [W-1:0]   x = lane_element(l, addr);
            logic signed [W-1:0]   b = op == OP_MACQ ? x : scalar;
            logic signed [2*W-1:0] product = x * b;
            bit known = lane_element_known(l, addr) && (op == OP_MACQ || rf_known[reg_index]);
            if (ir[27] && i == 0) begin
              model_acc[l] = ACC'(product);
              acc_known[l] = known;
            end else begin
              model_acc[l] = model_acc[l] + ACC'(product);
              acc_known[l] = acc_known[l] && known;
            end
          end
        end
      end else if (op == OP_WB) begin
        for (int r = 0; r < RESULT_BANKS; r++)
          for (int s = 0; s < SLOTS; s++)
            for (int k = 0; k < ACC_WORDS; k++) begin
              int lane = r * SLOTS + s;
              int addr = (base + s * ACC_WORDS + k) % 256;
              if (lane < LANES) begin
                logic signed [ACC_WORDS*32-1:0] wide = (ACC_WORDS*32)'(model_acc[lane]);
                model_bank[SOURCE_BANKS + r][addr] = wide[k*32 +: 32];
                bank_known[SOURCE_BANKS + r][addr] = acc_known[lane];
              end
            end
      end else begin
        model_error = 1'b1;
        stop = 1'b1;
      end
      if (pc == PROG_DEPTH - 1) stop = 1'b1;
      if (!stop) pc++;
    end
    model_pc   = pc;
    model_runs = model_runs + 1'b1;
  endfunction

  // a program cut short by a core reset leaves its results and the accumulators unknown
  function automatic void model_forget_program(int start_pc);
    for (int pc = start_pc; pc < PROG_DEPTH; pc++) begin
      logic [31:0] ir = model_prog[pc];
      if (ir[31:28] == OP_WB)
        for (int r = 0; r < RESULT_BANKS; r++)
          for (int i = 0; i < SLOTS * ACC_WORDS; i++)
            bank_known[SOURCE_BANKS + r][(int'(ir[7:0]) + i) % 256] = 1'b0;
      if (ir[31:28] == OP_HALT || ir[31:28] > OP_WB) break;
    end
    for (int l = 0; l < LANES; l++) acc_known[l] = 1'b0;
  endfunction

  // host port driver
  int      rsp_ready_percent = 70;
  bit      hold_responses, last_accepted;
  realtime accept_time;

  // inputs change one picosecond after a host clock edge, so that the block never
  // samples a value written in the same time step as its clock edge
  task automatic host_op(input logic [2:0] cmd, input logic [11:0] addr, input logic [31:0] data,
                         output int status, output logic [31:0] rdata);
    int waited = 0;
    last_accepted  = 1'b0;
    if (!host_req_valid) offered_time = $realtime;
    host_req_valid = 1'b1;
    host_req_cmd   = cmd;
    host_req_addr  = addr;
    host_req_data  = data;
    do begin
      @(posedge host_clk);
      if (!host_rst_n) begin
        status = LOST;
        return;
      end
      if (++waited > 4000) fail("request never accepted");
    end while (!ready_seen);
    last_accepted = 1'b1;
    accept_time   = $realtime;
    waited = 0;
    forever begin
      #1;
      host_req_valid = 1'b0;
      host_rsp_ready = !hold_responses && ($urandom % 100) < rsp_ready_percent;
      @(posedge host_clk);
      if (!host_rst_n) begin
        #1;
        host_rsp_ready = 1'b0;
        status = LOST;
        return;
      end
      if (rsp_valid_seen && host_rsp_ready) break;
      if (++waited > 4000) fail("response never came");
    end
    status = int'(rsp_status_seen);
    rdata  = rsp_data_seen;
    #1;
    host_rsp_ready = 1'b0;
  endtask

  // checked accesses
  task automatic expect_status(int status, int wanted, string what);
    if (status != wanted) fail($sformatf("%s returned status %0d, expected %0d", what, status, wanted));
  endtask

  task automatic write_ok(logic [2:0] cmd, logic [11:0] addr, logic [31:0] value, string what);
    int status;
    logic [31:0] unused;
    host_op(cmd, addr, value, status, unused);
    expect_status(status, OK, what);
  endtask

  task automatic rf_write(int index, logic [31:0] value);
    write_ok(CMD_RF_WRITE, 12'(index), value, "register write");
    model_rf[index] = value;
    rf_known[index] = 1'b1;
  endtask

  task automatic bank_write(int bank, int addr, logic [31:0] value);
    write_ok(CMD_BANK_WRITE, {4'(bank), 8'(addr)}, value, "bank write");
    model_bank[bank][addr] = value;
    bank_known[bank][addr] = 1'b1;
  endtask

  task automatic prog_write(int index, logic [31:0] value);
    write_ok(CMD_PROG_WRITE, 12'(index), value, "program write");
    model_prog[index] = value;
    prog_known[index] = 1'b1;
  endtask

  task automatic check_read(logic [2:0] cmd, logic [11:0] addr, logic [31:0] wanted, bit known, string what);
    int status;
    logic [31:0] value;
    host_op(cmd, addr, 32'd0, status, value);
    expect_status(status, OK, what);
    if (known) begin
      checks++;
      if (value !== wanted) fail($sformatf("%s at %h read %h, expected %h", what, addr, value, wanted));
    end
  endtask

  task automatic rf_check(int index);
    check_read(CMD_RF_READ, 12'(index), model_rf[index], rf_known[index], "register read");
  endtask

  task automatic bank_check(int bank, int addr);
    check_read(CMD_BANK_READ, {4'(bank), 8'(addr)}, model_bank[bank][addr], bank_known[bank][addr], "bank read");
  endtask

  task automatic prog_check(int index);
    check_read(CMD_PROG_READ, 12'(index), model_prog[index], prog_known[index], "program read");
  endtask

  task automatic read_status(output logic [31:0] value);
    int status;
    host_op(CMD_STATUS, 12'd0, 32'd0, status, value);
    expect_status(status, OK, "status read");
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    int polls = 0;
    do begin
      read_status(value);
      if (++polls > 2000) fail("sequencer never finished");
    end while (value[0]);
    checks++;
    if (value[1] !== model_error) fail($sformatf("error flag %b, expected %b", value[1], model_error));
    if (int'(value[15:8]) != model_pc) fail($sformatf("stop pc %0d, expected %0d", value[15:8], model_pc));
    if (runs_known && value[31:16] !== model_runs)
      fail($sformatf("run count %0d, expected %0d", value[31:16], model_runs));
    model_runs = value[31:16];
    runs_known = 1'b1;
  endtask

  // instruction encoding
  function automatic logic [31:0] instruction(logic [3:0] op, bit zero, int element, int reg_index,
                                              int count, int base);
    return {op, zero, 1'b0, 2'(element), 3'b000, 5'(reg_index), 8'(count - 1), 8'(base)};
  endfunction

  // source windows
  task automatic fill_sources(int base, int count);
    for (int i = 0; i < count; i++)
      for (int b = 0; b < SOURCE_BANKS; b++)
        bank_write(b, (base + i) % 256, $urandom);
  endtask

  task automatic check_results(int base, int count);
    for (int i = 0; i < count; i++)
      for (int r = 0; r < RESULT_BANKS; r++) begin
        if (bank_known[SOURCE_BANKS + r][(base + i) % 256]) result_checks++;
        bank_check(SOURCE_BANKS + r, (base + i) % 256);
      end
  endtask

  // program run with refused commands while busy
  task automatic run_program(int start_pc, bit probe_busy);
    int status;
    logic [31:0] value;
    host_op(CMD_START, 12'(start_pc), 32'd0, status, value);
    expect_status(status, OK, "start");
    model_program(start_pc);
    programs_run++;
    if (probe_busy) begin
      read_status(value);
      if (!value[0]) fail("sequencer not busy right after start");
      host_op(CMD_BANK_WRITE, 12'h000, $urandom, status, value);
      expect_status(status, BUSY, "bank write while running");
      host_op(CMD_RF_WRITE, 12'd0, $urandom, status, value);
      expect_status(status, BUSY, "register write while running");
      host_op(CMD_START, 12'd0, 32'd0, status, value);
      expect_status(status, BUSY, "start while running");
      host_op(CMD_BANK_READ, 12'h000, 32'd0, status, value);
      expect_status(status, BUSY, "bank read while running");
      host_op(CMD_PROG_WRITE, 12'd0, $urandom, status, value);
      expect_status(status, BUSY, "program write while running");
      rf_check($urandom % REGS);
      prog_check($urandom % PROG_DEPTH);
    end
    wait_idle();
  endtask

  // random program of MAC and write-back steps
  int result_base;

  task automatic random_program(int window, int count);
    int pc = 0;
    int wb_count = 0;
    bit zero = 1'b1;
    while (pc < PROG_DEPTH - 1) begin
      int kind = $urandom % 4;
      if (kind == 3 || pc == PROG_DEPTH - 2) begin
        prog_write(pc, instruction(OP_WB, 0, 0, 0, 1, result_base + wb_count * SLOTS * ACC_WORDS));
        wb_count++;
        zero = ($urandom % 2) == 1;
        if ($urandom % 2 == 1 || pc == PROG_DEPTH - 2) begin
          pc++;
          break;
        end
      end else begin
        int length = 1 + $urandom % count;
        int start  = window + $urandom % (count - length + 1);
        prog_write(pc, instruction(kind == 2 ? OP_MACQ : OP_MACS, zero, $urandom % 4, $urandom % 32,
                                   length, start));
        zero = 1'b0;
      end
      pc++;
    end
    prog_write(pc, instruction(OP_HALT, 0, 0, 0, 1, 0));
    run_program(0, 1'b0);
    check_results(result_base, wb_count * SLOTS * ACC_WORDS);
  endtask

  // resets in mid-traffic
  task automatic present(logic [2:0] cmd, logic [11:0] addr);
    if (!host_req_valid) offered_time = $realtime;
    host_rsp_ready = 1'b0;
    host_req_valid = 1'b1;
    host_req_cmd   = cmd;
    host_req_addr  = addr;
    host_req_data  = 32'd0;
  endtask

  task automatic release_reset(bit core);
    reset_input(core, 1'b1);
    if (core) begin
      model_runs  = '0;
      model_pc    = 0;
      model_error = 1'b0;
      for (int l = 0; l < LANES; l++) acc_known[l] = 1'b0;
    end
    release_time = $realtime;
    resets_done++;
  endtask

  // One request is cut by a reset of one domain. The next is presented while the reset
  // is still asserted, or the cut one is still waiting, so that a request stands in the
  // first cycle after the release and must wait for the logic behind the port.
  task automatic cut_by_reset(bit core, logic [2:0] cmd, logic [11:0] addr, logic [31:0] data,
                              logic [2:0] next_cmd, logic [11:0] next_addr,
                              output int status, output logic [31:0] value);
    bit done = 1'b0;
    int hold = 1 + $urandom % (10 * host_half);
    fork
      begin
        host_op(cmd, addr, data, status, value);
        done = 1'b1;
      end
    join_none
    #(1 + $urandom % (6 * host_half + 6 * (clk_sel ? host_half : core_half)));
    if (core) begin
      reset_input(1'b1, 1'b0);
      #(hold);
      if (done) present(next_cmd, next_addr);
      release_reset(1'b1);
      wait (done);
      if (status != OK && status != ABORT) fail($sformatf("request cut by core reset returned %0d", status));
    end else begin
      reset_input(1'b0, 1'b0);
      wait (done);
      if (status != OK && status != LOST) fail($sformatf("request cut by host reset returned %0d", status));
      present(next_cmd, next_addr);
      #(hold);
      release_reset(1'b0);
    end
  endtask

  // A register write cut by a reset. One accepted before a host reset still runs in
  // the core, and one answered ABORT may or may not have run.
  task automatic reset_during_write(bit core);
    int status;
    logic [31:0] value;
    int index = $urandom % REGS;
    int other = (index + 1) % REGS;
    logic [31:0] data = $urandom;
    cut_by_reset(core, CMD_RF_WRITE, 12'(index), data, CMD_RF_READ, 12'(other), status, value);
    if (status == OK || (!core && last_accepted)) begin
      model_rf[index] = data;
      rf_known[index] = 1'b1;
    end else if (last_accepted) begin
      rf_known[index] = 1'b0;
    end
    rf_check(other);
    rf_check(index);
    rf_write(index, $urandom);
    rf_check(index);
  endtask

  task automatic start_probe_program(int window, int count, int scalar_reg);
    int status;
    logic [31:0] value;
    prog_write(0, instruction(OP_MACS, 1, 1, scalar_reg, count, window));
    prog_write(1, instruction(OP_MACQ, 0, 0, 0, count, window));
    prog_write(2, instruction(OP_WB, 0, 0, 0, 1, result_base));
    prog_write(3, instruction(OP_HALT, 0, 0, 0, 1, 0));
    host_op(CMD_START, 12'd0, 32'd0, status, value);
    expect_status(status, OK, "start");
    read_status(value);
    if (!value[0]) fail("sequencer finished before the reset");
  endtask

  // a core reset while a program runs aborts it and keeps the memories
  task automatic core_reset_during_program(int window, int count);
    int status;
    logic [31:0] value;
    start_probe_program(window, count, 1);
    model_forget_program(0);
    cut_by_reset(1'b1, CMD_STATUS, 12'd0, 32'd0, CMD_STATUS, 12'd0, status, value);
    read_status(value);
    if (value !== 32'd0) fail($sformatf("status %h after core reset, expected 0", value));
    for (int i = 0; i < 4; i++) prog_check(i);
    for (int i = 0; i < REGS; i++) rf_check(i);
    for (int i = 0; i < count; i++)
      for (int b = 0; b < SOURCE_BANKS; b++) bank_check(b, (window + i) % 256);
  endtask

  // a host reset while a program runs leaves the program running
  task automatic host_reset_during_program(int window, int count);
    int status;
    logic [31:0] value;
    start_probe_program(window, count, 2);
    model_program(0);
    programs_run++;
    cut_by_reset(1'b0, CMD_STATUS, 12'd0, 32'd0, CMD_STATUS, 12'd0, status, value);
    wait_idle();
    check_results(result_base, SLOTS * ACC_WORDS);
  endtask

  // A core reset asserted around the edge A that would accept a request, from two host
  // cycles before it to five after, a picosecond either side of each edge and in the
  // middle of each half cycle. The request is presented two cycles after an edge with
  // ready high, so it is taken at A unless the reset came first, and then it waits for
  // the end of the reset and is served. A short reset lasts half a host cycle.
  task automatic core_reset_at_accept(int cycles, int skew, bit write, bit short);
    int status;
    logic [31:0] value;
    int period = 2 * host_half;
    int hold   = short ? host_half : 3 * period + 3 * core_period() + 7;
    int index  = $urandom % REGS;
    int other  = (index + 1) % REGS;
    logic [31:0] original = $urandom;
    logic [31:0] data   = ~original;
    realtime     accept_edge;

    rf_write(index, original);
    rf_write(other, ~data ^ 32'h5a5a_5a5a);
    rf_check(other);
    do @(posedge host_clk); while (!ready_seen);
    accept_edge = $realtime + 3 * period;
    fork
      begin
        #((3 + cycles) * period + skew);
        reset_input(1'b1, 1'b0);
        #(hold);
        release_reset(1'b1);
      end
      begin
        #(2 * period + 1);
        if (write) host_op(CMD_RF_WRITE, 12'(index), data, status, value);
        else       host_op(CMD_RF_READ, 12'(index), 32'd0, status, value);
      end
    join
    checks++;
    if (status != OK && !(status == ABORT && core_reset_time > accept_edge))
      fail($sformatf("request near a core reset (%0d cycles, %0d ps, short %0d) returned %0d",
                     cycles, skew, short, status));
    if (write && status == OK) begin
      model_rf[index] = data;
    end else if (write) begin
      rf_known[index] = 1'b0;
    end else if (status == OK && value !== original) begin
      fail($sformatf("read near a core reset (%0d cycles, %0d ps, short %0d) returned %h, expected %h",
                     cycles, skew, short, value, original));
    end
    rf_check(index);
    rf_check(other);
  endtask

  // A core reset is asserted a picosecond after a host edge, and a register access is
  // offered with it or up to three edges later. The access must wait for the end of the
  // reset and then be served. A short reset ends one host cycle after it began.
  task automatic core_reset_offer(int offset, bit write, bit short);
    int status;
    logic [31:0] value;
    int index = $urandom % REGS;
    logic [31:0] original = $urandom;
    logic [31:0] data     = ~original;
    bit          released = 1'b0;

    rf_write(index, original);
    do @(posedge host_clk); while (!ready_seen);
    #1;
    reset_input(1'b1, 1'b0);
    fork
      begin
        repeat (short ? 1 : offset + 4) @(posedge host_clk);
        #1;
        release_reset(1'b1);
        released = 1'b1;
      end
    join_none
    repeat (offset) @(posedge host_clk);
    #1;
    host_op(write ? CMD_RF_WRITE : CMD_RF_READ, 12'(index), data, status, value);
    wait (released);
    checks++;
    if (accept_time < release_time)
      fail($sformatf("access offered %0d host edges after a core reset asserted was accepted in it", offset));
    expect_status(status, OK, "access offered in a core reset");
    if (write) model_rf[index] = data;
    else if (value !== original) fail($sformatf("read offered in a core reset returned %h, expected %h", value, original));
    rf_check(index);
  endtask

  // a core reset with the port idle
  task automatic core_reset_idle();
    reset_input(1'b1, 1'b0);
    repeat (5) @(posedge host_clk);
    #1;
    release_reset(1'b1);
    rf_check(0);
  endtask

  // A register read is cut by a host reset of one host cycle, at points spread over its
  // flight. The read still runs in the core and its response is dropped, so the next
  // write and read each get their own response.
  task automatic host_reset_in_flight(int resets);
    int status, flight;
    int cut    = 0;
    int target = REGS > 'h14 ? 'h14 : REGS - 1;
    logic [31:0] value;

    rf_write(0, $urandom);
    host_op(CMD_RF_READ, 12'd0, 32'd0, status, value);
    expect_status(status, OK, "register read");
    flight = int'($realtime - accept_time);

    for (int i = 0; i < resets; i++) begin
      last_accepted = 1'b0;
      fork
        host_op(CMD_RF_READ, 12'd0, 32'd0, status, value);
        begin
          wait (last_accepted);
          #(1 + i * flight / resets);
          reset_input(1'b0, 1'b0);
          #(2 * host_half);
          release_reset(1'b0);
        end
      join
      if (status == LOST) begin
        cut++;
      end else begin
        expect_status(status, OK, "register read ahead of a host reset");
        checks++;
        if (value !== model_rf[0]) fail($sformatf("register read at 000 read %h, expected %h", value, model_rf[0]));
      end
      rf_write(target, $urandom);
      rf_check(target);
    end
    if (cut == 0) fail("no host reset cut a read in flight");
  endtask

  // The core reset falls while host_clk is low, lead picoseconds ahead of the edge E1
  // at which an offered access would be taken, and is held for three core and two host
  // cycles. The access waits and is then served.
  task automatic core_reset_before_edge(int lead, bit write);
    int status;
    logic [31:0] value;
    int index = $urandom % REGS;
    logic [31:0] original = $urandom;
    logic [31:0] data     = ~original;

    rf_write(index, original);
    do @(posedge host_clk); while (!ready_seen);
    fork
      begin
        #(2 * host_half - lead);
        reset_input(1'b1, 1'b0);
        #(3 * core_period() + 4 * host_half);
        release_reset(1'b1);
      end
      begin
        #1;
        host_op(write ? CMD_RF_WRITE : CMD_RF_READ, 12'(index), data, status, value);
      end
    join
    checks++;
    expect_status(status, OK, $sformatf("access offered %0d ps ahead of a core reset", lead));
    if (write) model_rf[index] = data;
    else if (value !== original) fail($sformatf("read offered ahead of a core reset returned %h, expected %h", value, original));
    rf_check(index);
  endtask

  // A core reset pulse that starts and ends in the low half of host_clk ahead of the
  // edge E1 at which an offered command would be taken. The command waits past the
  // reset and runs exactly once.
  task automatic core_reset_pulse(int width, int gap, logic [2:0] cmd);
    int status;
    logic [31:0] value;
    int          bank  = $urandom % BANKS;
    logic [11:0] addr;
    logic [31:0] data  = $urandom;

    case (cmd)
      CMD_RF_WRITE:   addr = 12'(REGS - 1);
      CMD_BANK_WRITE: addr = {4'(bank), 8'($urandom)};
      CMD_PROG_WRITE: addr = 12'(PROG_DEPTH - 1);
      default:        addr = '0;
    endcase
    do @(posedge host_clk); while (!ready_seen);
    fork
      begin
        #(2 * host_half - gap - width);
        reset_input(1'b1, 1'b0);
        #(width);
        release_reset(1'b1);
      end
      begin
        #1;
        host_op(cmd, addr, data, status, value);
      end
    join
    checks++;
    expect_status(status, OK, $sformatf("command %0d offered ahead of a %0d ps core reset ending %0d ps before E1",
                                        cmd, width, gap));
    case (cmd)
      CMD_RF_WRITE: begin
        model_rf[REGS - 1] = data;
        rf_known[REGS - 1] = 1'b1;
        rf_check(REGS - 1);
      end
      CMD_BANK_WRITE: begin
        model_bank[bank][addr[7:0]] = data;
        bank_known[bank][addr[7:0]] = 1'b1;
        bank_check(bank, int'(addr[7:0]));
      end
      CMD_PROG_WRITE: begin
        model_prog[PROG_DEPTH - 1] = data;
        prog_known[PROG_DEPTH - 1] = 1'b1;
        prog_check(PROG_DEPTH - 1);
      end
      default: begin
        model_program(0);
        programs_run++;
        wait_idle();
      end
    endcase
  endtask

  task automatic core_reset_pulses();
    logic [2:0] commands [4] = '{CMD_RF_WRITE, CMD_BANK_WRITE, CMD_PROG_WRITE, CMD_START};
    int         widths   [4] = '{20, host_half * 6 / 100, host_half * 15 / 100, host_half * 30 / 100};
    int         gaps     [5] = '{host_half * 5 / 100, host_half * 30 / 100, host_half * 52 / 100,
                                 host_half * 70 / 100, host_half * 88 / 100};
    int         shapes = 0;

    prog_write(0, instruction(OP_HALT, 0, 0, 0, 1, 0));
    foreach (widths[w])
      foreach (gaps[g])
        if (widths[w] > 0 && gaps[g] > 0 && widths[w] + gaps[g] < host_half - 1) begin
          shapes++;
          foreach (commands[c]) core_reset_pulse(widths[w], gaps[g], commands[c]);
        end
    if (shapes < 17) fail($sformatf("only %0d of 17 core reset pulses fit in a low half of host_clk", shapes));
  endtask

  // A core reset falls a few picoseconds ahead of each core edge of a short program in
  // turn, while the host polls STATUS. Only the words that the cut program writes may
  // change, and some resets must cut its write-back part way. The host leaves the
  // last response before the reset waiting, so that ready is low when the reset comes
  // and only the write-back can go wrong.
  task automatic core_reset_in_write_back();
    localparam int WORDS = SLOTS * ACC_WORDS;
    int status;
    int partial = 0;
    logic [31:0] value;

    for (int a = 0; a < 8; a++)
      for (int b = 0; b < SOURCE_BANKS; b++) bank_write(b, a, $urandom);
    for (int r = SOURCE_BANKS; r < BANKS; r++) begin
      bank_write(r, 0, $urandom);
      for (int a = 'h38; a < 'h50; a++) bank_write(r, a, $urandom);
    end
    rf_write(1, $urandom);
    prog_write(0, instruction(OP_MACS, 1, 0, 1, 4, 'h00));
    prog_write(1, instruction(OP_WB, 0, 0, 0, 1, 'h40));
    prog_write(2, instruction(OP_HALT, 0, 0, 0, 1, 0));

    for (int edge_index = 0; edge_index < 32; edge_index++) begin
      bit released = 1'b0;
      int written  = 0;

      for (int r = SOURCE_BANKS; r < BANKS; r++)
        for (int k = 0; k < WORDS; k++) bank_write(r, 'h40 + k, $urandom);
      last_accepted = 1'b0;
      fork
        begin
          host_op(CMD_START, 12'd0, 32'd0, status, value);
          if (status != OK && status != ABORT) fail($sformatf("start returned %0d", status));
          while (!released) begin
            host_op(CMD_STATUS, 12'd0, 32'd0, status, value);
            if (status != OK && status != ABORT) fail($sformatf("status read returned %0d", status));
          end
        end
        begin
          wait (last_accepted);
          for (int e = edge_index + 1; e > 0; e--) begin
            if (e * core_period() <= 12 * host_half + 4 * core_period()) hold_responses = 1'b1;
            @(posedge core_clock);
          end
          hold_responses = 1'b1;
          #(core_period() - 3);
          reset_input(1'b1, 1'b0);
          #(3 * core_period() + 4 * host_half);
          release_reset(1'b1);
          hold_responses = 1'b0;
          released = 1'b1;
        end
      join

      read_status(value);
      if (value !== 32'd0) fail($sformatf("status %h after a core reset, expected 0", value));
      for (int k = 0; k < WORDS; k++) begin
        bit changed = 1'b0;
        for (int r = SOURCE_BANKS; r < BANKS; r++) begin
          host_op(CMD_BANK_READ, {4'(r), 8'('h40 + k)}, 32'd0, status, value);
          expect_status(status, OK, "bank read");
          if (value !== model_bank[r]['h40 + k]) changed = 1'b1;
        end
        written += int'(changed);
      end
      if (written > 0 && written < WORDS) partial++;
      model_forget_program(0);
    end

    for (int a = 0; a < 8; a++)
      for (int b = 0; b < SOURCE_BANKS; b++) bank_check(b, a);
    for (int r = SOURCE_BANKS; r < BANKS; r++) begin
      bank_check(r, 0);
      for (int a = 'h38; a < 'h50; a++) bank_check(r, a);
    end
    if (partial == 0) fail("no core reset cut a write-back part way");
  endtask

  // Directed cases run after the traffic, or alone with +only=NAME, or all of them
  // alone with +only=directed.
  string only;

  task automatic directed_resets();
    if (only inside {"", "directed", "host_reset_in_flight"}) begin
      phase = "host reset during a read";
      host_reset_in_flight(200);
    end
    if (only inside {"", "directed", "core_reset_before_edge"}) begin
      phase = "core reset ahead of the accepting edge";
      for (int i = 0; i < 12; i++)
        for (int write = 0; write < 2; write++) core_reset_before_edge(1 + i * (host_half - 2) / 11, write[0]);
    end
    if (only inside {"", "directed", "core_reset_pulse"}) begin
      phase = "core reset pulse ahead of the accepting edge";
      core_reset_pulses();
    end
    if (only inside {"", "directed", "core_reset_in_write_back"}) begin
      phase = "core reset in write-back";
      core_reset_in_write_back();
    end
  endtask

  task automatic pass();
    $display("bench: %0d checks, %0d of results, %0d programs, %0d resets, %0d requests",
             checks, result_checks, programs_run, resets_done, accepted_count);
    $display("bench: %0d requests answered ABORT, %0d served after waiting across a core reset", aborts, waited);
    $display("BENCH PASS");
    $finish;
  endtask

  // traffic
  initial begin
    int status, seed, rounds;
    int skews [4];
    real period;
    logic [31:0] value;

    if (!$value$plusargs("clk_sel=%d", clk_sel)) clk_sel = 1'b0;
    if (!$value$plusargs("core_half=%d", core_half)) core_half = 500;
    if (!$value$plusargs("host_half=%d", host_half)) host_half = 685;
    if ($value$plusargs("period_ns=%f", period)) core_half = int'(period * 500.0);
    if ($value$plusargs("host_period_ns=%f", period)) host_half = int'(period * 500.0);
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 12;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("only=%s", only)) only = "";
    if (!(only inside {"", "directed", "host_reset_in_flight", "core_reset_before_edge", "core_reset_pulse",
                       "core_reset_in_write_back"}))
      fail($sformatf("unknown case %s", only));
    if ($test$plusargs("trace")) begin
      $dumpfile("vu_tb.vcd");
      $dumpvars(0, vu_tb);
    end
    skews = '{-host_half / 2, -1, 1, host_half / 2};
    $display("bench: LANES=%0d W=%0d REGS=%0d BANKS=%0d clk_sel=%0d core_half=%0d host_half=%0d",
             LANES, W, REGS, BANKS, clk_sel, core_half, host_half);

    checks         = 0;
    result_checks  = 0;
    programs_run   = 0;
    resets_done    = 0;
    accepted_count = 0;
    aborts         = 0;
    waited         = 0;
    for (int i = 0; i < REGS; i++) rf_known[i] = 1'b0;
    for (int i = 0; i < PROG_DEPTH; i++) prog_known[i] = 1'b0;
    for (int b = 0; b < BANKS; b++)
      for (int a = 0; a < 256; a++) bank_known[b][a] = 1'b0;
    for (int l = 0; l < LANES; l++) acc_known[l] = 1'b0;
    model_runs = '0;
    runs_known = 1'b1;
    model_pc = 0;
    model_error = 1'b0;
    result_base = 0;

    host_req_valid = 1'b0;
    host_req_cmd   = '0;
    host_req_addr  = '0;
    host_req_data  = '0;
    host_rsp_ready = 1'b0;
    hold_responses = 1'b0;
    // The resets start high and fall a picosecond later, since a reset that is low
    // from time zero has no falling edge in a two-state simulator. From a random
    // start a netlist's synchronized resets can still be low from time zero, and
    // the flops behind them then reset only at their first clock edge, so the
    // power-on reset is judged at its end.
    powered_up     = 1'b0;
    core_rst_n     = 1'b1;
    host_rst_n     = 1'b1;
    #1;
    core_reset_time = $realtime;
    core_rst_n     = 1'b0;
    host_rst_n     = 1'b0;
    #(7 * host_half + 12);
    core_rst_n = 1'b1;
    #(3 * core_half + 7);
    if (host_req_ready || host_rsp_valid) fail("port not idle at the end of the power-on reset");
    powered_up = 1'b1;
    host_rst_n = 1'b1;

    // first access right after reset
    phase = "traffic";
    @(posedge host_clk);
    read_status(value);
    if (value !== 32'd0) fail($sformatf("status %h after reset, expected 0", value));

    if (only != "") begin
      directed_resets();
      pass();
    end

    // register file, program memory and banks
    for (int i = 0; i < REGS; i++) rf_write(i, $urandom);
    for (int i = 0; i < REGS; i++) rf_check(i);
    for (int i = 0; i < PROG_DEPTH; i++) prog_write(i, $urandom);
    for (int i = 0; i < PROG_DEPTH; i++) prog_check(i);
    for (int b = 0; b < BANKS; b++) begin
      bank_write(b, 255, $urandom);
      bank_write(b, 0, $urandom);
      bank_check(b, 255);
      bank_check(b, 0);
    end

    // out of range and refused commands
    host_op(CMD_RF_WRITE, 12'(REGS), 32'd1, status, value);
    expect_status(status, BAD, "register write out of range");
    host_op(CMD_BANK_READ, {4'(BANKS), 8'd0}, 32'd0, status, value);
    if (BANKS < 16) expect_status(status, BAD, "bank read out of range");
    host_op(CMD_PROG_READ, 12'(PROG_DEPTH), 32'd0, status, value);
    expect_status(status, BAD, "program read out of range");
    host_op(CMD_START, 12'(PROG_DEPTH), 32'd0, status, value);
    expect_status(status, BAD, "start out of range");

    // a fixed program with every operation, long enough to probe while busy
    fill_sources(0, 256);
    for (int i = 0; i < REGS; i++) rf_write(i, $urandom);
    prog_write(0, instruction(OP_MACS, 1, 0, 1, 24, 16));
    prog_write(1, instruction(OP_MACQ, 0, 0, 0, 24, 16));
    prog_write(2, instruction(OP_WB, 0, 0, 0, 1, 100));
    prog_write(3, instruction(OP_HALT, 0, 0, 0, 1, 0));
    run_program(0, 1'b0);
    prog_write(0, instruction(OP_MACS, 1, 1, 2, 200, 16));
    prog_write(1, instruction(OP_MACS, 0, 3, REGS - 1, 256, 0));
    prog_write(2, instruction(OP_WB, 0, 0, 0, 1, 100 + SLOTS * ACC_WORDS));
    run_program(0, 1'b1);
    check_results(100, 2 * SLOTS * ACC_WORDS);

    // unknown operation stops with the error flag
    prog_write(1, {4'hc, 28'd0});
    run_program(0, 1'b0);

    // program that runs off the end of the program memory
    for (int i = 0; i < PROG_DEPTH; i++)
      prog_write(i, instruction(i % 2 == 0 ? OP_MACS : OP_WB, 1, 0, i, 3, 16 + i));
    run_program(0, 1'b0);
    check_results(16, PROG_DEPTH);

    // random programs
    for (int round = 0; round < rounds; round++) begin
      int window = $urandom % 256;
      fill_sources(window, 12);
      for (int i = 0; i < 4; i++) rf_write($urandom % REGS, $urandom);
      result_base = $urandom % 256;
      random_program(window, 12);
    end

    // core reset with the port idle, with an access offered in it, then at the
    // acceptance edge and around it
    phase = "core reset with an access offered";
    core_reset_idle();
    for (int offset = 0; offset < 4; offset++)
      for (int write = 0; write < 2; write++) core_reset_offer(offset, write[0], 1'b0);
    for (int write = 0; write < 2; write++) core_reset_offer(0, write[0], 1'b1);
    phase = "core reset near acceptance";
    foreach (skews[s])
      for (int cycles = -2; cycles <= 5; cycles++)
        for (int kind = 0; kind < 4; kind++) core_reset_at_accept(cycles, skews[s], kind[0], kind[1]);

    // each domain reset alone, in mid-traffic
    phase = "resets in mid-traffic";
    for (int round = 0; round < 2; round++) begin
      reset_during_write(1'b0);
      reset_during_write(1'b1);
      result_base = 128;
      fill_sources(40, 40);
      for (int i = 0; i < REGS; i++) rf_write(i, $urandom);
      core_reset_during_program(40, 40);
      for (int i = 0; i < REGS; i++) rf_write(i, $urandom);
      host_reset_during_program(40, 40);
    end

    directed_resets();

    // traffic after the resets
    phase = "traffic after the resets";
    fill_sources(200, 8);
    result_base = 60;
    random_program(200, 8);

    if (checks < 50) fail($sformatf("only %0d compared values", checks));
    if (result_checks < 8 * RESULT_BANKS) fail($sformatf("only %0d compared results", result_checks));
    if (accepted_count < 100) fail($sformatf("only %0d accepted requests", accepted_count));
    if (aborts == 0) fail("no request was answered ABORT");
    if (waited == 0) fail("no request waited across a core reset");
    pass();
  end

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 1_000_000_000;
    #(limit);
    fail("watchdog expired");
  end

endmodule
