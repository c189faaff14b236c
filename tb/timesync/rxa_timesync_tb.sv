`timescale 1ns/1ps

// offsets, gaps and lengths are variable delays, some of them zero
/* verilator lint_off ZERODLY */

module rxa_timesync_tb;

  localparam realtime CORE_HALF = 0.588;
  localparam realtime TS_HALF = 1.6;
  localparam realtime RESET_LENGTH = 25.6;
  localparam realtime SWEEP_STEP = 0.35;
  localparam realtime SWEEP_SPAN = 16.0;

  // ts_time advances one step a ts_clk cycle, and a step changes bits in every 16-bit lane
  localparam logic [63:0] TIME_START = 64'h0123_4567_89ab_0000;
  localparam logic [63:0] TIME_STEP = 64'h0000_0100_0100_0101;

  localparam int LAG_LIMIT = 8;
  localparam int REFRESH_LIMIT = 16;
  localparam int RECOVERY_LIMIT = 30;
  localparam int STALE_CYCLES = 64;

  logic        core_clk = 1'b0;
  logic        ts_clk = 1'b0;
  logic        ts_clk_running = 1'b1;
  logic        core_rst_n = 1'b0;
  logic        ts_rst_n = 1'b0;
  logic        core_rst;
  logic        ts_rst;
  logic        core_rst_from_ts;
  logic        ts_rst_from_core;
  logic [63:0] ts_time = TIME_START;
  logic [63:0] local_time;
  logic        time_valid;
  logic        time_stale;

  int errors = 0;

  // clocks
  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #0.3;
    forever begin
      #(TS_HALF);
      ts_clk = ts_clk_running ? !ts_clk : 1'b0;
    end
  end

  always @(posedge ts_clk) begin
    ts_time <= ts_time + TIME_STEP;
  end

  // reset synchronizers as in the top
  rxa_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  rxa_reset_sync u_core_reset_ts (
    .clk      (ts_clk),
    .rst_n_in (core_rst_n),
    .rst      (ts_rst_from_core)
  );

  rxa_reset_sync u_ts_reset (
    .clk      (ts_clk),
    .rst_n_in (ts_rst_n),
    .rst      (ts_rst)
  );

  rxa_reset_sync u_ts_reset_core (
    .clk      (core_clk),
    .rst_n_in (ts_rst_n),
    .rst      (core_rst_from_ts)
  );

  rxa_timesync dut (
    .ts_clk           (ts_clk),
    .ts_rst           (ts_rst),
    .ts_rst_from_core (ts_rst_from_core),
    .ts_time          (ts_time),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_rst_from_ts (core_rst_from_ts),
    .local_time       (local_time),
    .time_valid       (time_valid),
    .time_stale       (time_stale)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("error at %0.3f ns: %s", $realtime, message);
  endfunction

  // monitor state
  logic [63:0] last_local = '0;
  logic [63:0] highest_capture = '0;
  logic        last_valid = 1'b0;
  logic        last_stale = 1'b1;
  logic        last_core_rst = 1'b1;
  logic        last_core_rst_from_ts = 1'b1;
  logic        started = 1'b0;
  logic        quiet = 1'b0;
  logic        stopped_since_reset = 1'b0;
  int          cycles_since_capture = 0;
  int          cycles_stopped = 0;
  int          captures_since_reset = 0;
  int          max_lag = 0;
  int          max_refresh = 0;
  int          max_recovery = 0;
  int          capture_count = 0;
  realtime     local_change = -100.0;

  // times of the latest changes of the held time
  realtime held_changes [4];

  initial begin
    for (int i = 0; i < 4; i++)
      held_changes[i] = -100.0;
  end

  // a new time is held only after the core captured the last one and the acknowledge came back
  always @(dut.held_time) begin
    if (quiet && local_change < held_changes[0])
      fail("held time reloaded before the core captured it");
    if (quiet && $realtime - local_change < 4.0 * TS_HALF - 0.001)
      fail($sformatf("held time reloaded %0.3f ns after a capture", $realtime - local_change));
    for (int i = 3; i > 0; i--)
      held_changes[i] = held_changes[i - 1];
    held_changes[0] = $realtime;
  end

  function automatic realtime held_change_before(input realtime edge_time);
    for (int i = 0; i < 4; i++)
      if (held_changes[i] <= edge_time)
        return held_changes[i];
    return -100.0;
  endfunction

  // monitor, one sample after every core_clk rising edge
  always @(negedge core_clk) begin
    logic        captured;
    logic        handshake_reset;
    logic        disturbed;
    logic [63:0] lag;
    realtime     edge_time;

    handshake_reset = last_core_rst || last_core_rst_from_ts;
    captured = started && !last_core_rst && local_time != last_local;
    edge_time = $realtime - CORE_HALF;
    disturbed = !core_rst_n || !ts_rst_n || core_rst || ts_rst || core_rst_from_ts || ts_rst_from_core
                || !ts_clk_running;

    if (started) begin
      // reset
      if (last_core_rst) begin
        if (local_time !== '0 || time_valid !== 1'b0 || time_stale !== 1'b1)
          fail("core reset did not clear local time, valid and set stale");
      end else if (last_core_rst_from_ts) begin
        if (time_stale !== 1'b1)
          fail("ts reset did not mark local time stale");
        if (local_time !== last_local)
          fail("local time changed in ts reset");
      end

      // valid
      if (last_valid && !time_valid && !last_core_rst)
        fail("time_valid fell without a core reset");
      if (!last_valid && time_valid && !(captured && captures_since_reset >= 1))
        fail("time_valid rose before a full round trip");

      // capture
      if (captured) begin
        capture_count++;
        if ((local_time - TIME_START) % TIME_STEP != 0)
          fail($sformatf("captured %h, which ts_time never held", local_time));
        if (local_time < highest_capture)
          fail($sformatf("local time went back from %h to %h", highest_capture, local_time));
        if (edge_time - held_change_before(edge_time) < 2.0 * (2.0 * CORE_HALF) - 0.001)
          fail($sformatf("capture %0.3f ns after the held time changed", edge_time - held_change_before(edge_time)));
        if (last_stale && !time_stale && captures_since_reset < 1 && !stopped_since_reset)
          fail("stale cleared before a full round trip");
        if (captures_since_reset >= 1 && time_stale)
          fail("stale after a capture");
        if (quiet) begin
          if (cycles_since_capture > REFRESH_LIMIT)
            fail($sformatf("refresh after %0d core cycles", cycles_since_capture));
          if (cycles_since_capture > max_refresh)
            max_refresh = cycles_since_capture;
        end
        if (local_time > highest_capture)
          highest_capture = local_time;
        captures_since_reset++;
        cycles_since_capture = 0;
        local_change = edge_time;
        quiet = 1'b1;
      end else if (handshake_reset) begin
        captures_since_reset = 0;
        cycles_since_capture = 0;
        stopped_since_reset = !ts_clk_running;
      end else begin
        cycles_since_capture++;
        if (!last_stale && time_stale && cycles_since_capture != STALE_CYCLES)
          fail($sformatf("stale after %0d core cycles without a capture", cycles_since_capture));
        if (!time_stale && cycles_since_capture >= STALE_CYCLES)
          fail("not stale after 64 core cycles without a capture");
        if (last_stale && !time_stale)
          fail("stale cleared without a capture");
      end

      // stopped ts_clk
      cycles_stopped = ts_clk_running ? 0 : cycles_stopped + 1;
      if (!ts_clk_running)
        stopped_since_reset = 1'b1;
      if (cycles_stopped > STALE_CYCLES + REFRESH_LIMIT && !time_stale)
        fail("local time fresh while ts_clk is stopped");

      // lag
      if (time_valid && !time_stale) begin
        lag = (ts_time - local_time) / TIME_STEP;
        if (ts_time < local_time || lag < 2 || lag > 64'(LAG_LIMIT))
          fail($sformatf("local time lags ts_time by %0d steps", $signed(ts_time - local_time) / $signed(TIME_STEP)));
        else if (int'(lag) > max_lag)
          max_lag = int'(lag);
      end
    end

    if (disturbed)
      quiet = 1'b0;
    last_local = local_time;
    last_valid = time_valid;
    last_stale = time_stale;
    last_core_rst = core_rst;
    last_core_rst_from_ts = core_rst_from_ts;
  end

  // sequence helpers
  task automatic settle();
    int ready_cycles = 0;
    int cycles = 0;
    while (ready_cycles < 24) begin
      @(negedge core_clk);
      cycles++;
      ready_cycles = (time_valid && !time_stale) ? ready_cycles + 1 : 0;
      if (cycles > 400) begin
        fail("local time did not become valid and fresh");
        return;
      end
    end
  endtask

  task automatic expect_recovery(input string what);
    int cycles = 0;
    while (!(time_valid && !time_stale)) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > RECOVERY_LIMIT) begin
        fail($sformatf("%s: not valid and fresh %0d core cycles after reset", what, cycles));
        return;
      end
    end
    if (cycles > max_recovery)
      max_recovery = cycles;
  endtask

  // kind 0: ts reset alone, 1: core reset alone, 2: both together, 3: both overlapping
  task automatic pulse_resets(input int kind, input realtime length);
    case (kind)
      0: begin
        ts_rst_n = 1'b0;
        #(length);
        ts_rst_n = 1'b1;
      end
      1: begin
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
      end
      2: begin
        ts_rst_n = 1'b0;
        core_rst_n = 1'b0;
        #(length);
        ts_rst_n = 1'b1;
        core_rst_n = 1'b1;
      end
      default: begin
        ts_rst_n = 1'b0;
        #(length / 2.0);
        core_rst_n = 1'b0;
        #(length / 2.0);
        ts_rst_n = 1'b1;
        #(length / 2.0);
        core_rst_n = 1'b1;
      end
    endcase
  endtask

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "ts reset";
      1: return "core reset";
      2: return "both resets";
      default: return "overlapping resets";
    endcase
  endfunction

  // watchdog
  initial begin
    #200000;
    $display("error: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int runs;

    // both resets at the minimum length from the start state
    #(RESET_LENGTH);
    started = 1'b1;
    core_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    expect_recovery("start");

    // steady transfer
    settle();
    repeat (2000) @(negedge core_clk);
    $display("steady: %0d captures, largest refresh interval %0d core cycles, largest lag %0d ts_clk cycles",
             capture_count, max_refresh, max_lag);

    // each reset at the minimum length, starting in every part of a transfer
    runs = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (realtime offset = 0.0; offset < SWEEP_SPAN; offset += SWEEP_STEP) begin
        settle();
        @(dut.held_time);
        #(offset);
        pulse_resets(kind, RESET_LENGTH);
        expect_recovery($sformatf("%s %0.2f ns into a transfer", kind_name(kind), offset));
        runs++;
      end
    end
    $display("resets: %0d runs at %0.1f ns, slowest recovery %0d core cycles", runs, RESET_LENGTH, max_recovery);

    // stopped ts_clk in several phases of a transfer
    for (realtime offset = 0.0; offset < 13.0; offset += 2.1) begin
      settle();
      @(dut.held_time);
      #(offset);
      ts_clk_running = 1'b0;
      repeat (3 * STALE_CYCLES) @(negedge core_clk);
      if (!time_stale || !time_valid)
        fail("stopped ts_clk: local time not valid and stale");
      ts_clk_running = 1'b1;
      expect_recovery($sformatf("ts_clk restarted %0.1f ns into a transfer", offset));
    end

    // ts reset while ts_clk is stopped, which only the core sees
    settle();
    ts_clk_running = 1'b0;
    repeat (20) @(negedge core_clk);
    pulse_resets(0, RESET_LENGTH);
    repeat (80) @(negedge core_clk);
    ts_clk_running = 1'b1;
    expect_recovery("ts reset with ts_clk stopped");

    // random resets, lengths and gaps
    for (int i = 0; i < 60; i++) begin
      #($urandom_range(0, 60000) / 1000.0);
      pulse_resets($urandom_range(0, 3), RESET_LENGTH + $urandom_range(0, 20000) / 1000.0);
    end
    expect_recovery("random resets");
    settle();
    repeat (200) @(negedge core_clk);

    $display("%0d captures, largest refresh interval %0d core cycles, largest lag %0d ts_clk cycles, slowest recovery %0d core cycles",
             capture_count, max_refresh, max_lag, max_recovery);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
