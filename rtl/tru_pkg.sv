// Translation retirement unit package

package tru_pkg;

  // sizing
  localparam int CONTEXTS = 6;
  localparam int CTX_W = $clog2(CONTEXTS);

  // page map
  localparam int PAGES = 16384;
  localparam int PAGE_W = 14;
  localparam int WORD_W = 9;
  localparam int ROW_W = 7;
  localparam int COUNT_W = 15;
  localparam int TOTAL_W = 27;
  localparam int SUM_W = 29;
  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  // request opcodes
  localparam logic [3:0] OP_GRANT = 4'd1;
  localparam logic [3:0] OP_RELEASE = 4'd2;
  localparam logic [3:0] OP_KILL = 4'd3;
  localparam logic [3:0] OP_CONFIG = 4'd4;

  // response status codes
  localparam logic [3:0] ST_ACCEPT = 4'd0;
  localparam logic [3:0] ST_LIMIT = 4'd1;
  localparam logic [3:0] ST_KILLED = 4'd2;
  localparam logic [3:0] ST_CEILING = 4'd3;
  localparam logic [3:0] ST_PARITY = 4'd4;
  localparam logic [3:0] ST_RANGE = 4'd5;
  localparam logic [3:0] ST_NO_CONTEXT = 4'd6;
  localparam logic [3:0] ST_OPCODE = 4'd7;
  localparam logic [3:0] ST_REGISTER = 4'd8;

  // configuration registers (in-band)
  localparam logic [7:0] CFG_PAGE_LIMIT = 8'd0;
  localparam logic [7:0] CFG_CEILING = 8'd1;

  // request message fields
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_TAG_LSB = 8;
  localparam int REQ_PAGE_LSB = 32;
  localparam int REQ_LAST_LSB = 48;
  localparam int REQ_INDEX_LSB = 64;
  localparam int REQ_VALUE_LSB = 96;

  // response message fields
  localparam int RSP_OPCODE_LSB = 0;
  localparam int RSP_STATUS_LSB = 4;
  localparam int RSP_TAG_LSB = 8;
  localparam int RSP_CONTEXT_LSB = 24;
  localparam int RSP_COUNT_LSB = 32;

  // dispatch kinds
  localparam logic [1:0] DSP_GRANT = 2'd0;
  localparam logic [1:0] DSP_RELEASE = 2'd1;
  localparam logic [1:0] DSP_KILL = 2'd2;

  // filter to slice pipe
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] lane;
    logic [15:0] tag;
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] last;
    logic [CTX_W-1:0] ctx;
    logic gen;
    logic [CONTEXTS-1:0] mask;
  } dsp_t;

  // slice pipe to top merge
  typedef struct packed {
    logic [1:0] lane;
    logic [15:0] tag;
    logic [3:0] status;
    logic [COUNT_W-1:0] count;
  } res_t;

  // filter to top merge, one per lane
  typedef struct packed {
    logic [3:0] opcode;
    logic [3:0] status;
    logic [15:0] tag;
    logic [CTX_W-1:0] ctx;
  } frs_t;

  // slice context report
  typedef struct packed {
    logic [TOTAL_W-1:0] total;
    logic done;
    logic failed;
    logic gen;
  } tot_t;

  // configuration broadcast
  typedef struct packed {
    logic [PAGE_W:0] page_limit;
    logic [COUNT_W-1:0] ceiling;
  } cfg_t;

  localparam int DSP_W = $bits(dsp_t);
  localparam int RES_W = $bits(res_t);
  localparam int FRS_W = $bits(frs_t);
  localparam int TOT_W = $bits(tot_t);
  localparam int CFG_W = $bits(cfg_t);

  // result queue depth per slice pipe and lane
  localparam int RES_CREDITS = 4;
  // slice input FIFO depth per pipe
  localparam int DSP_CREDITS = 6;
  // filter response queue depth per lane
  localparam int FRS_CREDITS = 4;

  // odd parity over a count
  function automatic logic count_parity(input logic [COUNT_W-1:0] count);
    count_parity = ~(^count);
  endfunction

endpackage
