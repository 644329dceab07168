// Response merge queue whose count misses the reset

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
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
