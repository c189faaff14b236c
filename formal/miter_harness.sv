module rxa_miter_harness #(
  parameter bit RESET_FIRST = 1'b1
) (
  input logic rst
);

  // the clock toggles in every solver step, so the clock gates' latches keep their timing
  reg clk = 1'b0;
  reg started = 1'b0;

  always @($global_clock)
    clk <= !clk;

  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (RESET_FIRST && !started)
      assume (rst);
  end

  // the other inputs of the miter are left open, so the solver drives them freely in every step
  rxa_miter u_miter (
    .in_clk (clk),
    .in_rst (rst)
  );

endmodule
