module parapet_rxa #(
  parameter int HEAP_CAPACITY = 255
) (
  input  logic         core_clk,
  input  logic         ts_clk,
  input  logic         core_rst_n,
  input  logic         ts_rst_n,

  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,
  output logic         hdr_ready,

  output logic         pl_valid,
  output logic [127:0] pl_data,
  input  logic         pl_ready,

  output logic         rtx_valid,
  output logic [63:0]  rtx_data,
  output logic         rtx_link_up,
  input  logic         cr_valid,

  input  logic [63:0]  ts_time,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int FIFO_DEPTH = 10;

  // resets
  logic core_rst_sync;
  logic core_rst_ts_sync;
  logic ts_rst_sync;
  logic ts_rst_core_sync;
  logic core_rst;
  logic core_rst_ts;
  logic ts_rst;
  logic ts_rst_core;
  logic core_clear_sync;
  logic core_clear;

  rxa_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst_sync)
  );

  rxa_reset_sync u_core_reset_ts (
    .clk      (ts_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst_ts_sync)
  );

  rxa_reset_sync u_ts_reset (
    .clk      (ts_clk),
    .rst_n_in (ts_rst_n),
    .rst      (ts_rst_sync)
  );

  rxa_reset_sync u_ts_reset_core (
    .clk      (core_clk),
    .rst_n_in (ts_rst_n),
    .rst      (ts_rst_core_sync)
  );

  // the clear of the transfer outputs: asserted by the raw reset at once, released with the core reset
  rxa_reset_clear u_core_clear (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .clear    (core_clear_sync)
  );

  // under test each reset comes straight from its pin, so the tester controls it
  rxa_reset_bypass u_core_bypass (
    .test_mode  (test_mode),
    .rst_n_in   (core_rst_n),
    .rst_synced (core_rst_sync),
    .rst        (core_rst)
  );

  rxa_reset_bypass u_core_clear_bypass (
    .test_mode  (test_mode),
    .rst_n_in   (core_rst_n),
    .rst_synced (core_clear_sync),
    .rst        (core_clear)
  );

  rxa_reset_bypass u_core_ts_bypass (
    .test_mode  (test_mode),
    .rst_n_in   (core_rst_n),
    .rst_synced (core_rst_ts_sync),
    .rst        (core_rst_ts)
  );

  rxa_reset_bypass u_ts_bypass (
    .test_mode  (test_mode),
    .rst_n_in   (ts_rst_n),
    .rst_synced (ts_rst_sync),
    .rst        (ts_rst)
  );

  rxa_reset_bypass u_ts_core_bypass (
    .test_mode  (test_mode),
    .rst_n_in   (ts_rst_n),
    .rst_synced (ts_rst_core_sync),
    .rst        (ts_rst_core)
  );

  // scan chains are stitched in layout
  assign scan_out = 16'd0;

  // local time
  logic [63:0] local_time;
  logic        time_valid;
  logic        time_stale;

  rxa_timesync u_timesync (
    .ts_clk           (ts_clk),
    .ts_rst           (ts_rst),
    .ts_rst_from_core (core_rst_ts),
    .ts_time          (ts_time),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .core_rst_from_ts (ts_rst_core),
    .local_time       (local_time),
    .time_valid       (time_valid),
    .time_stale       (time_stale)
  );

  // header pipeline
  logic [3:0]   busy_stages;
  logic [3:0]   egress_words;
  logic         check_want;
  logic [7:0]   check_message;
  logic [11:0]  check_range;
  logic         check_done;
  logic         behind_valid;
  logic [25:0]  behind_key;
  logic         stale_discard;
  logic [7:0]   stale_message;
  logic         check_grant;
  logic [7:0]   sweep_message;
  logic         sweep_grant;

  logic [2:0]   h1_type;
  logic         h1_header_slot;
  logic [7:0]   h1_message;
  logic [5:0]   h1_fragment;
  logic         h1_trimmed;
  logic [45:0]  h1_payload;
  logic [79:0]  h1_context;
  logic [7:0]   h0_message;
  logic         h0_open_conflict;
  logic         h1_pending_hit;
  logic         h1_open_accept;
  logic [125:0] h2_context;

  logic         h4_in_range;
  logic         h4_was_received;
  logic         h4_was_trimmed;
  logic         h4_range_received;
  logic [6:0]   h3_missing;
  logic [6:0]   h4_missing;
  logic [7:0]   h2_message;
  logic [5:0]   h2_fragment;
  logic         h2_trimmed;
  logic [11:0]  h2_range;
  logic [39:0]  h3_base;
  logic [7:0]   h3_message;
  logic [5:0]   h3_first;
  logic [5:0]   h4_fragment;
  logic [5:0]   h3_fragment;
  logic [7:0]   h5_message;
  logic [5:0]   h5_fragment;
  logic         h5_last;
  logic [45:0]  h5_payload;
  logic [31:0]  h5_slack;
  logic [127:0] h5_command;

  logic [255:0] message_open;
  logic         state_write;
  logic [7:0]   state_message;
  logic         state_open;
  logic         live_increment;
  logic [7:0]   live_increment_message;
  logic         live_decrement;
  logic [7:0]   live_decrement_message;

  logic         word_valid;
  logic [127:0] word_data;
  logic         credit_return;
  logic         request_send;
  logic [63:0]  request_data;

  logic         heap_insert_valid;
  logic [45:0]  heap_insert_entry;
  logic         heap_full;
  logic         heap_empty;
  logic         heap_remove_ready;
  logic         heap_remove_valid;
  logic [45:0]  heap_remove_entry;
  logic [45:0]  heap_root_entry;
  logic         heap_root_valid;
  logic [45:0]  heap_second_entry;
  logic         heap_second_valid;
  logic [7:0]   heap_occupancy;
  logic         root_key_valid;
  logic [25:0]  root_key;

  rxa_ingress #(
    .EGRESS_WORDS (FIFO_DEPTH + 1)
  ) u_ingress (
    .clk            (core_clk),
    .rst            (core_rst),
    .clear          (core_clear),
    .scan_en        (scan_en),
    .hdr_valid      (hdr_valid),
    .hdr_data       (hdr_data),
    .hdr_ready      (hdr_ready),
    .time_valid     (time_valid),
    .busy_stages    (busy_stages),
    .egress_words   (egress_words),
    .check_want     (check_want),
    .check_message  (check_message),
    .check_range    (check_range),
    .check_grant    (check_grant),
    .sweep_message  (sweep_message),
    .sweep_grant    (sweep_grant),
    .h0_message     (h0_message),
    .h1_type        (h1_type),
    .h1_header_slot (h1_header_slot),
    .h1_message     (h1_message),
    .h1_fragment    (h1_fragment),
    .h1_trimmed     (h1_trimmed),
    .h1_payload     (h1_payload),
    .h1_context     (h1_context)
  );

  rxa_msg_table u_msg_table (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .h0_message             (h0_message),
    .h0_open_conflict       (h0_open_conflict),
    .h1_type                (h1_type),
    .h1_message             (h1_message),
    .h1_context             (h1_context),
    .h1_payload             (h1_payload),
    .h1_pending_hit         (h1_pending_hit),
    .h1_open_accept         (h1_open_accept),
    .h2_context             (h2_context),
    .message_open           (message_open),
    .state_write            (state_write),
    .state_message          (state_message),
    .state_open             (state_open),
    .live_increment         (live_increment),
    .live_increment_message (live_increment_message),
    .live_decrement         (live_decrement),
    .live_decrement_message (live_decrement_message),
    .live_discard           (stale_discard),
    .live_discard_message   (stale_message)
  );

  rxa_bitmap u_bitmap (
    .clk               (core_clk),
    .rst               (core_rst),
    .h1_type           (h1_type),
    .h1_message        (h1_message),
    .h1_open_accept    (h1_open_accept),
    .h2_message        (h2_message),
    .h2_fragment       (h2_fragment),
    .h2_trimmed        (h2_trimmed),
    .h2_range          (h2_range),
    .h2_count          (h2_context[109:104]),
    .h3_message        (h3_message),
    .h3_fragment       (h3_fragment),
    .h3_first          (h3_first),
    .h4_fragment       (h4_fragment),
    .h4_in_range       (h4_in_range),
    .h4_was_received   (h4_was_received),
    .h4_was_trimmed    (h4_was_trimmed),
    .h4_range_received (h4_range_received),
    .h3_missing        (h3_missing),
    .h4_missing        (h4_missing)
  );

  rxa_admission #(
    .HEAP_CAPACITY (HEAP_CAPACITY)
  ) u_admission (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .scan_en                (scan_en),
    .h1_type                (h1_type),
    .h1_header_slot         (h1_header_slot),
    .h1_message             (h1_message),
    .h1_fragment            (h1_fragment),
    .h1_trimmed             (h1_trimmed),
    .h1_payload             (h1_payload),
    .h1_open_accept         (h1_open_accept),
    .h0_message             (h0_message),
    .h0_open_conflict       (h0_open_conflict),
    .h1_pending_hit         (h1_pending_hit),
    .busy_stages            (busy_stages),
    .sweep_message          (sweep_message),
    .sweep_grant            (sweep_grant),
    .h2_context             (h2_context),
    .h4_in_range            (h4_in_range),
    .h4_was_received        (h4_was_received),
    .h4_was_trimmed         (h4_was_trimmed),
    .h4_range_received      (h4_range_received),
    .h3_missing             (h3_missing),
    .h4_missing             (h4_missing),
    .local_time             (local_time[31:0]),
    .time_valid             (time_valid),
    .time_stale             (time_stale),
    .message_open           (message_open),
    .state_write            (state_write),
    .state_message          (state_message),
    .state_open             (state_open),
    .live_increment         (live_increment),
    .live_increment_message (live_increment_message),
    .live_decrement         (live_decrement),
    .live_decrement_message (live_decrement_message),
    .root_key_valid         (root_key_valid),
    .root_key               (root_key),
    .heap_insert_valid      (heap_insert_valid),
    .heap_insert_entry      (heap_insert_entry),
    .h2_message             (h2_message),
    .h2_fragment            (h2_fragment),
    .h2_trimmed             (h2_trimmed),
    .h2_range               (h2_range),
    .h3_base                (h3_base),
    .h3_message             (h3_message),
    .h3_fragment            (h3_fragment),
    .h3_first               (h3_first),
    .h4_fragment            (h4_fragment),
    .h5_message             (h5_message),
    .h5_fragment            (h5_fragment),
    .h5_last                (h5_last),
    .h5_payload             (h5_payload),
    .h5_slack               (h5_slack),
    .h5_command             (h5_command),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .check_done             (check_done),
    .stale_discard          (stale_discard),
    .behind_valid           (behind_valid),
    .behind_key             (behind_key),
    .credit_return          (credit_return),
    .request_send           (request_send),
    .request_data           (request_data)
  );

  rxa_placer u_placer (
    .clk         (core_clk),
    .h3_base     (h3_base),
    .h3_fragment (h3_fragment),
    .h5_message  (h5_message),
    .h5_fragment (h5_fragment),
    .h5_last     (h5_last),
    .h5_payload  (h5_payload),
    .h5_slack    (h5_slack),
    .h5_command  (h5_command)
  );

  rxa_egress #(
    .DEPTH (FIFO_DEPTH)
  ) u_egress (
    .clk        (core_clk),
    .rst        (core_rst),
    .clear      (core_clear),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data  (word_data),
    .pl_valid   (pl_valid),
    .pl_data    (pl_data),
    .pl_ready   (pl_ready),
    .held_words (egress_words)
  );

  // trimmed ranges
  rxa_heap #(
    .HEAP_CAPACITY (HEAP_CAPACITY)
  ) u_heap (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .insert_valid (heap_insert_valid),
    .insert_entry (heap_insert_entry),
    .full         (heap_full),
    .empty        (heap_empty),
    .remove_ready (heap_remove_ready),
    .remove_valid (heap_remove_valid),
    .remove_entry (heap_remove_entry),
    .root_entry   (heap_root_entry),
    .root_valid   (heap_root_valid),
    .second_entry (heap_second_entry),
    .second_valid (heap_second_valid),
    .occupancy    (heap_occupancy)
  );

  rxa_reqgen u_reqgen (
    .clk               (core_clk),
    .rst               (core_rst),
    .clear             (core_clear),
    .scan_en           (scan_en),
    .cr_valid          (cr_valid),
    .time_valid        (time_valid),
    .rtx_link_up       (rtx_link_up),
    .rtx_valid         (rtx_valid),
    .rtx_data          (rtx_data),
    .heap_remove_ready (heap_remove_ready),
    .heap_root_valid   (heap_root_valid),
    .heap_root_entry   (heap_root_entry),
    .heap_remove_entry (heap_remove_entry),
    .heap_second_valid (heap_second_valid),
    .heap_second_entry (heap_second_entry),
    .heap_insert_valid (heap_insert_valid),
    .heap_insert_entry (heap_insert_entry),
    .heap_full         (heap_full),
    .heap_remove_valid (heap_remove_valid),
    .root_key_valid    (root_key_valid),
    .root_key          (root_key),
    .stale_discard     (stale_discard),
    .stale_message     (stale_message),
    .message_open      (message_open),
    .state_write       (state_write),
    .state_message     (state_message),
    .state_open        (state_open),
    .check_want        (check_want),
    .check_message     (check_message),
    .check_range       (check_range),
    .check_grant       (check_grant),
    .behind_valid      (behind_valid),
    .behind_key        (behind_key),
    .check_done        (check_done),
    .credit_return     (credit_return),
    .request_send      (request_send),
    .request_data      (request_data)
  );

endmodule
