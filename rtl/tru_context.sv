// Context state and completion

module tru_context
  import tru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [CONTEXTS-1:0]           allocated,
  input  logic [3:0]                    lane_taken,
  input  logic [3:0][63:0]              lane_msg,
  input  logic [1:0][CONTEXTS-1:0]      pair_done,
  input  logic [1:0][CONTEXTS-1:0]      pair_gen,
  input  logic [1:0][CONTEXTS-1:0]      pair_zero,
  input  logic [1:0][CONTEXTS-1:0]      pair_failed,
  input  logic                          free_write,
  input  logic [CONTEXTS-1:0]           free_mask,
  input  logic                          cpl_taken,
  output logic                          cpl_valid,
  output logic [63:0]                   cpl_msg,
  output logic [CONTEXTS-1:0][1:0]      state,
  output logic [CONTEXTS-1:0]           failed,
  output logic [CONTEXTS-1:0]           ctx_free
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_REPORTED = 2'd2;
  localparam logic [1:0] STATE_CLOSED = 2'd3;

  logic [CONTEXTS-1:0] generation;
  logic [CONTEXTS-1:0] acknowledged;
  logic [CONTEXTS-1:0] free_requested;
  logic [CONTEXTS-1:0] allocate;
  logic [CONTEXTS-1:0] delivered;
  logic [CONTEXTS-1:0] drain;
  logic [CONTEXTS-1:0] drain_failed;
  logic [CONTEXTS-1:0] closing;
  logic [CONTEXTS-1:0] release_context;
  logic [CONTEXTS-1:0] done_mask;
  logic [CONTEXTS-1:0] failed_mask;
  logic [CONTEXTS-1:0] done_next;
  logic [CONTEXTS-1:0] failed_next;

  logic [3:0] leaving_accept;
  logic [3:0][CTX_W-1:0] leaving_context;
  logic [3:0] left_accept;
  logic [3:0][CTX_W-1:0] left_context;
  logic [CONTEXTS-1:0] low_done;
  logic [CONTEXTS-1:0] high_done;
  logic [CONTEXTS-1:0] low_gen;
  logic [CONTEXTS-1:0] high_gen;
  logic [CONTEXTS-1:0] all_zero;
  logic [CONTEXTS-1:0] any_failed;

  for (genvar lane = 0; lane < 4; lane++) begin : g_leaving
    assign leaving_accept[lane] = lane_taken[lane]
        && lane_msg[lane][RSP_OPCODE_LSB +: 4] == OP_KILL
        && lane_msg[lane][RSP_STATUS_LSB +: 4] == ST_ACCEPT;
    assign leaving_context[lane] = lane_msg[lane][RSP_CONTEXT_LSB +: CTX_W];
  end

  // register kill accepts as they leave
  // lane_taken follows rspN_ready, which arrives late from the west edge, so a delivered accept is
  // decoded to its context one cycle after the transfer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_accept <= '0;
    end else begin
      left_accept <= leaving_accept;
    end
  end

  always_ff @(posedge clk) begin
    left_context <= leaving_context;
  end

  assign low_done = pair_done[0];
  assign high_done = pair_done[1];
  assign low_gen = pair_gen[0];
  assign high_gen = pair_gen[1];
  assign all_zero = pair_zero[0] & pair_zero[1];
  assign any_failed = pair_failed[0] | pair_failed[1];

  // take allocations from the filter and watch kill accepts leave on a lane
  // The filter reports an allocation as it queues the kill's response, and the generation toggles with it,
  // so the top follows the filter's allocator exactly whatever the response lanes do.
  assign allocate = allocated;

  always_comb begin
    delivered = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        if (left_accept[lane] && left_context[lane] == CTX_W'(context_index)) begin
          delivered[context_index] = 1'b1;
        end
      end
    end
  end

  // detect drained contexts
  always_comb begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      drain[context_index] = (state[context_index] == STATE_ACTIVE)
          && low_done[context_index]
          && high_done[context_index]
          && (low_gen[context_index] == generation[context_index])
          && (high_gen[context_index] == generation[context_index])
          && (all_zero[context_index] || any_failed[context_index]);
      drain_failed[context_index] = drain[context_index] && any_failed[context_index];
      closing[context_index] = cpl_taken && done_mask[context_index];
      release_context[context_index] = (state[context_index] == STATE_CLOSED)
          && free_requested[context_index]
          && acknowledged[context_index];
    end
  end

  // step each context through its states
  // A freed context is handed back only after its kill accept has left on a lane, so the filter
  // cannot allocate it again while that response still names it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      generation <= '0;
      failed <= '0;
      acknowledged <= '0;
      free_requested <= '0;
      ctx_free <= '0;
    end else begin
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        if (allocate[context_index]) begin
          state[context_index] <= STATE_ACTIVE;
          generation[context_index] <= !generation[context_index];
          failed[context_index] <= 1'b0;
          acknowledged[context_index] <= 1'b0;
          free_requested[context_index] <= 1'b0;
        end else if (drain[context_index]) begin
          state[context_index] <= STATE_REPORTED;
          failed[context_index] <= drain_failed[context_index];
        end else if (closing[context_index]) begin
          state[context_index] <= STATE_CLOSED;
        end else if (release_context[context_index]) begin
          state[context_index] <= STATE_FREE;
          free_requested[context_index] <= 1'b0;
        end else if (free_write && free_mask[context_index] && state[context_index] == STATE_CLOSED) begin
          free_requested[context_index] <= 1'b1;
        end
        if (delivered[context_index]) begin
          acknowledged[context_index] <= 1'b1;
        end
      end
      ctx_free <= release_context;
    end
  end

  // collect drained contexts into the completion register
  // Contexts that drain while the message waits are added to it, and only the value sampled with cpl_ready
  // is closed.
  assign done_next = (cpl_taken ? '0 : done_mask) | drain;
  assign failed_next = (cpl_taken ? '0 : failed_mask) | drain_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_mask <= '0;
      failed_mask <= '0;
      cpl_valid <= 1'b0;
    end else begin
      done_mask <= done_next;
      failed_mask <= failed_next;
      cpl_valid <= (done_next != '0);
    end
  end

  always_comb begin
    cpl_msg = '0;
    cpl_msg[CONTEXTS-1:0] = done_mask;
    cpl_msg[16 +: CONTEXTS] = failed_mask;
  end

endmodule
