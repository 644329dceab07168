// Count slice input queue

module tru_slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 6,
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int POINTER_W = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic fill,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic [COUNT_W-1:0] count
);

  // Keep the entries packed, so that synthesis builds flops and a multiplexer rather than a memory
  // whose read port would take an unnamed copy of read_pointer.
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;

  // step a pointer around the ring
  function automatic logic [POINTER_W-1:0] advance(input logic [POINTER_W-1:0] pointer);
    if (pointer == POINTER_W'(DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  assign head = entries[read_pointer];

  // store into the free slot whether or not the entry is kept
  // The caller fills only when a slot is free, and push alone moves the pointer,
  // so the late issue decision never reaches the entry enables.
  always_ff @(posedge clk) begin
    if (fill)
      entries[write_pointer] <= push_data;
  end

  // move pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= advance(write_pointer);
      if (pop)
        read_pointer <= advance(read_pointer);
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

endmodule
