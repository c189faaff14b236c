`timescale 1ns/1ps

// The context memory against a reference row array: random enables, writes, addresses and words with
// every bit random, read-before-write at the same edge, and rows read back after many other writes.
module rxa_context_tb;

  localparam int CYCLES = 200000;
  localparam int WORDS = 256;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] write_data = '0;
  logic [127:0] read_data;

  logic [127:0] reference [WORDS];
  logic [127:0] expected;
  logic         written [WORDS];
  logic         check = 1'b0;
  logic         known = 1'b0;

  int errors = 0;
  int compared = 0;

  always #0.526 clk = !clk;

  rxa_sram_sp256x128 dut (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // the row as it stood before the edge, and the write behind it
  always @(posedge clk) begin
    check <= enable;
    if (enable) begin
      expected <= reference[address];
      known <= written[address];
      if (write) begin
        reference[address] <= write_data;
        written[address] <= 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    if (check && known) begin
      compared++;
      if (read_data !== expected) begin
        errors++;
        if (errors <= 5)
          $display("context: read %h, expected %h, differing bits %h", read_data, expected, read_data ^ expected);
      end
    end
  end

  initial begin
    for (int i = 0; i < WORDS; i++)
      written[i] = 1'b0;

    // every row once with all ones and all zeros in turn, so that each bit is seen at both values
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 0; i < WORDS; i++) begin
        @(posedge clk);
        #0.1;
        enable = 1'b1;
        write = 1'b1;
        address = 8'(i);
        write_data = pass == 0 ? '1 : '0;
        @(posedge clk);
        #0.1;
        write = 1'b0;
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      enable = $urandom_range(0, 3) != 0;
      write = $urandom_range(0, 2) == 0;
      address = cycle % 8 == 0 ? address : 8'($urandom());
      write_data = random_word();
    end
    @(posedge clk);
    #0.1;
    enable = 1'b0;
    repeat (2) @(posedge clk);

    $display("context: %0d reads compared, %0d differed", compared, errors);
    if (errors == 0 && compared > CYCLES / 2)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
