// Count slice pipe context state

module tru_slice_context
  import tru_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // kill marker and free
  input  logic arm,
  input  logic arm_gen,
  input  logic arm_empty,
  input  logic [WORD_W-1:0] arm_first_word,
  input  logic [WORD_W-1:0] arm_last_word,
  input  logic [3:0] arm_first_slots,
  input  logic [3:0] arm_last_slots,
  input  logic free,

  // scan issue
  input  logic scan_issue,
  output logic scan_pending,
  output logic [WORD_W-1:0] scan_word,
  output logic [3:0] scan_slots,
  output logic scan_final,

  // update issue
  input  logic [WORD_W-1:0] update_word,
  output logic update_scanned,

  // retirement at S3 and S4
  input  logic retire_add,
  input  logic [COUNT_W+1:0] retire_sum,
  input  logic [COUNT_W+2:0] retire_sum_less,
  input  logic retire_lower,
  input  logic retire_fail,
  input  logic retire_done,

  // report
  output logic armed,
  output logic [TOTAL_W-1:0] total,
  output logic done,
  output logic failed,
  output logic gen
);

  logic more;
  logic first_pending;
  logic [WORD_W-1:0] next_word;
  logic [WORD_W-1:0] last_word;
  // The top slot of a first word and the bottom slot of a last word always lie in the range, so they are not
  // stored. Synthesis ties such flops to one, and the netlist would then lack them.
  logic [2:0] first_slots;
  logic [3:1] last_slots;
  logic [TOTAL_W-1:0] delta;

  // describe the next scan operation
  assign scan_pending = armed & more;
  assign scan_word = next_word;
  assign scan_final = next_word == last_word;
  assign scan_slots = (first_pending ? {1'b1, first_slots} : 4'hf) & (scan_final ? {last_slots, 1'b1} : 4'hf);

  // treat words behind the scan as counted
  assign update_scanned = ~more | (update_word < next_word);

  // add a scanned word, remove one released reference, or both
  always_comb begin
    if (retire_add && retire_lower)
      delta = TOTAL_W'($signed(retire_sum_less));
    else if (retire_add)
      delta = TOTAL_W'(retire_sum);
    else
      delta = {TOTAL_W{retire_lower}};
  end

  // hold scan range
  always_ff @(posedge clk) begin
    if (arm) begin
      next_word <= arm_first_word;
      last_word <= arm_last_word;
      first_slots <= arm_first_slots[2:0];
      last_slots <= arm_last_slots[3:1];
    end else if (scan_issue && !scan_final) begin
      next_word <= next_word + 1'b1;
    end
  end

  // step context state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
      more <= 1'b0;
      first_pending <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      gen <= 1'b0;
      total <= '0;
    end else if (arm) begin
      armed <= 1'b1;
      more <= ~arm_empty;
      first_pending <= 1'b1;
      done <= arm_empty;
      failed <= 1'b0;
      gen <= arm_gen;
      total <= '0;
    end else if (free) begin
      armed <= 1'b0;
      more <= 1'b0;
      first_pending <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      total <= '0;
    end else begin
      if (scan_issue) begin
        first_pending <= 1'b0;
        more <= ~scan_final;
      end
      if (retire_done)
        done <= 1'b1;
      if (retire_fail)
        failed <= 1'b1;
      total <= total + delta;
    end
  end

endmodule
