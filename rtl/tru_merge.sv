// Response merge

module tru_merge
  import tru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0]            slice_opened,
  input  logic                  filter_opened,
  input  logic [7:0]            result_valid,
  input  logic [7:0][RES_W-1:0] result_data,
  output logic [7:0][3:0]       result_credit,
  input  logic [3:0]            response_valid,
  input  logic [3:0][FRS_W-1:0] response_data,
  output logic [3:0]            response_credit,
  input  logic [3:0]            lane_taken,
  output logic [3:0]            lane_valid,
  output logic [3:0][63:0]      lane_msg
);

  logic [7:0][RES_W-1:0] result_data_q;
  logic [3:0] response_valid_q;
  logic [3:0][FRS_W-1:0] response_data_q;
  logic [3:0][7:0] lane_result_valid;
  logic [7:0][1:0] arriving_lane;
  logic [3:0][7:0] lane_result_credit;

  // steer each arriving result to its lane
  for (genvar pipe = 0; pipe < 8; pipe++) begin : g_arriving
    res_t arriving;

    assign arriving = res_t'(result_data[pipe]);
    assign arriving_lane[pipe] = arriving.lane;
  end

  // capture partition ports
  // The lane of each result is decoded on the way in, because the decode ahead of the lane arbiters was
  // the longest path at the top's placement.
  for (genvar lane = 0; lane < 4; lane++) begin : g_capture
    for (genvar pipe = 0; pipe < 8; pipe++) begin : g_pipe
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_result_valid[lane][pipe] <= 1'b0;
        end else begin
          lane_result_valid[lane][pipe] <= result_valid[pipe] && (arriving_lane[pipe] == 2'(lane));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= '0;
    end else begin
      response_valid_q <= response_valid;
    end
  end

  // Data is loaded only in the cycle after its partition's gate was open, the only cycles in which it
  // can change. The valid ports would gate more often but are too late for a clock gate's enable.
  always_ff @(posedge clk) begin
    for (int pipe = 0; pipe < 8; pipe++) begin
      if (slice_opened[pipe/2]) begin
        result_data_q[pipe] <= result_data[pipe];
      end
    end
    if (filter_opened) begin
      response_data_q <= response_data;
    end
  end

  // return credits by pipe
  for (genvar lane = 0; lane < 4; lane++) begin : g_steer
    for (genvar pipe = 0; pipe < 8; pipe++) begin : g_pipe
      assign result_credit[pipe][lane] = lane_result_credit[lane][pipe];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tru_merge_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .result_valid(lane_result_valid[lane]),
      .result_data(result_data_q),
      .response_valid(response_valid_q[lane]),
      .response_data(response_data_q[lane]),
      .taken(lane_taken[lane]),
      .valid(lane_valid[lane]),
      .msg(lane_msg[lane]),
      .result_credit(lane_result_credit[lane]),
      .response_credit(response_credit[lane])
    );
  end

endmodule
