module rxa_timesync (
  input  logic        ts_clk,
  input  logic        ts_rst,
  input  logic        ts_rst_from_core,
  input  logic [63:0] ts_time,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        core_rst_from_ts,
  output logic [63:0] local_time,
  output logic        time_valid,
  output logic        time_stale
);

  localparam int STALE_CYCLES = 64;

  logic        ts_handshake_rst;
  logic [63:0] sampled_time;
  logic [63:0] held_time;
  logic        request;
  logic        acknowledge_seen;
  logic        load;

  logic        core_handshake_rst;
  logic        acknowledge;
  logic        request_seen;
  logic        capture;
  logic        answered;
  logic        refresh;
  logic [5:0]  idle_cycles;

  // ts_clk side
  assign ts_handshake_rst = ts_rst | ts_rst_from_core;

  always_ff @(posedge ts_clk) begin
    sampled_time <= ts_time;
  end

  rxa_sync u_acknowledge_sync (
    .clk (ts_clk),
    .rst (ts_handshake_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign load = acknowledge_seen == request;

  always_ff @(posedge ts_clk) begin
    if (load)
      held_time <= sampled_time;
  end

  always_ff @(posedge ts_clk) begin
    if (ts_handshake_rst)
      request <= 1'b0;
    else if (load)
      request <= !request;
  end

  // core_clk side
  assign core_handshake_rst = core_rst | core_rst_from_ts;

  rxa_sync u_request_sync (
    .clk (core_clk),
    .rst (core_handshake_rst),
    .d   (request),
    .q   (request_seen)
  );

  assign capture = !core_handshake_rst && request_seen != acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_handshake_rst)
      acknowledge <= 1'b0;
    else if (capture)
      acknowledge <= request_seen;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      local_time <= '0;
    else if (capture)
      local_time <= held_time;
  end

  // a capture refreshes local time once its request answered this side's acknowledge
  always_ff @(posedge core_clk) begin
    if (core_handshake_rst)
      answered <= 1'b0;
    else if (capture)
      answered <= 1'b1;
  end

  assign refresh = capture && answered;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      time_valid <= 1'b0;
    else if (refresh)
      time_valid <= 1'b1;
  end

  // watchdog
  always_ff @(posedge core_clk) begin
    if (core_handshake_rst) begin
      idle_cycles <= '0;
      time_stale <= 1'b1;
    end else if (refresh) begin
      idle_cycles <= '0;
      time_stale <= 1'b0;
    end else if (idle_cycles == 6'(STALE_CYCLES - 1)) begin
      time_stale <= 1'b1;
    end else begin
      idle_cycles <= idle_cycles + 6'd1;
    end
  end

endmodule
