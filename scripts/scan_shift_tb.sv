`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  logic         core_clk = 1'b0;
  logic         ts_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ts_rst_n = 1'b1;
  logic         hdr_valid = 1'b0;
  logic [255:0] hdr_data = '0;
  logic         hdr_ready;
  logic         pl_valid;
  logic [127:0] pl_data;
  logic         pl_ready = 1'b0;
  logic         rtx_valid;
  logic [63:0]  rtx_data;
  logic         rtx_link_up;
  logic         cr_valid = 1'b0;
  logic [63:0]  ts_time = '0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  parapet_rxa dut (.*);

  // both clocks shift in phase
  always #(PERIOD_NS / 2) core_clk = !core_clk;
  always @(core_clk) ts_clk = core_clk;

  int lengths [CHAINS];
  bit inverting [CHAINS];
  int longest;

  // the pattern of chain k: 0011 repeating, then zeros with a walking one
  function automatic logic pattern(int k, int cycle);
    int flush = lengths[k] + 16;
    if (cycle < flush)
      return ((cycle + k) / 2) % 2;
    return (cycle - flush) % (61 + k) == 0;
  endfunction

  initial begin
    string chains_file;
    int file;
    int chain;
    int length;
    int inverts;
    int cycles;
    int checked [CHAINS];
    int wrong [CHAINS];
    int unknown [CHAINS];
    int passing;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      $error("no +chains=FILE");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $error("cannot read %s", chains_file);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++)
      lengths[k] = -1;
    while ($fscanf(file, "%d %d %d", chain, length, inverts) == 3) begin
      lengths[chain] = length;
      inverting[chain] = inverts;
    end
    $fclose(file);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] < 1) begin
        $error("chain %0d has no length in %s", k, chains_file);
        $finish;
      end
      longest = lengths[k] > longest ? lengths[k] : longest;
    end

    // Inputs change at the falling edge and outputs are read just before the rising edge. What enters
    // before rising edge c leaves a chain of n flops before rising edge c + n.
    cycles = 2 * longest + 200;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = pattern(k, cycle);
      #(PERIOD_NS / 2 - 0.5);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= lengths[k]) begin
          logic expected;
          expected = pattern(k, cycle - lengths[k]) ^ inverting[k];
          checked[k]++;
          if ($isunknown(scan_out[k]))
            unknown[k]++;
          else if (scan_out[k] !== expected)
            wrong[k]++;
        end
      end
    end

    passing = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %0d flops, %0d bits read, %0d wrong, %0d unknown", k, lengths[k], checked[k],
               wrong[k], unknown[k]);
      if (checked[k] > 0 && wrong[k] == 0 && unknown[k] == 0)
        passing++;
    end
    if (passing == CHAINS) begin
      $display("FIGURE scan_shift_chains %0d PASS (of %0d, %0d cycles)", passing, CHAINS, cycles);
    end else begin
      $display("FIGURE scan_shift_chains %0d FAIL (of %0d, %0d cycles)", passing, CHAINS, cycles);
      $error("%0d chains shift wrongly", CHAINS - passing);
    end
    $finish;
  end

endmodule
