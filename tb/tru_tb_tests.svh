// Test sequences of the unit testbench

  // raise a page to a count with grants, four to a bundle
  task raise_count(int page, int count);
    int left;
    left = count;
    while (left > 0) begin
      bundle_t bundle;
      bundle.valid = '0;
      bundle.msg = '0;
      for (int l = 0; l < LANES && left > 0; l++) begin
        bundle.valid[l] = 1;
        bundle.msg[l] = grant_msg(page);
        left--;
      end
      send(bundle);
    end
  endtask

  // release a page a number of times
  task lower_count(int page, int count);
    for (int i = 0; i < count; i++)
      send_one(i % LANES, release_msg(page));
  endtask

  task send_empty(int cycles);
    bundle_t bundle;
    bundle.valid = '0;
    bundle.msg = '0;
    repeat (cycles)
      send(bundle);
  endtask

  task wait_state(int c, int state, int limit = 2000);
    longint start;
    start = cycle;
    while (ctx_state[c] != state) begin
      if (cycle - start > limit) begin
        fail($sformatf("context %0d did not reach state %0d within %0d cycles (pages %0d..%0d, %0d references)", c, state, limit, ctx_first[c], ctx_last[c], ctx_sum[c]));
        return;
      end
      tick();
    end
  endtask

  // kill a range and return the context that the scoreboard expects
  task kill_range(int lane, int first, int last, output int c);
    c = lowest_free();
    send_one(lane, kill_msg(first, last));
    wait_quiet();
  endtask

  task free_context(int c);
    mgmt_write_word(12'h014, 32'(1) << c);
    tick(SETTLE + 2);
  endtask

  // an access waiting through reset enters in the first cycle its ready is high
  task check_first_access();
    if (request_first_accept != ready_first_cycle)
      fail($sformatf("request waiting through reset accepted in cycle %0d, reqN_ready first high in cycle %0d", request_first_accept, ready_first_cycle));
    if (mgmt_first_accept != mgmt_ready_first)
      fail($sformatf("management read waiting through reset accepted in cycle %0d, mgmt_ready first high in cycle %0d", mgmt_first_accept, mgmt_ready_first));
  endtask

  task expect_state(int c, int state);
    if (ctx_state[c] != state)
      fail($sformatf("context %0d (pages %0d..%0d, %0d references, failed %0d, killed in cycle %0d) in state %0d, expected %0d", c, ctx_first[c], ctx_last[c], ctx_sum[c], ctx_failed[c], ctx_kill_cycle[c], ctx_state[c], state));
  endtask

  // sanity: registers, each opcode, one shootdown
  task test_sanity();
    int c;
    int page;
    logic [31:0] data;
    $display("sanity: registers after reset");
    check_registers();
    mgmt_read(12'h000, data);
    if (data != 32'h5452_5501)
      fail($sformatf("ID reads %08h", data));

    $display("sanity: grants and releases on every slice pipe");
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        send_one((s * 2 + p) % LANES, grant_msg(page_at(s, p, 37 + s, p)));
    wait_quiet();
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        send_one((s + p) % LANES, grant_msg(page_at(s, p, 37 + s, p)));
    wait_quiet();
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        lower_count(page_at(s, p, 37 + s, p), 2);
    wait_quiet();
    raise_count(12345, 3);
    wait_quiet();

    $display("sanity: unknown opcode and register");
    send_four(request(4'd0, 1, 0, 0, 0), request(4'd7, 2, 0, 0, 0), config_msg(9, 1), request(4'd15, 3, 0, 0, 0));
    wait_quiet();

    $display("sanity: configuration");
    send_one(1, config_msg(int'(CFG_CEILING), 1000));
    wait_quiet();
    mgmt_check(12'h00C);
    send_one(2, config_msg(int'(CFG_CEILING), 32767));
    wait_quiet();
    check_registers();

    $display("sanity: one shootdown");
    raise_count(12300, 2);
    wait_quiet();
    kill_range(0, 12300, 12400, c);
    send_one(1, grant_msg(12350));
    send_one(2, grant_msg(12401));
    wait_quiet();
    tick(60);
    check_totals();
    check_registers();
    lower_count(12300, 2);
    lower_count(12345, 3);
    lower_count(12401, 1);
    wait_quiet();
    expect_state(c, CX_CLOSED);
    check_registers();
    send_one(3, grant_msg(12350));
    wait_quiet();
    free_context(c);
    check_registers();
    send_one(3, grant_msg(12350));
    lower_count(12350, 1);
    wait_quiet();

    // a reference on either edge of a range is counted
    $display("sanity: references on the first and last page of a range");
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        for (int side = 0; side < 2; side++) begin
          page = page_at(s, p, 60 + 3 * s + p, (s + p + side) % 4);
          raise_count(page, 1);
          wait_quiet();
          c = lowest_free();
          if (side == 0)
            send_one(s, kill_msg(page, page + 37));
          else
            send_one(s, kill_msg(page - 37, page));
          wait_quiet();
          tick(40);
          expect_state(c, CX_ACTIVE);
          check_totals();
          lower_count(page, 1);
          wait_quiet();
          expect_state(c, CX_CLOSED);
          free_context(c);
        end
      end
    end

    $display("sanity: writes to read-only registers are ignored");
    mgmt_write_word(12'h000, 32'h1234_5678);
    mgmt_write_word(12'h008, 32'd100);
    mgmt_write_word(12'h00C, 32'd5);
    mgmt_write_word(12'h010, 32'hffff_ffff);
    mgmt_write_word(12'h100, 32'hffff_ffff);
    mgmt_write_word(12'h2F0, 32'hffff_ffff);
    check_registers();
    $display("sanity: %s", progress());
  endtask

  // same page and same word back to back on every lane
  task test_same_page();
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        int word;
        int page;
        bundle_t bundle;
        word = random_range(0, 510);
        page = page_at(s, p, word, random_range(0, 3));
        $display("same_page: slice %0d pipe %0d page %0d, %s", s, p, page, progress());

        // grant one page on all lanes
        repeat (6)
          send_four(grant_msg(page), grant_msg(page), grant_msg(page), grant_msg(page));

        // mix grants and releases of one page
        repeat (4)
          send_four(grant_msg(page), release_msg(page), grant_msg(page), release_msg(page));
        repeat (2)
          send_four(release_msg(page), grant_msg(page), release_msg(page), grant_msg(page));

        // fill the four slots of one word
        repeat (3)
          send_four(grant_msg(page_at(s, p, word, 0)), grant_msg(page_at(s, p, word, 1)), grant_msg(page_at(s, p, word, 2)), grant_msg(page_at(s, p, word, 3)));

        // space accesses one to four cycles apart
        for (int gap = 0; gap < 5; gap++) begin
          send_one(gap % LANES, grant_msg(page));
          send_empty(gap);
          send_one((gap + 1) % LANES, grant_msg(page));
          send_empty(gap);
          send_one((gap + 2) % LANES, grant_msg(page_at(s, p, word, (gap + 1) % 4)));
          send_empty(gap);
          send_one((gap + 3) % LANES, release_msg(page));
          send_empty(gap);
        end

        // alternate neighbouring words
        repeat (4)
          send_four(grant_msg(page_at(s, p, word, 0)), grant_msg(page_at(s, p, word + 1, 0)), grant_msg(page_at(s, p, word, 0)), grant_msg(page_at(s, p, word + 1, 0)));
        wait_quiet();

        // release everything
        while (count_model[page] > 0) begin
          bundle.valid = '0;
          bundle.msg = '0;
          for (int l = 0; l < LANES; l++) begin
            bundle.valid[l] = 1;
            bundle.msg[l] = release_msg(page);
          end
          send(bundle);
          wait_sent();
        end
        for (int slot = 0; slot < 4; slot++)
          lower_count(page_at(s, p, word, slot), count_model[page_at(s, p, word, slot)]);
        lower_count(page_at(s, p, word + 1, 0), count_model[page_at(s, p, word + 1, 0)]);
        wait_quiet();
      end
    end

    // one page on every lane while the other pipes run too
    $display("same_page: every pipe at once, %s", progress());
    for (int i = 0; i < 64; i++) begin
      int page;
      page = page_at(i % 4, (i / 4) % 2, 100, 0);
      send_four(grant_msg(page), grant_msg(page_at(i % 4, (i / 4) % 2, 100, 1)), grant_msg(page), release_msg(page));
    end
    wait_quiet();
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        for (int slot = 0; slot < 2; slot++)
          lower_count(page_at(s, p, 100, slot), count_model[page_at(s, p, 100, slot)]);
    wait_quiet();
  endtask

  // kill against updates in one cycle, on every lane pair
  task collision_pair(int kill_lane, int other_lane, bit with_release, int start_count = 1);
    int first;
    int page;
    int c;
    bundle_t bundle;
    first = random_range(0, PAGES - 200);
    page = first + random_range(0, 63);
    raise_count(page, start_count);
    wait_quiet();
    c = lowest_free();
    bundle.valid = '0;
    bundle.msg = '0;
    bundle.valid[kill_lane] = 1;
    bundle.msg[kill_lane] = kill_msg(first, first + 63);
    bundle.valid[other_lane] = 1;
    bundle.msg[other_lane] = request(with_release ? OP_RELEASE : OP_GRANT, page, 0, 0, 0);
    send(bundle);
    wait_quiet();
    tick(40);
    if (with_release) begin
      expect_state(c, CX_CLOSED);
    end else begin
      if (count_model[page] > 0)
        expect_state(c, CX_ACTIVE);
      check_totals();
      lower_count(page, count_model[page]);
      wait_quiet();
      expect_state(c, CX_CLOSED);
    end
    free_context(c);
  endtask

  task test_collisions();
    int c;
    int held [CONTEXTS];
    int first;
    int page;
    logic [31:0] data;

    // pair a kill with a grant or release
    $display("collisions: kill with grant and release on every lane pair");
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (i == j)
          continue;
        collision_pair(i, j, 0);
        collision_pair(i, j, 1);
        collision_pair(i, j, 0, 0);
      end
    end
    $display("collisions: %s", progress());

    // kills with several updates in one cycle
    $display("collisions: kill among grants on several lanes");
    for (int pattern = 0; pattern < 6; pattern++) begin
      int base;
      int c2;
      base = 32 * random_range(10, 500);
      c2 = lowest_free();
      case (pattern)
        0: send_four(grant_msg(base), kill_msg(base, base + 31), grant_msg(base + 1), request(4'd0, 0, 0, 0, 0));
        1: send_four(grant_msg(base), grant_msg(base + 8), kill_msg(base, base + 31), grant_msg(base + 16));
        2: send_four(grant_msg(base), release_msg(base + 2), kill_msg(base, base + 31), grant_msg(base + 3));
        3: send_four(grant_msg(base + 5), grant_msg(base + 6), grant_msg(base + 7), kill_msg(base, base + 31));
        4: send_four(grant_msg(base), grant_msg(base), kill_msg(base, base + 31), grant_msg(base));
        default: send_four(release_msg(base + 9), grant_msg(base + 4), kill_msg(base, base + 31), release_msg(base + 4));
      endcase
      wait_quiet();
      tick(40);
      $display("collisions: pattern %0d, context %0d holds %0d references", pattern, c2, ctx_sum[c2]);
      check_totals();
      for (int p = base; p < base + 32; p++)
        lower_count(p, count_model[p]);
      wait_quiet();
      free_closed();
    end

    // two kills and grants on all lanes in one cycle
    $display("collisions: kills on two lanes in one cycle");
    send_four(kill_msg(1000, 1010), grant_msg(1005), kill_msg(1005, 1020), grant_msg(1015));
    wait_quiet();
    send_four(grant_msg(1012), grant_msg(1030), kill_msg(1030, 1040), grant_msg(1030));
    wait_quiet();
    lower_count(1030, count_model[1030]);
    wait_quiet();
    free_closed();

    // hold a completion, then reuse its context early
    $display("collisions: completion held, then the earliest reuse of its context");
    for (int k = 0; k < CONTEXTS - 1; k++) begin
      held[k] = 2000 + 300 * k;
      raise_count(held[k], 1);
      wait_quiet();
      kill_range(k % LANES, held[k], held[k] + 99, c);
    end
    c = lowest_free();
    raise_count(5000, 2);
    raise_count(5003, 1);
    wait_quiet();
    kill_range(0, 5000, 5063, c);
    set_cpl_ready(0);
    lower_count(5000, 2);
    lower_count(5003, 1);
    wait_sent();
    wait_state(c, CX_REPORTED);
    send_one(2, grant_msg(5010));
    tick(25);
    send_one(3, grant_msg(5000));
    tick(25);
    set_cpl_ready(100);
    wait_state(c, CX_CLOSED);
    raise_count(5100, 3);
    wait_quiet();
    mgmt_write_word(12'h014, 32'(1) << c);
    begin
      longint free_start;
      free_start = cycle;
      while (cycle - free_start < SETTLE - 14 && ctx_state[c] != CX_ACTIVE) begin
        send_one(1, kill_msg(5100, 5163));
        tick();
      end
    end
    wait_quiet();
    if (ctx_state[c] != CX_ACTIVE) begin
      kill_range(2, 5100, 5163, c);
    end
    tick(100);
    expect_state(c, CX_ACTIVE);
    check_totals();
    check_registers();
    lower_count(5100, 3);
    wait_quiet();
    expect_state(c, CX_CLOSED);
    for (int k = 0; k < CONTEXTS - 1; k++)
      lower_count(held[k], 1);
    wait_quiet();
    free_closed();
    check_registers();

    // refuse grants until CTX_FREE
    $display("collisions: closed context refuses grants until freed");
    raise_count(7000, 1);
    wait_quiet();
    kill_range(3, 7000, 7100, c);
    lower_count(7000, 1);
    wait_quiet();
    expect_state(c, CX_CLOSED);
    send_one(0, grant_msg(7050));
    wait_quiet();
    tick(60);
    send_one(1, grant_msg(7000));
    wait_quiet();
    check_registers();
    free_context(c);
    send_one(2, grant_msg(7000));
    lower_count(7000, 1);
    wait_quiet();

    // grant around a completion freed at once
    $display("collisions: grants around a completion freed at once");
    set_auto_free(1);
    for (int offset = 0; offset < 6; offset++) begin
      raise_count(7300, 1);
      wait_quiet();
      c = lowest_free();
      send_one(0, kill_msg(7290, 7390));
      wait_quiet();
      set_cpl_ready(0);
      lower_count(7300, 1);
      wait_sent();
      wait_state(c, CX_REPORTED);
      send_one(offset % LANES, grant_msg(7350));
      tick(offset);
      set_cpl_ready(100);
      tick(3);
      send_one((offset + 1) % LANES, grant_msg(7340));
      wait_quiet();
      lower_count(7350, count_model[7350]);
      lower_count(7340, count_model[7340]);
      wait_quiet();
    end
    set_auto_free(0);

    // complete before the kill response
    $display("collisions: completion overtakes its kill response");
    set_rsp_ready(2, 0);
    c = lowest_free();
    send_one(2, kill_msg(8000, 8031));
    wait_sent();
    wait_state(c, CX_CLOSED);
    mgmt_write_word(12'h014, 32'(1) << c);
    tick(40);
    send_one(0, grant_msg(8010));
    send_one(1, kill_msg(8100, 8131));
    wait_sent();
    tick(30);
    set_rsp_ready(2, 100);
    wait_quiet();
    free_closed();
    send_one(3, kill_msg(8200, 8231));
    send_one(0, grant_msg(8010));
    lower_count(8010, 1);
    wait_quiet();
    free_closed();
    check_registers();

    // a reused context refuses grants into its new range
    $display("collisions: grants into the range of a reused context");
    for (int order = 0; order < 2; order++) begin
      if (order == 1)
        set_rsp_ready(1, 0);
      c = lowest_free();
      send_one(1, kill_msg(8400, 8431));
      wait_sent();
      wait_state(c, CX_CLOSED);
      mgmt_write_word(12'h014, 32'(1) << c);
      tick(10);
      set_rsp_ready(1, 100);
      wait_quiet();
      tick(10);
      raise_count(8600, 1);
      wait_quiet();
      send_one(2, kill_msg(8600, 8700));
      wait_quiet();
      expect_state(c, CX_ACTIVE);
      for (int k = 0; k < 4; k++) begin
        tick(10);
        send_one(k, grant_msg(8610 + k));
        wait_quiet();
      end
      tick(40);
      send_one(0, grant_msg(8650));
      wait_quiet();
      check_totals();
      lower_count(8600, 1);
      for (int k = 0; k < 4; k++)
        lower_count(8610 + k, count_model[8610 + k]);
      lower_count(8650, count_model[8650]);
      wait_quiet();
      free_closed();
    end

    // release into a range being scanned
    test_scan_releases();
    test_idle_totals();
    test_overlap_totals();
    test_backed_up_lanes();
    test_held_kill_response();
    test_kill_state_reads();

    // kill behind single-pipe traffic
    $display("collisions: kills behind steady single-pipe traffic");
    set_generator(GEN_PIPE);
    set_pipe(1, 1);
    tick(40);
    clear_bundle_wait();
    for (int k = 0; k < 4; k++) begin
      bundle_t bundle;
      first = page_at(1, 1, 40 * k + 20, 0);
      bundle.valid = 4'b1111;
      for (int l = 0; l < LANES; l++)
        bundle.msg[l] = grant_msg(first + 8 * l);
      bundle.msg[k] = kill_msg(first, first + 31);
      send(bundle);
      bundle.valid = 4'b1111;
      for (int l = 0; l < LANES; l++)
        bundle.msg[l] = grant_msg(first + 8 * ((l + 1) % 4));
      send(bundle);
      tick(30);
    end
    wait_sent();
    tick(20);
    set_generator(GEN_NONE);
    $display("FIGURE kill_wait_cycles %0d", bundle_wait_max);
    if (bundle_wait_max > 32)
      fail($sformatf("a kill behind single-pipe traffic waited %0d cycles (bound 32)", bundle_wait_max));
    wait_quiet();
    drain_all();
    check_registers();
  endtask

  // resets from idle, in traffic, at the minimum length and in each cycle of a transfer
  task test_reset();
    int c;
    int page;
    logic [31:0] data;

    // reset an idle unit with state set
    $display("reset: from idle");
    raise_count(321, 5);
    send_one(1, config_msg(int'(CFG_CEILING), 77));
    send_one(2, config_msg(int'(CFG_PAGE_LIMIT), 9000));
    wait_quiet();
    kill_range(0, 300, 400, c);
    kill_range(1, 500, 600, c);
    tick(200);
    reset_unit();
    wait_init();
    $display("reset: initialized after %0d cycles", init_cycles_last);
    check_registers();
    send_one(0, grant_msg(321));
    send_one(1, grant_msg(9500));
    wait_quiet();
    kill_range(2, 0, PAGES - 1, c);
    tick(700);
    check_totals();
    lower_count(321, 1);
    lower_count(9500, 1);
    wait_quiet();
    free_closed();
    check_registers();

    // reset in each cycle of a grant
    $display("reset: in each cycle of a grant");
    for (int offset = 0; offset < 14; offset++) begin
      send_one(offset % LANES, grant_msg(4444));
      tick(offset);
      request_reset(RESET_CYCLES);
      tick();
      send_one((offset + 1) % LANES, grant_msg(4444));
      mgmt_queue.push_back('{0, 12'h004, '0, 0});
      wait_init();
      wait_quiet();
      check_first_access();
    end
    $display("reset: %s", progress());

    // reset while responses, reads, completions and configuration wait
    $display("reset: with outputs held");
    for (int offset = 0; offset < 3; offset++) begin
      set_rsp_ready(0, 0);
      send_one(0, grant_msg(10));
      send_one(0, config_msg(int'(CFG_CEILING), 9));
      wait_sent();
      tick(20);
      mgmt_queue.push_back('{0, 12'h000, '0, 0});
      tick(offset + 1);
      reset_unit();
      all_ready();
      wait_init();
      wait_quiet();
      set_cpl_ready(0);
      send_one(1, kill_msg(20, 30));
      wait_sent();
      tick(40 + offset);
      send_one(2, config_msg(int'(CFG_PAGE_LIMIT), 100));
      send_one(3, grant_msg(50));
      wait_sent();
      tick(offset);
      reset_unit();
      all_ready();
      wait_init();
      wait_quiet();
    end

    // reset at the minimum length from random states
    $display("reset: minimum length from random states");
    for (int trial = 0; trial < 5; trial++) begin
      set_generator(GEN_RANDOM);
      set_auto_free(1);
      for (int l = 0; l < LANES; l++)
        set_rsp_ready(l, 70);
      set_cpl_ready(50);
      tick(random_range(30, 250));
      set_generator(GEN_NONE);
      reset_unit();
      all_ready();
      set_auto_free(0);
      send_four(grant_msg(77), release_msg(78), kill_msg(77, 80), grant_msg(79));
      mgmt_queue.push_back('{0, 12'h004, '0, 0});
      wait_init();
      wait_quiet();
      check_first_access();
      check_registers();
      lower_count(79, count_model[79]);
      lower_count(77, count_model[77]);
      wait_quiet();
      free_closed();
    end

    // reset in mid-traffic with shootdowns in flight
    $display("reset: in mid-traffic");
    set_auto_free(1);
    set_generator(GEN_FILL);
    tick(30);
    for (int k = 0; k < 4; k++)
      send_one(k, kill_msg(2000 * k, 2000 * k + 700));
    set_generator(GEN_MIXED);
    tick(100);
    request_reset(RESET_CYCLES);
    tick(20);
    wait_init();
    tick(100);
    set_generator(GEN_NONE);
    set_auto_free(0);
    wait_quiet();
    drain_all();
    check_registers();
    test_reset_large_totals();
    test_wide_totals();
  endtask

  // errors and limits
  task test_errors();
    int c;
    int c2;
    int page;
    logic [31:0] data;

    // step counts across carries and ceilings
    test_carries();
    test_ceilings();
    test_forwarded_parity();

    // saturation at a low ceiling
    $display("errors: low ceiling");
    send_one(0, config_msg(int'(CFG_CEILING), 3));
    raise_count(600, 5);
    wait_quiet();
    mgmt_check(12'h00C);
    lower_count(600, 1);
    raise_count(600, 2);
    send_one(1, config_msg(int'(CFG_CEILING), 2));
    raise_count(600, 1);
    send_four(release_msg(600), grant_msg(600), grant_msg(600), release_msg(600));
    wait_quiet();
    send_four(grant_msg(601), config_msg(int'(CFG_CEILING), 1), grant_msg(601), grant_msg(602));
    wait_quiet();
    send_one(2, config_msg(int'(CFG_CEILING), 32767));
    send_one(3, config_msg(7, 5));
    wait_quiet();
    check_registers();
    for (int p = 600; p < 603; p++)
      lower_count(p, count_model[p]);
    wait_quiet();

    // grants into a killed range beside and behind a configuration
    $display("errors: grants into a killed range next to a configuration");
    raise_count(1500, 1);
    wait_quiet();
    kill_range(0, 1500, 1600, c);
    for (int gap = 0; gap < 3; gap++) begin
      send_four(grant_msg(1510), config_msg(int'(CFG_CEILING), 100 + gap), grant_msg(1520), grant_msg(1700));
      send_empty(gap);
      send_four(grant_msg(1530), grant_msg(1540), grant_msg(1701), grant_msg(1550));
      wait_quiet();
      send_four(kill_msg(1900, 1901), config_msg(int'(CFG_CEILING), 200 + gap), kill_msg(1910, 1911), grant_msg(1560));
      send_empty(gap);
      send_four(kill_msg(1920, 1921), grant_msg(1570), grant_msg(1912), kill_msg(1930, 1931));
      wait_quiet();
      tick(30);
      check_registers();
      free_closed();
    end
    send_one(3, config_msg(int'(CFG_CEILING), 32767));
    send_one(2, grant_msg(1560));
    wait_quiet();
    lower_count(1500, 1);
    wait_quiet();
    free_closed();

    // the same with the range drained and its completion held
    for (int gap = 0; gap < 3; gap++) begin
      raise_count(1500, 1);
      raise_count(1800, 1);
      wait_quiet();
      kill_range(0, 1500, 1600, c);
      set_cpl_ready(0);
      lower_count(1500, 1);
      wait_sent();
      wait_state(c, CX_REPORTED);
      send_four(request(4'd0, 0, 0, 0, 0), request(4'd0, 0, 0, 0, 0), release_msg(1800), grant_msg(1700));
      send_four(config_msg(int'(CFG_CEILING), 32767), request(4'd0, 0, 0, 0, 0), release_msg(1700), grant_msg(1710));
      send_empty(gap);
      send_four(request(4'd0, 0, 0, 0, 0), request(4'd0, 0, 0, 0, 0), release_msg(1801), grant_msg(1590));
      tick(30);
      set_cpl_ready(100);
      wait_quiet();
      lower_count(1590, count_model[1590]);
      lower_count(1710, count_model[1710]);
      wait_quiet();
      free_closed();
    end
    lower_count(1700, count_model[1700]);
    lower_count(1701, count_model[1701]);
    lower_count(1912, count_model[1912]);
    wait_quiet();
    free_closed();

    // page limit and kill ranges
    $display("errors: page limit and ranges");
    send_one(0, config_msg(int'(CFG_PAGE_LIMIT), 8192));
    send_four(grant_msg(8192), grant_msg(8191), kill_msg(8000, 8192), kill_msg(100, 50));
    send_four(release_msg(9000), release_msg(8191), grant_msg(16383), kill_msg(8191, 8191));
    wait_quiet();
    check_registers();
    free_closed();
    send_one(1, config_msg(int'(CFG_PAGE_LIMIT), 0));
    send_four(grant_msg(0), kill_msg(0, 0), release_msg(0), grant_msg(5));
    send_one(2, config_msg(int'(CFG_PAGE_LIMIT), PAGES));
    send_four(grant_msg(16383), kill_msg(16383, 16383), kill_msg(0, 16383), release_msg(16383));
    wait_quiet();
    free_closed();
    check_registers();

    // underflow from four lanes in one cycle, then clear
    $display("errors: underflow");
    send_four(release_msg(page_at(0, 0, 9, 0)), release_msg(page_at(1, 1, 9, 0)), release_msg(page_at(2, 0, 9, 0)), release_msg(page_at(3, 1, 9, 0)));
    send_four(release_msg(33), release_msg(33), release_msg(33), release_msg(33));
    wait_quiet();
    tick(30);
    check_registers();
    mgmt_write_word(12'h020, 32'h2);
    tick(30);
    check_registers();

    // inject a fault before the scan
    $display("errors: parity fault before the scan");
    raise_count(3000, 2);
    raise_count(3008, 1);
    wait_quiet();
    inject_parity(3000);
    kill_range(0, 2990, 3100, c);
    tick(100);
    expect_state(c, CX_CLOSED);
    check_registers();
    free_context(c);

    // release a corrupted count
    $display("errors: release on a corrupted count");
    mgmt_write_word(12'h020, 32'h3);
    tick(30);
    lower_count(3000, 2);
    wait_quiet();
    tick(30);
    check_registers();
    send_one(2, grant_msg(3000));
    wait_quiet();
    kill_range(1, 3000, 3000, c);
    tick(60);
    expect_state(c, CX_CLOSED);
    check_registers();
    free_context(c);

    // inject a fault after the scan
    $display("errors: parity fault after the scan");
    raise_count(3500, 2);
    raise_count(3501, 1);
    wait_quiet();
    kill_range(3, 3490, 3600, c);
    tick(100);
    expect_state(c, CX_ACTIVE);
    check_totals();
    inject_parity(3500);
    tick(5);
    lower_count(3500, 1);
    wait_quiet();
    tick(40);
    expect_state(c, CX_CLOSED);
    check_registers();
    free_context(c);
    lower_count(3501, 1);
    lower_count(3008, 1);
    wait_quiet();

    // full queues with every response lane stalled
    $display("errors: response lanes held low");
    for (int l = 0; l < LANES; l++)
      set_rsp_ready(l, 0);
    open_window();
    set_generator(GEN_FILL);
    tick(150);
    set_generator(GEN_NONE);
    tick(50);
    close_window();
    if (window_ready_low == 0)
      fail("reqN_ready never fell while every response lane was held low");
    all_ready();
    wait_quiet();
    $display("errors: lanes stalled %0d of %0d cycles, %s", window_ready_low, window_cycles, progress());

    // responses trickle out
    for (int l = 0; l < LANES; l++)
      set_rsp_ready(l, 10);
    set_generator(GEN_MIXED);
    tick(200);
    set_generator(GEN_NONE);
    wait_sent(5000);
    all_ready();
    wait_quiet();
    drain_all();

    // every context busy, completions held and merged
    $display("errors: every context busy");
    for (int k = 0; k < CONTEXTS; k++)
      raise_count(4000 + 100 * k, 1);
    wait_quiet();
    for (int k = 0; k < CONTEXTS; k++)
      send_one(k % LANES, kill_msg(4000 + 100 * k, 4000 + 100 * k + 49));
    send_one(1, kill_msg(6000, 6001));
    wait_quiet();
    tick(80);
    check_totals();
    check_registers();
    mgmt_write_word(12'h014, 32'h0000_00ff);
    tick(SETTLE + 2);
    send_one(2, grant_msg(4010));
    send_one(3, kill_msg(6000, 6001));
    wait_quiet();
    set_cpl_ready(0);
    for (int k = 0; k < CONTEXTS; k++)
      lower_count(4000 + 100 * k, 1);
    wait_sent();
    tick(80);
    check_registers();
    set_cpl_ready(100);
    wait_quiet();
    free_closed();
    check_registers();

    // accept an idle completion late
    $display("errors: idle completion accepted late");
    set_cpl_ready(0);
    c = lowest_free();
    send_one(0, kill_msg(9100, 9200));
    wait_quiet();
    wait_state(c, CX_REPORTED);
    tick(50);
    set_cpl_ready(100);
    wait_state(c, CX_CLOSED);
    tick(60);
    mgmt_write_word(12'h014, 32'(1) << c);
    tick(80);
    c2 = lowest_free();
    if (c2 != c)
      fail($sformatf("context %0d not free after CTX_FREE", c));
    send_one(1, kill_msg(9300, 9310));
    wait_quiet();
    tick(60);
    send_one(2, grant_msg(9150));
    wait_quiet();
    lower_count(9150, 1);
    wait_quiet();
    tick(60);
    free_closed();

    // take isolated responses late
    $display("errors: isolated grants with rsp0_ready low");
    for (int k = 0; k < 2 * RES_CREDITS + 2; k++) begin
      set_rsp_ready(0, 0);
      send_one(0, grant_msg(page_at(2, 1, 50, 2)));
      wait_sent();
      tick(60);
      set_rsp_ready(0, 100);
      wait_quiet();
      tick(60);
    end
    raise_count(page_at(2, 1, 50, 2), 4);
    wait_quiet();
    lower_count(page_at(2, 1, 50, 2), count_model[page_at(2, 1, 50, 2)]);
    wait_quiet();

    // CTX_FREE on an active context is ignored
    $display("errors: CTX_FREE on an active context");
    raise_count(11000, 1);
    wait_quiet();
    kill_range(2, 11000, 11010, c);
    mgmt_write_word(12'h014, 32'(1) << c);
    tick(60);
    send_one(3, grant_msg(11005));
    wait_quiet();
    check_registers();
    lower_count(11000, 1);
    wait_quiet();
    free_closed();

    // unknown opcodes
    $display("errors: unknown opcodes");
    for (int op = 0; op < 16; op++)
      if (op == 0 || op > 4)
        send_one(op % LANES, request(4'(op), op * 100, 0, 0, 0));
    wait_quiet();
    check_registers();
  endtask

  // uncontended latency of grants and completions
  task test_latency();
    int c;
    longint worst;
    int pages [4];
    logic [LANES-1:0] mask;

    // grants through every lane and pipe, each after 40 idle cycles
    // Each grant is timed from the first cycle of its reqN_valid, since an idle unit may take it later.
    $display("latency: grants after 40 idle cycles");
    clear_grant_latency();
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        string lanes;
        lanes = "";
        for (int l = 0; l < LANES; l++) begin
          tick(40);
          if (allocated_count() != 0 || expected.num() != 0 || due_count() != 0)
            fail($sformatf("grant on lane %0d to slice %0d pipe %0d cannot be timed from idle: %0d contexts allocated, %0d responses outstanding", l, s, p, allocated_count(), expected.num()));
          send_one(l, grant_msg(page_at(s, p, 64 * l + 3, s)));
          wait_quiet();
          lanes = $sformatf("%s %0d", lanes, grant_latency_last);
          if (grant_latency_last > 11)
            fail($sformatf("grant on lane %0d to slice %0d pipe %0d after 40 idle cycles: rsp%0d_valid in cycle %0d counted from the first cycle of req%0d_valid, limit 11", l, s, p, l, grant_latency_last, l));
          if (grant_latency_last > grant_latency_max)
            grant_latency_max = grant_latency_last;
        end
        $display("latency: slice %0d pipe %0d, grant latency on lanes 0 to 3:%s cycles", s, p, lanes);
      end
    end
    $display("latency: grant latency %0d cycles", grant_latency_max);

    // refusals from the filter
    raise_count(777, 1);
    wait_quiet();
    kill_range(0, 700, 800, c);
    tick(40);
    send_one(1, grant_msg(750));
    wait_quiet();
    $display("latency: refused grant %0d cycles", grant_latency_last);
    if (grant_latency_last > grant_latency_max)
      grant_latency_max = grant_latency_last;

    // scan beside steady traffic
    test_scan_traffic();

    // one release drains a scanned range
    $display("latency: completions");
    clear_completion_latency();
    tick(100);
    lower_count(777, 1);
    wait_quiet();
    free_closed();
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        int page;
        page = page_at(s, p, 200 + 10 * s, p);
        raise_count(page, 1);
        wait_quiet();
        kill_range(s, page - 40, page + 40, c);
        tick(100);
        lower_count(page, 1);
        wait_quiet();
        free_closed();
      end
    end

    // drain four ranges in one cycle
    $display("latency: four completions in one cycle");
    for (int k = 0; k < 4; k++) begin
      pages[k] = page_at(k, k % 2, 300 + 20 * k, 1);
      raise_count(pages[k], 1);
    end
    wait_quiet();
    for (int k = 0; k < 4; k++)
      send_one(k, kill_msg(pages[k] - 10, pages[k] + 10));
    wait_quiet();
    tick(100);
    worst = completion_messages;
    send_four(release_msg(pages[0]), release_msg(pages[1]), release_msg(pages[2]), release_msg(pages[3]));
    wait_quiet();
    if (completion_messages != worst + 1 || completion_last[15:0] == '0)
      fail($sformatf("four ranges drained in one cycle left in %0d completion messages", completion_messages - worst));
    free_closed();
    $display("latency: completion latency %0d cycles", completion_latency_max);
    $display("FIGURE grant_latency_cycles %0d", grant_latency_max);
    $display("FIGURE completion_latency_cycles %0d", completion_latency_max);
    if (grant_latency_max > 11)
      fail($sformatf("grant latency %0d cycles, limit 11", grant_latency_max));
    if (completion_latency_max > 14)
      fail($sformatf("completion latency %0d cycles, limit 14", completion_latency_max));
  endtask

  // measure accepted updates over a window of generated traffic
  task measure(int mode, int cycles, output real rate);
    set_generator(mode);
    tick(50);
    open_window();
    tick(cycles);
    close_window();
    rate = real'(window_updates) / real'(window_cycles);
  endtask

  // sustained workload: four updates a cycle, eight shootdowns in flight
  task test_workload();
    real rate;
    real start_ns;
    int first;
    int in_flight;
    set_auto_free(1);

    // hold references and start eight shootdowns
    $display("workload: filling");
    set_generator(GEN_FILL);
    tick(300);
    for (int k = 0; k < CONTEXTS; k++) begin
      first = random_range(0, PAGES - 512);
      send_one(k % LANES, kill_msg(first, first + 511));
    end
    tick(20);
    in_flight = allocated_count();
    $display("workload: %0d shootdowns in flight, %0d references held, %s", in_flight, pool.size(), progress());

    // measure the mixed workload
    set_generator(GEN_MIXED);
    tick(50);
    start_ns = $realtime;
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    measure(GEN_MIXED, 1200, rate);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("workload: %0d updates in %0d cycles, lanes stalled %0d cycles, %0d shootdowns still allocated", window_updates, window_cycles, window_ready_low, allocated_count());
    $display("FIGURE updates_per_cycle %0.3f", rate);
    if (in_flight != CONTEXTS)
      fail($sformatf("only %0d shootdowns in flight at the start of the window", in_flight));
    set_generator(GEN_NONE);
    wait_quiet();
    $display("workload: draining, %s", progress());
    drain_all();
    check_registers();

    // split grants and releases by lane
    $display("workload: grants on lanes 0 and 1, releases on lanes 2 and 3");
    set_generator(GEN_FILL);
    tick(60);
    measure(GEN_SPLIT, 500, rate);
    $display("FIGURE split_updates_per_cycle %0.3f", rate);
    if (rate < 3.9)
      fail($sformatf("grants on two lanes and releases on two reach %0.3f updates a cycle", rate));

    // grant on all four lanes
    $display("workload: grants on all four lanes");
    measure(GEN_GRANTS, 500, rate);
    $display("FIGURE grants_updates_per_cycle %0.3f", rate);
    if (rate < 3.9)
      fail($sformatf("grants on all four lanes reach %0.3f updates a cycle", rate));
    set_generator(GEN_NONE);
    wait_quiet();
    drain_all();
    set_auto_free(0);
    $display("workload: %s", progress());
  endtask

  // wait for the unit to settle, then check that every reqN_ready stays low and every slice clock stays stopped
  task expect_asleep(string when, int settle, int cycles);
    longint start;
    tick(settle);
    start = cycle;
    open_window();
    tick(cycles);
    close_window();
    if (window_ready_low != window_cycles)
      fail($sformatf("reqN_ready high in %0d of %0d cycles %s, with the lanes idle and nothing in flight", window_cycles - window_ready_low, window_cycles, when));
    expect_slices_stopped(when, start);
  endtask

  // check that each slice clock stopped soon after the last port transfer and not again since start
  function void expect_slices_stopped(string when, longint start);
    for (int s = 0; s < SLICES; s++) begin
      if (tru_inject_pkg::slice_macros[s] != 8) begin
        fail($sformatf("slice %0d clock has %0d macros reporting it, expected 8, so it cannot be checked %s", s, tru_inject_pkg::slice_macros[s], when));
        continue;
      end
      if (slice_edge_cycle[s] >= start)
        fail($sformatf("slice %0d clock ran in cycle %0d %s, %0d cycles after the last port transfer, with the lanes idle and nothing in flight", s, slice_edge_cycle[s], when, slice_edge_cycle[s] - transfer_cycle_last));
      else if (slice_edge_cycle[s] - transfer_cycle_last > slice_stop_max)
        slice_stop_max = slice_edge_cycle[s] - transfer_cycle_last;
    end
    if (slice_stop_max > IDLE_SETTLE)
      fail($sformatf("a slice clock ran %0d cycles after the last port transfer %s, more than %0d", slice_stop_max, when, IDLE_SETTLE));
  endfunction

  // offer a bundle to an idle unit, which takes it one cycle after the offer and wakes the named slices
  task wake_with(string what, bundle_t bundle, logic [SLICES-1:0] woken, bit others_stay = 0);
    longint unsigned edges [SLICES];
    longint offered;
    for (int s = 0; s < SLICES; s++)
      edges[s] = tru_inject_pkg::slice_clock_edges[s];
    offered = cycle;
    clear_slice_wake();
    send(bundle);
    wait_sent();
    if (bundle_wait_last != 1)
      fail($sformatf("%s after an idle period accepted %0d cycles after it was offered, expected 1", what, bundle_wait_last));
    wait_quiet();
    for (int s = 0; s < SLICES; s++) begin
      if (woken[s] && tru_inject_pkg::slice_clock_edges[s] == edges[s])
        fail($sformatf("%s after an idle period left the clock of slice %0d stopped", what, s));
      if (!woken[s] && others_stay && tru_inject_pkg::slice_clock_edges[s] != edges[s])
        fail($sformatf("%s after an idle period ran the clock of slice %0d, which it does not name", what, s));
      if (woken[s])
        $display("idle: %s ran slice %0d clock %0d edges, the first %0d cycles after the offer", what, s, tru_inject_pkg::slice_clock_edges[s] - edges[s], slice_wake_cycle[s] - offered);
    end
    free_closed();
  endtask

  // idle unit: no lane traffic and no context allocated
  task test_idle();
    bundle_t bundle;
    int page;
    int c;
    check_registers();
    set_parked_traffic(1);
    tick(300);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    expect_asleep("in the idle window", 0, 1500);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("idle: reqN_ready low in %0d of %0d cycles, %s", window_ready_low, window_cycles, progress());
    $display("idle: slice clocks stopped %0d cycles after the last port transfer at most, %0d macros report them", slice_stop_max, tru_inject_pkg::slice_macros[0] + tru_inject_pkg::slice_macros[1] + tru_inject_pkg::slice_macros[2] + tru_inject_pkg::slice_macros[3]);
    $display("idle: filter clock check skipped, since no macro model sits in the filter and the bench does not reach inside the unit; reqN_ready, which is low while the filter's gate is closed, is checked instead");

    // wake the unit with each kind of message, on each lane
    $display("idle: first message after an idle period");
    page = 5;
    bundle.valid = '0;
    bundle.msg = '0;
    bundle.valid[0] = 1;
    bundle.msg[0] = grant_msg(page);
    wake_with("grant on lane 0", bundle, 4'b0010, 1);
    expect_asleep("before a release", IDLE_SETTLE, 16);
    bundle.valid = 4'b0010;
    bundle.msg[1] = release_msg(page);
    wake_with("release on lane 1", bundle, 4'b0010, 1);
    expect_asleep("before a kill", IDLE_SETTLE, 16);
    c = lowest_free();
    bundle.valid = 4'b0100;
    bundle.msg[2] = kill_msg(page, page + 40);
    wake_with("kill on lane 2", bundle, 4'b1111);
    expect_state(c, CX_FREE);
    expect_asleep("before a configuration", IDLE_SETTLE, 16);
    bundle.valid = 4'b1000;
    bundle.msg[3] = config_msg(int'(CFG_CEILING), 32767);
    wake_with("configuration on lane 3", bundle, 4'b0000);
    expect_asleep("before four grants", IDLE_SETTLE, 16);
    bundle.valid = 4'b1111;
    for (int l = 0; l < LANES; l++)
      bundle.msg[l] = grant_msg(page_at(l, l % 2, 90 + l, 0));
    wake_with("four grants", bundle, 4'b1111);
    expect_asleep("after four grants", IDLE_SETTLE, 16);
    $display("idle: reqN_ready fell %0d cycles after the last accepted message", ready_high_last + 1 - accepted_cycle_last);
    $display("idle: slice clocks stopped %0d cycles after the last port transfer at most", slice_stop_max);
    set_parked_traffic(0);
    for (int l = 0; l < LANES; l++)
      lower_count(page_at(l, l % 2, 90 + l, 0), 1);
    wait_quiet();
    $display("idle: %s", progress());
  endtask

  // random traffic with random readies
  task test_random();
    logic [31:0] data;
    set_auto_free(1);
    set_generator(GEN_RANDOM);
    for (int l = 0; l < LANES; l++)
      set_rsp_ready(l, 70);
    set_cpl_ready(50);
    for (int step = 0; step < 30; step++) begin
      tick(100);
      mgmt_check(REGISTER_ADDRESSES[random_range(0, 11)]);
      if (step % 10 == 9)
        $display("random: %s", progress());
    end
    set_generator(GEN_NONE);
    all_ready();
    wait_quiet();
    send_one(0, config_msg(int'(CFG_CEILING), 32767));
    drain_all();
    set_auto_free(0);
    check_registers();
    $display("random: %0d kills followed a CONFIG within one cycle, and %0d reads showed such a context free while it waited", kills_behind_config, reads_excused_free);
  endtask

`include "tru_tb_counts.svh"
`include "tru_tb_top.svh"
