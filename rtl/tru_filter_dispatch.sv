// Filter dispatch queue

module tru_filter_dispatch
  import tru_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int PIPE = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [3:0] write_valid,
  input  logic [3:0][DSP_W-1:0] write_data,
  input  logic credit,
  output logic dsp_valid,
  output logic [DSP_W-1:0] dsp_data,
  output logic [$clog2(DEPTH):0] count,
  output logic busy
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ROWS = DEPTH / 4;
  localparam int BANK_ROW_W = $clog2(ROWS);
  localparam int OCCUPANCY_W = POINTER_W + 1;
  localparam int CREDIT_W = $clog2(DSP_CREDITS + 1);

  // A queued kill marker carries first[1:0] in the lane field, its last page in the tag field and
  // {first[2], gen, ctx} in the mask field. An update's page[2:0] is the pipe number, so an entry
  // keeps only page[13:3].
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] lane;
    logic [15:0] tag;
    logic [PAGE_W-4:0] page;
    logic [CONTEXTS-1:0] mask;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);
  localparam logic [2:0] PIPE_PAGE = {PIPE[0], PIPE[2:1]};
  localparam logic [1:0] SLICE = PIPE[2:1];

  logic [DEPTH-1:0][ENTRY_W-1:0] storage;
  logic [POINTER_W-1:0] write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [CREDIT_W-1:0] credits;
  logic credit_q;

  logic [3:0][ENTRY_W-1:0] lane_entry;
  logic [3:0][1:0] writer_rank;
  logic [2:0] writers;
  logic send;
  logic [3:0][1:0] bank_slot;
  logic [3:0][2:0] bank_writer;
  logic [3:0] bank_write;
  logic [3:0][BANK_ROW_W-1:0] bank_row;
  logic [3:0][ENTRY_W-1:0] bank_data;
  entry_t head_entry;
  dsp_t first_message;
  dsp_t head_message;
  dsp_t bypass_message;
  dsp_t next_message;

  // Pack lane messages into entries
  always_comb begin
    dsp_t message;
    entry_t entry;
    for (int i = 0; i < 4; i++) begin
      message = write_data[i];
      entry.kind = message.kind;
      entry.lane = message.lane;
      entry.tag = message.tag;
      entry.page = message.page[PAGE_W-1:3];
      entry.mask = message.mask;
      if (message.kind == DSP_KILL) begin
        entry.lane = message.page[1:0];
        entry.tag = 16'(message.last);
        entry.mask = CONTEXTS'({message.page[2], message.gen, message.ctx});
      end
      lane_entry[i] = entry;
    end
  end

  // Rank writers in lane order
  always_comb begin
    writers = 3'd0;
    for (int i = 0; i < 4; i++) begin
      writer_rank[i] = writers[1:0];
      writers = writers + 3'(write_valid[i]);
    end
  end

  // Send when a credit is free
  assign send = credits != '0 && (count != '0 || writers != 3'd0);

  // Steer writers to banks
  // Entry e lives in bank e mod 4, so the writes of one cycle land in distinct banks. A bypassed
  // writer is stored too and skipped by the read pointer, which keeps the steering off the credit path.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_slot[b] = 2'(b) - write_pointer[1:0];
      bank_writer[b] = 3'(bank_slot[b]);
      bank_write[b] = bank_writer[b] < writers;
      bank_row[b] = BANK_ROW_W'(write_pointer >> 2);
      if (2'(b) < write_pointer[1:0]) begin
        bank_row[b] = bank_row[b] + BANK_ROW_W'(1);
      end
      bank_data[b] = '0;
      for (int i = 0; i < 4; i++) begin
        if (write_valid[i] && 3'(writer_rank[i]) == bank_writer[b]) begin
          bank_data[b] = bank_data[b] | lane_entry[i];
        end
      end
    end
  end

  // Write banks
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (bank_write[e % 4] && bank_row[e % 4] == BANK_ROW_W'(e / 4)) begin
        storage[e] <= bank_data[e % 4];
      end
    end
  end

  // Select head or bypassed writer
  // The read pointer is one-hot, which keeps its fanout into the head multiplexer shallow.
  always_comb begin
    first_message = '0;
    for (int i = 3; i >= 0; i--) begin
      if (write_valid[i]) begin
        first_message = write_data[i];
      end
    end
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_select[e]) begin
        head_entry = head_entry | storage[e];
      end
    end
  end

  // Unpack kill markers
  // A marker leaves with the slice index of this port in its lane field, because a hardened
  // slice has no index of its own and needs it to find its share of the range.
  always_comb begin
    head_message = '0;
    head_message.kind = head_entry.kind;
    head_message.page = {head_entry.page, PIPE_PAGE};
    if (head_entry.kind == DSP_KILL) begin
      head_message.lane = SLICE;
      head_message.page[2:0] = {head_entry.mask[CTX_W + 1], head_entry.lane};
      head_message.last = head_entry.tag[PAGE_W-1:0];
      head_message.ctx = head_entry.mask[CTX_W-1:0];
      head_message.gen = head_entry.mask[CTX_W];
    end else begin
      head_message.lane = head_entry.lane;
      head_message.tag = head_entry.tag;
      head_message.mask = head_entry.mask;
    end
  end

  // Mark a bypassed kill with the slice
  always_comb begin
    bypass_message = first_message;
    if (first_message.kind == DSP_KILL) begin
      bypass_message.lane = SLICE;
    end
  end

  assign next_message = count != '0 ? head_message : bypass_message;

  // Register boundary outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dsp_valid <= 1'b0;
    end else begin
      dsp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      dsp_data <= next_message;
    end
  end

  // Track pointers, occupancy and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
      credits <= CREDIT_W'(DSP_CREDITS);
      credit_q <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(writers);
      if (send) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + OCCUPANCY_W'(writers) - OCCUPANCY_W'(send);
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_q);
      credit_q <= credit;
    end
  end

  assign busy = count != '0 || credits != CREDIT_W'(DSP_CREDITS);

endmodule
