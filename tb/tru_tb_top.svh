// Top-level sequences of the unit testbench

  // tags in the order they left one lane
  int departure_lane = -1;
  logic [15:0] departures [$];

  function void record_departures(int lane);
    departure_lane = lane;
    departures.delete();
  endfunction

  function void stop_departures();
    departure_lane = -1;
  endfunction

  // back up one lane with responses from all nine sources, then check the round robin
  // The first response waits in the lane's output register, so the rounds are checked from
  // the second one on. Every source still holds two entries for the two rounds checked.
  task backed_up_lane(int lane);
    int source_of [int];
    int pages [$];
    int sources [$];
    logic [127:0] msg;
    set_rsp_ready(lane, 0);
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 2; p++) begin
          pages.push_back(page_at(s, p, 480 + round, lane));
          msg = grant_msg(pages[pages.size() - 1]);
          source_of[int'(msg[23:8])] = 2 * s + p;
          send_one(lane, msg);
        end
      end
    end

    // queue filter responses beyond the merge's credits
    for (int k = 0; k < 7; k++) begin
      msg = request(4'd9, 0, 0, 0, 0);
      source_of[int'(msg[23:8])] = 8;
      send_one(lane, msg);
    end
    wait_sent();
    tick(40);

    // release the lane and map each departure to its source
    record_departures(lane);
    set_rsp_ready(lane, 100);
    wait_quiet();
    stop_departures();
    foreach (departures[i])
      sources.push_back(source_of.exists(int'(departures[i])) ? source_of[int'(departures[i])] : -1);
    if (sources.size() != 31) begin
      fail($sformatf("lane %0d: %0d responses left after the lane was released, expected 31", lane, sources.size()));
    end else begin
      for (int i = 1; i < 10; i++) begin
        for (int j = i + 1; j < 10; j++)
          if (sources[i] == sources[j])
            fail($sformatf("lane %0d: responses %0d and %0d after the release both came from source %0d within one round robin of nine (order %p)", lane, i, j, sources[i], sources));
        if (sources[i + 9] != sources[i])
          fail($sformatf("lane %0d: response %0d came from source %0d, but the previous round served source %0d in that place (order %p)", lane, i + 9, sources[i + 9], sources[i], sources));
      end
    end

    // return the pages to zero
    foreach (pages[i])
      lower_count(pages[i], count_model[pages[i]]);
    wait_quiet();
  endtask

  // the source that follows another in round-robin order among some sources
  function int next_source(logic [8:0] members, int source);
    for (int step = 1; step <= 9; step++)
      if (members[(source + step) % 9])
        return (source + step) % 9;
    return -1;
  endfunction

  function string source_order(int sources [$]);
    string text;
    text = "";
    foreach (sources[i])
      text = $sformatf("%s %0d", text, sources[i]);
    return text.substr(1, text.len() - 1);
  endfunction

  // back up one lane from some of its sources, then check three rounds of the round robin
  // The responses held in the output and skid registers were chosen as they arrived. Each source
  // queues five responses, so every member still holds one for the three rounds after those two.
  task backed_up_sources(int lane, logic [8:0] members);
    int source_of [int];
    int pages [$];
    int sources [$];
    int count;
    int page;
    logic [127:0] msg;
    count = $countones(members);
    set_rsp_ready(lane, 0);

    // queue grants to the member pipes and unknown opcodes for the filter
    // One request call serves both kinds, because Verilator makes both calls of an if and else
    // that assign one variable, which would spend a tag.
    for (int round = 0; round < 5; round++) begin
      for (int source = 0; source < 9; source++) begin
        if (!members[source])
          continue;
        page = page_at(source / 2, source % 2, 490 + round, lane);
        if (source < 8)
          pages.push_back(page);
        msg = request(source < 8 ? OP_GRANT : 4'd9, page, 0, 0, 0);
        source_of[int'(msg[23:8])] = source;
        send_one(lane, msg);
      end
    end
    wait_sent();
    tick(40);

    // release the lane and map each departure to its source
    record_departures(lane);
    set_rsp_ready(lane, 100);
    wait_quiet();
    stop_departures();
    foreach (departures[i])
      sources.push_back(source_of.exists(int'(departures[i])) ? source_of[int'(departures[i])] : -1);
    if (sources.size() != 5 * count) begin
      fail($sformatf("lane %0d: %0d responses left from sources %b, expected %0d", lane, sources.size(), members, 5 * count));
    end else begin
      for (int i = 2; i < 2 + 3 * count; i++) begin
        if (sources[i] != next_source(members, sources[i - 1])) begin
          fail($sformatf("lane %0d: response %0d came from source %0d, but source %0d follows source %0d among sources %b (order %s)", lane, i, sources[i], next_source(members, sources[i - 1]), sources[i - 1], members, source_order(sources)));
          break;
        end
      end
    end
    $display("collisions: lane %0d, sources %b left in the order %s", lane, members, source_order(sources));

    // return the pages to zero
    foreach (pages[i])
      lower_count(pages[i], count_model[pages[i]]);
    wait_quiet();
  endtask

  task test_backed_up_lanes();
    $display("collisions: round robin on backed-up lanes");
    for (int lane = 0; lane < LANES; lane++)
      backed_up_lane(lane);

    // wrap round without pipe 0, without the filter, or without both
    for (int lane = 0; lane < LANES; lane++) begin
      backed_up_sources(lane, 9'b1_1001_0110);
      backed_up_sources(lane, 9'b0_0110_1000);
      backed_up_sources(lane, 9'b1_0100_0000);
      backed_up_sources(lane, 9'b0_0010_0101);
    end
    $display("collisions: %s", progress());
  endtask

  // scan words of large counts and reset the unit while the totals are held
  // The counts are written into the macros, because a reset is the only way to drop them quickly.
  task test_reset_large_totals();
    int c_full;
    int c_mixed;
    $display("reset: with large totals held");
    send_one(0, config_msg(int'(CFG_CEILING), 32767));
    send_one(1, config_msg(int'(CFG_PAGE_LIMIT), PAGES));
    wait_quiet();
    // write each count while a grant to a spare page of its pipe runs the slice clock
    for (int page = 32 * 484; page < 32 * 486; page++) begin
      set_count(page, page < 32 * 485 ? 32767 : random_range(0, 32767));
      raise_count(page_at(page & 3, (page >> 2) & 1, 486, 0), 1);
    end
    wait_quiet();
    kill_range(0, 32 * 484, 32 * 485 - 1, c_full);
    kill_range(1, 32 * 485, 32 * 486 - 1, c_mixed);
    tick(80);
    $display("reset: contexts %0d and %0d hold %0d and %0d references", c_full, c_mixed, ctx_sum[c_full], ctx_sum[c_mixed]);
    check_totals();

    // reset and check the counts start from zero
    reset_unit();
    wait_init();
    check_registers();
    for (int page = 32 * 484; page < 32 * 486; page += 4)
      send_four(grant_msg(page), grant_msg(page + 1), grant_msg(page + 2), grant_msg(page + 3));
    wait_quiet();
    for (int page = 32 * 484; page < 32 * 486; page++)
      lower_count(page, count_model[page]);
    wait_quiet();
    check_registers();
    $display("reset: %s", progress());
  endtask

  // hold a response lane and queue refusals on it
  // Six refusals fill what the lane holds beyond the filter, so any later response for the lane
  // waits in the filter's own queue.
  task hold_lane(int lane, int refusals);
    set_rsp_ready(lane, 0);
    for (int k = 0; k < refusals; k++)
      send_one(lane, request(4'd9, 0, 0, 0, 0));
    wait_sent();
  endtask

  // references and bad counts held in a page range
  function int range_held(int first, int last);
    int held;
    held = 0;
    for (int p = first; p <= last; p++)
      held += count_model[p] + int'(corrupt_model[p]);
    return held;
  endfunction

  // read a kill's context while its accept response waits on a held lane
  task held_kill_state();
    int c;
    int c_next;
    int checked;
    int wrong;
    int first_wrong;
    longint kill_cycle;
    logic [31:0] data;
    $display("collisions: state of a context whose kill response waits on held lane 3");

    // keep one reference in the range, so the context stays active
    c = lowest_free();
    if (c < 0 || range_held(4000, 4100) != 0) begin
      fail($sformatf("pages 4000..4100 hold %0d references and %0d contexts are free, so the state of a kill behind held lane 3 cannot be checked", range_held(4000, 4100), CONTEXTS - allocated_count()));
      return;
    end
    raise_count(4050, 1);
    wait_quiet();
    hold_lane(3, 6);
    tick(30);

    // kill on lane 3, then on lane 0 five cycles later
    send_one(3, kill_msg(4000, 4100));
    wait_accepted(kill_cycle);
    c_next = lowest_free();
    send_empty(4);
    send_one(0, kill_msg(6000, 6100));

    // read CTX_STATE in each of the ten cycles after the kill
    read_each_cycle(12'h010, 10);
    checked = 0;
    wrong = 0;
    first_wrong = -1;
    foreach (series_values[i]) begin
      if (series_accepted[i] - kill_cycle < 4)
        continue;
      checked++;
      if (series_values[i][2 * c +: 2] != 2'(CX_ACTIVE)) begin
        if (wrong == 0)
          first_wrong = i;
        wrong++;
      end
    end
    if (checked == 0)
      fail("no CTX_STATE read was accepted 4 to 10 cycles after the kill on held lane 3");
    if (wrong > 0)
      fail($sformatf("CTX_STATE shows context %0d in state %0d, not active, in %0d reads accepted 4 to 10 cycles after its kill on held lane 3 (first %0d cycles after it, reading %08h)", c, series_values[first_wrong][2 * c +: 2], wrong, series_accepted[first_wrong] - kill_cycle, series_values[first_wrong]));

    // read it again a hundred cycles after the kill
    wait_sent();
    while (cycle - kill_cycle < 100)
      tick();
    mgmt_read(12'h010, data);
    if (data[2 * c +: 2] != 2'(CX_ACTIVE))
      fail($sformatf("CTX_STATE reads %08h %0d cycles after a kill on held lane 3 took context %0d, expected it active", data, cycle - kill_cycle, c));
    $display("collisions: CTX_STATE reads %08h %0d cycles after the kill, contexts %0d and %0d allocated", data, cycle - kill_cycle, c, c_next);

    // open the lane and drain the range
    set_rsp_ready(3, 100);
    wait_quiet();
    lower_count(4050, 1);
    wait_quiet();
    expect_state(c, CX_CLOSED);
    free_closed();
  endtask

  // drain a range whose kill response waits behind refusals on a held lane
  task held_kill_completion(int refusals);
    int c;
    int page;
    longint release_cycle;

    // pick a range that holds nothing, and grant one reference in its middle
    page = random_range(20, PAGES - 21);
    for (int attempt = 0; attempt < 64 && range_held(page - 20, page + 20) != 0; attempt++)
      page = random_range(20, PAGES - 21);
    c = lowest_free();
    if (c < 0 || range_held(page - 20, page + 20) != 0) begin
      fail($sformatf("no empty range or no free context for a kill behind %0d refusals on held lane 3, so its completion cannot be checked", refusals));
      return;
    end
    raise_count(page, 1);
    wait_quiet();

    // kill behind the refusals and wait for every scan
    hold_lane(3, refusals);
    tick(20);
    send_one(3, kill_msg(page - 20, page + 20));
    wait_sent();
    tick(200);

    // release the last reference and watch cpl_valid
    send_one(0, release_msg(page));
    wait_accepted(release_cycle);
    while (ctx_state[c] == CX_ACTIVE && cycle - release_cycle < 60)
      tick();
    if (ctx_state[c] == CX_ACTIVE)
      fail($sformatf("no completion of context %0d (pages %0d..%0d) within 60 cycles of the release that drained it, with its kill response behind %0d refusals on held lane 3, limit 14", c, page - 20, page + 20, refusals));
    else if (completion_latency_last > 14)
      fail($sformatf("completion of context %0d %0d cycles after the release that drained it, with its kill response behind %0d refusals on held lane 3, limit 14", c, completion_latency_last, refusals));
    else
      $display("collisions: completion %0d cycles after the release, kill response behind %0d refusals on held lane 3", completion_latency_last, refusals);

    // open the lane and free the context
    set_rsp_ready(3, 100);
    wait_quiet();
    free_closed();
  endtask

  // read STATUS while a CONFIG's response waits on a held lane
  // With no update in flight a CONFIG's response is queued at the same point whether or not its lane
  // can take it, so the open lane's response cycle bounds it.
  task held_config_status();
    longint delay;
    longint config_cycle;
    int checked;
    int wrong;
    int first_wrong;
    $display("collisions: STATUS of a CONFIG whose response waits on held lane 3");

    // time a CONFIG's response on the open lane
    send_one(3, config_msg(int'(CFG_CEILING), 32767));
    wait_quiet();
    delay = response_latency_last;
    $display("collisions: CONFIG on open lane 3 answered %0d cycles after acceptance", delay);

    // configure behind the refusals
    hold_lane(3, 6);
    tick(30);
    send_one(3, config_msg(int'(CFG_CEILING), 32767));
    wait_accepted(config_cycle);

    // read STATUS in each cycle until 30 cycles past that bound
    read_each_cycle(12'h004, int'(delay) + 33);
    checked = 0;
    wrong = 0;
    first_wrong = -1;
    foreach (series_values[i]) begin
      if (series_accepted[i] - config_cycle < delay + 3)
        continue;
      checked++;
      if (series_values[i][1]) begin
        if (wrong == 0)
          first_wrong = i;
        wrong++;
      end
    end
    if (checked == 0)
      fail($sformatf("no STATUS read was accepted %0d or more cycles after the CONFIG on held lane 3", delay + 3));
    if (wrong > 0)
      fail($sformatf("STATUS[1] reads 1 in %0d reads accepted %0d to %0d cycles after a CONFIG on held lane 3 (first %0d cycles after it), though its response is queued within %0d cycles", wrong, delay + 3, series_accepted[series_accepted.size() - 1] - config_cycle, series_accepted[first_wrong] - config_cycle, delay));
    else
      $display("collisions: STATUS[1] reads 0 in %0d reads from %0d cycles after the CONFIG with its response held", checked, delay + 3);

    // open the lane
    set_rsp_ready(3, 100);
    wait_quiet();
  endtask

  task test_held_kill_response();
    held_kill_state();
    for (int refusals = 1; refusals <= 6; refusals++)
      held_kill_completion(refusals);
    held_config_status();
    check_registers();
    $display("collisions: %s", progress());
  endtask

  // acceptance cycle of an outstanding request, or -1
  // Each case returns on its own path, so that Verilator does not read a missing key and create it.
  function longint accepted_cycle_of(int key);
    if (!expected.exists(key))
      return -1;
    return expected[key].accepted;
  endfunction

  // kills read in every cycle
  localparam int KILL_ALONE = 0;
  localparam int KILL_BESIDE_CONFIG = 1;
  localparam int KILL_AFTER_CONFIG = 2;

  // read a kill's context in every cycle from its acceptance, alone, above a CONFIG or after one
  // A kill above a CONFIG, or in the cycle after it, is handled after the write. The CONFIG's response
  // is queued inside the unit before rsp0_valid can rise, so a read accepted 4 or more cycles after
  // that rise is also 4 or more cycles after the queueing, and must show the kill's context active.
  task kill_state_reads(int mode);
    bit waits_for_config;
    bit config_sent;
    string label;
    string place;
    string place_config;
    int c;
    int first;
    int last;
    int config_key;
    int state;
    int checked;
    int excused;
    int late_wrong;
    int late_first;
    int window_wrong;
    int window_first;
    bit seen_active;
    longint kill_cycle;
    longint config_cycle;
    longint shown;
    longint active_from;
    longint first_active;
    longint read_last;
    logic [127:0] config_request;
    bundle_t bundle;
    config_sent = mode != KILL_ALONE;
    label = mode == KILL_ALONE ? "a kill alone on lane 1" : mode == KILL_BESIDE_CONFIG ? "a kill on lane 1 beside a CONFIG on lane 0" : "a kill on lane 1 in the cycle after a CONFIG on lane 0";
    $display("collisions: CTX_STATE in every cycle after %s, every response lane open", label);

    // keep one reference in an unused range, so the context stays active
    first = 10200 + 400 * mode;
    last = first + 100;
    c = lowest_free();
    if (c < 0 || any_freeing() || config_outstanding > 0 || last >= page_limit_model || range_held(first, last) != 0) begin
      fail($sformatf("pages %0d..%0d hold %0d references, %0d contexts are free and %0d CONFIGs are outstanding, so the state after %s cannot be checked", first, last, range_held(first, last), CONTEXTS - allocated_count(), config_outstanding, label));
      return;
    end
    all_ready();
    raise_count(first + 50, 1);
    wait_quiet();
    tick(10);

    // offer the kill, with the CONFIG below it or just before it, and a read queued for every cycle
    // The CONFIG writes the ceiling with its current value, so nothing else changes.
    config_request = config_msg(int'(CFG_CEILING), ceiling_model);
    config_key = int'(config_request[23:8]);
    if (mode == KILL_AFTER_CONFIG)
      send_one(0, config_request);
    bundle.valid = mode == KILL_BESIDE_CONFIG ? 4'b0011 : 4'b0010;
    bundle.msg = '0;
    bundle.msg[0] = config_request;
    bundle.msg[1] = kill_msg(first, last);
    send(bundle);
    start_reads(12'h010, config_sent ? 64 : 24);
    wait_accepted(kill_cycle);
    config_cycle = accepted_cycle_of(config_key);

    // check the kill's cycle against the CONFIG's and that the kill took the context
    if (mode == KILL_BESIDE_CONFIG && config_cycle != kill_cycle)
      fail($sformatf("the CONFIG on lane 0 was not accepted in cycle %0d with the kill on lane 1", kill_cycle));
    if (mode == KILL_AFTER_CONFIG && config_cycle < 0)
      fail($sformatf("the CONFIG on lane 0 before the kill accepted in cycle %0d was answered already", kill_cycle));
    if (mode == KILL_AFTER_CONFIG && config_cycle >= 0 && kill_cycle != config_cycle + 1)
      fail($sformatf("the kill on lane 1 was accepted %0d cycles after the CONFIG, not in the next cycle, so the rule for a kill in the cycle after a CONFIG is not checked", kill_cycle - config_cycle));
    if (ctx_state[c] != CX_ACTIVE || ctx_kill_cycle[c] != kill_cycle)
      fail($sformatf("the kill of pages %0d..%0d accepted in cycle %0d did not take context %0d", first, last, kill_cycle, c));
    finish_reads();

    // time it from the CONFIG only above it or in the next cycle
    waits_for_config = mode == KILL_BESIDE_CONFIG || (mode == KILL_AFTER_CONFIG && config_cycle >= 0 && kill_cycle == config_cycle + 1);
    place = mode == KILL_BESIDE_CONFIG ? "beside it" : "in the next cycle";
    place_config = mode == KILL_BESIDE_CONFIG ? "beside a CONFIG" : "in the cycle after a CONFIG";

    // bound the read that must first show it active
    shown = -1;
    if (config_sent) begin
      if (config_shown_key == config_key)
        shown = config_shown_cycle;
      else
        fail($sformatf("no rsp0_valid for the CONFIG accepted in cycle %0d within %0d cycles", config_cycle, cycle - config_cycle));
    end
    active_from = waits_for_config ? shown + 4 : kill_cycle + 4;
    read_last = series_accepted[series_accepted.size() - 1];
    if (series_accepted[0] < 0 || series_accepted[0] > kill_cycle)
      fail($sformatf("the first CTX_STATE read was accepted in cycle %0d, after the kill in cycle %0d", series_accepted[0], kill_cycle));
    if (config_sent && shown >= 0 && read_last < shown + 40)
      fail($sformatf("the CTX_STATE reads ended %0d cycles after rsp0_valid of the CONFIG rose, short of 40", read_last - shown));
    if (!config_sent && read_last < kill_cycle + 20)
      fail($sformatf("the CTX_STATE reads ended %0d cycles after %s, short of 20", read_last - kill_cycle, label));

    // sort every read from 4 cycles after the kill
    checked = 0;
    excused = 0;
    late_wrong = 0;
    late_first = -1;
    window_wrong = 0;
    window_first = -1;
    seen_active = 0;
    first_active = -1;
    foreach (series_values[i]) begin
      state = int'(series_values[i][2 * c +: 2]);
      if (state == CX_ACTIVE && !seen_active) begin
        seen_active = 1;
        first_active = series_accepted[i];
      end
      if (series_accepted[i] - kill_cycle < 4)
        continue;
      checked++;
      if (state == CX_ACTIVE)
        continue;
      if (!waits_for_config || (shown >= 0 && series_accepted[i] >= active_from)) begin
        if (late_wrong == 0)
          late_first = i;
        late_wrong++;
      end else if (state == CX_FREE && !seen_active) begin
        excused++;
      end else begin
        if (window_wrong == 0)
          window_first = i;
        window_wrong++;
      end
    end

    // report each kind of wrong read
    if (checked == 0)
      fail($sformatf("no CTX_STATE read was accepted 4 or more cycles after %s", label));
    if (late_wrong > 0 && waits_for_config)
      fail($sformatf("CTX_STATE shows context %0d in state %0d, not active, in %0d reads accepted 4 or more cycles after rsp0_valid of the CONFIG rose (first %0d cycles after the kill %s, %0d after that rise, reading %08h)", c, series_values[late_first][2 * c +: 2], late_wrong, series_accepted[late_first] - kill_cycle, place, series_accepted[late_first] - shown, series_values[late_first]));
    if (late_wrong > 0 && !waits_for_config)
      fail($sformatf("CTX_STATE shows context %0d in state %0d, not active, in %0d reads accepted 4 or more cycles after %s (first %0d cycles after it, reading %08h)", c, series_values[late_first][2 * c +: 2], late_wrong, label, series_accepted[late_first] - kill_cycle, series_values[late_first]));
    if (window_wrong > 0)
      fail($sformatf("CTX_STATE shows context %0d in state %0d in %0d reads accepted 4 or more cycles after its kill %s, where only free before its first active read is allowed (first %0d cycles after the kill, reading %08h)", c, series_values[window_first][2 * c +: 2], window_wrong, place_config, series_accepted[window_first] - kill_cycle, series_values[window_first]));

    // print when the context first read active
    if (!seen_active) begin
      fail($sformatf("context %0d never read active in %0d reads up to %0d cycles after %s", c, series_values.size(), read_last - kill_cycle, label));
    end else if (mode == KILL_BESIDE_CONFIG) begin
      $display("collisions: rsp0_valid of the CONFIG rose %0d cycles after it was accepted with the kill", shown - kill_cycle);
      $display("collisions: context %0d first read active %0d cycles after the kill and %0d after that rise, and %0d reads from 4 cycles after the kill showed it free", c, first_active - kill_cycle, first_active - shown, excused);
      $display("FIGURE config_kill_active_cycles %0d", first_active - kill_cycle);
      $display("FIGURE config_kill_active_after_response_cycles %0d", first_active - shown);
    end else if (waits_for_config) begin
      $display("collisions: rsp0_valid of the CONFIG rose %0d cycles after the kill in the next cycle", shown - kill_cycle);
      $display("collisions: context %0d first read active %0d cycles after the kill and %0d after that rise, and %0d reads from 4 cycles after the kill showed it free", c, first_active - kill_cycle, first_active - shown, excused);
      $display("FIGURE config_next_kill_active_cycles %0d", first_active - kill_cycle);
      $display("FIGURE config_next_kill_active_after_response_cycles %0d", first_active - shown);
    end else begin
      $display("collisions: context %0d first read active %0d cycles after the kill", c, first_active - kill_cycle);
      if (mode == KILL_ALONE)
        $display("FIGURE kill_active_cycles %0d", first_active - kill_cycle);
    end

    // drain the range and free the context
    lower_count(first + 50, 1);
    wait_quiet();
    expect_state(c, CX_CLOSED);
    free_closed();
  endtask

  task test_kill_state_reads();
    kill_state_reads(KILL_ALONE);
    kill_state_reads(KILL_BESIDE_CONFIG);
    kill_state_reads(KILL_AFTER_CONFIG);
    check_registers();
    $display("collisions: %s", progress());
  endtask
