// Filter response queue

module tru_filter_response
  import tru_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic write_valid,
  input  logic [FRS_W-1:0] write_data,
  input  logic credit,
  output logic frs_valid,
  output logic [FRS_W-1:0] frs_data,
  output logic [$clog2(DEPTH):0] count,
  output logic busy
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int OCCUPANCY_W = POINTER_W + 1;
  localparam int CREDIT_W = $clog2(FRS_CREDITS + 1);

  logic [DEPTH-1:0][FRS_W-1:0] storage;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [CREDIT_W-1:0] credits;
  logic credit_q;
  logic send;

  // Send when a credit is free
  assign send = credits != '0 && (count != '0 || write_valid);

  // Write queue
  // A bypassed response is stored too and skipped by the read pointer.
  always_ff @(posedge clk) begin
    if (write_valid) begin
      storage[write_pointer] <= write_data;
    end
  end

  // Register boundary outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frs_valid <= 1'b0;
    end else begin
      frs_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      frs_data <= count != '0 ? storage[read_pointer] : write_data;
    end
  end

  // Track pointers, occupancy and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDIT_W'(FRS_CREDITS);
      credit_q <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      if (send) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      count <= count + OCCUPANCY_W'(write_valid) - OCCUPANCY_W'(send);
      credits <= credits - CREDIT_W'(send) + CREDIT_W'(credit_q);
      credit_q <= credit;
    end
  end

  assign busy = count != '0 || credits != CREDIT_W'(FRS_CREDITS);

endmodule
