// Response merge for one lane

module tru_merge_lane
  import tru_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           result_valid,
  input  logic [7:0][RES_W-1:0] result_data,
  input  logic                 response_valid,
  input  logic [FRS_W-1:0]     response_data,
  input  logic                 taken,
  output logic                 valid,
  output logic [63:0]          msg,
  output logic [7:0]           result_credit,
  output logic                 response_credit
);

  localparam int ENTRY_W = RES_W - 2;
  localparam int FILTER = 8;

  typedef struct packed {
    logic [15:0] tag;
    logic [3:0] status;
    logic [COUNT_W-1:0] count;
  } entry_t;

  logic [7:0][ENTRY_W-1:0] arriving;
  logic [7:0] queue_available;
  logic [7:0] queue_pop;
  logic [7:0][3:0] term_status;
  logic [7:0][15:0] term_tag;
  logic [7:0][COUNT_W-1:0] term_count;
  entry_t [7:0] head;

  frs_t response_head;
  logic [FRS_CREDITS-1:0] response_read_select;
  logic [FRS_CREDITS-1:0][FRS_W-1:0] response_entries;
  logic response_available;
  logic response_pop;

  logic [FILTER:0] request;
  logic [FILTER:0] grant;
  logic [FILTER:0] fire;
  logic send;
  logic load;

  logic [3:0] select_opcode;
  logic [3:0] select_status;
  logic [15:0] select_tag;
  logic [COUNT_W-1:0] select_count;
  logic [CTX_W-1:0] select_context;

  logic [3:0] opcode_q;
  logic [3:0] status_q;
  logic [15:0] tag_q;
  logic [COUNT_W-1:0] count_q;
  logic [CTX_W-1:0] context_q;

  logic skid_valid;
  logic [3:0] skid_opcode;
  logic [3:0] skid_status;
  logic [15:0] skid_tag;
  logic [COUNT_W-1:0] skid_count;
  logic [CTX_W-1:0] skid_context;

  // send a granted entry only while the skid register is empty
  // The lane fires one entry ahead of the output register, so that the arbiter, the queue pops and
  // the credits depend on registers only and rspN_ready reaches just the two output registers.
  assign send = !skid_valid && (request != '0);

  // load the output register when it is empty or leaving
  assign load = !valid || taken;

  // queue slice pipe results
  // An arrival at an empty queue bids from its capture register in the cycle it arrives, which keeps the
  // grant path within its cycle budget. Every arrival is also written into the queue and is popped there
  // when it is sent at once, so that the queue's pointers and count step on registers alone.
  for (genvar pipe = 0; pipe < 8; pipe++) begin : g_pipe
    logic [RES_CREDITS-1:0] read_select;
    logic [RES_CREDITS-1:0][ENTRY_W-1:0] entries;
    entry_t queued;

    // drop the lane field, which the queue implies
    assign arriving[pipe] = result_data[pipe][ENTRY_W-1:0];

    assign request[pipe] = queue_available[pipe] || result_valid[pipe];
    assign queue_pop[pipe] = fire[pipe];

    // read the queue head ahead of the grant
    // The head does not wait for the grant, so that the grant drives one AND-OR term per source.
    always_comb begin
      queued = '0;
      for (int entry = 0; entry < RES_CREDITS; entry++) begin
        if (read_select[entry]) begin
          queued = queued | entry_t'(entries[entry]);
        end
      end
      head[pipe] = queue_available[pipe] ? queued : entry_t'(arriving[pipe]);
    end

    // take the granted head, with no count for a refused grant
    assign term_status[pipe] = grant[pipe] ? head[pipe].status : '0;
    assign term_tag[pipe] = grant[pipe] ? head[pipe].tag : '0;
    assign term_count[pipe] = (grant[pipe] && head[pipe].status == ST_ACCEPT) ? head[pipe].count : '0;

    tru_merge_queue #(
      .WIDTH(ENTRY_W),
      .DEPTH(RES_CREDITS)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(result_valid[pipe]),
      .push_data(arriving[pipe]),
      .pop(queue_pop[pipe]),
      .available(queue_available[pipe]),
      .read_select(read_select),
      .entries(entries)
    );
  end

  // queue filter responses
  always_comb begin
    response_head = '0;
    for (int entry = 0; entry < FRS_CREDITS; entry++) begin
      if (response_read_select[entry]) begin
        response_head = response_head | response_entries[entry];
      end
    end
  end

  assign request[FILTER] = response_available;
  assign response_pop = fire[FILTER];

  tru_merge_queue #(
    .WIDTH(FRS_W),
    .DEPTH(FRS_CREDITS)
  ) u_response_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(response_valid),
    .push_data(response_data),
    .pop(response_pop),
    .available(response_available),
    .read_select(response_read_select),
    .entries(response_entries)
  );

  // arbitrate between sources
  tru_arbiter #(
    .SOURCES(FILTER + 1)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(request),
    .advance(send),
    .grant(grant)
  );

  assign fire = skid_valid ? '0 : grant;

  // select the granted entry
  always_comb begin
    select_status = '0;
    select_tag = '0;
    select_count = '0;
    for (int pipe = 0; pipe < 8; pipe++) begin
      select_status = select_status | term_status[pipe];
      select_tag = select_tag | term_tag[pipe];
      select_count = select_count | term_count[pipe];
    end
    select_opcode = OP_GRANT;
    select_context = '0;
    if (grant[FILTER]) begin
      select_opcode = response_head.opcode;
      select_status = response_head.status;
      select_tag = response_head.tag;
    end
    if (grant[FILTER] && response_head.opcode == OP_KILL && response_head.status == ST_ACCEPT) begin
      select_context = response_head.ctx;
    end
  end

  // hold a sent entry that meets a full output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !load;
    end else begin
      skid_valid <= send && !load;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      skid_opcode <= select_opcode;
      skid_status <= select_status;
      skid_tag <= select_tag;
      skid_count <= select_count;
      skid_context <= select_context;
    end
  end

  // register the lane output, from the skid register first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= skid_valid || send;
    end
  end

  always_ff @(posedge clk) begin
    if (load && skid_valid) begin
      opcode_q <= skid_opcode;
      status_q <= skid_status;
      tag_q <= skid_tag;
      count_q <= skid_count;
      context_q <= skid_context;
    end else if (load && send) begin
      opcode_q <= select_opcode;
      status_q <= select_status;
      tag_q <= select_tag;
      count_q <= select_count;
      context_q <= select_context;
    end
  end

  // return a credit for every entry sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credit <= '0;
      response_credit <= 1'b0;
    end else begin
      result_credit <= fire[7:0];
      response_credit <= fire[FILTER];
    end
  end

  // assemble the response message
  always_comb begin
    msg = '0;
    msg[RSP_OPCODE_LSB +: 4] = opcode_q;
    msg[RSP_STATUS_LSB +: 4] = status_q;
    msg[RSP_TAG_LSB +: 16] = tag_q;
    msg[RSP_CONTEXT_LSB +: CTX_W] = context_q;
    msg[RSP_COUNT_LSB +: COUNT_W] = count_q;
  end

endmodule
