// Count slice partition

module tru_slice
  import tru_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  // dispatch from the filter, one port per pipe
  input  logic dsp0_valid,
  input  logic [DSP_W-1:0] dsp0_data,
  output logic dsp0_credit,
  input  logic dsp1_valid,
  input  logic [DSP_W-1:0] dsp1_data,
  output logic dsp1_credit,

  // grant results, one port per pipe
  output logic res0_valid,
  output logic [RES_W-1:0] res0_data,
  input  logic [3:0] res0_credit,
  output logic res1_valid,
  output logic [RES_W-1:0] res1_data,
  input  logic [3:0] res1_credit,

  // context totals and control
  output logic [CONTEXTS*TOT_W-1:0] tot_data,
  input  logic [CONTEXTS-1:0] ctx_free,
  input  logic [CFG_W-1:0] cfg_data,

  // events and status
  output logic [1:0] err_parity,
  output logic [1:0] err_underflow,
  output logic sts_busy,
  output logic sts_init_done
);

  logic reset_n;
  cfg_t config_value;
  logic [COUNT_W-1:0] ceiling;
  logic [CONTEXTS-1:0] free;

  logic [CONTEXTS*TOTAL_W-1:0] total0;
  logic [CONTEXTS*TOTAL_W-1:0] total1;
  logic [CONTEXTS-1:0] done0;
  logic [CONTEXTS-1:0] done1;
  logic [CONTEXTS-1:0] failed0;
  logic [CONTEXTS-1:0] failed1;
  logic [CONTEXTS-1:0] gen0;
  logic [CONTEXTS-1:0] gen1;
  logic busy0;
  logic busy1;
  logic init_done0;
  logic init_done1;

  assign config_value = cfg_t'(cfg_data);

  // chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // register reset and inputs shared by both pipes
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    ceiling <= config_value.ceiling;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      free <= '0;
    else
      free <= ctx_free;
  end

  // run the two pipes
  tru_slice_pipe #(
    .PIPE(1'b0)
  ) u_pipe0 (
    .clk(clk),
    .reset_n(reset_n),
    .dsp_valid(dsp0_valid),
    .dsp_data(dsp0_data),
    .dsp_credit(dsp0_credit),
    .res_valid(res0_valid),
    .res_data(res0_data),
    .res_credit(res0_credit),
    .ceiling(ceiling),
    .ctx_free(free),
    .ctx_total(total0),
    .ctx_done(done0),
    .ctx_failed(failed0),
    .ctx_gen(gen0),
    .err_parity(err_parity[0]),
    .err_underflow(err_underflow[0]),
    .busy(busy0),
    .init_done(init_done0)
  );

  tru_slice_pipe #(
    .PIPE(1'b1)
  ) u_pipe1 (
    .clk(clk),
    .reset_n(reset_n),
    .dsp_valid(dsp1_valid),
    .dsp_data(dsp1_data),
    .dsp_credit(dsp1_credit),
    .res_valid(res1_valid),
    .res_data(res1_data),
    .res_credit(res1_credit),
    .ceiling(ceiling),
    .ctx_free(free),
    .ctx_total(total1),
    .ctx_done(done1),
    .ctx_failed(failed1),
    .ctx_gen(gen1),
    .err_parity(err_parity[1]),
    .err_underflow(err_underflow[1]),
    .busy(busy1),
    .init_done(init_done1)
  );

  // sum both pipes per context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_report
    tot_t report;

    always_ff @(posedge clk) begin
      report.total <= total0[c*TOTAL_W +: TOTAL_W] + total1[c*TOTAL_W +: TOTAL_W];
      report.done <= done0[c] & done1[c] & (gen0[c] == gen1[c]);
      report.failed <= failed0[c] | failed1[c];
      report.gen <= gen0[c];
    end

    assign tot_data[c*TOT_W +: TOT_W] = report;
  end

  // report status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_busy <= 1'b1;
      sts_init_done <= 1'b0;
    end else begin
      sts_busy <= busy0 | busy1 | (|free);
      sts_init_done <= init_done0 & init_done1;
    end
  end

endmodule
