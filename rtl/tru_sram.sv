// Count slice pipe memory banks

module tru_sram (
  input  logic clk,
  input  logic [3:0] read_enable,
  input  logic [6:0] read_row,
  input  logic [3:0] write_enable,
  input  logic [6:0] write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [255:0] read_data
);

  fakeregfile_128x64 u_bank0 (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_row),
    .waddr_in(write_row),
    .ren_in(read_enable[0]),
    .wen_in(write_enable[0]),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data[63:0])
  );

  fakeregfile_128x64 u_bank1 (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_row),
    .waddr_in(write_row),
    .ren_in(read_enable[1]),
    .wen_in(write_enable[1]),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data[127:64])
  );

  fakeregfile_128x64 u_bank2 (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_row),
    .waddr_in(write_row),
    .ren_in(read_enable[2]),
    .wen_in(write_enable[2]),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data[191:128])
  );

  fakeregfile_128x64 u_bank3 (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_row),
    .waddr_in(write_row),
    .ren_in(read_enable[3]),
    .wen_in(write_enable[3]),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rdata_out(read_data[255:192])
  );

endmodule
