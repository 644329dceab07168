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
  logic [SOURCES-1:0] granted_or_below;

  // pick the lowest request after the last grant, else the lowest
  assign masked = request & priority_mask;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

  // rotate priority past the grant
  assign granted_or_below = (grant << 1) - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (advance) begin
      priority_mask <= ~granted_or_below;
    end
  end

endmodule
