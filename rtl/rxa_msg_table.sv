module rxa_msg_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [7:0]   h0_message,
  input  logic         h0_open_conflict,
  input  logic [2:0]   h1_type,
  input  logic [7:0]   h1_message,
  input  logic [79:0]  h1_context,
  input  logic [45:0]  h1_payload,
  input  logic         h1_pending_hit,
  output logic         h1_open_accept,
  output logic [125:0] h2_context,

  output logic [255:0] message_open,
  input  logic         state_write,
  input  logic [7:0]   state_message,
  input  logic         state_open,

  input  logic         live_increment,
  input  logic [7:0]   live_increment_message,
  input  logic         live_decrement,
  input  logic [7:0]   live_decrement_message,
  input  logic         live_discard,
  input  logic [7:0]   live_discard_message
);

  localparam logic [2:0] OP_HEADER = 3'd1;
  localparam logic [2:0] OP_OPEN   = 3'd2;
  localparam logic [2:0] OP_CHECK  = 3'd6;
  localparam logic [2:0] OP_SWEEP  = 3'd7;

  logic [255:0] live_nonzero;
  logic         ram_enable;
  logic         h1_open_block;
  logic [127:0] read_data;

  // open admission, prepared in H0
  always_ff @(posedge clk) begin
    h1_open_block <= live_nonzero[h0_message] || h0_open_conflict;
  end

  assign h1_open_accept = (h1_type == OP_OPEN) && !h1_open_block && !h1_pending_hit;

  // context memory
  assign ram_enable = (h1_type == OP_OPEN)
                   || (h1_type == OP_HEADER)
                   || (h1_type == OP_CHECK)
                   || (h1_type == OP_SWEEP);

  rxa_sram_sp256x128 u_ctx_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (h1_open_accept),
    .address    (h1_message),
    .write_data ({2'b00, h1_context[79:26], h1_payload[12:0], h1_context[25:0], h1_payload[45:13]}),
    .read_data  (read_data)
  );

  assign h2_context = read_data[125:0];

  // message state
  always_ff @(posedge clk) begin
    if (rst)
      message_open <= '0;
    else if (state_write)
      message_open[state_message] <= state_open;
  end

  // live range counts
  for (genvar i = 0; i < 256; i++) begin : g_live
    logic       increment_hit;
    logic       decrement_hit;
    logic       discard_hit;
    logic [7:0] count;
    logic [1:0] step;
    logic       count_clk;

    assign increment_hit = live_increment && (live_increment_message == 8'(i));
    assign decrement_hit = live_decrement && (live_decrement_message == 8'(i));
    assign discard_hit = live_discard && (live_discard_message == 8'(i));
    assign step = 2'(increment_hit) - 2'(decrement_hit) - 2'(discard_hit);
    assign live_nonzero[i] = |count;

    rxa_clock_gate u_gate (
      .clk         (clk),
      .enable      (increment_hit || decrement_hit || discard_hit || rst),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst)
        count <= 8'd0;
      else
        count <= count + {{6{step[1]}}, step};
    end
  end

endmodule
