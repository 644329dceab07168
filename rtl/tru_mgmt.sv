// Management registers

module tru_mgmt
  import tru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          accept,
  input  logic                          write,
  input  logic [11:0]                   address,
  input  logic [31:0]                   write_data,
  output logic                          read_valid,
  output logic [31:0]                   read_data,
  input  logic [3:0][1:0]               err_parity,
  input  logic [3:0][1:0]               err_underflow,
  input  logic                          initialized,
  input  logic [3:0]                    config_offered,
  input  logic [3:0]                    filter_ready,
  input  logic                          configured,
  input  logic [CFG_W-1:0]              cfg,
  input  logic [CONTEXTS-1:0][1:0]      state,
  input  logic [CONTEXTS-1:0]           failed,
  input  logic [CONTEXTS-1:0][SUM_W-1:0]  context_total,
  output logic                          free_write,
  output logic [CONTEXTS-1:0]           free_mask
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PAGE_LIMIT = 12'h008;
  localparam logic [11:0] ADDR_CEILING = 12'h00C;
  localparam logic [11:0] ADDR_CTX_STATE = 12'h010;
  localparam logic [11:0] ADDR_CTX_FREE = 12'h014;
  localparam logic [11:0] ADDR_CTX_FAILED = 12'h018;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_PARITY_COUNT = 12'h024;
  localparam logic [11:0] ADDR_UNDERFLOW_COUNT = 12'h028;
  localparam logic [11:0] ADDR_TOTAL = 12'h100;
  localparam logic [31:0] IDENTITY = 32'h5452_5501;
  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  logic read_q;
  logic write_q;
  logic [11:0] address_q;
  logic [CONTEXTS-1:0] write_data_q;
  logic [7:0] parity_q;
  logic [7:0] underflow_q;
  logic [3:0] config_offered_q;
  logic [3:0] filter_ready_q;
  logic [2:0] configs_pending;
  logic parity_seen;
  logic underflow_seen;
  logic [15:0] parity_count;
  logic [15:0] underflow_count;
  logic parity_clear;
  logic underflow_clear;
  logic [3:0] parity_events;
  logic [3:0] underflow_events;
  logic [3:0] parity_events_q;
  logic [3:0] underflow_events_q;
  logic [2:0] configs_started;
  logic [2:0] configs_finished;
  logic [16:0] parity_sum;
  logic [16:0] underflow_sum;
  logic [31:0] read_value;
  logic [CONTEXTS-1:0] failed_visible;
  logic [5:0] total_index;
  logic total_read;
  logic [SUM_W-1:0] total_sum;
  cfg_t config_value;

  // register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= accept && !write;
      write_q <= accept && write;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      address_q <= address;
      write_data_q <= write_data[CONTEXTS-1:0];
    end
  end

  // capture error pulses and lane handshakes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_q <= '0;
      underflow_q <= '0;
      config_offered_q <= '0;
      filter_ready_q <= '0;
    end else begin
      parity_q <= err_parity;
      underflow_q <= err_underflow;
      config_offered_q <= config_offered;
      filter_ready_q <= filter_ready;
    end
  end

  // decode writes
  assign free_write = write_q && (address_q == ADDR_CTX_FREE);
  assign free_mask = write_data_q;
  assign parity_clear = write_q && (address_q == ADDR_ERR_STATUS) && write_data_q[0];
  assign underflow_clear = write_q && (address_q == ADDR_ERR_STATUS) && write_data_q[1];

  // count error events
  always_comb begin
    parity_events = '0;
    underflow_events = '0;
    for (int pipe = 0; pipe < 8; pipe++) begin
      parity_events = parity_events + 4'(parity_q[pipe]);
      underflow_events = underflow_events + 4'(underflow_q[pipe]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_events_q <= '0;
      underflow_events_q <= '0;
    end else begin
      parity_events_q <= parity_events;
      underflow_events_q <= underflow_events;
    end
  end

  // add events to the counters
  // Errors in the cycle of a clear are counted after the clear, so none is lost.
  assign parity_sum = 17'(parity_clear ? 16'd0 : parity_count) + 17'(parity_events_q);
  assign underflow_sum = 17'(underflow_clear ? 16'd0 : underflow_count) + 17'(underflow_events_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_seen <= 1'b0;
      underflow_seen <= 1'b0;
      parity_count <= '0;
      underflow_count <= '0;
    end else begin
      parity_seen <= (parity_seen && !parity_clear) || (parity_events_q != '0);
      underflow_seen <= (underflow_seen && !underflow_clear) || (underflow_events_q != '0);
      parity_count <= parity_sum[16] ? COUNT_LIMIT : parity_sum[15:0];
      underflow_count <= underflow_sum[16] ? COUNT_LIMIT : underflow_sum[15:0];
    end
  end

  // track configurations between acceptance and the queueing of their responses
  always_comb begin
    configs_started = '0;
    for (int lane = 0; lane < 4; lane++) begin
      configs_started = configs_started + 3'(config_offered_q[lane] && filter_ready_q[lane]);
    end
    configs_finished = 3'(configured);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configs_pending <= '0;
    end else begin
      configs_pending <= configs_pending + configs_started - configs_finished;
    end
  end

  // select read data
  assign config_value = cfg_t'(cfg);
  assign total_index = address_q[7:2];

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_failed
    assign failed_visible[context_index] = failed[context_index] && state[context_index][1];
  end

  // select the addressed context's total
  always_comb begin
    total_sum = '0;
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (total_index == 6'(context_index)) begin
        total_sum = context_total[context_index];
      end
    end
  end

  assign total_read = (address_q[11:8] == ADDR_TOTAL[11:8])
      && (address_q[1:0] == 2'd0)
      && (address_q[7:2] < 6'(CONTEXTS));

  always_comb begin
    read_value = '0;
    case (address_q)
      ADDR_ID: read_value = IDENTITY;
      ADDR_STATUS: begin
        read_value[0] = initialized;
        read_value[1] = (configs_pending != '0);
        read_value[12:8] = 5'(CONTEXTS);
      end
      ADDR_PAGE_LIMIT: read_value[PAGE_W:0] = config_value.page_limit;
      ADDR_CEILING: read_value[COUNT_W-1:0] = config_value.ceiling;
      ADDR_CTX_STATE: read_value[2*CONTEXTS-1:0] = state;
      ADDR_CTX_FAILED: read_value[CONTEXTS-1:0] = failed_visible;
      ADDR_ERR_STATUS: read_value[1:0] = {underflow_seen, parity_seen};
      ADDR_PARITY_COUNT: read_value[15:0] = parity_count;
      ADDR_UNDERFLOW_COUNT: read_value[15:0] = underflow_count;
      default: read_value = '0;
    endcase
    if (total_read) begin
      read_value[SUM_W-1:0] = total_sum;
    end
  end

  // register the read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= read_q;
      if (read_q) begin
        read_data <= read_value;
      end
    end
  end

endmodule
