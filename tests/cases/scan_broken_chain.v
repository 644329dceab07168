// Scan chain with a flop whose scan enable is tied low

module scan_case (clk,
    d,
    scan_en,
    q,
    scan_in,
    scan_out);
 input clk;
 input d;
 input scan_en;
 output q;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;
 wire enable_low;
 wire enable_buffered;

 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(enable_buffered));
 TIELOx1_ASAP7_75t_L enable_tie (.L(enable_low));

 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk),
    .QN(chain0_1),
    .D(d),
    .SE(enable_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .QN(chain0_2),
    .D(chain0_1),
    .SE(enable_buffered),
    .SI(chain0_1));
 SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk),
    .QN(chain0_3),
    .D(chain0_2),
    .SE(enable_buffered),
    .SI(chain0_2));
 BUFx2_ASAP7_75t_L chain0_out (.A(chain0_3),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk),
    .QN(chain1_1),
    .D(d),
    .SE(enable_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk),
    .QN(chain1_2),
    .D(d),
    .SE(enable_low),
    .SI(chain1_1));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk),
    .QN(chain1_3),
    .D(chain1_2),
    .SE(enable_buffered),
    .SI(chain1_2));
 BUFx2_ASAP7_75t_L chain1_out (.A(chain1_3),
    .Y(scan_out[1]));
 INVx1_ASAP7_75t_L q_out (.A(chain1_3),
    .Y(q));
endmodule
