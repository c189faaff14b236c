module rxa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic first_stage;

  // the raw reset is only sampled, so both flops can be scan flops
  always_ff @(posedge clk) begin
    first_stage <= !rst_n_in;
    rst <= first_stage;
  end

endmodule
