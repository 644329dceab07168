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
  // Prefix ORs, not the usual x & -x, because mapped adders give a ripple chain on the response path.
  assign masked = request & priority_mask;

  always_comb begin
    masked_below[0] = 1'b0;
    request_below[0] = 1'b0;
    granted_below[0] = 1'b0;
    for (int source = 1; source < SOURCES; source++) begin
      masked_below[source] = masked_below[source - 1] || masked[source - 1];
      request_below[source] = request_below[source - 1] || request[source - 1];
      granted_below[source] = granted_below[source - 1] || grant[source - 1];
    end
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
