module rxa_reset_clear (
  input  logic clk,
  input  logic rst_n_in,
  output logic clear
);

  logic first_stage;

  // The raw reset sets both flops at once, so the clear asserts without waiting for an edge, and
  // releases at the second edge after the raw reset rises, as the synchronized reset does.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b1;
      clear <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      clear <= first_stage;
    end
  end

endmodule
