// Filter kill-range table

module tru_filter_context
  import tru_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic allocate,
  input  logic [3:0][PAGE_W-1:0] lane_page,
  input  logic [3:0][PAGE_W-1:0] lane_last,
  input  logic [3:0] kill_request,
  input  logic [CONTEXTS-1:0] free_pulse,
  output logic [3:0][CONTEXTS-1:0] lane_hit,
  output logic [3:0] lane_killed,
  output logic [3:0] kill_accept,
  output logic [3:0][CTX_W-1:0] kill_context,
  output logic [3:0] kill_generation,
  output logic any_allocated
);

  logic [CONTEXTS-1:0] allocated;
  logic [CONTEXTS-1:0] generation;
  logic [CONTEXTS-1:0][PAGE_W-1:0] range_first;
  logic [CONTEXTS-1:0][PAGE_W-1:0] range_last;

  logic [CONTEXTS-1:0] free;
  logic [2:0] free_count;
  logic [CONTEXTS-1:0][2:0] free_below;
  logic [3:0][CONTEXTS-1:0] nth_free;
  logic [3:0][CONTEXTS-1:0] kill_select;
  logic [3:0][CONTEXTS-1:0] table_hit;
  logic [3:0][3:0] new_hit;
  logic [CONTEXTS-1:0] take;
  logic [CONTEXTS-1:0][PAGE_W-1:0] take_first;
  logic [CONTEXTS-1:0][PAGE_W-1:0] take_last;

  // Count free contexts below each context
  // A parallel prefix keeps the count shallow, because kill acceptance sits on the decode path.
  always_comb begin
    logic [CONTEXTS-1:0][2:0] prefix;
    logic [CONTEXTS-1:0][2:0] next;
    logic [3:0] sum;
    free = ~allocated;
    for (int c = 0; c < CONTEXTS; c++) begin
      prefix[c] = 3'(free[c]);
    end
    for (int level = 0; level < CTX_W; level++) begin
      next = prefix;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (c >= (1 << level)) begin
          sum = 4'(prefix[c]) + 4'(prefix[c - (1 << level)]);
          next[c] = sum > 4'd7 ? 3'd7 : sum[2:0];
        end
      end
      prefix = next;
    end
    free_count = prefix[CONTEXTS-1];
    for (int c = 0; c < CONTEXTS; c++) begin
      free_below[c] = prefix[c] - 3'(free[c]);
    end
  end

  // Rank free contexts, lowest first
  for (genvar k = 0; k < 4; k++) begin : g_rank
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
      assign nth_free[k][c] = free[c] && free_below[c] == 3'(k);
    end
  end

  // Give each kill the next free context in lane order
  // Acceptance compares the free count with the kill's rank and leaves the choice of context off
  // the outcome path.
  for (genvar i = 0; i < 4; i++) begin : g_kill
    logic [1:0] rank;

    always_comb begin
      rank = 2'd0;
      for (int j = 0; j < i; j++) begin
        rank = rank + 2'(kill_request[j]);
      end
    end

    assign kill_accept[i] = kill_request[i] && free_count > 3'(rank);
    assign kill_select[i] = nth_free[rank] & {CONTEXTS{kill_request[i]}};

    always_comb begin
      kill_context[i] = '0;
      kill_generation[i] = 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (kill_select[i][c]) begin
          kill_context[i] = CTX_W'(c);
          kill_generation[i] = ~generation[c];
        end
      end
    end
  end

  // Compare lane pages with allocated ranges
  for (genvar i = 0; i < 4; i++) begin : g_table
    for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
      assign table_hit[i][c] = allocated[c] && range_first[c] <= lane_page[i] && lane_page[i] <= range_last[c];
    end
  end

  // Compare lane pages with kills on lower lanes
  for (genvar i = 0; i < 4; i++) begin : g_lower
    for (genvar j = 0; j < 4; j++) begin : g_kill_lane
      if (j < i) begin : g_below
        assign new_hit[i][j] = kill_accept[j] && lane_page[j] <= lane_page[i] && lane_page[i] <= lane_last[j];
      end else begin : g_above
        assign new_hit[i][j] = 1'b0;
      end
    end
  end

  // Merge hits into context masks
  for (genvar i = 0; i < 4; i++) begin : g_merge
    assign lane_killed[i] = |table_hit[i] || |new_hit[i];
    assign lane_hit[i] = table_hit[i] | ({CONTEXTS{new_hit[i][0]}} & kill_select[0]) | ({CONTEXTS{new_hit[i][1]}} & kill_select[1]) | ({CONTEXTS{new_hit[i][2]}} & kill_select[2]);
  end

  // Collect allocations per context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_take
    assign take[c] = allocate && (kill_select[0][c] || kill_select[1][c] || kill_select[2][c] || kill_select[3][c]);

    assign take_first[c] = ({PAGE_W{kill_select[0][c]}} & lane_page[0]) | ({PAGE_W{kill_select[1][c]}} & lane_page[1]) | ({PAGE_W{kill_select[2][c]}} & lane_page[2]) | ({PAGE_W{kill_select[3][c]}} & lane_page[3]);
    assign take_last[c] = ({PAGE_W{kill_select[0][c]}} & lane_last[0]) | ({PAGE_W{kill_select[1][c]}} & lane_last[1]) | ({PAGE_W{kill_select[2][c]}} & lane_last[2]) | ({PAGE_W{kill_select[3][c]}} & lane_last[3]);
  end

  // Hold frees while the lanes wait
  // Messages held in the lane registers behind a configuration were accepted before these
  // frees, so their range compares and context choice must not see them yet.
  logic [CONTEXTS-1:0] free_waiting;
  logic [CONTEXTS-1:0] free_apply;

  assign free_apply = allocate ? (free_pulse | free_waiting) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_waiting <= '0;
    end else if (allocate) begin
      free_waiting <= '0;
    end else begin
      free_waiting <= free_waiting | free_pulse;
    end
  end

  // Update context state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated <= '0;
      generation <= '0;
    end else begin
      allocated <= (allocated & ~free_apply) | take;
      generation <= generation ^ take;
    end
  end

  // Store allocated ranges
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_range
    always_ff @(posedge clk) begin
      if (take[c]) begin
        range_first[c] <= take_first[c];
        range_last[c] <= take_last[c];
      end
    end
  end

  assign any_allocated = |allocated;

endmodule
