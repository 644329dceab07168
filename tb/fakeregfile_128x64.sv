// Two-port register file model

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic ren_in,
  input  logic wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  import tru_inject_pkg::*;

  logic [63:0] mem [128];
  int probe_slice;

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // read the old word, unknown when the same row is written at this edge
  always @(posedge rclk) begin
    if (ren_in && wen_in && wclk && raddr_in == waddr_in)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 'x;
  end

  // flip stored bits once when the testbench asks for this macro
  // The flip lands between clock edges, so it never races a write.
  always @(negedge wclk) begin
    if (inject_armed && site_matches($sformatf("%m"))) begin
      mem[inject_row[6:0]] <= mem[inject_row[6:0]] ^ inject_mask;
      record($sformatf("%m"));
    end
  end

  // report the write clock to the slice clock probe
  // The macro clock pins take the slice clock without a gate of their own, so they show when the
  // top's root gate of the slice is open.
  initial begin
    probe_slice = slice_of($sformatf("%m"));
    if (probe_slice >= 0)
      slice_macros[probe_slice] = slice_macros[probe_slice] + 1;
  end

  always @(posedge wclk) begin
    if (probe_slice >= 0)
      note_clock(probe_slice, $realtime);
  end

endmodule
