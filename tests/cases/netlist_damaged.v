// an instance whose connection list is cut short
module parapet_rxa (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 SDFHx1_ASAP7_75t_R flop0_0 (.CLK(core_clk), .D(scan_en), .SE(scan_en), .SI(scan_in[0]) .QN(scan_out[0]));
endmodule
