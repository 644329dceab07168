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
  logic [DEPTH-1:0] read_next;

  // rotate the write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
    end else if (push) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
    end
  end

  // rotate the read pointer
  // pop comes from the lane's arbiter late in the cycle, too late for a clock gate's enable. The pointer
  // is therefore enabled while the queue holds or takes an entry, and its step is written as gates rather
  // than a multiplexer, so that synthesis keeps that enable. An entry that is popped as it is pushed steps
  // both pointers.
  assign read_next = ({read_select[DEPTH-2:0], read_select[DEPTH-1]} & {DEPTH{pop}})
      | (read_select & {DEPTH{!pop}});

  always_ff @(posedge clk) begin
    if (!rst_n || available || push) begin
      read_select <= rst_n ? read_next : DEPTH'(1);
    end
  end

  // count entries
  // available is a register of its own, because it starts the lane's arbitration.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      available <= 1'b0;
    end else if (push && !pop) begin
      count <= count + 1'b1;
      available <= 1'b1;
    end else if (pop && !push) begin
      count <= count - 1'b1;
      available <= (count != COUNT_W'(1));
    end
  end

  // store entries
  // The head is read by the lane's own AND-OR with read_select, to avoid a multiplexer per queue. The
  // queue has no full check, because the credits of its source never let more than DEPTH entries wait.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_select[entry]) begin
        entries[entry] <= push_data;
      end
    end
  end

endmodule
