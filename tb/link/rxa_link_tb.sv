`timescale 1ns / 1ps

// Request link bench: the edge at which rtx_link_up rises after a core reset, judged at the ports of
// parapet_rxa against the interface specification, sections Header link, Request generator and Resets.
//
// After a core reset rtx_link_up rises at the 15th edge after the one at which hdr_ready first rises, or
// the 14th when the service slot delays hdr_ready. The service slot is the one cycle in five in which
// hdr_ready is low while the link is idle and pl_ready is high, so its phase is read off hdr_ready after its
// first rise. Where the cycle before that first rise is not a service slot, the slot cannot have delayed
// hdr_ready and the rise must come at exactly the 15th edge. Where it is one, the ports cannot tell a delay
// by the slot from local time becoming valid one edge later, and the 14th or the 15th edge is taken.
//
// The bench applies RESETS core resets with the header link idle, pl_ready high and no credits, each
// released at another phase of ts_clk against core_clk, and the last few with test_mode high. It fails
// when fewer than MIN_DEFINITE resets land where the figure is exact, since the check would then be weak.
// test_mode changes only while core_rst_n is low: in Verilator a rise of test_mode followed after a zero
// delay by a fall of core_rst_n left the output clear low 0.05 ns later, where the four-state simulator had
// cleared the four transfer outputs.
//
// The block testbench's model takes any rise from the 14th to the 18th edge; this bench holds the rise to
// the specification's edge, so that a link that rises one edge late or early fails.
//
// Plusargs: +period_ns=P (core_clk period, default 1.052).

module rxa_link_tb;
  localparam int RESETS = 40;
  localparam int TEST_MODE_RESETS = 8;
  localparam int MIN_DEFINITE = 12;
  localparam int WINDOW = 120;  // core_clk cycles observed after each release
  localparam int SLOT_PERIOD = 5;

  real period_ns;
  logic core_clk;
  logic ts_clk;
  logic core_rst_n;
  logic ts_rst_n;
  logic [63:0] ts_time;
  real ts_phase;

  logic hdr_valid;
  logic [255:0] hdr_data;
  logic hdr_ready;
  logic pl_valid;
  logic [127:0] pl_data;
  logic pl_ready;
  logic rtx_valid;
  logic [63:0] rtx_data;
  logic rtx_link_up;
  logic cr_valid;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int errors;
  int definite;
  int either;
  int offsets[int];

  parapet_rxa dut (
    .core_clk(core_clk),
    .ts_clk(ts_clk),
    .core_rst_n(core_rst_n),
    .ts_rst_n(ts_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_data(hdr_data),
    .hdr_ready(hdr_ready),
    .pl_valid(pl_valid),
    .pl_data(pl_data),
    .pl_ready(pl_ready),
    .rtx_valid(rtx_valid),
    .rtx_data(rtx_data),
    .rtx_link_up(rtx_link_up),
    .cr_valid(cr_valid),
    .ts_time(ts_time),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.052;
    $display("core_clk period %0.3f ns, ts_clk 3.2 ns", period_ns);
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ts_clk at 3.2 ns; ts_phase moves its edges against core_clk between resets
  initial begin
    ts_clk = 0;
    ts_phase = 0.0;
    #0.31;
    forever begin
      #(1.6 + ts_phase);
      ts_phase = 0.0;
      ts_clk = ~ts_clk;
    end
  end

  always @(posedge ts_clk) ts_time <= ts_time + 64'd3;

  function automatic void fail(string what);
    $display("%t: BENCH FAIL %s", $realtime, what);
    errors++;
  endfunction

  // watchdog
  initial begin
    #(RESETS * 400.0);
    $display("%t: BENCH FAIL watchdog", $realtime);
    $finish;
  end

  // one core reset and the observation after its release
  task automatic reset_once(int index, bit under_test);
    bit hr[WINDOW];
    bit lu[WINDOW];
    int rise_ready;
    int rise_link;
    int first_low;
    int lows;
    int offset;
    bit slot_before;

    @(negedge core_clk);
    #(0.05 + 0.137 * (index % 8));
    core_rst_n = 0;
    #0.05;
    if ({hdr_ready, pl_valid, rtx_valid, rtx_link_up} !== 4'b0000)
      fail($sformatf("reset %0d: transfer outputs not low from the assertion of core_rst_n (hdr_ready, pl_valid, rtx_valid, rtx_link_up %b)",
                     index, {hdr_ready, pl_valid, rtx_valid, rtx_link_up}));
    // test_mode changes only while the core reset is low; the reset lasts 40 ns (minimum 32 ns), and
    // ts_clk's phase moves by a share of its period
    #10.0;
    test_mode = under_test;
    ts_phase = 0.41 * (index % 7);
    #(30.0 + 0.29 * (index % 5));
    core_rst_n = 1;

    for (int k = 0; k < WINDOW; k++) begin
      @(negedge core_clk);
      hr[k] = (hdr_ready === 1'b1);
      lu[k] = (rtx_link_up === 1'b1);
      if ($isunknown({hdr_ready, rtx_link_up}))
        fail($sformatf("reset %0d: hdr_ready or rtx_link_up unknown %0d cycles after the release", index, k));
    end

    rise_ready = -1;
    rise_link = -1;
    for (int k = 0; k < WINDOW; k++) begin
      if (hr[k] && rise_ready < 0) rise_ready = k;
      if (lu[k] && rise_link < 0) rise_link = k;
    end
    if (rise_ready < 1 || rise_link < 0) begin
      fail($sformatf("reset %0d: hdr_ready (edge %0d) or rtx_link_up (edge %0d) did not rise in %0d cycles",
                     index, rise_ready, rise_link, WINDOW));
      return;
    end
    for (int k = rise_link; k < WINDOW; k++)
      if (!lu[k]) fail($sformatf("reset %0d: rtx_link_up fell %0d cycles after the release", index, k));

    // the service slot: hdr_ready low in exactly one cycle in five after its first rise
    first_low = -1;
    lows = 0;
    for (int k = rise_ready + 1; k < WINDOW; k++) begin
      if (!hr[k]) begin
        if (first_low < 0) first_low = k;
        lows++;
        if ((k - first_low) % SLOT_PERIOD != 0)
          fail($sformatf("reset %0d: hdr_ready low %0d cycles after the release, outside the service slot",
                         index, k));
      end else if (first_low >= 0 && (k - first_low) % SLOT_PERIOD == 0) begin
        fail($sformatf("reset %0d: hdr_ready high in the service slot %0d cycles after the release", index, k));
      end
    end
    if (first_low < 0 || first_low > rise_ready + SLOT_PERIOD) begin
      fail($sformatf("reset %0d: no service slot within five cycles of hdr_ready's first rise", index));
      return;
    end

    slot_before = (((rise_ready - 1 - first_low) % SLOT_PERIOD) + SLOT_PERIOD) % SLOT_PERIOD == 0;
    offset = rise_link - rise_ready;
    if (offsets.exists(offset)) offsets[offset]++;
    else offsets[offset] = 1;
    if (slot_before) begin
      either++;
      if (offset != 15 && offset != 14)
        fail($sformatf("reset %0d: rtx_link_up rose at the %0dth edge after hdr_ready's first rise, which follows a service slot; expected the 15th, or the 14th when the slot delayed hdr_ready",
                       index, offset));
    end else begin
      definite++;
      if (offset != 15)
        fail($sformatf("reset %0d: rtx_link_up rose at the %0dth edge after hdr_ready's first rise, which no service slot delayed; expected the 15th",
                       index, offset));
    end
  endtask

  initial begin
    errors = 0;
    definite = 0;
    either = 0;
    core_rst_n = 0;
    ts_rst_n = 0;
    hdr_valid = 0;
    hdr_data = '0;
    pl_ready = 1;
    cr_valid = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ts_time = 64'd1000;
    #50.0;
    ts_rst_n = 1;
    #20.0;
    core_rst_n = 1;
    #100.0;
    for (int i = 0; i < RESETS; i++) reset_once(i, i >= RESETS - TEST_MODE_RESETS);

    foreach (offsets[o]) $display("link rise at edge %0d after hdr_ready's first rise: %0d resets", o, offsets[o]);
    $display("resets with the exact figure (no service slot before hdr_ready's rise): %0d, with either: %0d",
             definite, either);
    if (definite < MIN_DEFINITE)
      fail($sformatf("only %0d resets where the figure is exact, fewer than %0d", definite, MIN_DEFINITE));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
