// Count arithmetic and ceiling sequences of the unit testbench

  // write a count into its macro row with good parity
  // The model takes the new count at once; the macro takes it before the next read of its row.
  task set_count(int page, int value);
    int word;
    int slot;
    int waited;
    logic [15:0] flip;
    waited = 0;
    while (tru_inject_pkg::inject_armed) begin
      tick();
      waited++;
      if (waited > 200) begin
        fail($sformatf("count write to page %0d still pending after 200 cycles", page));
        return;
      end
    end
    word = page >> 5;
    slot = (page >> 3) & 3;
    flip = 16'((count_model[page] ^ value) & 32'h7fff);
    flip[15] = ^flip[14:0];
    tru_inject_pkg::inject_site[0] = $sformatf("u_slice%0d", page & 3);
    tru_inject_pkg::inject_site[1] = $sformatf("u_pipe%0d", (page >> 2) & 1);
    tru_inject_pkg::inject_site[2] = $sformatf("u_bank%0d", word >> 7);
    tru_inject_pkg::inject_site[3] = "";
    tru_inject_pkg::inject_row = word & 127;
    tru_inject_pkg::inject_mask = 64'(flip) << (16 * slot);
    tru_inject_pkg::inject_armed = 1;
    injections_requested++;
    count_model[page] = value;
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
