`timescale 1ps / 1ps

module lsu_tb #(
  parameter int LANES     = 4,
  parameter int LANE_BITS = 32,
  parameter int ENTRIES   = 16,
  parameter int FWD_STAGE = 1
);

  localparam int HALF       = 5000;
  localparam int LANE_BYTES = LANE_BITS / 8;
  localparam int REQUESTERS = LANES + 1;
  localparam logic [63:0] LANE_MASK = {64{1'b1}} >> (64 - LANE_BITS);

  // Idle cycles after which every accepted store has reached its bank. Drains go one per
  // cycle once no load competes, and at most ENTRIES plus two groups are left.
  localparam int DRAIN_CYCLES = 2 * ENTRIES + 4 * LANES + 16;

  // no load or group waits this long in a correct design
  localparam int WAIT_LIMIT = 4 * (ENTRIES + 1) * REQUESTERS + 50;

  // ports
  logic                       clk;
  logic                       rst_n;
  logic                       req_ready;
  logic [LANES-1:0]           req_valid, req_store, req_signed;
  logic [2*LANES-1:0]         req_size, req_scale;
  logic [32*LANES-1:0]        req_base, req_index;
  logic [12*LANES-1:0]        req_offset;
  logic [LANE_BITS*LANES-1:0] req_wdata;
  logic [LANES-1:0]           resp_valid;
  logic [LANE_BITS*LANES-1:0] resp_data;

  initial begin
    clk = 1'b0;
    forever #(HALF) clk = ~clk;
  end

  // a netlist has no parameters, so the block keeps its defaults unless the bench
  // is built for another configuration
`ifdef LSU_TB_CONFIGURE
  lsu #(
    .LANES     (LANES),
    .LANE_BITS (LANE_BITS),
    .ENTRIES   (ENTRIES),
    .FWD_STAGE (FWD_STAGE)
  ) dut (.*);
