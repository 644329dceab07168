// Response merge queue

module tru_merge_queue #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             available,
  output logic [DEPTH-1:0] read_select,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0] write_select;
  logic [COUNT_W-1:0] count;

  // rotate one-hot pointers and count entries
  // The reset is part of each enable, so that the pointers are clock-gated while the queue is quiet.
  always_ff @(posedge clk) begin
    if (!rst_n || push) begin
      write_select <= rst_n ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : DEPTH'(1);
    end
    if (!rst_n || pop) begin
      read_select <= rst_n ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : DEPTH'(1);
    end
    if (!rst_n || push != pop) begin
      count <= !rst_n ? '0 : push ? count + 1'b1 : count - 1'b1;
    end
  end

  // store entries
  // The head is read by the lane's own AND-OR with read_select, to avoid a multiplexer per queue.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_select[entry]) begin
        entries[entry] <= push_data;
      end
    end
  end

  assign available = (count != '0);

endmodule
