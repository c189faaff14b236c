module rxa_sram_2p64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [45:0] write_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // the upper 18 bits are written zero and never read
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({18'b0, write_data}),
    .wmask_in  ({64{1'b1}})
  );

  assign read_data = macro_read_data[45:0];

endmodule
