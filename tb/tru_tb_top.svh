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
