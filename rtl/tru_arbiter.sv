// Round-robin arbiter

module tru_arbiter #(
  parameter int SOURCES = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] request,
  input  logic               advance,
  output logic [SOURCES-1:0] grant
);

  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] masked_below;
  logic [SOURCES-1:0] request_below;
  logic [SOURCES-1:0] granted_below;

  // find the requests below each source
  // Each is an OR reduction of its own, so that synthesis builds trees rather than one chain through the
  // sources, and not the usual x & -x, because mapped adders give a ripple chain on the response path.
  assign masked = request & priority_mask;
  assign masked_below[0] = 1'b0;
  assign request_below[0] = 1'b0;
  assign granted_below[0] = 1'b0;

  for (genvar source = 1; source < SOURCES; source++) begin : g_below
    assign masked_below[source] = |masked[source-1:0];
    assign request_below[source] = |request[source-1:0];
    assign granted_below[source] = |grant[source-1:0];
  end

  // pick the lowest request after the last grant, else the lowest
  assign grant = (masked != '0) ? (masked & ~masked_below) : (request & ~request_below);

  // rotate priority past the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance) begin
      priority_mask <= granted_below;
    end
  end

endmodule