`else
  lsu dut (.*);
`endif

  // cycle count and the bench's view of the internal reset
  int now;
  int release_edges;

  always @(posedge clk) now <= now + 1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) release_edges <= 0;
    else if (release_edges < 2) release_edges <= release_edges + 1;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, now);
    $fatal(1);
  endfunction

  // requests
  typedef struct packed {
    logic        valid;
    logic        store;
    logic        sign;
    logic [1:0]  size;
    logic [31:0] base;
    logic [31:0] index;
    logic [1:0]  scale;
    logic [11:0] offset;
    logic [63:0] data;
  } request_t;

  request_t offer  [LANES];
  request_t poison [LANES];
  bit       poison_on;

  // only the address fields are read, and only 8 KiB of the sum
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [12:0] address_of(request_t request);
    logic [31:0] full = request.base + (request.index << request.scale) +
                        {{20{request.offset[11]}}, request.offset};
    return full[12:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic int bytes_of(logic [1:0] size);
    int bytes = 1 << size;
    return bytes > LANE_BYTES ? LANE_BYTES : bytes;
  endfunction

  function automatic int first_byte(logic [12:0] address, int bytes);
    return int'({address[12:3], 3'b000}) + (int'(address[2:0]) & ~(bytes - 1));
  endfunction

  // The address is split at random into base, shifted index and negative or positive
  // offset, with random bits above 8 KiB, so that every sum wraps or aliases somewhere.
  function automatic request_t place(logic [12:0] target);
    request_t request = '0;
    logic [31:0] full = $urandom;
    full[12:0] = target;
    request.scale = 2'($urandom);
    case ($urandom % 4)
      0:       request.index = 32'($urandom % 16);
      1:       request.index = $urandom;
      2:       request.index = -32'($urandom % 64);
      default: request.index = '0;
    endcase
    request.offset = 12'($urandom);
    request.base   = full - (request.index << request.scale) - {{20{request.offset[11]}}, request.offset};
    request.valid  = 1'b1;
    return request;
  endfunction

  function automatic request_t load(logic [12:0] target, int size, bit sign);
    request_t request = place(target);
    request.size = size > 3 ? 2'd3 : 2'(size);
    request.sign = sign;
    request.data = {$urandom, $urandom};
    return request;
  endfunction

  function automatic request_t store(logic [12:0] target, int size, logic [63:0] data);
    request_t request = place(target);
    request.store = 1'b1;
    request.size  = size > 3 ? 2'd3 : 2'(size);
    request.sign  = 1'($urandom);
    request.data  = data;
    return request;
  endfunction

  function automatic logic [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [12:0] byte_address(int word, int offset);
    return 13'(word * 8 + offset);
  endfunction

  // reference memory in program order, with the bytes that a reset left unknown
  logic [7:0] memory  [8192];
  bit         known   [8192];
  bit         pending [8192];
  int         pending_list [$];

  typedef struct packed {
    logic [63:0] value;
    logic [63:0] care;
    int          group;
    int          accepted;
    int          bank;
    int          predicted;
  } expectation_t;

  expectation_t expected [LANES][$];

  function automatic expectation_t expect_load(request_t request);
    expectation_t expectation = '0;
    logic [12:0]  address = address_of(request);
    int           bytes   = bytes_of(request.size);
    int           first   = first_byte(address, bytes);
    for (int i = 0; i < bytes; i++) begin
      expectation.value[8*i +: 8] = memory[first + i];
      expectation.care[8*i +: 8]  = known[first + i] ? 8'hff : 8'h00;
    end
    for (int i = 8 * bytes; i < 64; i++) begin
      expectation.value[i] = request.sign & expectation.value[8 * bytes - 1];
      expectation.care[i]  = request.sign ? expectation.care[8 * bytes - 1] : 1'b1;
    end
    expectation.bank      = int'(address[4:3]);
    expectation.predicted = -1;
    return expectation;
  endfunction

  function automatic void apply_store(request_t request);
    logic [12:0] address = address_of(request);
    int          bytes   = bytes_of(request.size);
    int          first   = first_byte(address, bytes);
    for (int i = 0; i < bytes; i++) begin
      memory[first + i] = request.data[8*i +: 8];
      known[first + i]  = 1'b1;
      if (!pending[first + i]) begin
        pending[first + i] = 1'b1;
        pending_list.push_back(first + i);
      end
    end
  endfunction

  // every store accepted so far has reached its bank
  bit pipeline_empty;

  function automatic void drained();
    foreach (pending_list[i]) pending[pending_list[i]] = 1'b0;
    pending_list.delete();
    pipeline_empty = 1'b1;
  endfunction

  // Group records give each load the earliest cycle in which it can arbitrate. A group
  // enters the address stage when the previous one leaves it, which is one cycle after
  // the previous group's last grant, or unknown for a group of stores alone.
  typedef struct packed {
    int accepted;
    int loads;
    int responded;
    int last_grant;
    int leave;
    bit stores;
    bit isolated;
    bit resolved;
    bit leave_exact;
  } group_t;

  group_t groups [int];
  int     group_count, resolve_next;

  // the previous group's record must exist unless the group is isolated
  function automatic void entry_of(int id, output int entry, output bit exact);
    if (groups[id].isolated) begin
      entry = groups[id].accepted + 2;
      exact = 1'b1;
    end else begin
      entry = groups[id - 1].leave > groups[id].accepted + 2 ? groups[id - 1].leave : groups[id].accepted + 2;
      exact = groups[id - 1].leave_exact;
    end
  endfunction

  // a read of a missing key would insert it, so every read is behind its own exists()
  function automatic void resolve();
    forever begin
      int entry;
      bit exact;
      if (!groups.exists(resolve_next)) break;
      if (groups[resolve_next].responded != groups[resolve_next].loads) break;
      if (!groups[resolve_next].isolated && !groups.exists(resolve_next - 1)) fail("bench lost a group record");
      entry_of(resolve_next, entry, exact);
      if (groups[resolve_next].loads > 0) begin
        groups[resolve_next].leave       = groups[resolve_next].last_grant + 1;
        groups[resolve_next].leave_exact = 1'b1;
      end else begin
        // stores alone find room at once only in an empty buffer
        groups[resolve_next].leave       = entry + 1;
        groups[resolve_next].leave_exact = exact && groups[resolve_next].isolated;
      end
      groups[resolve_next].resolved = 1'b1;
      if (groups.exists(resolve_next - 2)) groups.delete(resolve_next - 2);
      resolve_next++;
    end
  endfunction

  // Rotation and exact grants of a group that finds the pipeline and the buffer empty.
  // Its own stores do not drain while it is in the address stage, so only its loads
  // compete for the banks.
  int release_cycle;
  int lane_bank  [LANES];
  bit lane_load  [LANES];
  int lane_grant [LANES];

  function automatic int rotation(int cycle);
    return (cycle - release_cycle) % REQUESTERS;
  endfunction

  function automatic void predict(int accepted, bit stores);
    bit waiting [LANES];
    int left = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      waiting[lane] = lane_load[lane];
      if (lane_load[lane]) left++;
    end
    for (int cycle = accepted + (stores ? 3 : 2); left > 0; cycle++)
      for (int bank = 0; bank < 4; bank++)
        for (int k = 0; k < REQUESTERS; k++) begin
          int requester = (rotation(cycle) + k) % REQUESTERS;
          if (requester < LANES && waiting[requester] && lane_bank[requester] == bank) begin
            lane_grant[requester] = cycle;
            waiting[requester] = 1'b0;
            left--;
            break;
          end
        end
  endfunction

  bit trace;

  // coverage and counts
  bit cover_load  [LANES][4][8][2];
  bit cover_store [LANES][4][8];
  int checks, responses, accepted_groups, conflict_groups, stall_cycles, resets, first_cycle_groups;
  int predicted_grants, bounded_grants, r20_cases, order_cases;

  // a group is taken at the end of the current cycle
  function automatic void accept();
    group_t group = '0;
    int loads_per_bank [4] = '{default: 0};
    group.accepted   = now;
    group.isolated   = pipeline_empty;
    group.last_grant = -1;
    pipeline_empty   = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      logic [4:0] address = 5'(address_of(offer[lane]));
      lane_bank[lane] = int'(address[4:3]);
      lane_load[lane] = offer[lane].valid && !offer[lane].store;
      if (!offer[lane].valid) continue;
      if (offer[lane].store) begin
        group.stores = 1'b1;
        cover_store[lane][offer[lane].size][address[2:0]] = 1'b1;
      end else begin
        group.loads++;
        loads_per_bank[lane_bank[lane]]++;
        cover_load[lane][offer[lane].size][address[2:0]][offer[lane].sign] = 1'b1;
      end
    end
    if (group.isolated) predict(now, group.stores);

    // lane 0 is oldest
    for (int lane = 0; lane < LANES; lane++) begin
      if (!offer[lane].valid) continue;
      if (trace)
        $display("trace %0d: group %0d lane %0d %s size %0d sign %0d address %h data %h", now, group_count,
                 lane, offer[lane].store ? "store" : "load", offer[lane].size, offer[lane].sign,
                 address_of(offer[lane]), offer[lane].data);
      if (offer[lane].store) begin
        apply_store(offer[lane]);
      end else begin
        expectation_t expectation = expect_load(offer[lane]);
        expectation.group    = group_count;
        expectation.accepted = now;
        if (group.isolated) expectation.predicted = lane_grant[lane];
        expected[lane].push_back(expectation);
      end
    end

    groups[group_count] = group;
    group_count++;
    accepted_groups++;
    foreach (loads_per_bank[bank]) if (loads_per_bank[bank] > 1) begin
      conflict_groups++;
      break;
    end
  endfunction

  // response checks
  function automatic void check_grant(int lane, int group_id, int bank, int predicted, int grant);
    int entry, start, accepted;
    bit exact;
    if (!groups.exists(group_id)) fail("bench lost a group record");
    if (!groups[group_id].isolated) begin
      bit ahead_done = 1'b0;
      if (groups.exists(group_id - 1)) ahead_done = groups[group_id - 1].resolved;
      if (!ahead_done)
        fail($sformatf("lane %0d: load of group %0d granted before every load of the group ahead",
                       lane, group_id));
    end
    entry_of(group_id, entry, exact);
    accepted = groups[group_id].accepted;
    start    = entry + (groups[group_id].stores ? 1 : 0);

    if (grant < start)
      fail($sformatf("lane %0d: load of group %0d (taken in cycle %0d) granted in cycle %0d, before its group could arbitrate in cycle %0d",
                     lane, group_id, accepted, grant, start));
    if (exact && (!groups[group_id].stores || groups[group_id].isolated)) begin
      bounded_grants++;
      if (grant > start + LANES)
        fail($sformatf("lane %0d: load of group %0d waited %0d cycles for bank %0d", lane, group_id,
                       grant - start, bank));
    end
    if (predicted >= 0) begin
      predicted_grants++;
      if (grant != predicted)
        fail($sformatf("lane %0d: load of group %0d (taken in cycle %0d, bank %0d) granted in cycle %0d, the rotation gives %0d",
                       lane, group_id, accepted, bank, grant, predicted));
    end

    groups[group_id].responded++;
    if (grant > groups[group_id].last_grant) groups[group_id].last_grant = grant;
  endfunction

  function automatic void check_responses();
    bit [3:0] banks_seen = '0;
    resolve();
    for (int lane = 0; lane < LANES; lane++) begin
      expectation_t expectation;
      logic [63:0] data = '0;
      if (!resp_valid[lane]) continue;
      if (expected[lane].size() == 0) fail($sformatf("lane %0d responded with no load outstanding", lane));
      expectation = expected[lane].pop_front();
      data[LANE_BITS-1:0] = resp_data[lane*LANE_BITS +: LANE_BITS];
      responses++;
      if (trace) $display("trace %0d: lane %0d response %h", now, lane, data[LANE_BITS-1:0]);
      if (((data ^ expectation.value) & expectation.care & LANE_MASK) != '0)
        fail($sformatf("lane %0d: load of group %0d (taken in cycle %0d) returned %h, expected %h (care %h)",
                       lane, expectation.group, expectation.accepted, data[LANE_BITS-1:0],
                       expectation.value[LANE_BITS-1:0], expectation.care[LANE_BITS-1:0]));
      if ((expectation.care & LANE_MASK) != '0) checks++;
      if (banks_seen[expectation.bank])
        fail($sformatf("two loads of bank %0d granted in one cycle", expectation.bank));
      banks_seen[expectation.bank] = 1'b1;
      check_grant(lane, expectation.group, expectation.bank, expectation.predicted, now - 4);
    end
  endfunction

  // A reset drops every request in flight and may or may not lose the stores that had
  // not yet drained, so their bytes stay unknown until they are written again.
  function automatic void reset_asserted();
    foreach (expected[lane]) expected[lane].delete();
    groups.delete();
    resolve_next = group_count;
    foreach (pending_list[i]) known[pending_list[i]] = 1'b0;
    drained();
    resets++;
  endfunction

  always @(negedge rst_n) reset_asserted();

  // port driver
  function automatic void drive(bit offering, bit use_poison);
    for (int lane = 0; lane < LANES; lane++) begin
      request_t request = use_poison ? poison[lane] : offer[lane];
      if (!offering || !request.valid) begin
        request       = load(13'($urandom), int'($urandom % 4), 1'($urandom));
        request.store = 1'($urandom);
        request.valid = 1'b0;
      end
      req_valid[lane]                        = request.valid;
      req_store[lane]                        = request.store;
      req_signed[lane]                       = request.sign;
      req_size[2*lane +: 2]                  = request.size;
      req_scale[2*lane +: 2]                 = request.scale;
      req_base[32*lane +: 32]                = request.base;
      req_index[32*lane +: 32]               = request.index;
      req_offset[12*lane +: 12]              = request.offset;
      req_wdata[LANE_BITS*lane +: LANE_BITS] = request.data[LANE_BITS-1:0];
    end
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (expected[lane]) count += expected[lane].size();
    return count;
  endfunction

  // One cycle. Outputs are read at the falling edge, and the inputs for the rest of the
  // cycle are driven right after, since req_ready depends only on registered state.
  // The cycle runs in one process and the sequencing tasks wait for its event, since the
  // simulator build copies a function into every place that calls it.
  bit   was_in_reset = 1'b1;
  bit   offering, ready_due, last_taken;
  int   quiet, offered_cycles;
  event cycle_done;

  function automatic void cycle();
    bit in_reset;
    in_reset = !rst_n || release_edges < 2;

    if (in_reset) begin
      if (req_ready) fail("req_ready high while the internal reset is asserted");
      if (resp_valid != '0) fail("resp_valid high while the internal reset is asserted");
    end else begin
      if (was_in_reset) release_cycle = now;
      if (was_in_reset && !req_ready) fail("req_ready low in the first cycle after the reset");
      if (ready_due && !req_ready) fail("req_ready low with the request register empty");
      check_responses();
    end

    drive(offering, in_reset && poison_on);
    last_taken = offering && !in_reset && req_ready;
    if (last_taken) begin
      if (was_in_reset) first_cycle_groups++;
      accept();
    end else if (offering && !in_reset) begin
      stall_cycles++;
    end
    ready_due    = !in_reset && req_ready && !last_taken;
    was_in_reset = in_reset;

    // watchdogs
    offered_cycles = offering && !last_taken && !in_reset ? offered_cycles + 1 : 0;
    if (offered_cycles > WAIT_LIMIT) fail("group offered and never taken");
    foreach (expected[lane])
      if (expected[lane].size() > 0 && now - expected[lane][0].accepted > WAIT_LIMIT)
        fail($sformatf("lane %0d: load taken in cycle %0d got no response", lane, expected[lane][0].accepted));

    if (offering || outstanding() > 0) begin
      quiet = 0;
    end else if (quiet < DRAIN_CYCLES) begin
      quiet++;
      if (quiet == DRAIN_CYCLES) drained();
    end
  endfunction

  initial forever begin
    @(negedge clk);
    cycle();
    ->cycle_done;
  end

  task automatic step(input bit offer_now);
    offering = offer_now;
    @(cycle_done);
  endtask

  // sequencing
  function automatic void clear_offer();
    foreach (offer[lane]) offer[lane] = '0;
  endfunction

  task automatic issue();
    do step(1'b1); while (!last_taken);
    clear_offer();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0);
  endtask

  task automatic settle();
    while (!pipeline_empty) step(1'b0);
  endtask

  // waits so that a group offered next enters the address stage AHEAD cycles later with
  // the rotation at ROT
  task automatic idle_until(int rot, int ahead);
    while (rotation(now + 1 + ahead) != rot) step(1'b0);
  endtask

  // The reset falls in the first half of the next cycle, so that the reads at the
  // falling edge see it, and rises off every clock edge.
  bit reset_busy;

  task automatic schedule_reset(int low);
    int fall = HALF + 1 + int'($urandom % (HALF - 2));
    if (($time + 64'(fall) + 64'(low)) % 64'(HALF) == 0) low++;
    reset_busy = 1'b1;
    fork
      begin
        // both delays are at least 100 ps
        /* verilator lint_off ZERODLY */
        #(fall);
        rst_n = 1'b0;
        #(low);
        /* verilator lint_on ZERODLY */
        rst_n = 1'b1;
        reset_busy = 1'b0;
      end
    join_none
  endtask

  // rewrites every byte that a reset left unknown
  task automatic repair();
    int chunks [$];
    settle();
    for (int chunk = 0; chunk < 8192 / LANE_BYTES; chunk++)
      for (int i = 0; i < LANE_BYTES; i++)
        if (!known[chunk * LANE_BYTES + i]) begin
          chunks.push_back(chunk);
          break;
        end
    while (chunks.size() > 0) begin
      for (int lane = 0; lane < LANES && chunks.size() > 0; lane++)
        offer[lane] = store(13'(chunks.pop_front() * LANE_BYTES), 3, random_data());
      issue();
    end
    settle();
  endtask

  // traffic
  localparam int HOT_WORDS = 8;
  int hot [HOT_WORDS] = '{'h20, 'h21, 'h22, 'h23, 'h24, 'h28, 'h3ff, 'h000};

  function automatic logic [12:0] random_target();
    if ($urandom % 10 < 7) return byte_address(hot[$urandom % HOT_WORDS], int'($urandom % 8));
    return 13'($urandom);
  endfunction

  function automatic void random_group();
    bit any = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if ($urandom % 4 != 0) begin
        any = 1'b1;
        if ($urandom % 2 == 0) offer[lane] = store(random_target(), int'($urandom % 4), random_data());
        else                   offer[lane] = load(random_target(), int'($urandom % 4), 1'($urandom));
      end
    if (!any) offer[$urandom % LANES] = load(random_target(), int'($urandom % 4), 1'($urandom));
  endfunction

  task automatic random_traffic(int count, int idle_percent, int resets_per_mille);
    repeat (count) begin
      if ($urandom % 100 < idle_percent) begin
        if ($urandom % 40 == 0) idle(DRAIN_CYCLES + int'($urandom % 8));
        else idle(1 + int'($urandom % 3));
      end
      random_group();
      if (!reset_busy && $urandom % 1000 < resets_per_mille)
        schedule_reset($urandom % 3 == 0 ? 100 + int'($urandom % (HALF - 200)) : 100 + int'($urandom % (10 * HALF)));
      issue();
    end
    while (reset_busy) step(1'b0);
  endtask

  // every lane writes the whole memory
  task automatic fill();
    for (int chunk = 0; chunk < 8192 / LANE_BYTES; chunk += LANES) begin
      for (int lane = 0; lane < LANES; lane++)
        offer[(lane + chunk / LANES) % LANES] = store(13'((chunk + lane) * LANE_BYTES), 3, random_data());
      issue();
    end
    settle();
  endtask

  // every size at every byte offset from every lane, signed and unsigned
  task automatic sizes_and_offsets();
    for (int lane = 0; lane < LANES; lane++)
      for (int size = 0; size < 4; size++)
        for (int offset = 0; offset < 8; offset++)
          for (int sign = 0; sign < 2; sign++) begin
            int word = int'($urandom % 1024);
            logic [12:0] target = byte_address(word, offset);
            offer[lane] = fresh_store(target, size);
            issue();
            if ($urandom % 2 == 0) idle(int'($urandom % DRAIN_CYCLES));
            offer[lane] = load(target, size, sign[0]);
            offer[(lane + 1) % LANES] = load(byte_address(word, 0), 3, 1'b0);
            issue();
            offer[(lane + 1) % LANES] = load(target, size, sign[0]);
            issue();
          end
    settle();
  endtask

  // bank conflicts with the rotation at each phase, checked against the exact grants
  task automatic conflicts();
    for (int rot = 0; rot < REQUESTERS; rot++) begin
      int bank = int'($urandom % 4);

      // all lanes to one bank
      settle();
      idle_until(rot, 2);
      for (int lane = 0; lane < LANES; lane++)
        offer[lane] = load(byte_address(int'($urandom % 256) * 4 + bank, int'($urandom % 8)),
                           int'($urandom % 4), 1'($urandom));
      issue();

      // all lanes to all banks
      settle();
      idle_until(rot, 2);
      for (int lane = 0; lane < LANES; lane++)
        offer[lane] = load(byte_address(int'($urandom % 256) * 4 + (lane + rot) % 4, int'($urandom % 8)),
                           int'($urandom % 4), 1'($urandom));
      issue();

      // stores and loads to one bank, so that the drains compete with the loads
      settle();
      idle_until(rot, 3);
      for (int lane = 0; lane < LANES; lane++) begin
        logic [12:0] target = byte_address(int'($urandom % 256) * 4 + bank, int'($urandom % 8));
        if (lane % 2 == 0) offer[lane] = store(target, int'($urandom % 4), random_data());
        else               offer[lane] = load(target, int'($urandom % 4), 1'($urandom));
      end
      issue();

      // every lane to one word, back to back
      settle();
      idle_until(rot, 2);
      for (int round = 0; round < 4; round++) begin
        for (int lane = 0; lane < LANES; lane++)
          offer[lane] = (lane + round) % 3 == 0 ? store(byte_address('h20, int'($urandom % 8)), int'($urandom % 4), random_data())
                                                : load(byte_address('h20, int'($urandom % 8)), int'($urandom % 4), 1'($urandom));
        issue();
      end
    end

    // a run of groups to one bank
    for (int round = 0; round < 20 * REQUESTERS; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        offer[lane] = $urandom % 3 == 0 ? store(byte_address(int'($urandom % 8) * 4 + 1, int'($urandom % 8)), int'($urandom % 4), random_data())
                                        : load(byte_address(int'($urandom % 8) * 4 + 1, int'($urandom % 8)), int'($urandom % 4), 1'($urandom));
      issue();
    end
    settle();
  endtask

  // Byte 0 and byte 1 of word 0x20 are stored, neither drains before a half-word load of
  // byte 0, and the load must return both. With room for older entries, the bank's
  // earlier stores hold the two in the buffer; in a buffer of two entries the two
  // stores share a group and the load's group competes with their drain.
  task automatic r20();
    for (int rot = 0; rot < REQUESTERS; rot++)
      for (int load_lane = 0; load_lane < LANES; load_lane++) begin
        settle();
        idle_until(rot, 3);
        offer[0] = fresh_store(byte_address('h20, 0), 0);
        offer[1] = fresh_store(byte_address('h20, 1), 0);
        issue();
        for (int lane = 0; lane < LANES; lane++)
          offer[lane] = lane == load_lane ? load(byte_address('h20, 0), 1, 1'($urandom))
                                          : load(byte_address(int'($urandom % 256) * 4, int'($urandom % 8)), 3, 1'b0);
        issue();
        r20_cases++;
      end

    if (ENTRIES >= LANES + 2)
      for (int load_lane = 0; load_lane < LANES; load_lane++) begin
        settle();
        for (int lane = 0; lane < LANES; lane++)
          offer[lane] = store(byte_address((9 + lane) * 4, int'($urandom % 8)), 3, random_data());
        issue();
        offer[0] = fresh_store(byte_address('h20, 0), 0);
        issue();
        offer[LANES - 1] = fresh_store(byte_address('h20, 1), 0);
        issue();
        for (int lane = 0; lane < LANES; lane++)
          offer[lane] = lane == load_lane ? load(byte_address('h20, 0), 1, 1'($urandom))
                                          : load(byte_address(int'($urandom % 256) * 4, int'($urandom % 8)), 3, 1'b0);
        issue();
        r20_cases++;
      end
    settle();
  endtask

  // narrow stores one after another, then wider loads of the same word
  task automatic narrow_then_wide();
    for (int round = 0; round < 8 * LANES; round++) begin
      int word = hot[round % HOT_WORDS];
      int size = round % 3;
      if (round % 4 == 0) settle();

      // one store a group
      for (int offset = 0; offset < 8; offset += 1 << size) begin
        offer[int'($urandom % LANES)] = fresh_store(byte_address(word, offset), size);
        if ($urandom % 2 == 0) offer[LANES - 1] = load(byte_address(word * 4 % 1024, 0), 3, 1'b0);
        issue();
      end
      offer[int'($urandom % LANES)] = load(byte_address(word, 0), 3, 1'($urandom));
      issue();
      offer[int'($urandom % LANES)] = load(byte_address(word, 4 * int'($urandom % 2)), 2, 1'($urandom));
      issue();

      // one store a lane, the load in the next group
      for (int lane = 0; lane < LANES; lane++)
        offer[lane] = fresh_store(byte_address(word, (lane * LANE_BYTES / LANES) % 8), 0);
      issue();
      offer[int'($urandom % LANES)] = load(byte_address(word, 0), 3, 1'($urandom));
      issue();
    end
    settle();
  endtask

  // a store and a load of one word in one group, in both orders
  task automatic same_group();
    for (int older = 0; older < LANES; older++)
      for (int younger = older + 1; younger < LANES; younger++)
        for (int isolated = 0; isolated < 2; isolated++) begin
          int word = hot[$urandom % HOT_WORDS];
          int offset = int'($urandom % 8);
          if (isolated == 1) settle();

          // the younger load sees the store
          offer[older]   = fresh_store(byte_address(word, offset), int'($urandom % 4));
          offer[younger] = load(byte_address(word, offset), int'($urandom % 4), 1'($urandom));
          issue();

          // the older load does not
          if (isolated == 1) settle();
          offer[older]   = load(byte_address(word, offset), int'($urandom % 4), 1'($urandom));
          offer[younger] = fresh_store(byte_address(word, offset), int'($urandom % 4));
          issue();

          // the younger load of another bank waits exactly one cycle
          if (isolated == 1) settle();
          offer[older]   = fresh_store(byte_address(word, offset), int'($urandom % 4));
          offer[younger] = load(byte_address(word ^ 1, offset), int'($urandom % 4), 1'($urandom));
          issue();
        end
    settle();
  endtask

  // stores wait for room while loads keep the drains' bank busy
  task automatic full_buffer();
    int stalls = stall_cycles;
    for (int round = 0; round < 4 * ENTRIES; round++) begin
      int bank = round / ENTRIES % 4;
      for (int lane = 0; lane < LANES; lane++)
        offer[lane] = store(byte_address(int'($urandom % 256) * 4 + bank, int'($urandom % 8)), int'($urandom % 4), random_data());
      issue();
      for (int lane = 0; lane < LANES; lane++)
        offer[lane] = load(byte_address(int'($urandom % 256) * 4 + bank, int'($urandom % 8)), int'($urandom % 4), 1'($urandom));
      issue();
    end
    if (stall_cycles == stalls) fail("no group waited while the store buffer was full");
    settle();
  endtask

  // A reset in mid-traffic. Groups offered while it is asserted are poison: stores to a
  // word that the group taken in the first cycle after it then reads back.
  task automatic reset_with_poison(int low);
    int word, other;
    bit clean;
    random_traffic(4 + int'($urandom % 8), 0, 0);
    do begin
      word  = int'($urandom % 1024);
      clean = 1'b1;
      for (int i = 0; i < 8; i++) clean &= known[word * 8 + i] && !pending[word * 8 + i];
    end while (!clean);
    other = (word + 4) % 1024;
    for (int lane = 0; lane < LANES; lane++) begin
      poison[lane] = lane % 2 == 0 ? store(byte_address(word, int'($urandom % 8)), 3, random_data())
                                   : load(byte_address(other, int'($urandom % 8)), 3, 1'($urandom));
      offer[lane]  = load(byte_address(word, int'($urandom % 8)), int'($urandom % 4), 1'($urandom));
    end
    poison_on = 1'b1;
    schedule_reset(low);
    issue();
    poison_on = 1'b0;
    while (reset_busy) step(1'b0);
    random_traffic(4, 0, 0);
  endtask

  // a store whose every byte differs from what the reference holds there
  function automatic request_t fresh_store(logic [12:0] address, int size);
    request_t request = store(address, size, random_data());
    int       bytes   = bytes_of(request.size);
    int       first   = first_byte(address, bytes);
    for (int i = 0; i < bytes; i++) request.data[8*i +: 8] = ~memory[first + i];
    return request;
  endfunction

  // The store's drain must reach the bank within LANES cycles of its first request, the
  // cycle after its group leaves the address stage, while loads of its bank keep coming.
  task automatic drain_within_bound(int rot);
    int taken, row_hits, last_cycle;
    longint bound;
    logic [7:0] data;
    settle();
    idle_until(rot, 3);
    offer[1] = fresh_store(13'h000, 0);
    data = offer[1].data[7:0];
    sram_write_log::writes.delete();
    sram_write_log::enabled = 1'b1;
    issue();
    taken = now;
    repeat (3) begin
      offer[1] = load(13'h000, 0, 1'($urandom));
      issue();
    end
    settle();
    sram_write_log::enabled = 1'b0;

    // drain granted by taken + 3 + LANES, sampled at the edge that ends the next cycle
    last_cycle = taken + 5 + LANES;
    bound = longint'(last_cycle) * longint'(2 * HALF) - longint'(HALF);
    row_hits = 0;
    foreach (sram_write_log::writes[i])
      if (sram_write_log::writes[i].row == 8'h00 && sram_write_log::writes[i].mask[7:0] == 8'hff &&
          sram_write_log::writes[i].data[7:0] == data) begin
        row_hits++;
        if (sram_write_log::writes[i].time_ps > bound)
          fail($sformatf("store taken in cycle %0d reached its bank at %0d ps, after its drain bound",
                         taken, sram_write_log::writes[i].time_ps));
      end
    if (row_hits != 1) fail($sformatf("store taken in cycle %0d written %0d times to its bank", taken, row_hits));
  endtask

  // counterexamples of the order models, at every rotation phase
  task automatic model_cases();
    for (int rot = 0; rot < REQUESTERS; rot++) begin
      // a younger store of the group drains before the older load of its word
      settle();
      idle_until(rot, 2);
      offer[1] = load(13'h000, 0, 1'b0);
      issue();
      offer[0] = load(13'h000, 0, 1'($urandom));
      offer[1] = fresh_store(13'h000, 0);
      issue();
      order_cases++;

      // the same with a half-word store and a load of its upper byte
      settle();
      idle_until(rot, 2);
      offer[1] = load(13'h000, 0, 1'b0);
      issue();
      offer[0] = load(13'h001, 0, 1'($urandom));
      offer[1] = fresh_store(13'h000, 1);
      issue();
      order_cases++;

      // partial masks: two byte stores in one group, then a byte load
      settle();
      idle_until(rot, 3);
      offer[0] = fresh_store(13'h000, 0);
      offer[1] = fresh_store(13'h001, 0);
      issue();
      offer[1] = load(13'h000, 0, 1'($urandom));
      issue();
      order_cases++;

      // partial masks: a half store, then a byte store and a half load in one group
      settle();
      idle_until(rot, 3);
      offer[1] = fresh_store(13'h000, 1);
      issue();
      offer[0] = fresh_store(13'h001, 0);
      offer[1] = load(13'h000, 1, 1'($urandom));
      issue();
      order_cases++;

      // a store and a younger load of its byte in one group
      settle();
      idle_until(rot, 2);
      offer[1] = load(13'h000, 0, 1'b0);
      issue();
      offer[0] = fresh_store(13'h000, 0);
      offer[1] = load(13'h000, 0, 1'($urandom));
      issue();
      order_cases++;

      // two stores of one byte in one group drain in order
      settle();
      idle_until(rot, 2);
      offer[1] = load(13'h000, 0, 1'b0);
      issue();
      offer[0] = fresh_store(13'h000, 0);
      offer[1] = store(13'h000, 0, offer[0].data ^ 64'h5a);
      issue();
      settle();
      offer[int'($urandom % LANES)] = load(13'h000, 0, 1'($urandom));
      issue();
      order_cases++;

      // the drain is not starved by loads of its bank
      drain_within_bound(rot);
      order_cases++;

      // an older load and a younger store of one byte, then nothing
      settle();
      idle_until(rot, 2);
      offer[0] = load(13'h000, 0, 1'($urandom));
      offer[1] = fresh_store(13'h000, 0);
      issue();
      settle();
      offer[0] = load(13'h000, 0, 1'($urandom));
      issue();
      order_cases++;
    end
    settle();
  endtask

  initial begin
    int seed, rounds;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 20000;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    $display("bench: LANES=%0d LANE_BITS=%0d ENTRIES=%0d FWD_STAGE=%0d seed=%0d rounds=%0d",
             LANES, LANE_BITS, ENTRIES, FWD_STAGE, seed, rounds);

    foreach (known[i]) known[i] = 1'b0;
    foreach (pending[i]) pending[i] = 1'b0;
    clear_offer();
    foreach (poison[lane]) poison[lane] = '0;
    drive(1'b0, 1'b0);

    // power-on reset; it starts high so that its fall is an edge in a two-state simulator
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    idle(4);
    #(HALF + 1234);
    rst_n = 1'b1;
    idle(4);

    fill();
    $display("bench: memory written by cycle %0d", now);
    sizes_and_offsets();
    conflicts();
    r20();
    narrow_then_wide();
    same_group();
    full_buffer();
    model_cases();
    $display("bench: directed cases done by cycle %0d, %0d checks", now, checks);

    // random traffic with idle cycles, then with resets
    random_traffic(rounds, 20, 0);
    for (int round = 0; round < 8; round++) begin
      reset_with_poison(round % 2 == 0 ? 100 + int'($urandom % (HALF - 200)) : 100 + int'($urandom % (8 * HALF)));
      repair();
    end
    random_traffic(rounds / 2, 20, 20);
    repair();
    random_traffic(rounds / 4, 10, 0);
    settle();

    foreach (cover_load[lane, size, offset, sign])
      if (!cover_load[lane][size][offset][sign])
        fail($sformatf("no load on lane %0d of size %0d at byte %0d with sign %0d", lane, size, offset, sign));
    foreach (cover_store[lane, size, offset])
      if (!cover_store[lane][size][offset])
        fail($sformatf("no store on lane %0d of size %0d at byte %0d", lane, size, offset));
    if (checks < 1000) fail($sformatf("only %0d checked loads", checks));
    if (predicted_grants == 0 || bounded_grants == 0) fail("no grant checked against the rotation");
    if (first_cycle_groups < 8) fail($sformatf("only %0d groups taken in the first cycle after a reset", first_cycle_groups));

    $display("bench: %0d checks, %0d responses, %0d groups, %0d with a bank conflict, %0d stall cycles",
             checks, responses, accepted_groups, conflict_groups, stall_cycles);
    $display("bench: %0d exact grants, %0d bounded grants, %0d R20 cases, %0d order model cases",
             predicted_grants, bounded_grants, r20_cases, order_cases);
    $display("bench: %0d resets, %0d groups taken in the first cycle after one, %0d cycles",
             resets, first_cycle_groups, now);
    $display("BENCH PASS");
    $finish;
  end

endmodule
