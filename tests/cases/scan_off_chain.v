// sixteen chains of two scan flops, and a flop with asynchronous set and reset on none of them
module parapet_rxa (core_clk, ts_clk, core_rst_n, ts_rst_n, hdr_valid, hdr_data, hdr_ready, pl_valid,
    pl_data, pl_ready, rtx_valid, rtx_data, rtx_link_up, cr_valid, ts_time, scan_en, test_mode, scan_in,
    scan_out);
 input core_clk;
 input ts_clk;
 input core_rst_n;
 input ts_rst_n;
 input hdr_valid;
 input [255:0] hdr_data;
 output hdr_ready;
 output pl_valid;
 output [127:0] pl_data;
 input pl_ready;
 output rtx_valid;
 output [63:0] rtx_data;
 output rtx_link_up;
 input cr_valid;
 input [63:0] ts_time;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;
 wire high;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 TIEHIx1_ASAP7_75t_R tie_high (.H(high));

 wire chain0_0;
 SDFHx1_ASAP7_75t_R flop0_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
 SDFHx1_ASAP7_75t_R flop0_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain0_0), .QN(scan_out[0]));
 wire chain1_0;
 SDFHx1_ASAP7_75t_R flop1_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
 SDFHx1_ASAP7_75t_R flop1_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain1_0), .QN(scan_out[1]));
 wire chain2_0;
 SDFHx1_ASAP7_75t_R flop2_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_0));
 SDFHx1_ASAP7_75t_R flop2_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain2_0), .QN(scan_out[2]));
 wire chain3_0;
 SDFHx1_ASAP7_75t_R flop3_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_0));
 SDFHx1_ASAP7_75t_R flop3_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain3_0), .QN(scan_out[3]));
 wire chain4_0;
 SDFHx1_ASAP7_75t_R flop4_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_0));
 SDFHx1_ASAP7_75t_R flop4_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain4_0), .QN(scan_out[4]));
 wire chain5_0;
 SDFHx1_ASAP7_75t_R flop5_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_0));
 SDFHx1_ASAP7_75t_R flop5_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain5_0), .QN(scan_out[5]));
 wire chain6_0;
 SDFHx1_ASAP7_75t_R flop6_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_0));
 SDFHx1_ASAP7_75t_R flop6_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain6_0), .QN(scan_out[6]));
 wire chain7_0;
 SDFHx1_ASAP7_75t_R flop7_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_0));
 SDFHx1_ASAP7_75t_R flop7_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain7_0), .QN(scan_out[7]));
 wire chain8_0;
 SDFHx1_ASAP7_75t_R flop8_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_0));
 SDFHx1_ASAP7_75t_R flop8_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain8_0), .QN(scan_out[8]));
 wire chain9_0;
 SDFHx1_ASAP7_75t_R flop9_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_0));
 SDFHx1_ASAP7_75t_R flop9_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain9_0), .QN(scan_out[9]));
 wire chain10_0;
 SDFHx1_ASAP7_75t_R flop10_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_0));
 SDFHx1_ASAP7_75t_R flop10_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain10_0), .QN(scan_out[10]));
 wire chain11_0;
 SDFHx1_ASAP7_75t_R flop11_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_0));
 SDFHx1_ASAP7_75t_R flop11_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain11_0), .QN(scan_out[11]));
 wire chain12_0;
 SDFHx1_ASAP7_75t_R flop12_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_0));
 SDFHx1_ASAP7_75t_R flop12_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain12_0), .QN(scan_out[12]));
 wire chain13_0;
 SDFHx1_ASAP7_75t_R flop13_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_0));
 SDFHx1_ASAP7_75t_R flop13_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain13_0), .QN(scan_out[13]));
 wire chain14_0;
 SDFHx1_ASAP7_75t_R flop14_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_0));
 SDFHx1_ASAP7_75t_R flop14_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain14_0), .QN(scan_out[14]));
 wire chain15_0;
 SDFHx1_ASAP7_75t_R flop15_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_0));
 SDFHx1_ASAP7_75t_R flop15_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain15_0), .QN(scan_out[15]));

 DFFASRHQNx1_ASAP7_75t_R hdr_ready_reg (.CLK(core_clk), .D(hdr_valid), .SETN(high), .RESETN(core_rst_n), .QN(hdr_ready));
endmodule
