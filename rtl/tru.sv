// Translation retirement unit top level

module tru
  import tru_pkg::*;
(
  input  logic                  req0_valid,
  output logic                  req0_ready,
  input  logic [127:0]          req0_msg,
  input  logic                  req1_valid,
  output logic                  req1_ready,
  input  logic [127:0]          req1_msg,
  input  logic                  req2_valid,
  output logic                  req2_ready,
  input  logic [127:0]          req2_msg,
  input  logic                  req3_valid,
  output logic                  req3_ready,
  input  logic [127:0]          req3_msg,
  output logic                  rsp0_valid,
  input  logic                  rsp0_ready,
  output logic [63:0]           rsp0_msg,
  output logic                  rsp1_valid,
  input  logic                  rsp1_ready,
  output logic [63:0]           rsp1_msg,
  output logic                  rsp2_valid,
  input  logic                  rsp2_ready,
  output logic [63:0]           rsp2_msg,
  output logic                  rsp3_valid,
  input  logic                  rsp3_ready,
  output logic [63:0]           rsp3_msg,
  input  logic                  mgmt_valid,
  output logic                  mgmt_ready,
  input  logic                  mgmt_write,
  input  logic [11:0]           mgmt_addr,
  input  logic [31:0]           mgmt_wdata,
  output logic                  mgmt_rvalid,
  output logic [31:0]           mgmt_rdata,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [63:0]           cpl_msg,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [23:0]           scan_in,
  output logic [23:0]           scan_out
);

  logic rst_n_q;
  logic run_q;
  logic [3:0] slice_initialized_q;
  logic [CFG_W-1:0] cfg_q;
  logic [CFG_W-1:0] cfg_last_q;
  logic config_changed_q;
  logic config_loaded_q;

  logic [3:0] slice_clk;
  logic filter_clk;
  logic [4:0] gate_opened;

  logic [3:0] filter_ready;
  logic filter_awake;
  logic [3:0] lane_ready;
  logic [3:0] lane_valid;
  logic [3:0][127:0] lane_msg;
  logic [3:0][3:0] lane_opcode;
  logic [3:0][1:0] lane_slice;
  logic [3:0] config_offered;

  logic [7:0] dsp_valid;
  logic [7:0][DSP_W-1:0] dsp_data;
  logic [7:0] dsp_credit;
  logic [7:0] result_valid;
  logic [7:0][RES_W-1:0] result_data;
  logic [7:0][3:0] result_credit;
  logic [3:0] response_valid;
  logic [3:0][FRS_W-1:0] response_data;
  logic [3:0] response_credit;
  logic [3:0][CONTEXTS*TOT_W-1:0] report;
  logic [CONTEXTS-1:0] ctx_free;
  logic [CFG_W-1:0] cfg_data;
  logic [3:0] wake_slice;
  logic [4:0] sts_busy;
  logic [CONTEXTS-1:0] sts_allocated;
  logic sts_configured;
  logic [CONTEXTS-1:0] allocated_q;
  logic configured_q;
  logic [3:0] sts_init_done;
  logic [3:0][1:0] err_parity;
  logic [3:0][1:0] err_underflow;

  logic [3:0] rsp_valid_q;
  logic [3:0] rsp_ready;
  logic [3:0] rsp_taken;
  logic [3:0][63:0] rsp_msg;
  logic [1:0][CONTEXTS-1:0] pair_done;
  logic [1:0][CONTEXTS-1:0] pair_gen;
  logic [1:0][CONTEXTS-1:0] pair_zero;
  logic [1:0][CONTEXTS-1:0] pair_failed;
  logic [CONTEXTS-1:0][SUM_W-1:0] context_total;
  logic [CONTEXTS-1:0][1:0] context_state;
  logic [CONTEXTS-1:0] context_failed;
  logic free_write;
  logic [CONTEXTS-1:0] free_mask;
  logic cpl_valid_q;
  logic cpl_taken;
  logic mgmt_accept;
  logic read_valid_q;
  logic [3:0] slice_credit;

  // register the reset pin
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // register slice initialization and start the filter
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slice_initialized_q <= '0;
      run_q <= 1'b0;
    end else begin
      slice_initialized_q <= sts_init_done;
      run_q <= (slice_initialized_q == 4'hF);
    end
  end

  // register the configuration and notice changes
  // A change opens the slice clocks for a few cycles, so that an idle slice captures the new levels.
  // cfg_data changes only after a filter clock edge, and cfg_q only one cycle after it loads, so both
  // registers hold otherwise.
  always_ff @(posedge clk) begin
    config_loaded_q <= gate_opened[4];
    if (gate_opened[4]) begin
      cfg_q <= cfg_data;
    end
    if (config_loaded_q) begin
      cfg_last_q <= cfg_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      config_changed_q <= 1'b0;
    end else begin
      config_changed_q <= (cfg_q != cfg_last_q);
    end
  end

  // gather the lanes
  assign lane_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign lane_msg = {req3_msg, req2_msg, req1_msg, req0_msg};
  assign req0_ready = filter_ready[0] && filter_awake && rst_n_q;
  assign req1_ready = filter_ready[1] && filter_awake && rst_n_q;
  assign req2_ready = filter_ready[2] && filter_awake && rst_n_q;
  assign req3_ready = filter_ready[3] && filter_awake && rst_n_q;
  assign lane_ready = {req3_ready, req2_ready, req1_ready, req0_ready};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_opcode[lane] = lane_msg[lane][REQ_OPCODE_LSB +: 4];
    assign lane_slice[lane] = lane_msg[lane][REQ_PAGE_LSB +: 2];
    assign config_offered[lane] = lane_valid[lane] && (lane_opcode[lane] == OP_CONFIG);
  end

  // decode lanes and dispatch updates
  tru_filter u_filter (
    .clk(filter_clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .req0_valid(req0_valid),
    .req0_ready(filter_ready[0]),
    .req0_msg(req0_msg),
    .req1_valid(req1_valid),
    .req1_ready(filter_ready[1]),
    .req1_msg(req1_msg),
    .req2_valid(req2_valid),
    .req2_ready(filter_ready[2]),
    .req2_msg(req2_msg),
    .req3_valid(req3_valid),
    .req3_ready(filter_ready[3]),
    .req3_msg(req3_msg),
    .dsp0_valid(dsp_valid[0]),
    .dsp0_data(dsp_data[0]),
    .dsp0_credit(dsp_credit[0]),
    .dsp1_valid(dsp_valid[1]),
    .dsp1_data(dsp_data[1]),
    .dsp1_credit(dsp_credit[1]),
    .dsp2_valid(dsp_valid[2]),
    .dsp2_data(dsp_data[2]),
    .dsp2_credit(dsp_credit[2]),
    .dsp3_valid(dsp_valid[3]),
    .dsp3_data(dsp_data[3]),
    .dsp3_credit(dsp_credit[3]),
    .dsp4_valid(dsp_valid[4]),
    .dsp4_data(dsp_data[4]),
    .dsp4_credit(dsp_credit[4]),
    .dsp5_valid(dsp_valid[5]),
    .dsp5_data(dsp_data[5]),
    .dsp5_credit(dsp_credit[5]),
    .dsp6_valid(dsp_valid[6]),
    .dsp6_data(dsp_data[6]),
    .dsp6_credit(dsp_credit[6]),
    .dsp7_valid(dsp_valid[7]),
    .dsp7_data(dsp_data[7]),
    .dsp7_credit(dsp_credit[7]),
    .frs0_valid(response_valid[0]),
    .frs0_data(response_data[0]),
    .frs0_credit(response_credit[0]),
    .frs1_valid(response_valid[1]),
    .frs1_data(response_data[1]),
    .frs1_credit(response_credit[1]),
    .frs2_valid(response_valid[2]),
    .frs2_data(response_data[2]),
    .frs2_credit(response_credit[2]),
    .frs3_valid(response_valid[3]),
    .frs3_data(response_data[3]),
    .frs3_credit(response_credit[3]),
    .ctx_free(ctx_free),
    .cfg_data(cfg_data),
    .wake_slice(wake_slice),
    .sts_busy(sts_busy[4]),
    .sts_allocated(sts_allocated),
    .sts_configured(sts_configured),
    .sts_run(run_q)
  );

  // capture the filter's allocations and finished configurations
  // A pulse is taken only in the cycle after the filter's gate was open, so that a pulse held by a stopped
  // clock counts once.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      allocated_q <= '0;
      configured_q <= 1'b0;
    end else begin
      allocated_q <= sts_allocated & {CONTEXTS{gate_opened[4]}};
      configured_q <= sts_configured && gate_opened[4];
    end
  end

  // count slices

  tru_slice u_slice0 (
    .clk(slice_clk[0]),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .dsp0_valid(dsp_valid[0]),
    .dsp0_data(dsp_data[0]),
    .dsp0_credit(dsp_credit[0]),
    .dsp1_valid(dsp_valid[1]),
    .dsp1_data(dsp_data[1]),
    .dsp1_credit(dsp_credit[1]),
    .res0_valid(result_valid[0]),
    .res0_data(result_data[0]),
    .res0_credit(result_credit[0]),
    .res1_valid(result_valid[1]),
    .res1_data(result_data[1]),
    .res1_credit(result_credit[1]),
    .tot_data(report[0]),
    .ctx_free(ctx_free),
    .cfg_data(cfg_data),
    .err_parity(err_parity[0]),
    .err_underflow(err_underflow[0]),
    .sts_busy(sts_busy[0]),
    .sts_init_done(sts_init_done[0])
  );

  tru_slice u_slice1 (
    .clk(slice_clk[1]),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .dsp0_valid(dsp_valid[2]),
    .dsp0_data(dsp_data[2]),
    .dsp0_credit(dsp_credit[2]),
    .dsp1_valid(dsp_valid[3]),
    .dsp1_data(dsp_data[3]),
    .dsp1_credit(dsp_credit[3]),
    .res0_valid(result_valid[2]),
    .res0_data(result_data[2]),
    .res0_credit(result_credit[2]),
    .res1_valid(result_valid[3]),
    .res1_data(result_data[3]),
    .res1_credit(result_credit[3]),
    .tot_data(report[1]),
    .ctx_free(ctx_free),
    .cfg_data(cfg_data),
    .err_parity(err_parity[1]),
    .err_underflow(err_underflow[1]),
    .sts_busy(sts_busy[1]),
    .sts_init_done(sts_init_done[1])
  );

  tru_slice u_slice2 (
    .clk(slice_clk[2]),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .dsp0_valid(dsp_valid[4]),
    .dsp0_data(dsp_data[4]),
    .dsp0_credit(dsp_credit[4]),
    .dsp1_valid(dsp_valid[5]),
    .dsp1_data(dsp_data[5]),
    .dsp1_credit(dsp_credit[5]),
    .res0_valid(result_valid[4]),
    .res0_data(result_data[4]),
    .res0_credit(result_credit[4]),
    .res1_valid(result_valid[5]),
    .res1_data(result_data[5]),
    .res1_credit(result_credit[5]),
    .tot_data(report[2]),
    .ctx_free(ctx_free),
    .cfg_data(cfg_data),
    .err_parity(err_parity[2]),
    .err_underflow(err_underflow[2]),
    .sts_busy(sts_busy[2]),
    .sts_init_done(sts_init_done[2])
  );

  tru_slice u_slice3 (
    .clk(slice_clk[3]),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .dsp0_valid(dsp_valid[6]),
    .dsp0_data(dsp_data[6]),
    .dsp0_credit(dsp_credit[6]),
    .dsp1_valid(dsp_valid[7]),
    .dsp1_data(dsp_data[7]),
    .dsp1_credit(dsp_credit[7]),
    .res0_valid(result_valid[6]),
    .res0_data(result_data[6]),
    .res0_credit(result_credit[6]),
    .res1_valid(result_valid[7]),
    .res1_data(result_data[7]),
    .res1_credit(result_credit[7]),
    .tot_data(report[3]),
    .ctx_free(ctx_free),
    .cfg_data(cfg_data),
    .err_parity(err_parity[3]),
    .err_underflow(err_underflow[3]),
    .sts_busy(sts_busy[3]),
    .sts_init_done(sts_init_done[3])
  );

  // merge responses into the lanes
  tru_merge u_merge (
    .clk(clk),
    .rst_n(rst_n_q),
    .slice_opened(gate_opened[3:0]),
    .filter_opened(gate_opened[4]),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_credit(result_credit),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_credit(response_credit),
    .lane_taken(rsp_taken),
    .lane_valid(rsp_valid_q),
    .lane_msg(rsp_msg)
  );

  assign rsp_ready = {rsp3_ready, rsp2_ready, rsp1_ready, rsp0_ready};
  assign rsp0_valid = rsp_valid_q[0] && rst_n_q;
  assign rsp1_valid = rsp_valid_q[1] && rst_n_q;
  assign rsp2_valid = rsp_valid_q[2] && rst_n_q;
  assign rsp3_valid = rsp_valid_q[3] && rst_n_q;
  assign rsp_taken = rsp_valid_q & rsp_ready & {4{rst_n_q}};
  assign rsp0_msg = rsp_msg[0];
  assign rsp1_msg = rsp_msg[1];
  assign rsp2_msg = rsp_msg[2];
  assign rsp3_msg = rsp_msg[3];

  // combine slice reports
  tru_tree u_tree (
    .clk(clk),
    .report_load(gate_opened[3:0]),
    .report(report),
    .pair_done(pair_done),
    .pair_gen(pair_gen),
    .pair_zero(pair_zero),
    .pair_failed(pair_failed),
    .context_total(context_total)
  );

  // track contexts and completions
  tru_context u_context (
    .clk(clk),
    .rst_n(rst_n_q),
    .allocated(allocated_q),
    .lane_taken(rsp_taken),
    .lane_msg(rsp_msg),
    .pair_done(pair_done),
    .pair_gen(pair_gen),
    .pair_zero(pair_zero),
    .pair_failed(pair_failed),
    .free_write(free_write),
    .free_mask(free_mask),
    .cpl_taken(cpl_taken),
    .cpl_valid(cpl_valid_q),
    .cpl_msg(cpl_msg),
    .state(context_state),
    .failed(context_failed),
    .ctx_free(ctx_free)
  );

  assign cpl_valid = cpl_valid_q && rst_n_q;
  assign cpl_taken = cpl_valid_q && cpl_ready && rst_n_q;

  // serve the management port
  assign mgmt_ready = run_q && rst_n_q;
  assign mgmt_accept = mgmt_valid && run_q && rst_n_q;

  tru_mgmt u_mgmt (
    .clk(clk),
    .rst_n(rst_n_q),
    .accept(mgmt_accept),
    .write(mgmt_write),
    .address(mgmt_addr),
    .write_data(mgmt_wdata),
    .read_valid(read_valid_q),
    .read_data(mgmt_rdata),
    .err_parity(err_parity),
    .err_underflow(err_underflow),
    .initialized(run_q),
    .config_offered(config_offered),
    .filter_ready(lane_ready),
    .configured(configured_q),
    .cfg(cfg_q),
    .state(context_state),
    .failed(context_failed),
    .context_total(context_total),
    .free_write(free_write),
    .free_mask(free_mask)
  );

  assign mgmt_rvalid = read_valid_q && rst_n_q;

  // gate partition clocks
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_credit[slice] = (result_credit[2*slice] != '0) || (result_credit[2*slice+1] != '0);
    end
  end

  tru_clock_control u_clock (
    .clk(clk),
    .rst_n(rst_n_q),
    .scan_en(scan_en),
    .lane_valid(lane_valid),
    .lane_opcode(lane_opcode),
    .lane_slice(lane_slice),
    .slice_initialized(slice_initialized_q),
    .run(run_q),
    .wake_slice(wake_slice),
    .sts_busy(sts_busy),
    .slice_credit(slice_credit),
    .filter_credit(response_credit != '0),
    .context_pulse(ctx_free != '0),
    .config_changed(config_changed_q),
    .slice_clk(slice_clk),
    .filter_clk(filter_clk),
    .filter_awake(filter_awake),
    .opened(gate_opened)
  );

  // tie off the top chains, which are stitched after synthesis
  assign scan_out[3:0] = '0;

endmodule
