// Translation retirement unit testbench

`timescale 1ns / 1ps

module tru_tb;
  import tru_tb_pkg::*;

  real period_ns;
  logic clk = 0;
  tru_bench bench;

  logic drive_rst_n;
  logic drive_scan_en;
  logic [23:0] drive_scan_in;
  logic [3:0] drive_req_valid;
  logic [3:0][127:0] drive_req_msg;
  logic [3:0] drive_rsp_ready;
  logic drive_mgmt_valid;
  logic drive_mgmt_write;
  logic [11:0] drive_mgmt_addr;
  logic [31:0] drive_mgmt_wdata;
  logic drive_cpl_ready;

  tru_tb_if bus (
    .clk(clk)
  );

  tru dut (
    .clk(clk),
    .rst_n(drive_rst_n),
    .scan_en(drive_scan_en),
    .scan_in(drive_scan_in),
    .scan_out(bus.scan_out),
    .req0_valid(drive_req_valid[0]),
    .req0_ready(bus.req_ready[0]),
    .req0_msg(drive_req_msg[0]),
    .req1_valid(drive_req_valid[1]),
    .req1_ready(bus.req_ready[1]),
    .req1_msg(drive_req_msg[1]),
    .req2_valid(drive_req_valid[2]),
    .req2_ready(bus.req_ready[2]),
    .req2_msg(drive_req_msg[2]),
    .req3_valid(drive_req_valid[3]),
    .req3_ready(bus.req_ready[3]),
    .req3_msg(drive_req_msg[3]),
    .rsp0_valid(bus.rsp_valid[0]),
    .rsp0_ready(drive_rsp_ready[0]),
    .rsp0_msg(bus.rsp_msg[0]),
    .rsp1_valid(bus.rsp_valid[1]),
    .rsp1_ready(drive_rsp_ready[1]),
    .rsp1_msg(bus.rsp_msg[1]),
    .rsp2_valid(bus.rsp_valid[2]),
    .rsp2_ready(drive_rsp_ready[2]),
    .rsp2_msg(bus.rsp_msg[2]),
    .rsp3_valid(bus.rsp_valid[3]),
    .rsp3_ready(drive_rsp_ready[3]),
    .rsp3_msg(bus.rsp_msg[3]),
    .mgmt_valid(drive_mgmt_valid),
    .mgmt_ready(bus.mgmt_ready),
    .mgmt_write(drive_mgmt_write),
    .mgmt_addr(drive_mgmt_addr),
    .mgmt_wdata(drive_mgmt_wdata),
    .mgmt_rvalid(bus.mgmt_rvalid),
    .mgmt_rdata(bus.mgmt_rdata),
    .cpl_valid(bus.cpl_valid),
    .cpl_ready(drive_cpl_ready),
    .cpl_msg(bus.cpl_msg)
  );

  // make the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // start the bench
  initial begin
    bus.rst_n = 0;
    bus.scan_en = 0;
    bus.scan_in = '0;
    bus.req_valid = '0;
    bus.req_msg = '0;
    bus.rsp_ready = '0;
    bus.mgmt_valid = 0;
    bus.mgmt_write = 0;
    bus.mgmt_addr = '0;
    bus.mgmt_wdata = '0;
    bus.cpl_ready = 0;
    apply_inputs();
    drive_req_valid = bus.req_valid;
    bench = new(bus);
    bench.run();
  end

  // copy the bench's inputs to the ports, all but the lane valids
  // The ports are driven from these module variables and not from the interface, because Verilator
  // does not re-evaluate some of the netlist's logic after a write through a virtual interface.
  function automatic void apply_inputs();
    drive_rst_n = bus.rst_n;
    drive_scan_en = bus.scan_en;
    drive_scan_in = bus.scan_in;
    drive_req_msg = bus.req_msg;
    drive_rsp_ready = bus.rsp_ready;
    drive_mgmt_valid = bus.mgmt_valid;
    drive_mgmt_write = bus.mgmt_write;
    drive_mgmt_addr = bus.mgmt_addr;
    drive_mgmt_wdata = bus.mgmt_wdata;
    drive_cpl_ready = bus.cpl_ready;
  endfunction

  // drive and check at every falling edge
  // The lane valids are applied an eighth of a period after the other inputs, and reqN_ready is
  // checked after each step, to see that it depends on neither in the same cycle.
  always @(negedge clk)
    if (bench != null) begin
      logic [3:0] valid_before;
      bench.step();
      apply_inputs();
      #(period_ns / 8.0);
      bench.check_ready_inputs();
      valid_before = drive_req_valid;
      drive_req_valid = bus.req_valid;
      #(period_ns / 8.0);
      bench.check_ready_valid(valid_before);
    end

endmodule
