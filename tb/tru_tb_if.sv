// Unit testbench signals

interface tru_tb_if (
  input logic clk
);

  // reset and test
  logic rst_n;
  logic scan_en;
  logic [23:0] scan_in;
  wire [23:0] scan_out;

  // lanes
  logic [3:0] req_valid;
  wire [3:0] req_ready;
  logic [3:0][127:0] req_msg;
  wire [3:0] rsp_valid;
  logic [3:0] rsp_ready;
  wire [3:0][63:0] rsp_msg;

  // management and completion
  logic mgmt_valid;
  wire mgmt_ready;
  logic mgmt_write;
  logic [11:0] mgmt_addr;
  logic [31:0] mgmt_wdata;
  wire mgmt_rvalid;
  wire [31:0] mgmt_rdata;
  wire cpl_valid;
  logic cpl_ready;
  wire [63:0] cpl_msg;

endinterface
