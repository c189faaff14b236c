`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.052;
  localparam real TS_PERIOD_NS = 3.2;
  localparam real RESET_NS = 32.0;

  logic         core_clk = 1'b0;
  logic         ts_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         ts_rst_n = 1'bx;
  logic         hdr_valid = 1'bx;
  logic [255:0] hdr_data = 'x;
  logic         hdr_ready;
  logic         pl_valid;
  logic [127:0] pl_data;
  logic         pl_ready = 1'bx;
  logic         rtx_valid;
  logic [63:0]  rtx_data;
  logic         rtx_link_up;
  logic         cr_valid = 1'bx;
  logic [63:0]  ts_time = 'x;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;

  parapet_rxa dut (.*);

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;
  initial begin
    #0.7;
    forever #(TS_PERIOD_NS / 2) ts_clk = !ts_clk;
  end

  always @(posedge ts_clk)
    if (ts_rst_n === 1'b1)
      ts_time <= $isunknown(ts_time) ? 64'd1_000_000 : ts_time + 64'd3;

  // control outputs, checked mid-cycle from the first release of reset on
  bit checking = 0;
  int checks = 0;
  int unknown = 0;
  int ready_cycles = 0;
  int link_cycles = 0;
  int placement_cycles = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown({hdr_ready, pl_valid, rtx_valid, rtx_link_up})) begin
        unknown++;
        if (unknown <= 10)
          $display("%t: unknown control output: hdr_ready %b pl_valid %b rtx_valid %b rtx_link_up %b",
                   $realtime, hdr_ready, pl_valid, rtx_valid, rtx_link_up);
      end
      ready_cycles += hdr_ready === 1'b1;
      link_cycles += rtx_link_up === 1'b1;
      placement_cycles += pl_valid === 1'b1;
    end
  end

  // random traffic; the header data is unknown whenever it is not valid
  bit traffic = 0;

  always @(posedge core_clk) begin
    if (traffic) begin
      bit valid;
      valid = ($urandom % 4) != 0;
      hdr_valid <= valid;
      hdr_data <= valid ? {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom} : 'x;
      pl_ready <= ($urandom % 8) != 0;
      cr_valid <= ($urandom % 16) == 0;
    end else begin
      hdr_valid <= 1'b0;
      hdr_data <= 'x;
      pl_ready <= 1'b1;
      cr_valid <= 1'b0;
    end
  end

  initial begin
    // inputs unknown at power-up, then both resets held for exactly their minimum length
    #10;
    $display("%t: before reset: hdr_ready %b pl_valid %b rtx_valid %b rtx_link_up %b", $realtime, hdr_ready,
             pl_valid, rtx_valid, rtx_link_up);
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    checking = 1;
    $display("%t: both resets released after %0.1f ns", $realtime, RESET_NS);

    #2000;
    traffic = 1;
    #3000;

    // each reset alone, during traffic
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    #2000;
    ts_rst_n = 1'b0;
    #(RESET_NS);
    ts_rst_n = 1'b1;
    #2000;
    traffic = 0;
    #500;

    $display("xcheck: %0d cycles checked, hdr_ready high in %0d, pl_valid in %0d, rtx_link_up in %0d",
             checks, ready_cycles, placement_cycles, link_cycles);
    if (unknown == 0 && ready_cycles > 0) begin
      $display("FIGURE xcheck_unknown_cycles 0 PASS (%0d cycles)", checks);
    end else begin
      $display("FIGURE xcheck_unknown_cycles %0d FAIL (%0d cycles, hdr_ready high in %0d)", unknown,
               checks, ready_cycles);
      $error("control outputs unknown after reset, or the block never became ready");
    end
    $finish;
  end

endmodule
