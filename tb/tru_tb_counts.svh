// Count arithmetic and ceiling sequences of the unit testbench

  // write the four counts of one macro word with good parity
  // The model takes the new counts at once; the macro takes them before the next read of its row.
  task set_word(int slice, int pipe, int word, int values [4]);
    int page;
    int waited;
    logic [15:0] flip;
    logic [63:0] mask;
    waited = 0;
    while (tru_inject_pkg::inject_armed) begin
      tick();
      waited++;
      if (waited > 200) begin
        fail($sformatf("count write to slice %0d pipe %0d word %0d still pending after 200 cycles", slice, pipe, word));
        return;
      end
    end
    mask = '0;
    for (int slot = 0; slot < 4; slot++) begin
      page = page_at(slice, pipe, word, slot);
      flip = 16'((count_model[page] ^ values[slot]) & 32'h7fff);
      flip[15] = ^flip[14:0];
      mask[16 * slot +: 16] = flip;
      count_model[page] = values[slot];
    end
    tru_inject_pkg::inject_site[0] = $sformatf("u_slice%0d", slice);
    tru_inject_pkg::inject_site[1] = $sformatf("u_pipe%0d", pipe);
    tru_inject_pkg::inject_site[2] = $sformatf("u_bank%0d", word >> 7);
    tru_inject_pkg::inject_site[3] = "";
    tru_inject_pkg::inject_row = word & 127;
    tru_inject_pkg::inject_mask = mask;
    tru_inject_pkg::inject_armed = 1;
    injections_requested++;
  endtask

  // write one count and keep the other three of its word
  task set_count(int page, int value);
    int values [4];
    for (int slot = 0; slot < 4; slot++)
      values[slot] = count_model[page_at(page & 3, (page >> 2) & 1, page >> 5, slot)];
    values[(page >> 3) & 3] = value;
    set_word(page & 3, (page >> 2) & 1, page >> 5, values);
  endtask

  // return a page to zero through one release
  task clear_count(int page);
    set_count(page, 1);
    lower_count(page, 1);
    wait_quiet();
  endtask

  // step counts up and down across every carry on every pipe
  task test_carries();
    int page;
    $display("errors: counts across every carry");
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        for (int k = 1; k < 15; k++) begin
          page = page_at(s, p, 400 + k, k % 4);
          set_count(page, (1 << k) - 1);
          raise_count(page, 2);
          wait_quiet();
          lower_count(page, 2);
          raise_count(page, 1);
          send_one(0, release_msg(page));
          send_one(1, release_msg(page));
          raise_count(page, 2);
          wait_quiet();
          clear_count(page);
        end
      end
    end
    $display("errors: carries %s", progress());
  endtask

  // saturate exactly at many ceilings
  task test_ceilings();
    int limits [$];
    int page;
    int limit;
    $display("errors: saturation at many ceilings");
    for (int j = 1; j < 15; j++) begin
      limits.push_back(1 << j);
      limits.push_back((1 << j) + 1);
      limits.push_back((1 << (j + 1)) - 1);
      limits.push_back((1 << (j + 1)) - 2);
    end
    limits.push_back(16'h5555);
    limits.push_back(16'h2aaa);
    limits.push_back(16'h4924);
    limits.push_back(16'h3333);
    limits.push_back(16'h0f0f);
    limits.push_back(16'h70f0);
    for (int i = 0; i < 12; i++)
      limits.push_back(random_range(2, 32766));
    foreach (limits[i]) begin
      limit = limits[i];
      if (limit > 32767 || limit < 2)
        continue;
      page = page_at(i % 4, (i / 4) % 2, 450 + (i % 16), (i / 8) % 4);
      send_one(i % LANES, config_msg(int'(CFG_CEILING), limit));
      wait_quiet();
      set_count(page, limit - 2);
      raise_count(page, 3);
      wait_quiet();
      if (limit < 32767) begin
        set_count(page, limit + 1);
        raise_count(page, 1);
        wait_quiet();
      end
      clear_count(page);
    end
    send_one(0, config_msg(int'(CFG_CEILING), 32767));
    wait_quiet();
    check_registers();
    $display("errors: ceilings %s", progress());
  endtask

  // scan a range beside steady single-pipe traffic
  // Under a backlog a pipe gives one slot in sixteen to its scan, so the scan still
  // finishes while updates keep most of the slots.
  task scan_under_traffic(int slice, int pipe, int words, int bound, output longint scan_cycles, output longint worst);
    int c;
    longint start;
    c = lowest_free();
    start = cycle;
    send_one(slice, kill_msg(32 * 300, 32 * (300 + words) - 1));
    tick(3);
    response_latency_max = 0;
    set_generator(GEN_PIPE);
    set_pipe(slice, pipe);
    scan_cycles = -1;
    while (cycle - start < bound) begin
      tick();
      if (scan_cycles < 0 && ctx_state[c] != CX_ACTIVE && ctx_state[c] != CX_FREE)
        scan_cycles = cycle - start;
    end
    worst = response_latency_max;
    set_generator(GEN_NONE);
    wait_quiet();
    if (scan_cycles < 0)
      fail($sformatf("a %0d-word scan beside steady traffic on slice %0d pipe %0d did not complete in %0d cycles", words, slice, pipe, bound));
    if (worst > 48)
      fail($sformatf("responses on slice %0d pipe %0d took up to %0d cycles beside a %0d-word scan (bound 48)", slice, pipe, worst, words));
    free_closed();
    drain_all();
  endtask

  task test_scan_traffic();
    longint scan_cycles;
    longint worst;
    $display("latency: scans beside steady single-pipe traffic");
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        scan_under_traffic(s, p, 64, 1600, scan_cycles, worst);
        $display("latency: slice %0d pipe %0d scan of 64 words in %0d cycles, responses within %0d cycles", s, p, scan_cycles, worst);
      end
    end
  endtask

  // release held references while their range is still being scanned
  // Releases behind the scan retire in the cycle that a scan word adds its sum.
  task test_scan_releases();
    int c;
    int pages [$];
    $display("collisions: releases beside a scan in progress");
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        pages.delete();
        for (int w = 0; w < 64; w++)
          for (int slot = 0; slot < 4; slot++)
            pages.push_back(page_at(s, p, 100 + w, slot));
        for (int i = 0; i < pages.size(); i += 4)
          send_four(grant_msg(pages[i]), grant_msg(pages[i + 1]), grant_msg(pages[i + 2]), grant_msg(pages[i + 3]));
        for (int i = 0; i < 40; i++)
          raise_count(pages[i], 8);
        wait_quiet();
        for (int k = 0; k < (2 * s + p + 2) % CONTEXTS; k++)
          kill_range(k % LANES, 16000 + 2 * k, 16001 + 2 * k, c);
        c = lowest_free();
        send_one(s, kill_msg(page_at(0, 0, 100, 0), page_at(3, 1, 299, 3)));
        tick(12);
        for (int round = 0; round < 8; round++)
          for (int i = 0; i < 40; i += 4)
            send_four(release_msg(pages[i]), release_msg(pages[i + 1]), release_msg(pages[i + 2]), release_msg(pages[i + 3]));
        wait_quiet();
        for (int i = 0; i < pages.size(); i += 4)
          send_four(release_msg(pages[i]), release_msg(pages[i + 1]), release_msg(pages[i + 2]), release_msg(pages[i + 3]));
        wait_quiet();
        expect_state(c, CX_CLOSED);
        check_totals();
        free_closed();
      end
    end
    $display("collisions: %s", progress());
  endtask

  // hold a scanned range with references in its last word while the unit idles
  // A context rearmed below the last one scanned makes the round robin wrap.
  task hold_word(int k, int word);
    int c;
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        raise_count(page_at(s, p, word, 3), 2 + 2 * s + p);
    wait_quiet();
    c = lowest_free();
    if (c != k)
      fail($sformatf("context %0d free where %0d was expected", c, k));
    send_one(k % LANES, kill_msg(page_at(0, 0, word, 0), page_at(3, 1, word, 3)));
    wait_quiet();
    tick(80);
    check_totals();
  endtask

  task release_word(int word);
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        lower_count(page_at(s, p, word, 3), count_model[page_at(s, p, word, 3)]);
    wait_quiet();
  endtask

  task test_idle_totals();
    $display("collisions: totals of scanned ranges held while idle");
    for (int k = 0; k < CONTEXTS; k++)
      hold_word(k, 130 + k);
    for (int k = 3; k >= 2; k--) begin
      release_word(130 + k);
      free_closed();
      hold_word(k, 130 + k);
      tick(80);
      check_totals();
    end
    for (int k = 0; k < CONTEXTS; k++)
      release_word(130 + k);
    free_closed();
    $display("collisions: %s", progress());
  endtask

  // undo an injected parity fault
  task repair_parity(int page);
    int word;
    int waited;
    waited = 0;
    while (tru_inject_pkg::inject_armed) begin
      tick();
      waited++;
      if (waited > 200) begin
        fail($sformatf("parity repair of page %0d still pending after 200 cycles", page));
        return;
      end
    end
    word = page >> 5;
    tru_inject_pkg::inject_site[0] = $sformatf("u_slice%0d", page & 3);
    tru_inject_pkg::inject_site[1] = $sformatf("u_pipe%0d", (page >> 2) & 1);
    tru_inject_pkg::inject_site[2] = $sformatf("u_bank%0d", word >> 7);
    tru_inject_pkg::inject_site[3] = "";
    tru_inject_pkg::inject_row = word & 127;
    tru_inject_pkg::inject_mask = 64'h1 << (16 * ((page >> 3) & 3));
    tru_inject_pkg::inject_armed = 1;
    injections_requested++;
    corrupt_model[page] = 0;
  endtask

  // grant a bad count right behind two updates to its word
  task test_forwarded_parity();
    int page;
    int bad;
    $display("errors: parity fault behind updates to its word");
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int pages [4];
          for (int slot = 0; slot < 4; slot++)
            pages[slot] = page_at(s, p, 470 + lane, slot);
          bad = pages[(lane + 2) % 4];
          raise_count(bad, 1);
          wait_quiet();
          inject_parity(bad);
          send_four(grant_msg(pages[0]), grant_msg(pages[1]), grant_msg(pages[2]), grant_msg(pages[3]));
          send_four(grant_msg(pages[3]), grant_msg(pages[2]), grant_msg(pages[1]), grant_msg(pages[0]));
          wait_quiet();
          repair_parity(bad);
          for (int slot = 0; slot < 4; slot++)
            lower_count(pages[slot], count_model[pages[slot]]);
          wait_quiet();
        end
      end
    end
    $display("errors: forwarded parity %s", progress());
  endtask

  // hold overlapping scanned ranges with references in their last words while idle
  task test_overlap_totals();
    int c;
    int pages [$];
    $display("collisions: totals of overlapping scanned ranges held while idle");
    for (int k = 0; k < CONTEXTS; k++) begin
      pages.delete();
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 2; p++)
          pages.push_back(page_at(s, p, 130 + k, 3));
      foreach (pages[i])
        raise_count(pages[i], 2 + i);
      wait_quiet();
      c = lowest_free();
      send_one(k % LANES, kill_msg(page_at(0, 0, 128, 0), page_at(3, 1, 130 + k, 3)));
      wait_quiet();
      tick(80);
      check_totals();
    end
    for (int k = 0; k < CONTEXTS; k++)
      release_word(130 + k);
    free_closed();
    $display("collisions: %s", progress());
  endtask

  // spread a sum over the pages of whole words
  // Neighbouring pages lie on different slices, so an amount moved from one to the next keeps the sum
  // and gives each slice a total of its own.
  function void spread_sum(ref int values [$], input int first_word, input int words, input longint sum);
    int first;
    int pages;
    int extra;
    int base;
    int limit;
    int moved;
    first = 32 * first_word;
    pages = 32 * words;
    base = int'(sum / longint'(pages));
    extra = int'(sum % longint'(pages));
    for (int i = 0; i < pages; i++)
      values[first + i] = base + (i < extra ? 1 : 0);
    for (int i = 0; i + 1 < pages; i += 2) begin
      limit = values[first + i + 1];
      if (32767 - values[first + i] < limit)
        limit = 32767 - values[first + i];
      moved = random_range(0, limit);
      values[first + i] += moved;
      values[first + i + 1] -= moved;
    end
  endfunction

  // hold one total per context in nested ranges that share their last page
  // Each range adds whole words below the next smaller one, so every context spans all four slices.
  task hold_wide_totals(logic [28:0] pattern);
    localparam int END_WORD = 486;
    localparam int WORD_MAX = 32 * 32767;
    longint target [CONTEXTS];
    int order [CONTEXTS];
    int first_word [CONTEXTS];
    int values [$];
    int word_values [4];
    longint below;
    int word;
    int words;
    int scan_words;
    int swap;
    int c;

    // choose the totals and sort the contexts by them
    // Each context XORs its own mask into the low 20 bits, so no two totals are equal and the two
    // rounds' patterns still complement each other in every context.
    for (int k = 0; k < CONTEXTS; k++) begin
      target[k] = longint'(pattern ^ 29'((k * 32'h2f5a3) & 32'hfffff));
      order[k] = k;
    end
    for (int i = 1; i < CONTEXTS; i++)
      for (int j = i; j > 0 && target[order[j]] < target[order[j - 1]]; j--) begin
        swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end

    // lay out the words from the smallest range outwards
    for (int p = 0; p < 32 * END_WORD; p++)
      values.push_back(0);
    word = END_WORD;
    below = 0;
    for (int i = 0; i < CONTEXTS; i++) begin
      c = order[i];
      words = int'((target[c] - below + WORD_MAX - 1) / WORD_MAX);
      if (words < 1)
        words = 1;
      word -= words;
      if (word < 0) begin
        fail($sformatf("totals of pattern %08h do not fit below word %0d", pattern, END_WORD));
        return;
      end
      spread_sum(values, word, words, target[c] - below);
      first_word[c] = word;
      below = target[c];
    end

    // write each pipe's words while grants to a spare page of that pipe run its clock
    // Grants to one page are taken more slowly than a word is written, so at most two are kept waiting,
    // and the first grant to the next pipe does not queue behind the last pipe's backlog.
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        for (int w = word; w < END_WORD; w++) begin
          for (int slot = 0; slot < 4; slot++)
            word_values[slot] = values[page_at(s, p, w, slot)];
          set_word(s, p, w, word_values);
          if (w == word || bundle_queue.size() < 2)
            raise_count(page_at(s, p, END_WORD, 0), 1);
        end
    wait_injection();
    wait_quiet();

    // kill the ranges and wait for every scan, a word a cycle on each pipe
    scan_words = 0;
    for (int k = 0; k < CONTEXTS; k++) begin
      kill_range(k % LANES, 32 * first_word[k], 32 * END_WORD - 1, c);
      if (c != k)
        fail($sformatf("kill %0d took context %0d", k, c));
      scan_words += END_WORD - first_word[k];
    end
    tick(scan_words + 100);
    for (int k = 0; k < CONTEXTS; k++) begin
      expect_state(k, CX_ACTIVE);
      $display("reset: context %0d holds %0d references (%07h) on pages %0d..%0d", k, ctx_sum[k], ctx_sum[k], ctx_first[k], ctx_last[k]);
      if (ctx_sum[k] != target[k])
        fail($sformatf("context %0d holds %0d references in the scoreboard, %0d were written", k, ctx_sum[k], target[k]));
    end
    check_totals();

    // reset and check that the ranges start from zero
    reset_unit();
    wait_init();
    check_registers();
    for (int s = 0; s < 4; s++)
      send_four(grant_msg(page_at(s, 0, word, s)), grant_msg(page_at(s, 1, word, s)),
                grant_msg(page_at(s, 0, END_WORD - 1, 3 - s)), grant_msg(page_at(s, 1, END_WORD - 1, 3 - s)));
    wait_quiet();
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++) begin
        lower_count(page_at(s, p, word, s), count_model[page_at(s, p, word, s)]);
        lower_count(page_at(s, p, END_WORD - 1, 3 - s), count_model[page_at(s, p, END_WORD - 1, 3 - s)]);
      end
    wait_quiet();
  endtask

  // read every bit of every context's TOTAL as 1 in one round and as 0 in the other
  task test_wide_totals();
    $display("reset: wide totals in every context");
    hold_wide_totals(29'h0aaa_aaaa);
    hold_wide_totals(29'h1555_5555);
    check_registers();
    $display("reset: %s", progress());
  endtask
