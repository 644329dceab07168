// Round-robin arbiter that can grant one source twice after a wrap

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
  logic [SOURCES-1:0] granted_below;

  // grant the lowest request after the last grant, else the lowest
  // Each grant is one AND-OR of the requests with a mask of the sources ahead of it, rather than a
  // priority chain through the lower sources, because the chain was the longest part of the response
  // path. An unmasked source yields to every request below it and every masked request above it, and a
  // masked source only to the masked requests below it.
  for (genvar source = 0; source < SOURCES; source++) begin : g_grant
    logic [SOURCES-1:0] ahead;

    for (genvar other = 0; other < SOURCES; other++) begin : g_other
      if (other < source) begin : g_below
        assign ahead[other] = priority_mask[other] || !priority_mask[source];
      end else if (other > source) begin : g_above
        assign ahead[other] = priority_mask[other] && !priority_mask[source];
      end else begin : g_self
        assign ahead[other] = 1'b0;
      end
    end

    assign grant[source] = request[source] && ((request & ahead) == '0);
  end

  // find the sources below the next grant
  // These follow from the requests alone, in parallel with the grant.
  assign masked = request & priority_mask;
  assign granted_below[0] = 1'b0;

  for (genvar source = 1; source < SOURCES; source++) begin : g_below
    assign granted_below[source] = (masked != '0) ? (masked[source-1:0] != '0) : 1'b1;
  end

  // rotate priority past the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance) begin
      priority_mask <= granted_below;
    end
  end

endmodule
