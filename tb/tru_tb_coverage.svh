// Register ranges and error counter limits of the unit testbench

  // read a register and compare it with a value from the specification
  task expect_register(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    mgmt_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %0d (%08h), expected %0d", what, addr, data, data, value));
  endtask

  // write a register through a CONFIG message and check what it holds
  task configure(int lane, int index, logic [31:0] value, logic [31:0] held);
    logic [11:0] addr;
    addr = index == int'(CFG_PAGE_LIMIT) ? 12'h008 : 12'h00C;
    send_one(lane, config_msg(index, value));
    wait_quiet();
    tick(4);
    expect_register(addr, held, $sformatf("CONFIG %0d with value %08h", index, value));
  endtask

  // values above a register's range are written as its maximum
  task test_config_ranges();
    int page;
    $display("coverage: page limit values beyond the range");
    configure(0, int'(CFG_PAGE_LIMIT), 100, 100);
    configure(1, int'(CFG_PAGE_LIMIT), 16385, PAGES);
    configure(2, int'(CFG_PAGE_LIMIT), 100, 100);
    configure(3, int'(CFG_PAGE_LIMIT), 32'h0001_0005, PAGES);
    send_four(grant_msg(16383), grant_msg(200), grant_msg(5), release_msg(16383));
    wait_quiet();
    configure(0, int'(CFG_PAGE_LIMIT), 100, 100);
    configure(1, int'(CFG_PAGE_LIMIT), 32'hffff_ffff, PAGES);
    send_one(2, kill_msg(16000, 16383));
    wait_quiet();
    free_closed();

    $display("coverage: ceiling values beyond the range");
    page = page_at(1, 0, 77, 2);
    configure(2, int'(CFG_CEILING), 2, 2);
    configure(3, int'(CFG_CEILING), 32'h0002_0003, 32767);
    raise_count(page, 4);
    wait_quiet();
    configure(0, int'(CFG_CEILING), 2, 2);
    configure(1, int'(CFG_CEILING), 32'h0000_8000, 32767);
    raise_count(page, 1);
    wait_quiet();
    configure(2, int'(CFG_CEILING), 2, 2);
    configure(3, int'(CFG_CEILING), 40000, 32767);
    raise_count(page, 1);
    wait_quiet();

    // check an unknown register with a large value writes nothing
    $display("coverage: unknown register with a large value");
    configure(0, int'(CFG_PAGE_LIMIT), 300, 300);
    send_one(1, config_msg(5, 32'h8000_0000));
    send_one(2, config_msg(2, 32'h0000_ffff));
    wait_quiet();
    tick(4);
    expect_register(12'h008, 300, "CONFIG to registers 5 and 2");
    expect_register(12'h00C, 32767, "CONFIG to registers 5 and 2");

    // apply clamped values in lane order within one cycle
    $display("coverage: clamped values between lanes of one cycle");
    send_four(config_msg(int'(CFG_PAGE_LIMIT), 50), grant_msg(16000), config_msg(int'(CFG_PAGE_LIMIT), 32'h0010_0000), grant_msg(16001));
    send_four(config_msg(int'(CFG_CEILING), 1), grant_msg(page), config_msg(int'(CFG_CEILING), 32'hffff_0001), grant_msg(page));
    wait_quiet();
    tick(4);
    expect_register(12'h008, PAGES, "page limit after clamped values in one cycle");
    expect_register(12'h00C, 32767, "ceiling after clamped values in one cycle");
    check_registers();
    lower_count(page, count_model[page]);
    lower_count(16001, count_model[16001]);
    lower_count(16383, count_model[16383]);
    lower_count(200, count_model[200]);
    lower_count(5, count_model[5]);
    wait_quiet();
    check_registers();
  endtask

  // wait until a requested parity flip has landed in its macro
  task wait_injection();
    for (int waited = 0; tru_inject_pkg::inject_armed; waited++) begin
      if (waited > 200) begin
        fail("parity injection still pending after 200 cycles");
        return;
      end
      tick();
    end
  endtask

  // release slot 'slot' of word 'word' on every pipe, four slices a cycle
  task release_bundles(int word, int slot, int bundles);
    bundle_t bundle;
    int sent;
    sent = 0;
    bundle.valid = '1;
    while (sent < bundles) begin
      for (int b = 0; b < 256 && sent < bundles; b++) begin
        for (int l = 0; l < LANES; l++)
          bundle.msg[l] = release_msg(page_at(l, sent % 2, word, slot));
        send(bundle);
        sent++;
      end
      wait_sent();
    end
  endtask

  // error counters stop at 65,535 and clear to 0
  task test_error_limits();
    int page;
    for (int s = 0; s < 4; s++)
      for (int p = 0; p < 2; p++)
        if (count_model[page_at(s, p, 450, 0)] != 0 || count_model[page_at(s, p, 451, 1)] != 0)
          fail($sformatf("pages of slice %0d pipe %0d hold references before the counter test", s, p));
    mgmt_write_word(12'h020, 32'h3);
    tick(30);

    $display("coverage: underflow counter up to its limit, %s", progress());
    release_bundles(450, 0, 16383);
    tick(30);
    expect_register(12'h028, 65532, "UNDERFLOW_COUNT after 65,532 underflows");
    release_bundles(450, 0, 2);
    tick(30);
    expect_register(12'h028, 65535, "UNDERFLOW_COUNT after 65,540 underflows");
    expect_register(12'h020, 32'h2, "ERR_STATUS after underflows alone");
    release_bundles(450, 0, 1);
    tick(30);
    expect_register(12'h028, 65535, "UNDERFLOW_COUNT held at its limit");
    mgmt_write_word(12'h020, 32'h2);
    tick(30);
    expect_register(12'h028, 0, "UNDERFLOW_COUNT after its clear");
    send_one(0, release_msg(page_at(2, 1, 450, 0)));
    wait_quiet();
    tick(30);
    expect_register(12'h028, 1, "UNDERFLOW_COUNT after one underflow");

    $display("coverage: parity counter up to its limit, %s", progress());
    mgmt_write_word(12'h020, 32'h3);
    tick(30);
    for (int n = 0; n < 8; n++) begin
      page = page_at(n % 4, n / 4, 451, 1);
      inject_parity(page);
      send_one(n % LANES, release_msg(page));
      wait_sent();
      wait_injection();
    end
    tick(30);
    expect_register(12'h024, 8, "PARITY_COUNT after one release on each corrupted page");
    release_bundles(451, 1, 16381);
    tick(30);
    expect_register(12'h024, 65532, "PARITY_COUNT after 65,532 parity errors");
    release_bundles(451, 1, 2);
    tick(30);
    expect_register(12'h024, 65535, "PARITY_COUNT after 65,540 parity errors");
    expect_register(12'h020, 32'h1, "ERR_STATUS after parity errors alone");
    expect_register(12'h028, 0, "UNDERFLOW_COUNT after parity errors alone");
    mgmt_write_word(12'h020, 32'h1);
    tick(30);
    expect_register(12'h024, 0, "PARITY_COUNT after its clear");
    send_one(3, release_msg(page_at(3, 1, 451, 1)));
    wait_quiet();
    tick(30);
    expect_register(12'h024, 1, "PARITY_COUNT after one parity error");
    check_registers();

    // clear the corrupted pages with a reset
    reset_unit();
    wait_init();
    check_registers();
    $display("coverage: counters done, %s", progress());
  endtask

  task test_coverage();
    test_config_ranges();
    test_error_limits();
  endtask
