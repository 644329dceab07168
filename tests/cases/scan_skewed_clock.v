// Scan chain whose middle flop takes its clock through eight buffers

module scan_skew (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire clock_5;
 wire clock_6;
 wire clock_7;
 wire clock_8;
 wire chain_1;
 wire chain_2;
 wire chain_3;

 BUFx4_ASAP7_75t_L clock_buffer1 (.A(clk),
    .Y(clock_1));
 BUFx4_ASAP7_75t_L clock_buffer2 (.A(clock_1),
    .Y(clock_2));
 BUFx4_ASAP7_75t_L clock_buffer3 (.A(clock_2),
    .Y(clock_3));
 BUFx4_ASAP7_75t_L clock_buffer4 (.A(clock_3),
    .Y(clock_4));
 BUFx4_ASAP7_75t_L clock_buffer5 (.A(clock_4),
    .Y(clock_5));
 BUFx4_ASAP7_75t_L clock_buffer6 (.A(clock_5),
    .Y(clock_6));
 BUFx4_ASAP7_75t_L clock_buffer7 (.A(clock_6),
    .Y(clock_7));
 BUFx4_ASAP7_75t_L clock_buffer8 (.A(clock_7),
    .Y(clock_8));

 SDFHx1_ASAP7_75t_L chain_flop0 (.CLK(clk),
    .QN(chain_1),
    .D(scan_in[0]),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain_flop1 (.CLK(clock_8),
    .QN(chain_2),
    .D(chain_1),
    .SE(scan_en),
    .SI(chain_1));
 SDFHx1_ASAP7_75t_L chain_flop2 (.CLK(clk),
    .QN(chain_3),
    .D(chain_2),
    .SE(scan_en),
    .SI(chain_2));
 BUFx2_ASAP7_75t_L chain_out (.A(chain_3),
    .Y(scan_out[0]));
endmodule
