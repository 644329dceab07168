// Partition clock enables that wake a slice from a parked grant or release

module tru_clock_control
  import tru_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      lane_valid,
  input  logic [3:0][3:0] lane_opcode,
  input  logic [3:0][1:0] lane_slice,
  input  logic [3:0]      slice_initialized,
  input  logic            run,
  input  logic [3:0]      wake_slice,
  input  logic [4:0]      sts_busy,
  input  logic [3:0]      slice_credit,
  input  logic            filter_credit,
  input  logic            context_pulse,
  input  logic            config_changed,
  output logic [3:0]      slice_clk,
  output logic            filter_clk,
  output logic            filter_awake,
  output logic [4:0]      opened
);

  // Keep a gate open this many cycles after its last reason, to cover the two-register delay from a
  // partition's work starting to its sts_busy reaching the enable.
  localparam int LINGER = 4;
  localparam int LINGER_W = $clog2(LINGER + 1);
  localparam int FILTER = 4;

  logic [3:0] wake_q;
  logic [4:0] busy_q;
  logic [3:0] lane_wake_q;
  logic lane_valid_q;
  logic [3:0] lane_wake;
  logic [4:0] reason;
  logic [4:0] enable;
  logic [4:0][LINGER_W-1:0] linger;

  // capture partition ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_q <= '0;
      busy_q <= '0;
    end else begin
      wake_q <= wake_slice;
      busy_q <= sts_busy;
    end
  end

  // wake slices from the lane pins
  // A dispatch reaches a slice two cycles after acceptance, before the filter's own wake has passed
  // through the port registers.
  always_comb begin
    lane_wake = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (lane_valid[lane] && lane_opcode[lane] == OP_KILL) begin
          lane_wake[slice] = 1'b1;
        end
        if (1'b1
            && (lane_opcode[lane] == OP_GRANT || lane_opcode[lane] == OP_RELEASE)
            && lane_slice[lane] == 2'(slice)) begin
          lane_wake[slice] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_wake_q <= '0;
      lane_valid_q <= 1'b0;
    end else begin
      lane_wake_q <= lane_wake;
      lane_valid_q <= (lane_valid != '0);
    end
  end

  // collect reasons to run each partition
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      reason[slice] = !rst_n
          || !slice_initialized[slice]
          || wake_q[slice]
          || lane_wake_q[slice]
          || busy_q[slice]
          || slice_credit[slice]
          || context_pulse
          || config_changed;
    end
    reason[FILTER] = !rst_n
        || !run
        || lane_valid_q
        || busy_q[FILTER]
        || filter_credit
        || context_pulse;
  end

  // stretch each enable
  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 5; partition++) begin
      if (reason[partition]) begin
        linger[partition] <= LINGER_W'(LINGER);
      end else if (linger[partition] != '0) begin
        linger[partition] <= linger[partition] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int partition = 0; partition < 5; partition++) begin
      enable[partition] = reason[partition] || (linger[partition] != '0);
    end
  end

  // remember the gates that were open at the last edge
  // A partition's outputs are flops on its own gated clock, so they can change only in the cycle after its
  // gate was open. The top enables its capture registers from this register, never from the port itself.
  always_ff @(posedge clk) begin
    opened <= enable;
  end

  // gate the partition clocks
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    tru_clock_gate u_gate (
      .clk(clk),
      .enable(enable[slice]),
      .scan_en(scan_en),
      .gated_clk(slice_clk[slice])
    );
  end

  // The filter wakes one cycle after a lane valid, since the root gate is clocked about 450 ps ahead of the
  // registers and a valid from the pins reaches it too late. The lanes are ready only while its gate is open.
  // The lanes' ready comes from a register that is set only when the gate is sure to be open in the next
  // cycle (a reason now, a lane valid now, or more than one cycle of linger left), because the enable itself
  // ORs registers from across the band and reached the west edge pins 165 ps late. Reset sets it, since reset
  // loads the linger count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_awake <= 1'b1;
    end else begin
      filter_awake <= reason[FILTER] || (lane_valid != '0) || (linger[FILTER] > LINGER_W'(1));
    end
  end

  tru_clock_gate u_filter_gate (
    .clk(clk),
    .enable(enable[FILTER]),
    .scan_en(scan_en),
    .gated_clk(filter_clk)
  );

endmodule
