// Filter partition

module tru_filter
  import tru_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic req0_valid,
  output logic req0_ready,
  input  logic [127:0] req0_msg,
  input  logic req1_valid,
  output logic req1_ready,
  input  logic [127:0] req1_msg,
  input  logic req2_valid,
  output logic req2_ready,
  input  logic [127:0] req2_msg,
  input  logic req3_valid,
  output logic req3_ready,
  input  logic [127:0] req3_msg,

  output logic dsp0_valid,
  output logic [DSP_W-1:0] dsp0_data,
  input  logic dsp0_credit,
  output logic dsp1_valid,
  output logic [DSP_W-1:0] dsp1_data,
  input  logic dsp1_credit,
  output logic dsp2_valid,
  output logic [DSP_W-1:0] dsp2_data,
  input  logic dsp2_credit,
  output logic dsp3_valid,
  output logic [DSP_W-1:0] dsp3_data,
  input  logic dsp3_credit,
  output logic dsp4_valid,
  output logic [DSP_W-1:0] dsp4_data,
  input  logic dsp4_credit,
  output logic dsp5_valid,
  output logic [DSP_W-1:0] dsp5_data,
  input  logic dsp5_credit,
  output logic dsp6_valid,
  output logic [DSP_W-1:0] dsp6_data,
  input  logic dsp6_credit,
  output logic dsp7_valid,
  output logic [DSP_W-1:0] dsp7_data,
  input  logic dsp7_credit,

  output logic frs0_valid,
  output logic [FRS_W-1:0] frs0_data,
  input  logic frs0_credit,
  output logic frs1_valid,
  output logic [FRS_W-1:0] frs1_data,
  input  logic frs1_credit,
  output logic frs2_valid,
  output logic [FRS_W-1:0] frs2_data,
  input  logic frs2_credit,
  output logic frs3_valid,
  output logic [FRS_W-1:0] frs3_data,
  input  logic frs3_credit,

  input  logic [CONTEXTS-1:0] ctx_free,
  output logic [CFG_W-1:0] cfg_data,
  output logic [3:0] wake_slice,
  output logic sts_busy,
  output logic [CONTEXTS-1:0] sts_allocated,
  output logic sts_configured,
  input  logic sts_run
);

  localparam int LANES = 4;
  localparam int PIPES = 8;
  localparam int DISPATCH_DEPTH = 16;
  localparam int RESPONSE_DEPTH = 8;
  localparam int DISPATCH_COUNT_W = $clog2(DISPATCH_DEPTH) + 1;
  localparam int RESPONSE_COUNT_W = $clog2(RESPONSE_DEPTH) + 1;
  localparam int DRAIN_CYCLES = 8;

  // Tie scan chains
  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // Register reset
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // Gather lane and pipe ports
  logic [LANES-1:0] req_valid;
  logic [LANES-1:0][127:0] req_msg;
  logic [PIPES-1:0] dsp_credit;
  logic [PIPES-1:0] dsp_valid;
  logic [PIPES-1:0][DSP_W-1:0] dsp_data;
  logic [LANES-1:0] frs_credit;
  logic [LANES-1:0] frs_valid;
  logic [LANES-1:0][FRS_W-1:0] frs_data;
  logic ready_q;

  assign req_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign req_msg = {req3_msg, req2_msg, req1_msg, req0_msg};
  assign req0_ready = ready_q;
  assign req1_ready = ready_q;
  assign req2_ready = ready_q;
  assign req3_ready = ready_q;

  assign dsp_credit = {dsp7_credit, dsp6_credit, dsp5_credit, dsp4_credit, dsp3_credit, dsp2_credit, dsp1_credit, dsp0_credit};
  assign dsp0_valid = dsp_valid[0];
  assign dsp1_valid = dsp_valid[1];
  assign dsp2_valid = dsp_valid[2];
  assign dsp3_valid = dsp_valid[3];
  assign dsp4_valid = dsp_valid[4];
  assign dsp5_valid = dsp_valid[5];
  assign dsp6_valid = dsp_valid[6];
  assign dsp7_valid = dsp_valid[7];
  assign dsp0_data = dsp_data[0];
  assign dsp1_data = dsp_data[1];
  assign dsp2_data = dsp_data[2];
  assign dsp3_data = dsp_data[3];
  assign dsp4_data = dsp_data[4];
  assign dsp5_data = dsp_data[5];
  assign dsp6_data = dsp_data[6];
  assign dsp7_data = dsp_data[7];

  assign frs_credit = {frs3_credit, frs2_credit, frs1_credit, frs0_credit};
  assign frs0_valid = frs_valid[0];
  assign frs1_valid = frs_valid[1];
  assign frs2_valid = frs_valid[2];
  assign frs3_valid = frs_valid[3];
  assign frs0_data = frs_data[0];
  assign frs1_data = frs_data[1];
  assign frs2_data = frs_data[2];
  assign frs3_data = frs_data[3];

  // Register level inputs
  logic run_q;
  logic [CONTEXTS-1:0] free_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      run_q <= 1'b0;
      free_q <= '0;
    end else begin
      run_q <= sts_run;
      free_q <= ctx_free;
    end
  end

  // Capture lane messages
  logic advance;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][3:0] lane_opcode;
  logic [LANES-1:0][15:0] lane_tag;
  logic [LANES-1:0][PAGE_W-1:0] lane_page;
  logic [LANES-1:0][PAGE_W-1:0] lane_last;
  logic [LANES-1:0][7:0] lane_index;
  logic [LANES-1:0][31:0] lane_value;

  // The lanes hold while a configuration is pending. Ready is low then, so nothing is lost.
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      lane_valid <= '0;
    end else if (advance) begin
      lane_valid <= req_valid & {LANES{ready_q}};
    end
  end

  // Load the fields on ready alone, so that the lane registers' clock gate is enabled from a register and not
  // from the port. The fields are read only while lane_valid is set.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always_ff @(posedge clk) begin
      if (ready_q) begin
        lane_opcode[i] <= req_msg[i][REQ_OPCODE_LSB +: 4];
        lane_tag[i] <= req_msg[i][REQ_TAG_LSB +: 16];
        lane_page[i] <= req_msg[i][REQ_PAGE_LSB +: PAGE_W];
        lane_last[i] <= req_msg[i][REQ_LAST_LSB +: PAGE_W];
        lane_index[i] <= req_msg[i][REQ_INDEX_LSB +: 8];
        lane_value[i] <= req_msg[i][REQ_VALUE_LSB +: 32];
      end
    end
  end

  // Broadcast configuration registers
  cfg_t config_q;
  logic [PAGE_W:0] page_limit;

  assign cfg_data = config_q;
  assign page_limit = config_q.page_limit;

  // Decode opcodes
  logic [LANES-1:0] is_grant;
  logic [LANES-1:0] is_release;
  logic [LANES-1:0] is_kill;
  logic [LANES-1:0] is_config;
  logic [LANES-1:0] is_update;
  logic [LANES-1:0] config_limit;
  logic [LANES-1:0] config_ceiling;
  logic [LANES-1:0] config_legal;
  logic [LANES-1:0][PIPES-1:0] lane_target;
  logic [LANES-1:0][2:0] lane_pipe;
  logic [LANES-1:0][COUNT_W-1:0] config_value;
  logic [LANES-1:0] value_small;

  for (genvar i = 0; i < LANES; i++) begin : g_decode
    assign is_grant[i] = lane_opcode[i] == OP_GRANT;
    assign is_release[i] = lane_opcode[i] == OP_RELEASE;
    assign is_kill[i] = lane_opcode[i] == OP_KILL;
    assign is_config[i] = lane_opcode[i] == OP_CONFIG;
    assign is_update[i] = is_grant[i] || is_release[i];
    assign config_limit[i] = is_config[i] && lane_index[i] == CFG_PAGE_LIMIT;
    assign config_ceiling[i] = is_config[i] && lane_index[i] == CFG_CEILING;
    assign config_legal[i] = config_limit[i] || config_ceiling[i];
    assign value_small[i] = lane_value[i][31:COUNT_W] == '0;
    assign lane_pipe[i] = {lane_page[i][1:0], lane_page[i][2]};

    // Clamp values to the register range
    always_comb begin
      config_value[i] = lane_value[i][COUNT_W-1:0];
      if (!value_small[i]) begin
        config_value[i] = COUNT_MAX;
      end
      if (config_limit[i] && (!value_small[i] || lane_value[i][COUNT_W-1:0] > COUNT_W'(PAGES))) begin
        config_value[i] = COUNT_W'(PAGES);
      end
    end

    always_comb begin
      lane_target[i] = '0;
      if (lane_valid[i] && is_kill[i]) begin
        lane_target[i] = '1;
      end
      if (lane_valid[i] && is_update[i]) begin
        lane_target[i] = PIPES'(1) << lane_pipe[i];
      end
    end
  end

  // Apply page limits in lane order
  // A page limit written on a lower lane already holds for the higher lanes of its cycle. Every
  // candidate limit is compared in parallel and then selected, which keeps the configuration decode
  // off the compare path.
  logic [LANES-1:0] over_limit;
  logic [LANES-1:0] last_legal;
  logic [LANES-1:0] range_legal;
  logic [LANES-1:0] kill_request;

  logic [LANES-1:0] limit_write;

  assign limit_write = lane_valid & config_limit;

  for (genvar i = 0; i < LANES; i++) begin : g_limit
    logic [LANES-1:0] over_candidate;
    logic [LANES-1:0] last_candidate;

    for (genvar j = 0; j < LANES; j++) begin : g_candidate
      if (j < i) begin : g_lower
        assign over_candidate[j] = value_small[j] && {1'b0, lane_page[i]} >= lane_value[j][PAGE_W:0];
        assign last_candidate[j] = !value_small[j] || {1'b0, lane_last[i]} < lane_value[j][PAGE_W:0];
      end else begin : g_register
        assign over_candidate[j] = {1'b0, lane_page[i]} >= page_limit;
        assign last_candidate[j] = {1'b0, lane_last[i]} < page_limit;
      end
    end

    always_comb begin
      over_limit[i] = over_candidate[i];
      last_legal[i] = last_candidate[i];
      for (int j = 0; j < i; j++) begin
        if (limit_write[j]) begin
          over_limit[i] = over_candidate[j];
          last_legal[i] = last_candidate[j];
        end
      end
    end

    assign range_legal[i] = lane_page[i] <= lane_last[i] && last_legal[i];
    assign kill_request[i] = lane_valid[i] && is_kill[i] && range_legal[i];
  end

  // Compare ranges and allocate contexts
  logic [LANES-1:0][CONTEXTS-1:0] lane_hit;
  logic [LANES-1:0] lane_killed;
  logic [LANES-1:0] kill_accept;
  logic [LANES-1:0][CTX_W-1:0] kill_context;
  logic [LANES-1:0] kill_generation;
  logic any_allocated;

  tru_filter_context u_context (
    .clk(clk),
    .reset_n(reset_n_q),
    .allocate(advance),
    .lane_page(lane_page),
    .lane_last(lane_last),
    .kill_request(kill_request),
    .free_pulse(free_q),
    .lane_hit(lane_hit),
    .lane_killed(lane_killed),
    .kill_accept(kill_accept),
    .kill_context(kill_context),
    .kill_generation(kill_generation),
    .any_allocated(any_allocated)
  );

  // Decide outcomes
  logic [LANES-1:0] decode_valid;
  logic [LANES-1:0] decode_respond;
  logic [LANES-1:0][PIPES-1:0] decode_write;
  logic [LANES-1:0][DSP_W-1:0] decode_entry;
  logic [LANES-1:0][FRS_W-1:0] decode_response;

  for (genvar i = 0; i < LANES; i++) begin : g_outcome
    always_comb begin
      dsp_t entry;
      frs_t response;
      decode_write[i] = '0;
      decode_respond[i] = 1'b0;
      entry = '0;
      entry.lane = 2'(i);
      entry.tag = lane_tag[i];
      entry.page = lane_page[i];
      entry.mask = lane_hit[i];
      response = '0;
      response.opcode = lane_opcode[i];
      response.tag = lane_tag[i];
      if (is_grant[i]) begin
        entry.kind = DSP_GRANT;
        if (over_limit[i]) begin
          decode_respond[i] = 1'b1;
          response.status = ST_LIMIT;
        end else if (lane_killed[i]) begin
          decode_respond[i] = 1'b1;
          response.status = ST_KILLED;
        end else begin
          decode_write[i] = lane_target[i];
        end
      end else if (is_release[i]) begin
        // Send every release to its pipe, since the page limit refuses only grants and kills.
        entry.kind = DSP_RELEASE;
        decode_write[i] = lane_target[i];
      end else if (is_kill[i]) begin
        entry.kind = DSP_KILL;
        entry.tag = '0;
        entry.last = lane_last[i];
        entry.ctx = kill_context[i];
        entry.gen = kill_generation[i];
        entry.mask = '0;
        decode_respond[i] = 1'b1;
        if (!range_legal[i]) begin
          response.status = ST_RANGE;
        end else if (!kill_accept[i]) begin
          response.status = ST_NO_CONTEXT;
        end else begin
          response.status = ST_ACCEPT;
          response.ctx = kill_context[i];
          decode_write[i] = '1;
        end
      end else if (is_config[i]) begin
        response.status = config_legal[i] ? ST_ACCEPT : ST_REGISTER;
      end else begin
        decode_respond[i] = 1'b1;
        response.status = ST_OPCODE;
      end
      decode_entry[i] = entry;
      decode_response[i] = response;
      decode_valid[i] = lane_valid[i];
    end
  end

  // Register decoded lanes
  logic [LANES-1:0] decoded_valid;
  logic [LANES-1:0] decoded_config;
  logic [LANES-1:0] decoded_respond;
  logic [LANES-1:0][PIPES-1:0] decoded_write;
  logic [LANES-1:0][DSP_W-1:0] decoded_entry;
  logic [LANES-1:0][FRS_W-1:0] decoded_response;
  logic [LANES-1:0] decoded_config_write;
  logic [LANES-1:0] decoded_config_ceiling;
  logic [LANES-1:0][COUNT_W-1:0] decoded_config_value;
  logic [LANES-1:0] processed;
  logic [LANES-1:0] config_finished;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      decoded_valid <= '0;
    end else if (advance) begin
      decoded_valid <= decode_valid;
    end else begin
      decoded_valid <= decoded_valid & ~processed & ~config_finished;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_decoded
    always_ff @(posedge clk) begin
      if (advance && lane_valid[i]) begin
        decoded_config[i] <= is_config[i];
        decoded_respond[i] <= decode_respond[i];
        decoded_write[i] <= decode_write[i];
        decoded_entry[i] <= decode_entry[i];
        decoded_response[i] <= decode_response[i];
        decoded_config_write[i] <= config_legal[i];
        decoded_config_ceiling[i] <= config_ceiling[i];
        decoded_config_value[i] <= config_value[i];
      end
    end
  end

  // Hold lanes behind a configuration
  // Messages behind a configuration wait here after decode, so their page limit and range compares
  // are already made in order, and they reach the slices only after the new values are broadcast.
  logic [LANES-1:0] config_waiting;
  logic config_pending;
  logic [1:0] config_lane;
  logic [LANES-1:0] config_below;

  always_comb begin
    config_waiting = decoded_valid & decoded_config;
    config_pending = |config_waiting;
    config_lane = 2'd0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (config_waiting[i]) begin
        config_lane = 2'(i);
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_below
    assign config_below[i] = |(config_waiting & LANES'((1 << i) - 1));
  end

  assign processed = decoded_valid & ~decoded_config & ~config_below;

  assign advance = !config_pending;

  // Drain before a configuration write
  logic [PIPES-1:0] dispatch_busy;
  logic [PIPES-1:0][DISPATCH_COUNT_W-1:0] dispatch_count;
  logic config_head;
  logic drained;
  logic [3:0] drain_count;
  logic config_done;

  always_comb begin
    config_head = config_pending;
    for (int i = 0; i < LANES; i++) begin
      if (decoded_valid[i] && 2'(i) < config_lane) begin
        config_head = 1'b0;
      end
    end
  end

  // Register the queues' idle state, because it reaches the response queues' clock gates through the
  // configuration handshake. A stale idle can only start the drain count one cycle early, and the count
  // restarts unless the queues stay empty for DRAIN_CYCLES.
  logic dispatch_idle_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      dispatch_idle_q <= 1'b0;
    end else begin
      dispatch_idle_q <= dispatch_busy == '0;
    end
  end

  assign drained = config_head && dispatch_idle_q;
  assign config_done = drained && drain_count == 4'(DRAIN_CYCLES);

  always_ff @(posedge clk) begin
    if (!reset_n_q || !drained) begin
      drain_count <= 4'd0;
    end else if (drain_count != 4'(DRAIN_CYCLES)) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  always_comb begin
    config_finished = '0;
    if (config_done) begin
      config_finished[config_lane] = 1'b1;
    end
  end

  // Write configuration registers
  logic [COUNT_W-1:0] config_write_value;

  assign config_write_value = decoded_config_value[config_lane];

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      config_q.page_limit <= (PAGE_W + 1)'(PAGES);
      config_q.ceiling <= COUNT_MAX;
    end else if (config_done && decoded_config_write[config_lane]) begin
      if (decoded_config_ceiling[config_lane]) begin
        config_q.ceiling <= config_write_value;
      end else begin
        config_q.page_limit <= config_write_value[PAGE_W:0];
      end
    end
  end

  // Queue dispatches per pipe
  logic [PIPES-1:0][LANES-1:0] dispatch_write;

  for (genvar p = 0; p < PIPES; p++) begin : g_dispatch
    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign dispatch_write[p][i] = processed[i] && decoded_write[i][p];
    end

    tru_filter_dispatch #(
      .DEPTH(DISPATCH_DEPTH),
      .PIPE(p)
    ) u_dispatch (
      .clk(clk),
      .reset_n(reset_n_q),
      .write_valid(dispatch_write[p]),
      .write_data(decoded_entry),
      .credit(dsp_credit[p]),
      .dsp_valid(dsp_valid[p]),
      .dsp_data(dsp_data[p]),
      .count(dispatch_count[p]),
      .busy(dispatch_busy[p])
    );
  end

  // Queue responses per lane
  logic [LANES-1:0] response_write;
  logic [LANES-1:0] response_busy;
  logic [LANES-1:0][RESPONSE_COUNT_W-1:0] response_count;

  assign response_write = (processed & decoded_respond) | config_finished;

  for (genvar i = 0; i < LANES; i++) begin : g_response
    tru_filter_response #(
      .DEPTH(RESPONSE_DEPTH)
    ) u_response (
      .clk(clk),
      .reset_n(reset_n_q),
      .write_valid(response_write[i]),
      .write_data(decoded_response[i]),
      .credit(frs_credit[i]),
      .frs_valid(frs_valid[i]),
      .frs_data(frs_data[i]),
      .count(response_count[i]),
      .busy(response_busy[i])
    );
  end

  // Report allocations and finished configurations
  // Both are sent as their responses are queued, so that the top learns of them whatever the response lanes do.
  logic [CONTEXTS-1:0] allocated_next;

  always_comb begin
    frs_t response;
    allocated_next = '0;
    for (int i = 0; i < LANES; i++) begin
      response = frs_t'(decoded_response[i]);
      if (processed[i] && decoded_respond[i] && response.opcode == OP_KILL && response.status == ST_ACCEPT) begin
        allocated_next[response.ctx] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sts_allocated <= '0;
      sts_configured <= 1'b0;
    end else begin
      sts_allocated <= allocated_next;
      sts_configured <= config_done;
    end
  end

  // Count queue writes still in flight
  logic [PIPES-1:0][2:0] decoded_writes;
  logic [PIPES-1:0][2:0] lane_writes;

  for (genvar p = 0; p < PIPES; p++) begin : g_count
    logic [LANES-1:0] decoded_column;
    logic [LANES-1:0] lane_column;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      assign decoded_column[i] = decoded_valid[i] && decoded_write[i][p];
      assign lane_column[i] = lane_target[i][p];
    end

    assign decoded_writes[p] = 3'(decoded_column[0]) + 3'(decoded_column[1]) + 3'(decoded_column[2]) + 3'(decoded_column[3]);
    assign lane_writes[p] = 3'(lane_column[0]) + 3'(lane_column[1]) + 3'(lane_column[2]) + 3'(lane_column[3]);
  end

  // Compute the common ready
  // Every queue must hold what is already in flight (decoded, in the lane registers and accepted
  // this cycle) plus a full set of four more, because a message never waits after acceptance.
  logic [PIPES-1:0] dispatch_room;
  logic [LANES-1:0] response_room;
  logic lane_config;
  logic ready_next;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      dispatch_room[p] = 6'(dispatch_count[p]) + 6'(decoded_writes[p]) + 6'(lane_writes[p]) + (ready_q ? 6'd4 : 6'd0) <= 6'(DISPATCH_DEPTH - LANES);
    end
    for (int i = 0; i < LANES; i++) begin
      response_room[i] = 5'(response_count[i]) + 5'(decoded_valid[i]) + 5'(lane_valid[i]) + 5'(ready_q) <= 5'(RESPONSE_DEPTH - 1);
    end
    lane_config = |(lane_valid & is_config);
    ready_next = run_q && !lane_config && !config_pending && &dispatch_room && &response_room;
  end

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Request slice clocks
  logic [3:0] wake_next;

  logic [PIPES-1:0] pipe_work;

  for (genvar p = 0; p < PIPES; p++) begin : g_work
    assign pipe_work[p] = lane_writes[p] != 3'd0 || decoded_writes[p] != 3'd0 || dispatch_busy[p];
  end

  for (genvar s = 0; s < 4; s++) begin : g_wake
    assign wake_next[s] = pipe_work[2 * s] || pipe_work[2 * s + 1];
  end

  // Report busy
  // Busy also covers the cycle after an acceptance, because the root clock gate reads this register
  // one cycle late. A change of sts_run needs no term here, since the top keeps this partition's gate
  // open while run is low and for its linger cycles after.
  logic busy_state;
  logic busy_input;
  logic busy_next;

  assign busy_state = |lane_valid || |decoded_valid || |dispatch_busy || |response_busy || any_allocated || |free_q || ready_next != ready_q;
  assign busy_input = |req_valid && ready_q;
  assign busy_next = busy_state || busy_input;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      wake_slice <= 4'd0;
      sts_busy <= 1'b0;
    end else begin
      wake_slice <= wake_next;
      sts_busy <= busy_next;
    end
  end

endmodule
