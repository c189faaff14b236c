// a stand-in for the block whose link output comes from a register without reset
module parapet_rxa (
  input  logic         core_clk,
  input  logic         ts_clk,
  input  logic         core_rst_n,
  input  logic         ts_rst_n,
  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,
  output logic         hdr_ready,
  output logic         pl_valid,
  output logic [127:0] pl_data,
  input  logic         pl_ready,
  output logic         rtx_valid,
  output logic [63:0]  rtx_data,
  output logic         rtx_link_up,
  input  logic         cr_valid,
  input  logic [63:0]  ts_time,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [1:0] reset_sync;
  logic       link;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      reset_sync <= '0;
    else
      reset_sync <= {reset_sync[0], 1'b1};

  always_ff @(posedge core_clk)
    link <= link | cr_valid;

  assign hdr_ready = reset_sync[1];
  assign pl_valid = 1'b0;
  assign pl_data = '0;
  assign rtx_valid = 1'b0;
  assign rtx_data = '0;
  assign rtx_link_up = link;
  assign scan_out = '0;

endmodule
