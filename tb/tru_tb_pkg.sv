// Unit testbench classes

`timescale 1ns / 1ps

package tru_tb_pkg;
  import tru_pkg::*;

  class tru_bench;
    localparam int LANES = 4;
    localparam int SETTLE = 24;
    // Every root gate must be closed this many cycles after the last transfer at the ports, so an
    // idle period is taken to begin there. The filter needs about 10 and a slice 14.
    localparam int IDLE_SETTLE = 20;
    localparam int INIT_CYCLES = 128;
    localparam int RESET_CYCLES = 8;
    localparam string CASE_FILE = "tests/cases/tru_directed.hex";

    virtual tru_tb_if vif;

    // cycle count: cycle N ends at the Nth rising edge
    longint cycle = 0;
    longint watchdog_limit = 200000;

    function new(virtual tru_tb_if bus);
      vif = bus;
    endfunction

    `include "tru_tb_model.svh"
    `include "tru_tb_bench.svh"
    `include "tru_tb_tests.svh"
    `include "tru_tb_cases.svh"
    `include "tru_tb_coverage.svh"

  endclass

endpackage
