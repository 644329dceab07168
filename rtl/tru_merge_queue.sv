// Response merge queue

module tru_merge_queue #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             arrival,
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
  logic active;
  logic [DEPTH-1:0] write_next;
  logic [DEPTH-1:0] read_next;

  // rotate one-hot pointers
  // push and pop reach back to the lane's rspN_ready port, too late for a clock gate's enable. The
  // pointers are therefore enabled by the registered conditions behind them (an arrival or a queued
  // entry), and each step is written as gates rather than a multiplexer, so that synthesis keeps that
  // enable.
  assign active = !rst_n || arrival || available;
  assign write_next = ({write_select[DEPTH-2:0], write_select[DEPTH-1]} & {DEPTH{push}})
      | (write_select & {DEPTH{!push}});
  assign read_next = ({read_select[DEPTH-2:0], read_select[DEPTH-1]} & {DEPTH{pop}})
      | (read_select & {DEPTH{!pop}});

  always_ff @(posedge clk) begin
    if (active) begin
      write_select <= rst_n ? write_next : DEPTH'(1);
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
  // The head is read by the lane's own AND-OR with read_select, to avoid a multiplexer per queue.
  // An arrival is written at the write pointer whether or not it is queued, so that the entries' clock
  // gates are enabled from registers and not from rspN_ready. Credits keep that slot free: at most
  // DEPTH - 1 entries wait when one arrives. A bypassed arrival leaves the pointer where it is, and
  // the slot is written again by the next one.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (arrival && write_select[entry]) begin
        entries[entry] <= push_data;
      end
    end
  end

endmodule
