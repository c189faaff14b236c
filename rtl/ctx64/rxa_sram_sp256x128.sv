// Two 256 x 64 macros share the address, the enable and the write strobe. The admission half holds the
// operands of the admission's H3 arithmetic, and the placer half the rest of the word:
//   admission half: deadline [71:40], first sequence number bits 15:0 [87:72], service estimate [125:110]
//   placer half:    host buffer base [39:0], first sequence number bits 31:16 [103:88], fragment count
//                   [109:104], spare bits [127:126]
module rxa_sram_sp256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [63:0] admission_read;
  logic [63:0] placer_read;

  fakeram_256x64 u_admission_half (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({write_data[125:110], write_data[87:72], write_data[71:40]}),
    .rd_out  (admission_read)
  );

  fakeram_256x64 u_placer_half (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({write_data[127:126], write_data[109:88], write_data[39:0]}),
    .rd_out  (placer_read)
  );

  assign read_data = {placer_read[63:62], admission_read[63:48], placer_read[61:40], admission_read[47:0],
                      placer_read[39:0]};

endmodule
