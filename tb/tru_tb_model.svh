// Scoreboard of the unit at message level

  // context states as the top reports them
  localparam int CX_FREE = 0;
  localparam int CX_ACTIVE = 1;
  localparam int CX_REPORTED = 2;
  localparam int CX_CLOSED = 3;

  // page counts and injected parity faults
  int count_model [PAGES];
  bit corrupt_model [PAGES];
  bit uncertain_model [PAGES];

  // configuration as ordered by accepted messages
  int page_limit_model;
  int ceiling_model;
  int config_outstanding;
  longint config_change_cycle;
  int config_shown_key = -1;
  longint config_shown_cycle;

  // CONFIGs of the last two cycles, and the contexts whose kills wait for each
  int config_recent_keys [$];
  longint config_recent_cycles [$];
  logic [15:0] config_waiting [int];
  int kills_behind_config;
  int reads_excused_free;

  // error counters
  int underflow_model;
  int parity_model;
  int parity_extra;
  longint error_change_cycle;
  bit parity_seen_model;
  bit underflow_seen_model;

  // contexts
  int ctx_state [CONTEXTS];
  int ctx_first [CONTEXTS];
  int ctx_last [CONTEXTS];
  longint ctx_sum [CONTEXTS];
  bit ctx_failed [CONTEXTS];
  bit ctx_free_written [CONTEXTS];
  bit ctx_response_done [CONTEXTS];
  bit ctx_freeing [CONTEXTS];
  longint ctx_free_cycle [CONTEXTS];
  longint ctx_change_cycle [CONTEXTS];
  longint ctx_drain_cycle [CONTEXTS];
  longint ctx_kill_cycle [CONTEXTS];
  longint ctx_write_cycle [CONTEXTS];
  longint ctx_response_cycle [CONTEXTS];
  longint ctx_close_cycle [CONTEXTS];
  int ctx_config_waits [CONTEXTS];
  longint ctx_config_until [CONTEXTS];
  bit ctx_state_seen [CONTEXTS];
  int completions_seen;
  int kills_accepted;
  longint completion_latency_max;
  longint completion_latency_last;

  // expected responses, keyed by lane and tag
  typedef struct {
    logic [63:0] msg;
    longint offered;
    longint accepted;
    bit flexible;
    logic [15:0] allowed;
    bit allow_none;
    int first;
    int last;
    bit either_grant;
    int page;
  } expect_t;
  expect_t expected [int];
  longint grant_latency_max;
  longint grant_latency_last;
  longint response_latency_max;
  longint response_latency_last;
  int responses_seen;

  // references held by the workload, one entry per granted count
  int pool [$];
  bit track_pool = 1;

  // results that the reference model gives for directed cases
  logic [63:0] case_response [int];
  logic [31:0] case_completions;
  int completion_messages;
  logic [63:0] completion_last;

  int flexible_outstanding;

  // count bench faults
  int error_count = 0;

  function void fail(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= 60) begin
      $display("BENCH FAIL %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

  function logic [63:0] response(logic [3:0] opcode, logic [3:0] status, logic [15:0] tag, int ctx, int count);
    logic [63:0] msg;
    msg = '0;
    msg[3:0] = opcode;
    msg[7:4] = status;
    msg[23:8] = tag;
    msg[27:24] = 4'(ctx);
    msg[46:32] = 15'(count);
    return msg;
  endfunction

  // reset the scoreboard with the unit
  function void model_reset();
    for (int p = 0; p < PAGES; p++) begin
      count_model[p] = 0;
      corrupt_model[p] = 0;
      uncertain_model[p] = 0;
    end
    page_limit_model = PAGES;
    ceiling_model = 32767;
    config_outstanding = 0;
    config_change_cycle = cycle;
    config_recent_keys.delete();
    config_recent_cycles.delete();
    config_waiting.delete();
    underflow_model = 0;
    parity_model = 0;
    parity_extra = 0;
    parity_seen_model = 0;
    underflow_seen_model = 0;
    error_change_cycle = cycle;
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_state[c] = CX_FREE;
      ctx_first[c] = 0;
      ctx_last[c] = 0;
      ctx_sum[c] = 0;
      ctx_failed[c] = 0;
      ctx_free_written[c] = 0;
      ctx_response_done[c] = 0;
      ctx_freeing[c] = 0;
      ctx_config_waits[c] = 0;
      ctx_config_until[c] = -1;
      ctx_state_seen[c] = 0;
      ctx_change_cycle[c] = cycle;
      ctx_drain_cycle[c] = -1;
    end
    expected.delete();
    pool.delete();
    flexible_outstanding = 0;
  endfunction

  function bit in_range(int c, int page);
    return page >= ctx_first[c] && page <= ctx_last[c];
  endfunction

  // allocated in the filter: active, reported or closed
  function bit page_killed(int page);
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_state[c] != CX_FREE && in_range(c, page))
        return 1;
    return 0;
  endfunction

  // a page whose refusal depends on when a freed context leaves the filter
  function bit page_ambiguous(int page);
    bit freeing_hit;
    freeing_hit = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_state[c] != CX_FREE && in_range(c, page)) begin
        if (!ctx_freeing[c])
          return 0;
        freeing_hit = 1;
      end
    end
    return freeing_hit;
  endfunction

  function bit any_freeing();
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_freeing[c])
        return 1;
    return 0;
  endfunction

  function int lowest_free();
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_state[c] == CX_FREE)
        return c;
    return -1;
  endfunction

  function int allocated_count();
    int n;
    n = 0;
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_state[c] != CX_FREE)
        n++;
    return n;
  endfunction

  function bit ctx_due(int c);
    return ctx_state[c] == CX_ACTIVE && (ctx_sum[c] == 0 || ctx_failed[c]);
  endfunction

  function int due_count();
    int n;
    n = 0;
    for (int c = 0; c < CONTEXTS; c++)
      if (ctx_due(c) || ctx_state[c] == CX_REPORTED)
        n++;
    return n;
  endfunction

  // take a context for an accepted kill
  function void allocate(int c, int first, int last);
    ctx_state[c] = CX_ACTIVE;
    ctx_first[c] = first;
    ctx_last[c] = last;
    ctx_sum[c] = 0;
    ctx_failed[c] = 0;
    ctx_free_written[c] = 0;
    ctx_response_done[c] = 0;
    ctx_freeing[c] = 0;
    ctx_config_waits[c] = 0;
    ctx_config_until[c] = -1;
    ctx_state_seen[c] = 0;
    ctx_change_cycle[c] = cycle;
    ctx_kill_cycle[c] = cycle;
    ctx_drain_cycle[c] = cycle;
    for (int p = first; p <= last; p++) begin
      if (corrupt_model[p]) begin
        ctx_failed[c] = 1;
        parity_extra++;
      end else begin
        ctx_sum[c] += count_model[p];
      end
    end
    kills_accepted++;
  endfunction

  function void expect_response(int lane, logic [63:0] msg);
    expect_t entry;
    int key;
    key = lane * 65536 + int'(msg[23:8]);
    if (expected.exists(key))
      fail($sformatf("bench reused tag %0h on lane %0d", msg[23:8], lane));
    entry.msg = msg;
    entry.offered = present_cycle;
    entry.accepted = cycle;
    entry.flexible = 0;
    entry.allowed = '0;
    entry.allow_none = 0;
    entry.first = 0;
    entry.last = 0;
    entry.either_grant = 0;
    entry.page = 0;
    expected[key] = entry;
  endfunction

  // outcome of a grant that passed the filter
  function logic [63:0] slice_outcome(logic [15:0] tag, int page, bit apply);
    if (corrupt_model[page]) begin
      if (apply)
        parity_extra++;
      return response(OP_GRANT, ST_PARITY, tag, 0, 0);
    end
    if (count_model[page] >= ceiling_model)
      return response(OP_GRANT, ST_CEILING, tag, 0, 0);
    if (!apply)
      return response(OP_GRANT, ST_ACCEPT, tag, 0, count_model[page] + 1);
    count_model[page]++;
    if (track_pool)
      pool.push_back(page);
    return response(OP_GRANT, ST_ACCEPT, tag, 0, count_model[page]);
  endfunction

  // apply one accepted request in lane order
  function void accept_request(int lane, logic [127:0] msg);
    logic [3:0] opcode;
    logic [15:0] tag;
    int page;
    int last;
    int index;
    int value;
    int c;
    opcode = msg[3:0];
    tag = msg[23:8];
    page = int'(msg[45:32]);
    last = int'(msg[61:48]);
    index = int'(msg[71:64]);
    value = int'(msg[127:96]);
    case (opcode)
      OP_GRANT: begin
        if (page >= page_limit_model) begin
          expect_response(lane, response(opcode, ST_LIMIT, tag, 0, 0));
        end else if (page_ambiguous(page)) begin
          // A grant that meets a free in flight is either refused or counted.
          // Decide it from the response, and keep other traffic off the page until then.
          expect_response(lane, response(opcode, ST_KILLED, tag, 0, 0));
          expected[lane * 65536 + int'(tag)].either_grant = 1;
          expected[lane * 65536 + int'(tag)].page = page;
          uncertain_model[page] = 1;
        end else if (page_killed(page)) begin
          expect_response(lane, response(opcode, ST_KILLED, tag, 0, 0));
        end else begin
          expect_response(lane, slice_outcome(tag, page, 1));
        end
        expected[lane * 65536 + int'(tag)].page = page;
      end
      OP_RELEASE: begin
        if (corrupt_model[page]) begin
          parity_model++;
          parity_seen_model = 1;
          error_change_cycle = cycle;
          for (c = 0; c < CONTEXTS; c++)
            if (ctx_state[c] != CX_FREE && in_range(c, page))
              ctx_failed[c] = 1;
        end else if (count_model[page] == 0) begin
          underflow_model++;
          underflow_seen_model = 1;
          error_change_cycle = cycle;
        end else begin
          count_model[page]--;
          for (c = 0; c < CONTEXTS; c++) begin
            if (ctx_state[c] == CX_ACTIVE && in_range(c, page)) begin
              ctx_sum[c]--;
              if (ctx_sum[c] == 0)
                ctx_drain_cycle[c] = cycle;
            end
          end
        end
      end
      OP_KILL: begin
        if (page > last || last >= page_limit_model) begin
          expect_response(lane, response(opcode, ST_RANGE, tag, 0, 0));
        end else if (any_freeing()) begin
          expect_t entry;
          int key;
          int free_ctx;
          free_ctx = lowest_free();
          entry.msg = response(opcode, ST_ACCEPT, tag, 0, 0);
          entry.offered = present_cycle;
          entry.accepted = cycle;
          entry.flexible = 1;
          entry.allowed = '0;
          for (c = 0; c < CONTEXTS; c++)
            if (ctx_freeing[c] && (free_ctx < 0 || c < free_ctx))
              entry.allowed[c] = 1;
          if (free_ctx >= 0)
            entry.allowed[free_ctx] = 1;
          entry.allow_none = free_ctx < 0;
          entry.first = page;
          entry.last = last;
          key = lane * 65536 + int'(tag);
          expected[key] = entry;
          flexible_outstanding++;
        end else begin
          c = lowest_free();
          if (c < 0) begin
            expect_response(lane, response(opcode, ST_NO_CONTEXT, tag, 0, 0));
          end else begin
            allocate(c, page, last);
            expect_response(lane, response(opcode, ST_ACCEPT, tag, c, 0));
            wait_for_configs(c);
          end
        end
      end
      OP_CONFIG: begin
        note_config(lane * 65536 + int'(tag));
        if (index == int'(CFG_PAGE_LIMIT)) begin
          page_limit_model = unsigned'(value) > PAGES ? PAGES : value;
          config_outstanding++;
          config_change_cycle = cycle;
          expect_response(lane, response(opcode, ST_ACCEPT, tag, 0, 0));
        end else if (index == int'(CFG_CEILING)) begin
          ceiling_model = unsigned'(value) > 32767 ? 32767 : value;
          config_outstanding++;
          config_change_cycle = cycle;
          expect_response(lane, response(opcode, ST_ACCEPT, tag, 0, 0));
        end else begin
          config_outstanding++;
          expect_response(lane, response(opcode, ST_REGISTER, tag, 0, 0));
        end
      end
      default: begin
        expect_response(lane, response(opcode, ST_OPCODE, tag, 0, 0));
      end
    endcase
  endfunction

  // keep the CONFIGs of this cycle and the one before
  function void note_config(int key);
    while (config_recent_cycles.size() > 0 && cycle - config_recent_cycles[0] > 1) begin
      void'(config_recent_keys.pop_front());
      void'(config_recent_cycles.pop_front());
    end
    config_recent_keys.push_back(key);
    config_recent_cycles.push_back(cycle);
  endfunction

  // tie a kill's context to every CONFIG that it follows by at most one cycle
  // A kill after a CONFIG, on a higher lane in its cycle or in the next cycle, is handled after the
  // write. Its context may read free until 4 cycles after the response of the last such CONFIG rises.
  // The CONFIGs of this cycle noted so far are those on lower lanes.
  function void wait_for_configs(int c);
    foreach (config_recent_keys[i]) begin
      if (cycle - config_recent_cycles[i] > 1)
        continue;
      if (!config_waiting.exists(config_recent_keys[i]))
        config_waiting[config_recent_keys[i]] = '0;
      config_waiting[config_recent_keys[i]][c] = 1;
      ctx_config_waits[c]++;
    end
    if (ctx_config_waits[c] > 0)
      kills_behind_config++;
  endfunction

  // end the waits on a CONFIG at the first cycle of its rspN_valid
  function void config_shown(int key, longint shown);
    if (!config_waiting.exists(key))
      return;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!config_waiting[key][c])
        continue;
      ctx_config_waits[c]--;
      if (shown + 4 > ctx_config_until[c])
        ctx_config_until[c] = shown + 4;
    end
    config_waiting.delete(key);
  endfunction

  // note a response as rspN_valid rises with it
  function void response_shown(int lane, logic [63:0] msg, longint shown);
    if (msg[3:0] == OP_CONFIG)
      config_shown(lane * 65536 + int'(msg[23:8]), shown);
  endfunction

  function bit ctx_config_wait(int c);
    return ctx_config_waits[c] > 0 || cycle < ctx_config_until[c];
  endfunction

  // take an excused free state in CTX_STATE read data as the expected one
  // A context that waits for a CONFIG may read free only until a read shows its state.
  function logic [31:0] excuse_free_states(logic [31:0] data, logic [31:0] value, logic [15:0] free_allowed);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (!free_allowed[c])
        continue;
      if (data[2*c +: 2] == value[2*c +: 2]) begin
        ctx_state_seen[c] = 1;
      end else if (data[2*c +: 2] == 2'(CX_FREE) && !ctx_state_seen[c]) begin
        data[2*c +: 2] = value[2*c +: 2];
        reads_excused_free++;
      end
    end
    return data;
  endfunction

  // start the free of a context once both conditions hold
  function void try_free(int c);
    if (ctx_state[c] == CX_CLOSED && ctx_free_written[c] && ctx_response_done[c] && !ctx_freeing[c]) begin
      ctx_freeing[c] = 1;
      ctx_free_cycle[c] = cycle;
      ctx_change_cycle[c] = cycle;
    end
  endfunction

  // settle frees that every partition has seen
  function void settle_frees();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (ctx_freeing[c] && cycle - ctx_free_cycle[c] >= SETTLE) begin
        ctx_freeing[c] = 0;
        ctx_state[c] = CX_FREE;
        ctx_change_cycle[c] = cycle;
      end
    end
  endfunction

  // check one delivered response
  function void check_response(int lane, logic [63:0] msg, longint shown);
    int key;
    expect_t entry;
    int c;
    key = lane * 65536 + int'(msg[23:8]);
    if (!expected.exists(key)) begin
      fail($sformatf("lane %0d: response %016h has no outstanding request with tag %04h", lane, msg, msg[23:8]));
      return;
    end
    entry = expected[key];
    expected.delete(key);
    responses_seen++;

    // time the response from its acceptance to its transfer
    response_latency_last = cycle - entry.accepted;
    if (response_latency_last > response_latency_max)
      response_latency_max = response_latency_last;

    // time it from the first cycle its request was offered to the first cycle of rspN_valid
    grant_latency_last = shown - entry.offered;
    if (entry.flexible) begin
      flexible_outstanding--;
      c = int'(msg[27:24]);
      if (msg[63:28] == '0 && msg[23:0] == {msg[23:8], ST_ACCEPT, OP_KILL} && c < CONTEXTS && entry.allowed[c]) begin
        if (ctx_state[c] != CX_FREE && !ctx_freeing[c])
          fail($sformatf("lane %0d: kill %04h took context %0d, which is still allocated", lane, msg[23:8], c));
        allocate(c, entry.first, entry.last);
        ctx_response_done[c] = 1;
      end else if (!(entry.allow_none && msg == response(OP_KILL, ST_NO_CONTEXT, msg[23:8], 0, 0))) begin
        fail($sformatf("lane %0d: kill %04h response %016h, expected accept on a context in mask %04h%s", lane, msg[23:8], msg, entry.allowed, entry.allow_none ? " or NO_CONTEXT" : ""));
      end
      return;
    end
    if (entry.either_grant) begin
      uncertain_model[entry.page] = 0;
      if (msg !== entry.msg) begin
        logic [63:0] counted;
        counted = slice_outcome(msg[23:8], entry.page, 0);
        if (msg !== counted)
          fail($sformatf("lane %0d: grant %04h to page %0d during a free gave %016h, expected %016h or %016h", lane, msg[23:8], entry.page, msg, entry.msg, counted));
        else
          void'(slice_outcome(msg[23:8], entry.page, 1));
      end
      return;
    end
    if (case_response.exists(key)) begin
      if (msg !== case_response[key])
        fail($sformatf("lane %0d: response to tag %04h is %016h, the reference model gives %016h", lane, msg[23:8], msg, case_response[key]));
      case_response.delete(key);
    end
    if (msg !== entry.msg) begin
      fail($sformatf("lane %0d: response to tag %04h (page %0d) accepted in cycle %0d is %016h, expected %016h", lane, msg[23:8], entry.page, entry.accepted, msg, entry.msg));
      for (c = 0; c < CONTEXTS; c++)
        if (ctx_state[c] != CX_FREE && in_range(c, entry.page))
          $display("        page %0d lies in context %0d (pages %0d..%0d, state %0d, killed in cycle %0d, completion accepted in cycle %0d, CTX_FREE written in cycle %0d, kill response delivered in cycle %0d)", entry.page, c, ctx_first[c], ctx_last[c], ctx_state[c], ctx_kill_cycle[c], ctx_close_cycle[c], ctx_free_written[c] ? ctx_write_cycle[c] : -1, ctx_response_done[c] ? ctx_response_cycle[c] : -1);
      return;
    end
    if (msg[3:0] == OP_KILL && msg[7:4] == ST_ACCEPT) begin
      c = int'(msg[27:24]);
      ctx_response_done[c] = 1;
      ctx_response_cycle[c] = cycle;
      try_free(c);
    end
    if (msg[3:0] == OP_CONFIG) begin
      config_outstanding--;
      config_change_cycle = cycle;
      config_shown_key = key;
      config_shown_cycle = shown;
      config_shown(key, shown);
    end
  endfunction

  // settle a kill that may have taken a context from its completion
  // A completion can leave before the kill's accept response, so the first
  // outstanding kill that could have taken the context is given it here.
  function void resolve_by_completion(int c);
    int found;
    longint oldest;
    found = -1;
    oldest = 0;
    foreach (expected[key]) begin
      if (expected[key].flexible && expected[key].allowed[c] && (found < 0 || expected[key].accepted < oldest)) begin
        found = key;
        oldest = expected[key].accepted;
      end
    end
    if (found < 0)
      return;
    allocate(c, expected[found].first, expected[found].last);
    expected[found].flexible = 0;
    expected[found].msg = response(OP_KILL, ST_ACCEPT, expected[found].msg[23:8], c, 0);
    flexible_outstanding--;
  endfunction

  // check the completion mask on cpl_ while it is offered
  function void check_completion(logic [63:0] msg, bit accepted);
    logic [15:0] done;
    logic [15:0] failed;
    done = msg[15:0];
    failed = msg[31:16];
    if (msg[63:32] != '0 || (failed & ~done) != '0 || done == '0)
      fail($sformatf("completion %016h is malformed", msg));
    if (accepted) begin
      case_completions |= msg[31:0];
      completion_messages++;
      completion_last = msg;
    end
    for (int c = 0; c < 16; c++) begin
      if (!done[c])
        continue;
      if (c >= CONTEXTS) begin
        fail($sformatf("completion %016h names context %0d beyond CONTEXTS", msg, c));
        continue;
      end
      if (ctx_state[c] == CX_FREE || ctx_freeing[c])
        resolve_by_completion(c);
      if (ctx_state[c] == CX_ACTIVE) begin
        if (!ctx_due(c))
          fail($sformatf("completion names context %0d (pages %0d..%0d) whose range still holds %0d references", c, ctx_first[c], ctx_last[c], ctx_sum[c]));
        ctx_state[c] = CX_REPORTED;
        ctx_change_cycle[c] = cycle;
        completion_latency_last = cycle - ctx_drain_cycle[c];
        if (completion_latency_last > completion_latency_max)
          completion_latency_max = completion_latency_last;
      end else if (ctx_state[c] != CX_REPORTED) begin
        fail($sformatf("completion %016h names context %0d in state %0d", msg, c, ctx_state[c]));
        continue;
      end
      if (failed[c] != ctx_failed[c])
        fail($sformatf("completion reports context %0d failed=%0d, expected %0d", c, failed[c], ctx_failed[c]));
      if (accepted) begin
        ctx_close_cycle[c] = cycle;
        ctx_state[c] = CX_CLOSED;
        ctx_change_cycle[c] = cycle;
        completions_seen++;
      end
    end
  endfunction

  // apply an accepted management write
  function void accept_write(logic [11:0] addr, logic [31:0] data);
    if (addr == 12'h014) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (data[c] && ctx_state[c] == CX_CLOSED && !ctx_free_written[c]) begin
          ctx_free_written[c] = 1;
          ctx_write_cycle[c] = cycle;
          ctx_change_cycle[c] = cycle;
          try_free(c);
        end
      end
    end
    if (addr == 12'h020) begin
      if (data[0]) begin
        parity_seen_model = 0;
        parity_model = 0;
        parity_extra = 0;
      end
      if (data[1]) begin
        underflow_seen_model = 0;
        underflow_model = 0;
      end
      error_change_cycle = cycle;
    end
  endfunction

  // expected read data: value, care mask, whether the value is a lower bound, and contexts that may read free
  function void expected_read(logic [11:0] addr, output logic [31:0] value, output logic [31:0] care, output bit at_least, output logic [15:0] free_allowed);
    bit recent;
    value = '0;
    care = '1;
    at_least = 0;
    free_allowed = '0;
    recent = cycle - error_change_cycle < 24;
    case (addr)
      12'h000: value = 32'h5452_5501;
      12'h004: begin
        value[0] = 1;
        value[12:8] = 5'(CONTEXTS);
        if (config_outstanding > 0 || cycle - config_change_cycle < 4)
          care[1] = 0;
      end
      12'h008: begin
        value = page_limit_model;
        if (config_outstanding > 0 || cycle - config_change_cycle < 4)
          care = '0;
      end
      12'h00C: begin
        value = ceiling_model;
        if (config_outstanding > 0 || cycle - config_change_cycle < 4)
          care = '0;
      end
      12'h010: begin
        for (int c = 0; c < CONTEXTS; c++) begin
          logic [1:0] state;
          bit known;
          known = cycle - ctx_change_cycle[c] >= 4;
          state = 2'(ctx_state[c]);
          if (ctx_due(c) || ctx_free_written[c] || ctx_freeing[c])
            known = 0;
          value[2*c +: 2] = state;
          if (!known)
            care[2*c +: 2] = 2'b00;
          else if (ctx_config_wait(c))
            free_allowed[c] = 1;
        end
      end
      12'h014: care = '0;
      12'h018: begin
        for (int c = 0; c < CONTEXTS; c++) begin
          value[c] = (ctx_state[c] == CX_REPORTED || ctx_state[c] == CX_CLOSED) ? ctx_failed[c] : 1'b0;
          if (ctx_due(c) || ctx_freeing[c] || ctx_free_written[c] || cycle - ctx_change_cycle[c] < 4)
            care[c] = 0;
        end
      end
      12'h020: begin
        value[0] = parity_seen_model || parity_extra > 0;
        value[1] = underflow_seen_model;
        if (recent)
          care[1:0] = 2'b00;
        if (parity_extra > 0 && !parity_seen_model)
          care[0] = 0;
      end
      12'h024: begin
        value = parity_model > 65535 ? 65535 : parity_model;
        at_least = parity_extra > 0;
        if (recent)
          care = '0;
      end
      12'h028: begin
        value = underflow_model > 65535 ? 65535 : underflow_model;
        if (recent)
          care = '0;
      end
      default: begin
        if (addr >= 12'h100 && addr < 12'h100 + 12'(4 * CONTEXTS))
          care = '0;
      end
    endcase
  endfunction
