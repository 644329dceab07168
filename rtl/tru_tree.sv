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
  output logic [CONTEXTS-1:0][3:0][TOTAL_W-1:0] slice_total
);

  logic [3:0][CONTEXTS*TOT_W-1:0] report_q;
  logic [3:0] report_loaded_q;
  logic [3:0][CONTEXTS-1:0] slice_done;
  logic [3:0][CONTEXTS-1:0] slice_gen;
  logic [3:0][CONTEXTS-1:0] slice_zero;
  logic [3:0][CONTEXTS-1:0] slice_failed;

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
