// Drivers, monitor and helpers of the unit testbench

  // registers read by the register check
  localparam logic [11:0] REGISTER_ADDRESSES [12] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h018, 12'h020, 12'h024, 12'h028, 12'h01C, 12'h02C, 12'hFFC};

  // pseudo-random numbers, reproducible from +seed
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function int unsigned random_word();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // message builders
  logic [15:0] tag_counter = 16'h0100;

  function logic [15:0] next_tag();
    tag_counter++;
    return tag_counter;
  endfunction

  function logic [127:0] request(logic [3:0] opcode, int page, int last, int index, int value);
    logic [127:0] msg;
    msg = '0;
    msg[3:0] = opcode;
    msg[23:8] = next_tag();
    msg[45:32] = 14'(page);
    msg[61:48] = 14'(last);
    msg[71:64] = 8'(index);
    msg[127:96] = 32'(value);
    return msg;
  endfunction

  function logic [127:0] grant_msg(int page);
    return request(OP_GRANT, page, 0, 0, 0);
  endfunction

  function logic [127:0] release_msg(int page);
    return request(OP_RELEASE, page, 0, 0, 0);
  endfunction

  function logic [127:0] kill_msg(int first, int last);
    return request(OP_KILL, first, last, 0, 0);
  endfunction

  function logic [127:0] config_msg(int index, int value);
    return request(OP_CONFIG, 0, 0, index, value);
  endfunction

  function int page_at(int slice, int pipe, int word, int slot);
    return (word << 5) | (slot << 3) | (pipe << 2) | slice;
  endfunction

  // bundles of up to four requests presented in one cycle
  typedef struct packed {
    logic [LANES-1:0] valid;
    logic [LANES-1:0][127:0] msg;
  } bundle_t;

  bundle_t bundle_queue [$];
  bundle_t current;
  logic [LANES-1:0] pending = '0;
  longint present_cycle;
  longint bundle_wait_last;
  longint bundle_wait_max;
  longint accepted_cycle_last;
  longint ready_high_last;
  logic [LANES-1:0] ready_observed;
  int accepted_requests;
  int accepted_updates;
  longint transfer_cycle_last;

  // slice clocks as the macros see them
  localparam int SLICES = 4;
  longint unsigned slice_edges_seen [SLICES];
  longint slice_edge_cycle [SLICES] = '{-1, -1, -1, -1};
  longint slice_wake_cycle [SLICES] = '{-1, -1, -1, -1};
  longint slice_stop_max = 0;

  // lane pins with valid low carry grants, releases and kills to every slice
  bit parked_traffic = 0;
  localparam logic [3:0] PARKED_OPCODES [3] = '{OP_GRANT, OP_RELEASE, OP_KILL};

  // generator modes
  localparam int GEN_NONE = 0;
  localparam int GEN_FILL = 1;
  localparam int GEN_MIXED = 2;
  localparam int GEN_SPLIT = 3;
  localparam int GEN_GRANTS = 4;
  localparam int GEN_DRAIN = 5;
  localparam int GEN_PIPE = 6;
  localparam int GEN_RANDOM = 7;
  int generator = GEN_NONE;
  int generator_slice;
  int generator_pipe;

  // ready policies: percent of cycles with ready high
  int rsp_ready_percent [LANES];
  int cpl_ready_percent = 100;
  bit auto_free = 0;

  // management operations
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    int id;
  } mgmt_op_t;
  mgmt_op_t mgmt_queue [$];
  mgmt_op_t mgmt_current;
  bit mgmt_busy = 0;
  int mgmt_next_id = 1;
  logic [31:0] mgmt_result [int];
  longint mgmt_accepted [int];
  typedef struct {
    longint due;
    int id;
    logic [11:0] addr;
    logic [31:0] value;
    logic [31:0] care;
    bit at_least;
    logic [15:0] free_allowed;
  } read_t;
  read_t reads_pending [$];

  int injections_requested = 0;
  string phase = "start";

  // reset state
  int reset_hold = 0;
  bit reset_sampled = 1;
  longint reset_last_low = 0;
  bit init_wait = 1;
  bit reset_acted = 0;
  longint ready_first_cycle = -1;
  longint mgmt_ready_first = -1;
  longint request_first_accept = -1;
  longint mgmt_first_accept = -1;
  longint init_cycles_last;

  // previous cycle, for hold checks
  logic rsp_valid_previous [LANES];
  logic rsp_ready_previous [LANES];
  logic [63:0] rsp_msg_previous [LANES];
  logic cpl_valid_previous = 0;
  logic cpl_ready_previous = 0;
  logic [63:0] cpl_msg_previous;

  // first cycle of each lane's waiting response
  longint rsp_shown_cycle [LANES];

  // window counters for throughput
  bit window_open = 0;
  longint window_cycles;
  longint window_updates;
  longint window_ready_low;

  // pick a page that a grant can use without a race against a free
  function int random_page();
    int page;
    for (int attempt = 0; attempt < 64; attempt++) begin
      page = random_range(0, page_limit_model - 1);
      if (!page_ambiguous(page) && !uncertain_model[page])
        return page;
    end
    return page_limit_model - 1;
  endfunction

  function int pipe_page(int slice, int pipe);
    int page;
    for (int attempt = 0; attempt < 64; attempt++) begin
      page = page_at(slice, pipe, random_range(0, 511), random_range(0, 3));
      if (page < page_limit_model && !page_ambiguous(page) && !uncertain_model[page])
        return page;
    end
    return page_at(slice, pipe, 0, 0);
  endfunction

  // take one held reference for a release
  function int take_reference();
    int index;
    int page;
    index = random_range(0, pool.size() - 1);
    for (int attempt = 0; attempt < 8 && uncertain_model[pool[index]]; attempt++)
      index = random_range(0, pool.size() - 1);
    page = pool[index];
    pool[index] = pool[pool.size() - 1];
    void'(pool.pop_back());
    return page;
  endfunction

  // build one generated message
  // Each kind returns on its own path: Verilator merges an if and else that
  // assign one variable from calls into a select that makes both calls.
  function logic [127:0] update_message(bit release_one);
    int page;
    if (release_one && pool.size() > 0) begin
      page = take_reference();
      return release_msg(page);
    end
    page = random_page();
    return grant_msg(page);
  endfunction

  function logic [127:0] random_message();
    int pick;
    int first;
    int last;
    pick = random_range(0, 99);
    if (pick < 45)
      return update_message(0);
    if (pick < 85 && pool.size() > 0)
      return update_message(1);
    if (pick < 88) begin
      first = random_range(0, PAGES - 1);
      return release_msg(first);
    end
    if (pick < 95 && !any_freeing()) begin
      first = random_range(0, PAGES - 301);
      last = first + random_range(0, 300);
      return kill_msg(first, last);
    end
    if (pick < 96)
      return config_msg(int'(CFG_CEILING), 32767);
    if (pick < 97) begin
      last = random_range(1, 6);
      return config_msg(int'(CFG_CEILING), last);
    end
    if (pick < 98) begin
      first = random_range(0, PAGES - 1);
      last = random_range(5, 15);
      return request(4'(last), first, 0, 0, 0);
    end
    return update_message(0);
  endfunction

  // build the message of one lane, with its valid
  function logic [127:0] lane_message(int lane, logic [LANES-1:0] release_lanes, output bit valid);
    int page;
    valid = 1;
    if (generator == GEN_FILL || generator == GEN_GRANTS)
      return update_message(0);
    if (generator == GEN_MIXED)
      return update_message(release_lanes[lane]);
    if (generator == GEN_SPLIT)
      return update_message(lane >= 2);
    if (generator == GEN_DRAIN && pool.size() > 0)
      return update_message(1);
    if (generator == GEN_PIPE) begin
      page = pipe_page(generator_slice, generator_pipe);
      return grant_msg(page);
    end
    if (generator == GEN_RANDOM && chance(60))
      return random_message();
    valid = 0;
    return '0;
  endfunction

  // build the next bundle of a generated workload
  function bundle_t generate_bundle();
    bundle_t bundle;
    logic [LANES-1:0] release_lanes;
    logic [127:0] message;
    bit valid;
    int first;
    bundle.valid = '0;
    bundle.msg = '0;
    if (flexible_outstanding > 0)
      return bundle;
    first = random_range(0, 3);
    release_lanes = (4'b0011 << first) | (4'b0011 >> (4 - first));
    for (int l = 0; l < LANES; l++) begin
      message = lane_message(l, release_lanes, valid);
      bundle.valid[l] = valid;
      bundle.msg[l] = message;
    end
    return bundle;
  endfunction

  // drive and check every cycle at the falling edge
  function void step();
    cycle++;
    drive_reset();
    drive_requests();
    drive_readies();
    drive_management();
    observe();
    watch_slice_clocks();
    reset_sampled = vif.rst_n;
    if (cycle > watchdog_limit) begin
      $display("ERROR cycle %0d: watchdog expired (generator %0d, %0d queued bundles, lanes pending %b, %0d references held, %0d responses due, %0d completions due, freeing %0d, management busy %0d queued %0d reads %0d, in %s, %s)", cycle, generator, bundle_queue.size(), pending, pool.size(), expected.num(), due_count(), any_freeing(), mgmt_busy, mgmt_queue.size(), reads_pending.size(), phase, progress());
      $display("BENCH FAIL watchdog");
      $finish;
    end
  endfunction

  function void drive_reset();
    if (reset_hold > 0) begin
      vif.rst_n = 0;
      reset_hold--;
    end else begin
      vif.rst_n = 1;
    end
  endfunction

  function void drive_requests();
    if (pending == '0) begin
      if (bundle_queue.size() > 0)
        current = bundle_queue.pop_front();
      else if (generator != GEN_NONE && !init_wait)
        current = generate_bundle();
      else
        current.valid = '0;
      pending = current.valid;
      present_cycle = cycle;
    end
    for (int l = 0; l < LANES; l++) begin
      vif.req_valid[l] = pending[l];
      vif.req_msg[l] = pending[l] ? current.msg[l] : parked_message(l);
    end
  endfunction

  // fill a lane that has no valid message
  // Every 12 cycles each lane shows every opcode of the parked set to every slice.
  function logic [127:0] parked_message(int lane);
    logic [127:0] msg;
    msg = {random_word(), random_word(), random_word(), random_word()};
    if (parked_traffic) begin
      msg[REQ_OPCODE_LSB +: 4] = PARKED_OPCODES[(cycle + lane) % 3];
      msg[REQ_PAGE_LSB +: 2] = 2'((cycle / 3 + lane) % SLICES);
    end
    return msg;
  endfunction

  // note the cycle of each slice's latest clock edge
  function void watch_slice_clocks();
    for (int s = 0; s < SLICES; s++) begin
      if (tru_inject_pkg::slice_clock_edges[s] != slice_edges_seen[s]) begin
        slice_edges_seen[s] = tru_inject_pkg::slice_clock_edges[s];
        slice_edge_cycle[s] = cycle;
        if (slice_wake_cycle[s] < 0)
          slice_wake_cycle[s] = cycle;
      end
    end
  endfunction

  function void drive_readies();
    for (int l = 0; l < LANES; l++)
      vif.rsp_ready[l] = chance(rsp_ready_percent[l]);
    vif.cpl_ready = chance(cpl_ready_percent);
  endfunction

  function void drive_management();
    if (!mgmt_busy && mgmt_queue.size() > 0) begin
      mgmt_current = mgmt_queue.pop_front();
      mgmt_busy = 1;
    end
    vif.mgmt_valid = mgmt_busy;
    vif.mgmt_write = mgmt_busy ? mgmt_current.write : random_word() % 2 == 0;
    vif.mgmt_addr = mgmt_busy ? mgmt_current.addr : 12'(random_word());
    vif.mgmt_wdata = mgmt_busy ? mgmt_current.data : random_word();
  endfunction

  // check the outputs of this cycle and apply its transfers
  function void observe();
    bit in_reset;
    bit ready_all;
    bit ready_any;
    in_reset = !reset_sampled;
    if (in_reset)
      reset_acted = 1;
    ready_all = 1;
    ready_any = 0;
    for (int l = 0; l < LANES; l++) begin
      ready_all &= vif.req_ready[l];
      ready_any |= vif.req_ready[l];
    end
    ready_observed = vif.req_ready;
    if (ready_any)
      ready_high_last = cycle;

    // check outputs low in reset and initialization
    if (!in_reset && vif.mgmt_ready && mgmt_ready_first < 0)
      mgmt_ready_first = cycle;
    if (!reset_acted) begin
      init_wait = 1;
    end else if (in_reset || init_wait) begin
      for (int l = 0; l < LANES; l++) begin
        if (vif.rsp_valid[l])
          fail($sformatf("rsp%0d_valid high during reset or initialization", l));
        if (vif.req_ready[l] && (in_reset || cycle <= reset_last_low + INIT_CYCLES))
          fail($sformatf("req%0d_ready high %0d cycles after reset", l, cycle - reset_last_low));
      end
      if (vif.cpl_valid)
        fail("cpl_valid high during reset or initialization");
      if (vif.mgmt_rvalid && (in_reset || mgmt_ready_first < 0))
        fail("mgmt_rvalid high during reset or before mgmt_ready rose");
      if (vif.mgmt_ready && (in_reset || cycle <= reset_last_low + INIT_CYCLES))
        fail($sformatf("mgmt_ready high %0d cycles after reset", cycle - reset_last_low));
      if (!in_reset && ready_any) begin
        init_wait = 0;
        ready_first_cycle = cycle;
        init_cycles_last = cycle - reset_last_low;
      end
    end

    if (!in_reset && reset_acted) begin
      // check the lane readies agree
      if (ready_any && !ready_all)
        fail("reqN_ready differ between lanes");

      // check held responses
      for (int l = 0; l < LANES; l++) begin
        if (rsp_valid_previous[l] && !rsp_ready_previous[l] && reset_sampled) begin
          if (!vif.rsp_valid[l] || vif.rsp_msg[l] !== rsp_msg_previous[l])
            fail($sformatf("rsp%0d changed from %016h before it was accepted", l, rsp_msg_previous[l]));
        end
      end
      if (cpl_valid_previous && !cpl_ready_previous) begin
        if (!vif.cpl_valid || (vif.cpl_msg & cpl_msg_previous) != cpl_msg_previous)
          fail($sformatf("completion %016h withdrawn or shrunk before it was accepted", cpl_msg_previous));
      end

      // note the last transfer at any port
      for (int l = 0; l < LANES; l++)
        if ((vif.rsp_valid[l] && vif.rsp_ready[l]) || (pending[l] && vif.req_ready[l]))
          transfer_cycle_last = cycle;
      if ((vif.cpl_valid && vif.cpl_ready) || vif.mgmt_rvalid || (mgmt_busy && vif.mgmt_ready))
        transfer_cycle_last = cycle;

      // check responses
      for (int l = 0; l < LANES; l++) begin
        if (vif.rsp_valid[l] && !(rsp_valid_previous[l] && !rsp_ready_previous[l])) begin
          rsp_shown_cycle[l] = cycle;
          response_shown(l, vif.rsp_msg[l], cycle);
        end
        if (vif.rsp_valid[l] && vif.rsp_ready[l] && l == departure_lane)
          departures.push_back(vif.rsp_msg[l][23:8]);
        if (vif.rsp_valid[l] && vif.rsp_ready[l])
          check_response(l, vif.rsp_msg[l], rsp_shown_cycle[l]);
      end

      // check completions
      if (vif.cpl_valid)
        check_completion(vif.cpl_msg, vif.cpl_ready);
      if (vif.cpl_valid && vif.cpl_ready && auto_free)
        mgmt_queue.push_back('{1, 12'h014, vif.cpl_msg[31:0] & 32'hffff, 0});

      // check read data
      if (vif.mgmt_rvalid) begin
        if (reads_pending.size() == 0 || reads_pending[0].due != cycle) begin
          fail("mgmt_rvalid without a read accepted two cycles before");
        end else begin
          read_t entry;
          logic [31:0] data;
          entry = reads_pending.pop_front();
          mgmt_result[entry.id] = vif.mgmt_rdata;
          data = entry.free_allowed != '0 ? excuse_free_states(vif.mgmt_rdata, entry.value, entry.free_allowed) : vif.mgmt_rdata;
          if (entry.at_least ? data < entry.value : (data & entry.care) != (entry.value & entry.care))
            fail($sformatf("read of %03h returned %08h, expected %08h (mask %08h%s%s)", entry.addr, vif.mgmt_rdata, entry.value, entry.care, entry.at_least ? string'(", at least") : "", entry.free_allowed != '0 ? $sformatf(", or free in contexts %04h before each first reads its state", entry.free_allowed) : ""));
        end
      end
      if (reads_pending.size() > 0 && reads_pending[0].due < cycle) begin
        fail($sformatf("read of %03h got no mgmt_rvalid two cycles after it was accepted", reads_pending[0].addr));
        mgmt_result[reads_pending[0].id] = 'x;
        void'(reads_pending.pop_front());
      end

      // accept requests in lane order
      if (pending != '0 && ready_any) begin
        int updates;
        updates = 0;
        for (int l = 0; l < LANES; l++) begin
          if (pending[l] && vif.req_ready[l]) begin
            accept_request(l, current.msg[l]);
            if (request_first_accept < 0)
              request_first_accept = cycle;
            accepted_requests++;
            if (current.msg[l][3:0] == OP_GRANT || current.msg[l][3:0] == OP_RELEASE)
              updates++;
            pending[l] = 0;
          end
        end
        accepted_cycle_last = cycle;
        if (pending == '0) begin
          bundle_wait_last = cycle - present_cycle;
          if (bundle_wait_last > bundle_wait_max)
            bundle_wait_max = bundle_wait_last;
        end
        accepted_updates += updates;
        if (window_open)
          window_updates += updates;
      end
      if (window_open) begin
        window_cycles++;
        if (!ready_all)
          window_ready_low++;
      end

      // accept management operations
      if (mgmt_busy && vif.mgmt_ready) begin
        if (mgmt_first_accept < 0)
          mgmt_first_accept = cycle;
        if (mgmt_current.write) begin
          accept_write(mgmt_current.addr, mgmt_current.data);
          mgmt_result[mgmt_current.id] = '0;
        end else begin
          read_t entry;
          mgmt_accepted[mgmt_current.id] = cycle;
          entry.due = cycle + 2;
          entry.id = mgmt_current.id;
          entry.addr = mgmt_current.addr;
          expected_read(mgmt_current.addr, entry.value, entry.care, entry.at_least, entry.free_allowed);
          reads_pending.push_back(entry);
        end
        mgmt_busy = 0;
      end

      settle_frees();
    end

    // remember this cycle
    for (int l = 0; l < LANES; l++) begin
      rsp_valid_previous[l] = vif.rsp_valid[l];
      rsp_ready_previous[l] = vif.rsp_ready[l];
      rsp_msg_previous[l] = vif.rsp_msg[l];
    end
    cpl_valid_previous = vif.cpl_valid;
    cpl_ready_previous = vif.cpl_ready;
    cpl_msg_previous = vif.cpl_msg;

    // clear everything that a reset sampled now loses
    if (!vif.rst_n) begin
      reset_last_low = cycle;
      init_wait = 1;
      mgmt_ready_first = -1;
      request_first_accept = -1;
      mgmt_first_accept = -1;
      model_reset();
      for (int i = 0; i < reads_pending.size(); i++)
        mgmt_result[reads_pending[i].id] = 'x;
      reads_pending.delete();
      cpl_valid_previous = 0;
      for (int l = 0; l < LANES; l++)
        rsp_valid_previous[l] = 0;
    end
  endfunction

  // check reqN_ready against the value that observe() used
  // The bench decides each transfer from the ready that it sees before it applies the cycle's
  // inputs, so that ready must hold while they are applied, reqN_valid last.
  function void check_ready_inputs();
    if (reset_acted && vif.req_ready !== ready_observed)
      fail($sformatf("reqN_ready changed from %b to %b when the inputs other than reqN_valid were applied", ready_observed, vif.req_ready));
    ready_observed = vif.req_ready;
  endfunction

  function void check_ready_valid(logic [LANES-1:0] valid_before);
    if (reset_acted && vif.req_ready !== ready_observed)
      fail($sformatf("reqN_ready changed from %b to %b when reqN_valid went from %b to %b in the same cycle", ready_observed, vif.req_ready, valid_before, vif.req_valid));
  endfunction

  // Set state that step() reads only through these methods. Verilator drops or
  // folds a class member written directly in a task around a co_await, as if no
  // other process could read it in between.
  function void set_generator(int mode);
    generator = mode;
  endfunction

  function void set_pipe(int slice, int pipe);
    generator_slice = slice;
    generator_pipe = pipe;
  endfunction

  function void set_rsp_ready(int lane, int percent);
    rsp_ready_percent[lane] = percent;
  endfunction

  function void set_cpl_ready(int percent);
    cpl_ready_percent = percent;
  endfunction

  function void set_parked_traffic(bit enable);
    parked_traffic = enable;
  endfunction

  function void clear_slice_wake();
    for (int s = 0; s < SLICES; s++)
      slice_wake_cycle[s] = -1;
  endfunction

  function void set_auto_free(bit enable);
    auto_free = enable;
  endfunction

  function void request_reset(int length);
    reset_hold = length;
  endfunction

  function void clear_bundle_wait();
    bundle_wait_max = 0;
  endfunction

  function void clear_grant_latency();
    grant_latency_max = 0;
  endfunction

  function void clear_completion_latency();
    completion_latency_max = 0;
  endfunction

  function void open_window();
    window_cycles = 0;
    window_updates = 0;
    window_ready_low = 0;
    window_open = 1;
  endfunction

  function void close_window();
    window_open = 0;
  endfunction

  function logic [31:0] take_completions();
    logic [31:0] value;
    value = case_completions;
    case_completions = '0;
    return value;
  endfunction

  // wait helpers, run from the test sequence at rising edges
  task tick(int n = 1);
    repeat (n) @(posedge vif.clk);
  endtask

  task send(bundle_t bundle);
    bundle_queue.push_back(bundle);
  endtask

  task send_one(int lane, logic [127:0] msg);
    bundle_t bundle;
    bundle.valid = '0;
    bundle.msg = '0;
    bundle.valid[lane] = 1;
    bundle.msg[lane] = msg;
    bundle_queue.push_back(bundle);
  endtask

  task send_four(logic [127:0] m0, logic [127:0] m1, logic [127:0] m2, logic [127:0] m3);
    bundle_t bundle;
    bundle.valid = 4'b1111;
    bundle.msg[0] = m0;
    bundle.msg[1] = m1;
    bundle.msg[2] = m2;
    bundle.msg[3] = m3;
    bundle_queue.push_back(bundle);
  endtask

  task wait_sent(int limit = 2000);
    longint start;
    phase = "wait_sent";
    start = cycle;
    while (bundle_queue.size() > 0 || pending != '0) begin
      if (cycle - start > limit) begin
        fail($sformatf("requests not accepted within %0d cycles (reqN_ready=%0d)", limit, vif.req_ready[0]));
        bundle_queue.delete();
        pending = '0;
        return;
      end
      tick();
    end
    tick();
  endtask

  // wait until the queued requests are accepted, and give the cycle of the last acceptance
  task wait_accepted(output longint accepted, input int limit = 2000);
    longint start;
    phase = "wait_accepted";
    start = cycle;
    accepted = -1;
    while (bundle_queue.size() > 0 || pending != '0) begin
      if (cycle - start > limit) begin
        fail($sformatf("requests not accepted within %0d cycles (reqN_ready=%0d)", limit, vif.req_ready[0]));
        bundle_queue.delete();
        pending = '0;
        return;
      end
      tick();
    end
    accepted = accepted_cycle_last;
  endtask

  // wait until every response, read and due completion has left
  task wait_quiet(int limit = 4000);
    longint start;
    phase = "wait_quiet";
    wait_sent(limit);
    start = cycle;
    while (expected.num() > 0 || mgmt_busy || mgmt_queue.size() > 0 || reads_pending.size() > 0 || (cpl_ready_percent > 0 && due_count() > 0) || any_freeing()) begin
      if (cycle - start > limit) begin
        foreach (expected[key])
          fail($sformatf("no response on lane %0d to tag %04h accepted in cycle %0d", key / 65536, key % 65536, expected[key].accepted));
        for (int c = 0; c < CONTEXTS; c++) begin
          if (ctx_due(c)) begin
            logic [31:0] total;
            logic [31:0] states;
            fail($sformatf("context %0d (pages %0d..%0d, killed in cycle %0d, drained in cycle %0d, failed %0d) drained but never completed", c, ctx_first[c], ctx_last[c], ctx_kill_cycle[c], ctx_drain_cycle[c], ctx_failed[c]));
            expected.delete();
            mgmt_read(12'h100 + 12'(4 * c), total);
            mgmt_read(12'h010, states);
            $display("        TOTAL[%0d] reads %0d, CTX_STATE reads %08h", c, total, states);
          end
        end
        expected.delete();
        return;
      end
      tick();
    end
  endtask

  task mgmt_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    phase = "mgmt_read";
    id = mgmt_next_id++;
    mgmt_queue.push_back('{0, addr, '0, id});
    while (!mgmt_result.exists(id))
      tick();
    data = mgmt_result[id];
    mgmt_result.delete(id);
    mgmt_accepted.delete(id);
  endtask

  // read one register in each of a run of cycles, noting the cycle that accepted each read
  longint series_accepted [$];
  logic [31:0] series_values [$];
  int series_first;
  int series_reads;

  task start_reads(logic [11:0] addr, int reads);
    series_accepted.delete();
    series_values.delete();
    series_first = mgmt_next_id;
    series_reads = reads;
    for (int i = 0; i < reads; i++)
      mgmt_queue.push_back('{0, addr, '0, mgmt_next_id++});
  endtask

  task finish_reads();
    phase = "read_each_cycle";
    for (int id = series_first; id < series_first + series_reads; id++) begin
      while (!mgmt_result.exists(id))
        tick();
      series_accepted.push_back(mgmt_accepted.exists(id) ? mgmt_accepted[id] : -1);
      series_values.push_back(mgmt_result[id]);
      mgmt_result.delete(id);
      mgmt_accepted.delete(id);
    end
  endtask

  task read_each_cycle(logic [11:0] addr, int reads);
    start_reads(addr, reads);
    finish_reads();
  endtask

  task mgmt_check(logic [11:0] addr);
    logic [31:0] data;
    mgmt_read(addr, data);
  endtask

  task mgmt_write_word(logic [11:0] addr, logic [31:0] data);
    int id;
    phase = "mgmt_write_word";
    id = mgmt_next_id++;
    mgmt_queue.push_back('{1, addr, data, id});
    while (!mgmt_result.exists(id))
      tick();
    mgmt_result.delete(id);
  endtask

  task check_registers();
    foreach (REGISTER_ADDRESSES[i])
      mgmt_check(REGISTER_ADDRESSES[i]);
  endtask

  // check the outstanding total of every active context
  task check_totals();
    logic [31:0] data;
    for (int c = 0; c < CONTEXTS; c++) begin
      mgmt_read(12'h100 + 12'(4 * c), data);
      if (ctx_state[c] == CX_ACTIVE && !ctx_failed[c] && data != 32'(ctx_sum[c]))
        fail($sformatf("TOTAL[%0d] reads %0d, expected %0d (pages %0d..%0d)", c, data, ctx_sum[c], ctx_first[c], ctx_last[c]));
    end
    mgmt_check(12'h100 + 12'(4 * CONTEXTS));
  endtask

  task reset_unit(int length = RESET_CYCLES);
    request_reset(length);
    tick(length + 1);
  endtask

  task wait_init(int limit = 1000);
    longint start;
    phase = "wait_init";
    start = cycle;
    while (init_wait || reset_hold > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("reqN_ready not high within %0d cycles of reset", limit));
        init_wait = 0;
        return;
      end
      tick();
    end
  endtask

  task all_ready();
    for (int l = 0; l < LANES; l++)
      rsp_ready_percent[l] = 100;
    cpl_ready_percent = 100;
  endtask

  // free every closed context and wait until the filter has it back
  task free_closed();
    logic [31:0] mask;
    phase = "free_closed";
    mask = '0;
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_state[c] == CX_CLOSED && !ctx_free_written[c])
        mask[c] = 1;
    if (mask != '0) begin
      mgmt_write_word(12'h014, mask);
      tick(SETTLE + 2);
    end
  endtask

  // release every reference of the pool and close all contexts
  task drain_all();
    phase = "drain_all";
    set_generator(GEN_DRAIN);
    while (pool.size() > 0)
      tick();
    set_generator(GEN_NONE);
    wait_quiet();
    free_closed();
  endtask

  // flip the low count bit of one page in its macro row
  // The macro model applies the flip at its next falling write clock, which comes
  // before any read that a later message or scan makes of the row.
  task inject_parity(int page);
    int word;
    int slot;
    if (tru_inject_pkg::inject_armed)
      fail("parity injection requested while the previous one is still pending");
    word = page >> 5;
    slot = (page >> 3) & 3;
    tru_inject_pkg::inject_site[0] = $sformatf("u_slice%0d", page & 3);
    tru_inject_pkg::inject_site[1] = $sformatf("u_pipe%0d", (page >> 2) & 1);
    tru_inject_pkg::inject_site[2] = $sformatf("u_bank%0d", word >> 7);
    tru_inject_pkg::inject_site[3] = "";
    tru_inject_pkg::inject_row = word & 127;
    tru_inject_pkg::inject_mask = 64'h1 << (16 * slot);
    tru_inject_pkg::inject_armed = 1;
    injections_requested++;
    corrupt_model[page] = 1;
    $display("inject: parity fault in page %0d (%s.%s.%s row %0d slot %0d)", page, tru_inject_pkg::inject_site[0], tru_inject_pkg::inject_site[1], tru_inject_pkg::inject_site[2], word & 127, slot);
  endtask

  // check every requested injection has landed in a macro
  function void check_injections();
    if (tru_inject_pkg::inject_count != injections_requested)
      fail($sformatf("%0d parity injections requested, %0d applied (last at %s)", injections_requested, tru_inject_pkg::inject_count, tru_inject_pkg::inject_path));
  endfunction

  function string progress();
    return $sformatf("cycle %0d, %0d requests, %0d responses, %0d completions, %0d errors", cycle, accepted_requests, responses_seen, completions_seen, error_count);
  endfunction

  // run the selected test
  task run();
    string test;
    int seed;
    for (int l = 0; l < LANES; l++)
      rsp_ready_percent[l] = 100;
    if (!$value$plusargs("test=%s", test))
      test = "sanity";
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h1000_0000_01b3);
    model_reset();
    $display("test %s starting", test);
    request_reset(10);
    tick(12);
    wait_init();
    $display("initialized after %0d cycles", init_cycles_last);
    case (test)
      "sanity": test_sanity();
      "same_page": test_same_page();
      "collisions": test_collisions();
      "reset": test_reset();
      "errors": test_errors();
      "latency": test_latency();
      "workload": test_workload();
      "idle": test_idle();
      "random": test_random();
      "cases": test_cases();
      "coverage": test_coverage();
      default: fail($sformatf("unknown test %s", test));
    endcase
    all_ready();
    set_generator(GEN_NONE);
    wait_quiet();
    check_registers();
    check_injections();
    $display("FIGURE cycles %0d", cycle);
    $display("test %s done: %s", test, progress());
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask
