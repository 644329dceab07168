// Count slice read-modify-write pipe

module tru_slice_pipe
  import tru_pkg::*;
#(
  parameter logic PIPE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,

  // dispatch from the filter
  input  logic dsp_valid,
  input  logic [DSP_W-1:0] dsp_data,
  output logic dsp_credit,

  // results to the top merge
  output logic res_valid,
  output logic [RES_W-1:0] res_data,
  input  logic [3:0] res_credit,

  // slice registers
  input  logic [COUNT_W-1:0] ceiling,
  input  logic [CONTEXTS-1:0] ctx_free,

  // context report
  output logic [CONTEXTS*TOTAL_W-1:0] ctx_total,
  output logic [CONTEXTS-1:0] ctx_done,
  output logic [CONTEXTS-1:0] ctx_failed,
  output logic [CONTEXTS-1:0] ctx_gen,

  // events and status
  output logic err_parity,
  output logic err_underflow,
  output logic busy,
  output logic init_done
);

  localparam logic [1:0] KIND_SCAN = 2'd3;
  localparam int QUEUE_COUNT_W = $clog2(DSP_CREDITS + 1);
  localparam int CREDIT_W = $clog2(RES_CREDITS + 1);
  localparam int SCAN_SUM_W = COUNT_W + 2;
  localparam int INDEX_W = PAGE_W - 2;
  localparam logic [63:0] ZERO_WORD = {4{1'b1, {COUNT_W{1'b0}}}};

  // operation entering S0
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] lane;
    logic [15:0] tag;
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] last;
    logic [CTX_W-1:0] ctx;
    logic gen;
    logic [CONTEXTS-1:0] mask;
    logic [3:0] slots;
    logic final_word;
  } issue_t;

  // operation in S1 to S3
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] lane;
    logic [15:0] tag;
    logic [WORD_W-1:0] word;
    logic [1:0] slot;
    logic [CTX_W-1:0] ctx;
    logic account;
    logic [3:0] slots;
    logic final_word;
    logic [CONTEXTS-1:0] scanned;
    logic [CONTEXTS-1:0] hit;
    logic match1;
    logic match2;
    logic match3;
    logic same1;
  } stage_t;

  // words and slots of a kill range in this pipe
  typedef struct packed {
    logic empty;
    logic [WORD_W-1:0] first_word;
    logic [WORD_W-1:0] last_word;
    logic [3:0] first_slots;
    logic [3:0] last_slots;
  } range_t;

  // find the first and last page of the range that this pipe owns
  function automatic range_t range_of(input logic [PAGE_W-1:0] first, input logic [PAGE_W-1:0] last, input logic [1:0] slice);
    logic [2:0] offset;
    logic [INDEX_W-1:0] first_index;
    logic [INDEX_W-1:0] end_index;
    logic [INDEX_W-1:0] last_index;
    range_t result;
    offset = {PIPE, slice};
    first_index = {1'b0, first[PAGE_W-1:3]} + INDEX_W'(first[2:0] > offset);
    end_index = {1'b0, last[PAGE_W-1:3]} + INDEX_W'(last[2:0] >= offset);
    last_index = end_index - 1'b1;
    result.empty = first_index >= end_index;
    result.first_word = first_index[INDEX_W-2:2];
    result.last_word = last_index[INDEX_W-2:2];
    result.first_slots = 4'hf << first_index[1:0];
    result.last_slots = 4'hf >> (2'd3 - last_index[1:0]);
    return result;
  endfunction

  // convert a dispatch entry
  function automatic issue_t from_dispatch(input dsp_t op);
    issue_t result;
    result.kind = op.kind;
    result.lane = op.lane;
    result.tag = op.tag;
    result.page = op.page;
    result.last = op.last;
    result.ctx = op.ctx;
    result.gen = op.gen;
    result.mask = op.mask;
    result.slots = '0;
    result.final_word = 1'b0;
    return result;
  endfunction

  // compare two counts in a tree of bit pairs
  // Written as a tree so that mapping cannot fall back to a ripple chain inside the
  // one-cycle forwarding loop.
  function automatic logic at_least(input logic [COUNT_W-1:0] count, input logic [COUNT_W-1:0] limit);
    logic [15:0] greater;
    logic [15:0] equal;
    greater = {1'b0, count & ~limit};
    equal = {1'b1, ~(count ^ limit)};
    for (int span = 1; span < 16; span = span * 2) begin
      for (int k = 0; k + span < 16; k = k + 2 * span) begin
        greater[k] = greater[k + span] | (equal[k + span] & greater[k]);
        equal[k] = equal[k + span] & equal[k];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // add or remove one with every carry taken from the bits below
  function automatic logic [COUNT_W-1:0] step(input logic [COUNT_W-1:0] count, input logic up);
    logic [COUNT_W-1:0] probe;
    logic [COUNT_W-1:0] result;
    probe = up ? count : ~count;
    for (int k = 0; k < COUNT_W; k++) begin
      result[k] = count[k] ^ (&(probe | ~COUNT_W'((1 << k) - 1)));
    end
    return result;
  endfunction

  // tell whether a step of one flips an odd number of count bits
  // A step flips the lowest zero (up) or lowest one (down) and every bit below it.
  function automatic logic odd_step(input logic [COUNT_W-1:0] count, input logic up);
    logic [COUNT_W-1:0] probe;
    logic odd;
    probe = up ? count : ~count;
    odd = 1'b0;
    for (int k = 0; k < COUNT_W; k += 2) begin
      odd = odd | (~probe[k] & (&(probe | ~COUNT_W'((1 << k) - 1))));
    end
    return odd;
  endfunction

  // pick the lowest set context
  function automatic logic [CTX_W-1:0] lowest_set(input logic [CONTEXTS-1:0] vector);
    logic [CTX_W-1:0] index;
    index = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (vector[c])
        index = CTX_W'(c);
    end
    return index;
  endfunction

  // decode a memory bank
  function automatic logic [3:0] bank_of(input logic [WORD_W-1:0] word);
    return 4'b0001 << word[WORD_W-1:ROW_W];
  endfunction

  dsp_t dispatch_op;
  logic input_valid;
  dsp_t input_op;
  logic input_pending;
  logic bypass;

  logic queue_push;
  logic queue_pop;
  logic [DSP_W-1:0] queue_head_data;
  dsp_t queue_head;
  logic [QUEUE_COUNT_W-1:0] queue_count;
  logic queue_empty;
  logic [QUEUE_COUNT_W-1:0] queue_depth;

  logic head_valid;
  dsp_t head_op;
  logic head_blocked;
  logic head_choice;
  logic scan_choice;
  logic take_head;
  logic take_scan;
  logic take_port;

  logic [3:0] credit_return;
  logic [CREDIT_W-1:0] credit_count [4];
  logic [3:0] credit_available;
  logic [3:0] credit_owed;
  logic [3:0] head_grant_lane;
  logic [3:0] bypass_grant_lane;

  logic [CONTEXTS-1:0] clear;
  logic [CONTEXTS-1:0] cleared;
  logic [CONTEXTS-1:0] context_armed;
  logic [CONTEXTS-1:0] context_pending;
  logic [WORD_W-1:0] context_word [CONTEXTS];
  logic [3:0] context_slots [CONTEXTS];
  logic [CONTEXTS-1:0] context_final;
  logic [CONTEXTS-1:0] context_scanned;
  logic [CONTEXTS-1:0] scan_candidates;
  logic [CONTEXTS-1:0] scan_above;
  logic scan_pending;
  logic scan_force;
  logic [CTX_W-1:0] scan_ctx;
  logic [CTX_W-1:0] scan_previous;
  logic [3:0] scan_gap;
  issue_t scan_op;

  logic issue_valid;
  issue_t issue_op;
  logic [3:0] read_enable;
  logic [ROW_W-1:0] read_row;

  logic s0_valid;
  issue_t s0_op;
  logic [WORD_W-1:0] s0_word;
  logic [1:0] s0_slot;
  logic s0_memory;
  logic s0_update;
  logic s0_kill;
  logic [CONTEXTS-1:0] s0_hit;
  logic [CONTEXTS-1:0] s0_arm;
  stage_t s0_stage;

  range_t bypass_range;
  range_t issue_range;
  range_t marker;

  logic s1_valid;
  stage_t s1;
  logic [255:0] read_data;
  logic [63:0] read_word;
  logic [3:0] read_bad;
  logic [63:0] base_word;
  logic [3:0] base_bad;

  logic s2_valid;
  stage_t s2;
  logic [63:0] s2_base_word;
  logic [3:0] s2_base_bad;
  logic [15:0] s2_base_value;
  logic s2_base_count_bad;
  logic [15:0] s2_pre_value;
  logic s2_take_s3;
  logic s2_take_pre;
  logic s2_pre_bad;

  logic [15:0] value_in;
  logic [COUNT_W-1:0] count_in;
  logic new_parity;
  logic count_bad;
  logic [63:0] forward_word;
  logic [3:0] forward_bad;
  logic is_grant;
  logic is_release;
  logic at_ceiling;
  logic is_zero;
  logic grant_accept;
  logic release_lower;
  logic write;
  logic [COUNT_W-1:0] new_count;
  logic [15:0] result_value;
  logic [3:0] slot_select;
  logic [63:0] result_word;
  logic [3:0] result_bad;
  logic [1:0][COUNT_W:0] scan_pair;
  logic scan_bad;

  logic s3_valid;
  stage_t s3;
  logic [63:0] s3_data;
  logic [3:0] s3_bad;
  logic [15:0] s3_value;
  logic s3_count_bad;
  logic s3_ceiling;
  logic s3_parity_error;
  logic s3_underflow;
  logic [1:0][COUNT_W:0] s3_scan_pair;
  logic s3_scan_bad;
  logic [SCAN_SUM_W-1:0] scan_sum;

  logic s4_valid;
  logic s4_final_word;
  logic [SCAN_SUM_W-1:0] s4_sum;
  logic [SCAN_SUM_W:0] s4_sum_less;
  logic s4_bad;

  logic [3:0] write_enable;
  logic [ROW_W-1:0] write_row;
  logic [3:0] write_slots;
  logic [63:0] write_mask;

  logic [63:0] retired_data;
  logic [3:0] retired_bad;

  logic [ROW_W-1:0] init_row;
  logic [CONTEXTS-1:0] s3_lower;
  logic [CONTEXTS-1:0] s3_fail;
  logic [CONTEXTS-1:0] s4_add;
  logic [CONTEXTS-1:0] retire_add;
  logic [CONTEXTS-1:0] retire_lower;
  logic [CONTEXTS-1:0] retire_fail;
  logic [CONTEXTS-1:0] retire_done;
  logic [1:0] res_lane;
  logic [15:0] res_tag;
  logic res_parity;
  logic res_ceiling;
  logic [COUNT_W-1:0] res_count;
  res_t result;

  // register the dispatch port
  assign dispatch_op = dsp_t'(dsp_data);

  always_ff @(posedge clk) begin
    if (!reset_n)
      input_valid <= 1'b0;
    else
      input_valid <= dsp_valid;
  end

  always_ff @(posedge clk) begin
    input_op <= dispatch_op;
  end

  // queue what cannot issue at once
  assign input_pending = input_valid & ~bypass;
  assign queue_empty = queue_count == '0;
  assign queue_head = dsp_t'(queue_head_data);
  assign queue_depth = queue_count + QUEUE_COUNT_W'(input_pending);
  assign queue_pop = take_head & ~queue_empty;
  assign queue_push = input_pending & ~(take_head & queue_empty);

  tru_slice_queue #(
    .WIDTH(DSP_W),
    .DEPTH(DSP_CREDITS)
  ) u_queue (
    .clk(clk),
    .reset_n(reset_n),
    .fill(input_pending),
    .push(queue_push),
    .push_data(input_op),
    .pop(queue_pop),
    .head(queue_head_data),
    .count(queue_count)
  );

  // count result credits per lane
  always_ff @(posedge clk) begin
    if (!reset_n)
      credit_return <= '0;
    else
      credit_return <= res_credit;
  end

  // take a credit when a grant is picked, or in S0 when it came straight from the port
  assign head_grant_lane = (take_head && head_op.kind == DSP_GRANT) ? (4'b0001 << head_op.lane) : 4'b0000;
  assign bypass_grant_lane = (bypass && input_valid && input_op.kind == DSP_GRANT) ? (4'b0001 << input_op.lane) : 4'b0000;

  for (genvar lane = 0; lane < 4; lane++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!reset_n)
        credit_count[lane] <= CREDIT_W'(RES_CREDITS);
      else
        credit_count[lane] <= credit_count[lane] + CREDIT_W'(credit_return[lane]) - CREDIT_W'(head_grant_lane[lane]) - CREDIT_W'(bypass_grant_lane[lane]);
    end

    assign credit_available[lane] = credit_count[lane] > CREDIT_W'(bypass_grant_lane[lane]);
    assign credit_owed[lane] = credit_count[lane] != CREDIT_W'(RES_CREDITS);
  end

  // choose the next scan context round robin
  assign scan_candidates = context_pending;
  assign scan_pending = |scan_candidates;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      scan_above[c] = scan_candidates[c] && (CTX_W'(c) > scan_previous);
    end
  end

  assign scan_ctx = (|scan_above) ? lowest_set(scan_above) : lowest_set(scan_candidates);

  always_comb begin
    scan_op = '0;
    scan_op.kind = KIND_SCAN;
    scan_op.page = {context_word[scan_ctx], {(PAGE_W - WORD_W){1'b0}}};
    scan_op.ctx = scan_ctx;
    scan_op.slots = context_slots[scan_ctx];
    scan_op.final_word = context_final[scan_ctx];
  end

  // force scans in at a minimum rate
  assign scan_force = scan_pending & ((queue_depth <= QUEUE_COUNT_W'(2)) ? (scan_gap >= 4'd3) : (scan_gap == 4'd15));

  always_ff @(posedge clk) begin
    if (!reset_n || take_scan || !scan_pending)
      scan_gap <= '0;
    else if (scan_gap != 4'd15)
      scan_gap <= scan_gap + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      scan_previous <= '0;
    else if (take_scan)
      scan_previous <= scan_ctx;
  end

  // pick the operation for the next S0
  assign head_valid = ~queue_empty | input_pending;
  assign head_op = queue_empty ? input_op : queue_head;
  assign head_blocked = (head_op.kind == DSP_GRANT) & ~credit_available[head_op.lane];
  assign head_choice = head_valid & ~scan_force;
  assign scan_choice = scan_pending & (scan_force | ~head_valid);
  assign take_head = init_done & head_choice & ~head_blocked;
  assign take_scan = init_done & scan_choice;
  assign take_port = init_done & ~head_valid & ~scan_pending & (&credit_available);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      bypass <= 1'b0;
      dsp_credit <= 1'b0;
    end else begin
      issue_valid <= take_head | take_scan;
      bypass <= take_port;
      dsp_credit <= take_head | (bypass & input_valid);
    end
  end

  // load the issue register without waiting for the credit check
  // A head held for a result credit still loads here and reads the array, but
  // issue_valid stays low, so the read is discarded.
  always_ff @(posedge clk) begin
    if (head_choice)
      issue_op <= from_dispatch(head_op);
    else
      issue_op <= scan_op;
  end

  // drive the read address from flops
  // A bypassed operation takes its row straight from the port, so that an update
  // into an idle pipe reads the array in S0 without waiting for the input register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= '0;
    end else if (take_port) begin
      read_enable <= {4{dsp_valid}} & bank_of(dispatch_op.page[PAGE_W-1:PAGE_W-WORD_W]);
    end else if (init_done && head_choice) begin
      read_enable <= (head_op.kind == DSP_KILL) ? 4'b0 : bank_of(head_op.page[PAGE_W-1:PAGE_W-WORD_W]);
    end else if (init_done && scan_choice) begin
      read_enable <= bank_of(context_word[scan_ctx]);
    end else begin
      read_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_port)
      read_row <= dispatch_op.page[PAGE_W-WORD_W+ROW_W-1:PAGE_W-WORD_W];
    else if (head_choice)
      read_row <= head_op.page[PAGE_W-WORD_W+ROW_W-1:PAGE_W-WORD_W];
    else
      read_row <= context_word[scan_ctx][ROW_W-1:0];
  end

  // S0: issue
  assign s0_valid = bypass ? input_valid : issue_valid;
  assign s0_op = bypass ? from_dispatch(input_op) : issue_op;
  assign s0_word = s0_op.page[PAGE_W-1:PAGE_W-WORD_W];
  assign s0_slot = s0_op.page[PAGE_W-WORD_W-1:PAGE_W-WORD_W-2];
  assign s0_memory = s0_valid & (s0_op.kind != DSP_KILL);
  assign s0_update = s0_valid & ((s0_op.kind == DSP_GRANT) | (s0_op.kind == DSP_RELEASE));
  assign s0_kill = s0_valid & (s0_op.kind == DSP_KILL);

  // compute the marker range in this pipe for both S0 sources
  // A marker carries the slice index in its lane field.
  assign bypass_range = range_of(input_op.page, input_op.last, input_op.lane);
  assign issue_range = range_of(issue_op.page, issue_op.last, issue_op.lane);
  assign marker = bypass ? bypass_range : issue_range;

  // arm or free contexts
  assign s0_arm = s0_kill ? (CONTEXTS'(1) << s0_op.ctx) : '0;
  assign clear = s0_arm | ctx_free;

  // drop a scan picked in the cycle its context was armed or freed
  always_ff @(posedge clk) begin
    if (!reset_n)
      cleared <= '0;
    else
      cleared <= clear;
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    tru_slice_context u_context (
      .clk(clk),
      .reset_n(reset_n),
      .arm(s0_arm[c]),
      .arm_gen(s0_op.gen),
      .arm_empty(marker.empty),
      .arm_first_word(marker.first_word),
      .arm_last_word(marker.last_word),
      .arm_first_slots(marker.first_slots),
      .arm_last_slots(marker.last_slots),
      .free(ctx_free[c]),
      .scan_issue(take_scan && scan_ctx == CTX_W'(c)),
      .scan_pending(context_pending[c]),
      .scan_word(context_word[c]),
      .scan_slots(context_slots[c]),
      .scan_final(context_final[c]),
      .update_word(s0_word),
      .update_scanned(context_scanned[c]),
      .retire_add(retire_add[c]),
      .retire_sum(s4_sum),
      .retire_sum_less(s4_sum_less),
      .retire_lower(retire_lower[c]),
      .retire_fail(retire_fail[c]),
      .retire_done(retire_done[c]),
      .armed(context_armed[c]),
      .total(ctx_total[c*TOTAL_W +: TOTAL_W]),
      .done(ctx_done[c]),
      .failed(ctx_failed[c]),
      .gen(ctx_gen[c])
    );
  end

  // mark contexts that hold the page
  assign s0_hit = (s0_update ? s0_op.mask : '0) & context_armed & ~clear;

  // compare against the three operations ahead
  always_comb begin
    s0_stage.kind = s0_op.kind;
    s0_stage.lane = s0_op.lane;
    s0_stage.tag = s0_op.tag;
    s0_stage.word = s0_word;
    s0_stage.slot = s0_slot;
    s0_stage.ctx = s0_op.ctx;
    s0_stage.account = (s0_op.kind == KIND_SCAN) & ~clear[s0_op.ctx] & ~cleared[s0_op.ctx];
    s0_stage.slots = s0_op.slots;
    s0_stage.final_word = s0_op.final_word;
    s0_stage.scanned = s0_hit & context_scanned;
    s0_stage.hit = s0_hit;
    s0_stage.match1 = s1_valid & (s1.word == s0_word);
    s0_stage.match2 = s2_valid & (s2.word == s0_word);
    s0_stage.match3 = s3_valid & (s3.word == s0_word);
    s0_stage.same1 = s0_stage.match1 & (s1.kind != KIND_SCAN) & (s1.slot == s0_slot);
  end

  // S1: read data and parity
  tru_sram u_ram (
    .clk(clk),
    .read_enable(read_enable),
    .read_row(read_row),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(s3_data),
    .write_mask(write_mask),
    .read_data(read_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= s0_memory;
  end

  always_ff @(posedge clk) begin
    s1 <= s0_stage;
  end

  assign read_word = read_data[64*s1.word[WORD_W-1:ROW_W] +: 64];

  for (genvar k = 0; k < 4; k++) begin : g_read_parity
    assign read_bad[k] = ~(^read_word[16*k +: 16]);
  end

  // take two or three ahead over the array
  // The array returns an unknown word when the write three ahead hits the same row,
  // so the retired copy is used for that case.
  assign base_word = s1.match2 ? s3_data : (s1.match3 ? retired_data : read_word);
  assign base_bad = s1.match2 ? s3_bad : (s1.match3 ? retired_bad : read_bad);

  // S2: forward, add and saturate
  always_ff @(posedge clk) begin
    if (!reset_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2 <= s1;
    s2.scanned <= s1.scanned & ~clear;
    s2.hit <= s1.hit & ~clear;
    s2.account <= s1.account & ~clear[s1.ctx];
    s2_base_word <= base_word;
    s2_base_bad <= base_bad;
    s2_base_value <= base_word[16*s1.slot +: 16];
    s2_base_count_bad <= base_bad[s1.slot];
    s2_pre_value <= s2.match1 ? s3_data[16*s1.slot +: 16] : s2_base_word[16*s1.slot +: 16];
    s2_take_s3 <= s1.match1 & s1.same1;
    s2_take_pre <= s1.match1 & ~s1.same1;
    s2_pre_bad <= s2.match1 ? s3_bad[s1.slot] : s2_base_bad[s1.slot];
  end

  // select the youngest copy of the count
  // The count select has its own flops so that it does not wait on the buffer
  // tree of the wide word select.
  assign value_in = s2_take_s3 ? s3_value : (s2_take_pre ? s2_pre_value : s2_base_value);
  assign count_in = value_in[COUNT_W-1:0];
  assign count_bad = s2_take_s3 ? s3_count_bad : (s2_take_pre ? s2_pre_bad : s2_base_count_bad);
  assign forward_word = s2.match1 ? s3_data : s2_base_word;
  assign forward_bad = s2.match1 ? s3_bad : s2_base_bad;

  // decide the outcome
  assign is_grant = s2.kind == DSP_GRANT;
  assign is_release = s2.kind == DSP_RELEASE;
  assign at_ceiling = at_least(count_in, ceiling);
  assign is_zero = count_in == '0;
  assign grant_accept = is_grant & ~count_bad & ~at_ceiling;
  assign release_lower = is_release & ~count_bad & ~is_zero;
  assign write = s2_valid & (grant_accept | release_lower);
  assign new_count = step(count_in, is_grant);
  assign result_value = write ? {new_parity, new_count} : value_in;

  // flip the parity bit when a step of one changes an odd number of bits
  // This runs beside the adder instead of after it, which keeps the loop short.
  assign new_parity = value_in[COUNT_W] ^ odd_step(count_in, is_grant);

  // insert the new count with its parity
  assign slot_select = write ? (4'b0001 << s2.slot) : 4'b0000;

  for (genvar k = 0; k < 4; k++) begin : g_insert
    assign result_word[16*k +: 16] = slot_select[k] ? {new_parity, new_count} : forward_word[16*k +: 16];
  end

  assign result_bad = forward_bad & ~slot_select;

  // sum the counts a scan covers in two pairs
  for (genvar k = 0; k < 2; k++) begin : g_scan_pair
    logic [COUNT_W-1:0] low;
    logic [COUNT_W-1:0] high;
    assign low = (s2.slots[2*k] && !forward_bad[2*k]) ? forward_word[32*k +: COUNT_W] : '0;
    assign high = (s2.slots[2*k+1] && !forward_bad[2*k+1]) ? forward_word[32*k+16 +: COUNT_W] : '0;
    assign scan_pair[k] = {1'b0, low} + {1'b0, high};
  end

  assign scan_bad = |(s2.slots & forward_bad);

  // S3: write back and report
  always_ff @(posedge clk) begin
    if (!reset_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    s3 <= s2;
    s3.scanned <= s2.scanned & ~clear;
    s3.hit <= s2.hit & ~clear;
    s3.account <= s2.account & ~clear[s2.ctx];
    s3_bad <= result_bad;
    s3_value <= result_value;
    s3_count_bad <= count_bad;
    s3_ceiling <= at_ceiling & ~count_bad;
    s3_parity_error <= is_release & count_bad;
    s3_underflow <= is_release & ~count_bad & is_zero;
    s3_scan_pair <= scan_pair;
    s3_scan_bad <= scan_bad;
  end

  // decode the context updates a cycle ahead of S3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_lower <= '0;
      s3_fail <= '0;
    end else begin
      s3_lower <= (s2_valid && release_lower) ? (s2.scanned & ~clear) : '0;
      s3_fail <= (s2_valid && is_release && count_bad) ? (s2.hit & ~clear) : '0;
    end
  end

  // fill every word with a zero count during initialization
  always_ff @(posedge clk) begin
    if (!init_done)
      s3_data <= ZERO_WORD;
    else
      s3_data <= result_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done <= 1'b0;
      init_row <= '0;
    end else if (!init_done) begin
      init_row <= init_row + 1'b1;
      if (init_row == '1)
        init_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= '0;
    end else if (!init_done) begin
      write_enable <= 4'hf;
    end else if (write) begin
      write_enable <= bank_of(s2.word);
    end else begin
      write_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!init_done) begin
      write_row <= init_row;
      write_slots <= 4'hf;
    end else begin
      write_row <= s2.word[ROW_W-1:0];
      write_slots <= 4'b0001 << s2.slot;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_write_mask
    assign write_mask[16*k +: 16] = {16{write_slots[k]}};
  end

  // keep the word written three ahead
  always_ff @(posedge clk) begin
    retired_data <= s3_data;
    retired_bad <= s3_bad;
  end

  // S4: finish the scan sum
  // A scan adds into its context one cycle after S3, so that the sum and the total
  // update take a cycle each. The sum less one covers a release retiring alongside.
  assign scan_sum = SCAN_SUM_W'(s3_scan_pair[0]) + SCAN_SUM_W'(s3_scan_pair[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
      s4_add <= '0;
    end else begin
      s4_valid <= s3_valid && s3.kind == KIND_SCAN && s3.account && !clear[s3.ctx];
      s4_add <= (s3_valid && s3.kind == KIND_SCAN && s3.account) ? ((CONTEXTS'(1) << s3.ctx) & ~clear) : '0;
    end
  end

  always_ff @(posedge clk) begin
    s4_final_word <= s3.final_word;
    s4_sum <= scan_sum;
    s4_sum_less <= {1'b0, scan_sum} - 1'b1;
    s4_bad <= s3_scan_bad;
  end

  // retire into the contexts
  assign retire_add = s4_add;
  assign retire_done = s4_final_word ? s4_add : '0;
  assign retire_lower = s3_lower;
  assign retire_fail = (s4_bad ? s4_add : '0) | s3_fail;

  // register results and events
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      err_parity <= 1'b0;
      err_underflow <= 1'b0;
    end else begin
      res_valid <= s3_valid & (s3.kind == DSP_GRANT);
      err_parity <= s3_valid & s3_parity_error;
      err_underflow <= s3_valid & s3_underflow;
    end
  end

  // register the status as two flags that never hold together
  // CEILING sets status bits 1 and 0, so one flop drives both. Two flops that always hold the same value are
  // merged by synthesis, and the netlist would then lack one of them.
  always_ff @(posedge clk) begin
    res_lane <= s3.lane;
    res_tag <= s3.tag;
    res_parity <= s3_count_bad;
    res_ceiling <= s3_ceiling;
    res_count <= (s3_count_bad | s3_ceiling) ? '0 : s3_value[COUNT_W-1:0];
  end

  always_comb begin
    result.lane = res_lane;
    result.tag = res_tag;
    result.status = (res_parity ? ST_PARITY : ST_ACCEPT) | (res_ceiling ? ST_CEILING : ST_ACCEPT);
    result.count = res_count;
  end

  assign res_data = result;

  // report work in hand
  assign busy = input_valid | ~queue_empty | issue_valid | s1_valid | s2_valid | s3_valid | s4_valid
              | res_valid | err_parity | err_underflow | dsp_credit
              | (|credit_return) | (|credit_owed) | (|context_armed) | ~init_done;

endmodule
