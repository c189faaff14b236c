// sixteen chains, the first three flops long and the rest one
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

 TIELOx1_ASAP7_75t_R tie (.L(low));

 wire chain0_0;
 SDFHx1_ASAP7_75t_R flop0_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
 wire chain0_1;
 SDFHx1_ASAP7_75t_R flop0_1 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
 SDFHx1_ASAP7_75t_R flop0_2 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(chain0_1), .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop1_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
 SDFHx1_ASAP7_75t_R flop2_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(scan_out[2]));
 SDFHx1_ASAP7_75t_R flop3_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R flop4_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
 SDFHx1_ASAP7_75t_R flop5_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
 SDFHx1_ASAP7_75t_R flop6_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
 SDFHx1_ASAP7_75t_R flop7_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
 SDFHx1_ASAP7_75t_R flop8_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
 SDFHx1_ASAP7_75t_R flop9_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
 SDFHx1_ASAP7_75t_R flop10_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
 SDFHx1_ASAP7_75t_R flop11_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
 SDFHx1_ASAP7_75t_R flop12_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
 SDFHx1_ASAP7_75t_R flop13_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
 SDFHx1_ASAP7_75t_R flop14_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
 SDFHx1_ASAP7_75t_R flop15_0 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));
endmodule
