// Context report tree

module tru_tree
  import tru_pkg::*;
(
  input  logic                                clk,
  input  logic [3:0]                          report_load,
  input  logic [3:0][CONTEXTS*TOT_W-1:0]      report,
  output logic [1:0][CONTEXTS-1:0]            pair_done,
  output logic [1:0][CONTEXTS-1:0]            pair_gen,
  output logic [1:0][CONTEXTS-1:0]            pair_zero,
  output logic [1:0][CONTEXTS-1:0]            pair_failed,
  output logic [CONTEXTS-1:0][SUM_W-1:0]     context_total
);

  logic [3:0][CONTEXTS*TOT_W-1:0] report_q;
  logic [3:0] report_loaded_q;
  logic [3:0][CONTEXTS-1:0] slice_done;
  logic [3:0][CONTEXTS-1:0] slice_gen;
  logic [3:0][CONTEXTS-1:0] slice_zero;
  logic [3:0][CONTEXTS-1:0] slice_failed;
  logic [CONTEXTS-1:0][3:0][TOTAL_W-1:0] slice_total;

  // capture slice reports
  // A report changes only after its slice's clock edge, so it is loaded only in the cycle after that gate
  // was open.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (report_load[slice]) begin
        report_q[slice] <= report[slice];
      end
    end
    report_loaded_q <= report_load;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context
      tot_t entry;

      assign entry = tot_t'(report_q[slice][context_index*TOT_W +: TOT_W]);
      assign slice_total[context_index][slice] = entry.total;
      assign slice_done[slice][context_index] = entry.done;
      assign slice_gen[slice][context_index] = entry.gen;
      assign slice_failed[slice][context_index] = entry.failed;
      assign slice_zero[slice][context_index] = (entry.total == '0);
    end
  end

  // add each context's slice totals
  // Four totals are reduced to two with carry-save adders and added once, because synthesis otherwise
  // chains three adders with a ripple carry. The sums are registered, so that a TOTAL read only selects one,
  // and follow the reports by one cycle.
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_sum
    logic [SUM_W-1:0] total_a;
    logic [SUM_W-1:0] total_b;
    logic [SUM_W-1:0] total_c;
    logic [SUM_W-1:0] total_d;
    logic [SUM_W-1:0] first_sum;
    logic [SUM_W-1:0] first_carry;
    logic [SUM_W-1:0] second_sum;
    logic [SUM_W-1:0] second_carry;

    assign total_a = SUM_W'(slice_total[context_index][0]);
    assign total_b = SUM_W'(slice_total[context_index][1]);
    assign total_c = SUM_W'(slice_total[context_index][2]);
    assign total_d = SUM_W'(slice_total[context_index][3]);
    assign first_sum = total_a ^ total_b ^ total_c;
    assign first_carry = SUM_W'({(total_a & total_b) | (total_a & total_c) | (total_b & total_c), 1'b0});
    assign second_sum = first_sum ^ first_carry ^ total_d;
    assign second_carry = SUM_W'({(first_sum & first_carry) | (first_sum & total_d) | (first_carry & total_d), 1'b0});

    always_ff @(posedge clk) begin
      if (report_loaded_q != '0) begin
        context_total[context_index] <= second_sum + second_carry;
      end
    end
  end

  // combine slice pairs
  // A sum of totals is zero exactly when every total is, so completion never waits for an adder.
  // A pair changes only in the cycle after one of its reports was loaded.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (report_loaded_q[2*pair] || report_loaded_q[2*pair+1]) begin
        pair_done[pair] <= slice_done[2*pair] & slice_done[2*pair+1]
            & ~(slice_gen[2*pair] ^ slice_gen[2*pair+1]);
        pair_gen[pair] <= slice_gen[2*pair];
        pair_zero[pair] <= slice_zero[2*pair] & slice_zero[2*pair+1];
        pair_failed[pair] <= slice_failed[2*pair] | slice_failed[2*pair+1];
      end
    end
  end

endmodule
