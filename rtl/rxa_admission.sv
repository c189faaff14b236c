module rxa_admission #(
  parameter int HEAP_CAPACITY = 255
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [2:0]   h1_type,
  input  logic         h1_header_slot,
  input  logic [7:0]   h1_message,
  input  logic [5:0]   h1_fragment,
  input  logic         h1_trimmed,
  input  logic [45:0]  h1_payload,
  input  logic         h1_open_accept,
  input  logic [7:0]   h0_message,
  output logic         h0_open_conflict,
  output logic         h1_pending_hit,
  output logic [3:0]   busy_stages,
  output logic [7:0]   sweep_message,
  input  logic         sweep_grant,

  input  logic [125:0] h2_context,
  input  logic         h4_in_range,
  input  logic         h4_was_received,
  input  logic         h4_was_trimmed,
  input  logic         h4_range_received,
  input  logic [6:0]   h3_missing,
  input  logic [6:0]   h4_missing,

  input  logic [31:0]  local_time,
  input  logic         time_valid,
  input  logic         time_stale,

  input  logic [255:0] message_open,
  output logic         state_write,
  output logic [7:0]   state_message,
  output logic         state_open,
  output logic         live_increment,
  output logic [7:0]   live_increment_message,
  output logic         live_decrement,
  output logic [7:0]   live_decrement_message,

  input  logic         root_key_valid,
  input  logic [25:0]  root_key,
  output logic         heap_insert_valid,
  output logic [45:0]  heap_insert_entry,

  output logic [7:0]   h2_message,
  output logic [5:0]   h2_fragment,
  output logic         h2_trimmed,
  output logic [11:0]  h2_range,
  output logic [39:0]  h3_base,
  output logic [7:0]   h3_message,
  output logic [5:0]   h3_fragment,
  output logic [5:0]   h3_first,
  output logic [5:0]   h4_fragment,
  output logic [7:0]   h5_message,
  output logic [5:0]   h5_fragment,
  output logic         h5_last,
  output logic [45:0]  h5_payload,
  output logic [31:0]  h5_slack,
  input  logic [127:0] h5_command,

  output logic         word_valid,
  output logic [127:0] word_data,

  input  logic         behind_valid,
  input  logic [25:0]  behind_key,
  output logic         check_done,
  input  logic         stale_discard,
  output logic         credit_return,
  output logic         request_send,
  output logic [63:0]  request_data
);

  localparam logic [2:0] OP_NONE      = 3'd0;
  localparam logic [2:0] OP_HEADER    = 3'd1;
  localparam logic [2:0] OP_OPEN      = 3'd2;
  localparam logic [2:0] OP_THRESHOLD = 3'd3;
  localparam logic [2:0] OP_COUNTER   = 3'd4;
  localparam logic [2:0] OP_UNKNOWN   = 3'd5;
  localparam logic [2:0] OP_CHECK     = 3'd6;
  localparam logic [2:0] OP_SWEEP     = 3'd7;

  localparam logic [2:0] REASON_HEADER = 3'd0;
  localparam logic [2:0] REASON_SWEEP  = 3'd1;
  localparam logic [2:0] REASON_CHECK  = 3'd2;
  localparam logic [2:0] REASON_FULL   = 3'd3;

  localparam int COUNTERS = 11;
  // index of the settings read back: drop margin and drop disable
  localparam logic [3:0] SETTINGS_INDEX = 4'd11;

  // operation pipeline, H2 to H5
  logic [2:0]  op_type     [2:5];
  logic        op_slot     [2:5];
  logic [7:0]  op_message  [2:5];
  logic [5:0]  op_fragment [2:5];
  logic        op_trimmed  [2:5];
  logic [45:0] op_payload  [2:5];
  logic        op_open_accepted [2:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 2; s <= 5; s++)
        op_type[s] <= OP_NONE;
    end else begin
      op_type[2] <= h1_type;
      for (int s = 3; s <= 5; s++)
        op_type[s] <= op_type[s-1];
    end
  end

  always_ff @(posedge clk) begin
    op_slot[2] <= h1_header_slot;
    op_message[2] <= h1_message;
    op_fragment[2] <= h1_fragment;
    op_trimmed[2] <= h1_trimmed;
    op_payload[2] <= h1_payload;
    op_open_accepted[2] <= h1_open_accept;
    for (int s = 3; s <= 5; s++) begin
      op_slot[s] <= op_slot[s-1];
      op_message[s] <= op_message[s-1];
      op_fragment[s] <= op_fragment[s-1];
      op_trimmed[s] <= op_trimmed[s-1];
      op_payload[s] <= op_payload[s-1];
      op_open_accepted[s] <= op_open_accepted[s-1];
    end
  end

  assign busy_stages[0] = (op_type[2] != OP_NONE);
  assign busy_stages[1] = (op_type[3] != OP_NONE);
  assign busy_stages[2] = (op_type[4] != OP_NONE);
  assign busy_stages[3] = (op_type[5] != OP_NONE);
  assign check_done = (op_type[5] == OP_CHECK);

  // deadline sweep
  always_ff @(posedge clk) begin
    if (rst)
      sweep_message <= 8'd0;
    else if (sweep_grant)
      sweep_message <= sweep_message + 8'd1;
  end

  // parallel-prefix adder
  // Synthesis builds plain carry chains for the wide sums below, which take most of
  // a stage on their own, so the carries are formed in a prefix tree instead.
  function automatic logic [39:0] prefix_add(input logic [39:0] left, input logic [39:0] right,
                                             input logic carry_in);
    logic [39:0] generate_bits;
    logic [39:0] propagate_bits;
    logic [39:0] carry;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    for (int span = 1; span < 40; span = span * 2) begin
      for (int i = 39; i >= span; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i - span];
      end
    end
    carry = {generate_bits[38:0] | (propagate_bits[38:0] & {39{carry_in}}), carry_in};
    return left ^ right ^ carry;
  endfunction

  // context fields, H3 and H4
  logic [31:0] h3_deadline;
  logic [31:0] h3_sequence;
  logic [15:0] h3_service;
  logic [15:0] h4_service;
  logic [17:0] h4_service_triple;
  logic [31:0] h4_deadline;
  logic [16:0] h4_sequence_low;
  logic [15:0] h4_sequence_high;
  logic        h4_time_ok;
  logic [31:0] h4_until_deadline;
  logic [25:20] h4_horizon;
  logic [31:20] h4_horizon_gap;
  logic [39:0] until_wide;

  always_ff @(posedge clk) begin
    h3_base <= h2_context[39:0];
    h3_deadline <= h2_context[71:40];
    h3_sequence <= h2_context[103:72];
    h3_service <= h2_context[125:110];
    h4_service <= h3_service;
    h4_service_triple <= 18'(h3_service) + {1'b0, h3_service, 1'b0};
    h4_deadline <= h3_deadline;
    h4_sequence_low <= 17'(h3_sequence[15:0]) + 17'(op_payload[3][5:0]);
    h4_sequence_high <= h3_sequence[31:16];
  end

  assign h2_message = op_message[2];
  assign h2_fragment = op_fragment[2];
  assign h2_trimmed = op_trimmed[2];
  assign h2_range = op_payload[2][11:0];
  assign h3_message = op_message[3];
  assign h3_fragment = op_fragment[3];
  assign h3_first = op_payload[3][5:0];
  assign h4_fragment = op_fragment[4];

  // local time is taken in H3
  // The horizon has its low 20 bits clear, so only its top bits are held, and its gap
  // to the deadline keeps only the top 12 bits, the rest being the deadline's own.
  always_ff @(posedge clk) begin
    h4_time_ok <= time_valid && !time_stale;
    h4_until_deadline <= until_wide[31:0];
    h4_horizon <= 6'(local_time[25:20] + 6'd16);
    h4_horizon_gap <= h3_deadline[31:20] - local_time[31:20] - 12'd16;
  end

  assign until_wide = prefix_add(40'(h3_deadline), ~40'(local_time), 1'b1);

  // drop margin and drop disable
  // A threshold packet sets both at its H5 edge, so every later operation finds
  // them in the registers when it reaches H5. Drop disable is descriptor bit 235,
  // the payload bit below the margin.
  logic [15:0] margin;
  logic        drop_disable;
  logic [15:0] threshold;

  assign threshold = {op_message[5], op_fragment[5], op_trimmed[5], op_payload[5][45]};

  logic        margin_clk;

  rxa_clock_gate u_margin_gate (
    .clk         (clk),
    .enable      ((op_type[5] == OP_THRESHOLD) || rst),
    .test_enable (scan_en),
    .gated_clk   (margin_clk)
  );

  always_ff @(posedge margin_clk) begin
    if (rst) begin
      margin <= 16'd0;
      drop_disable <= 1'b0;
    end else begin
      margin <= threshold;
      drop_disable <= op_payload[5][44];
    end
  end


  // missing times service
  // Radix-4 partial products with the digits of the missing count decoded and three
  // times the service formed in H3, two rows of full adders and a prefix adder.
  logic [3:1]  missing_digit [4];
  logic [17:0] partial [4];
  logic [22:0] shifted [4];
  logic [22:0] first_sum;
  logic [22:0] first_carry;
  logic [22:0] second_sum;
  logic [22:0] second_carry;
  logic [22:0] h4_product;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int d = 1; d <= 3; d++)
        missing_digit[i][d] <= (2'(h3_missing >> (2 * i)) == 2'(d));
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      partial[i] = ({18{missing_digit[i][1]}} & 18'(h4_service))
                 | ({18{missing_digit[i][2]}} & {1'b0, h4_service, 1'b0})
                 | ({18{missing_digit[i][3]}} & h4_service_triple);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_shift
    assign shifted[i] = 23'(partial[i]) << (2 * i);
  end

  assign first_sum = shifted[0] ^ shifted[1] ^ shifted[2];
  assign first_carry = ((shifted[0] & shifted[1]) | (shifted[0] & shifted[2]) | (shifted[1] & shifted[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ shifted[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & shifted[3]) | (first_carry & shifted[3])) << 1;
  assign h4_product = 23'(prefix_add(40'(second_sum), 40'(second_carry), 1'b0));

  // keys that a check is compared with
  // A check is compared with every range that could still be requested before it:
  // the root as it stands after the edge that ends H3, the inserts waiting in the
  // two insert registers, the smallest key among the ranges removed after it and
  // not yet checked, and the reinsert of a check one cycle ahead, which reaches the
  // insert registers only at the edge that ends this check's H4. The gaps to the
  // deadline are taken in H4, so H5 only compares each with the product.
  localparam int KEYS = 4;

  logic        deferred_valid;
  logic [45:0] deferred_entry;

  logic        key_valid [KEYS];
  logic [25:0] key_value [KEYS];
  logic        h5_key_valid [KEYS];
  logic [25:0] h5_key_gap [KEYS];
  logic        h5_key_below_horizon [KEYS];
  logic        h5_ahead_valid;
  logic [25:0] h5_ahead_gap;
  logic        h5_ahead_below_horizon;

  assign key_valid[0] = root_key_valid;
  assign key_value[0] = root_key;
  assign key_valid[1] = behind_valid;
  assign key_value[1] = behind_key;
  assign key_valid[2] = heap_insert_valid;
  assign key_value[2] = heap_insert_entry[45:20];
  assign key_valid[3] = deferred_valid;
  assign key_value[3] = deferred_entry[45:20];

  for (genvar k = 0; k < KEYS; k++) begin : g_key
    logic [39:0] gap;
    logic [39:0] to_horizon;

    assign gap = prefix_add(40'(h4_deadline[25:0]), ~40'(key_value[k]), 1'b1);
    assign to_horizon = prefix_add(40'(key_value[k]), ~40'({h4_horizon, 20'd0}), 1'b1);

    always_ff @(posedge clk) begin
      h5_key_valid[k] <= key_valid[k];
      h5_key_gap[k] <= gap[25:0];
      h5_key_below_horizon[k] <= to_horizon[25];
    end
  end

  logic        h5_time_ok;
  logic [31:0] h5_deadline;
  logic [22:0] h5_product;
  logic [31:0] h5_until_deadline;
  logic [25:20] h5_horizon;
  logic [31:20] h5_horizon_gap;
  logic [6:0]  h5_missing;
  logic        h5_in_range;
  logic        h5_was_received;
  logic        h5_was_trimmed;
  logic        h5_range_received;
  logic [31:0] h5_sequence;
  logic        h5_message_open;

  always_ff @(posedge clk) begin
    h5_time_ok <= h4_time_ok;
    h5_deadline <= h4_deadline;
    h5_product <= h4_product;
    h5_until_deadline <= h4_until_deadline;
    h5_horizon <= h4_horizon;
    h5_horizon_gap <= h4_horizon_gap;
    h5_missing <= h4_missing;
    h5_in_range <= h4_in_range;
    h5_was_received <= h4_was_received;
    h5_was_trimmed <= h4_was_trimmed;
    h5_range_received <= h4_range_received;
    h5_sequence <= {h4_sequence_high + 16'(h4_sequence_low[16]), h4_sequence_low[15:0]};
    if (state_write && (state_message == op_message[4]))
      h5_message_open <= state_open;
    else
      h5_message_open <= message_open[op_message[4]];
  end

  // h5 slack and key
  // Slack is read as a signed number modulo 2^32, so the margin test fails both for
  // a gap below the margin and for a gap of 2^31 or more.
  logic [39:0] slack_wide;
  logic [39:0] margin_sum;
  logic [39:0] margin_carry;
  logic [39:0] margin_left;
  logic        below_margin;
  logic        may_drop;
  logic [39:0] horizon_left;
  logic        clamp;
  logic [39:0] latest_start;
  logic [25:0] true_key;
  logic [KEYS:0]   key_below;
  logic            above_key;

  assign slack_wide = prefix_add(40'(h5_until_deadline), ~40'(h5_product), 1'b1);
  // time to the deadline less margin less product, one row of full adders and a prefix adder
  assign margin_sum = 40'(h5_until_deadline) ^ ~40'(margin) ^ ~40'(h5_product);
  assign margin_carry = ((40'(h5_until_deadline) & ~40'(margin)) | (40'(h5_until_deadline) & ~40'(h5_product))
                       | (~40'(margin) & ~40'(h5_product))) << 1;
  assign margin_left = prefix_add(margin_sum, margin_carry | 40'd1, 1'b1);
  assign below_margin = margin_left[33] || (!slack_wide[32] && slack_wide[31]);
  // while drop disable is set, slack below the margin is taken as slack above it
  assign may_drop = h5_time_ok && below_margin && !drop_disable;
  assign horizon_left = prefix_add(40'({h5_horizon_gap, h5_deadline[19:0]}), ~40'(h5_product), 1'b1);
  assign clamp = !horizon_left[31] && ({h5_horizon_gap, h5_deadline[19:0]} != 32'(h5_product));
  assign latest_start = prefix_add(40'(h5_deadline), ~40'(h5_product), 1'b1);
  assign true_key = clamp ? {h5_horizon, 20'd0} : latest_start[25:0];


  // reinsert of the check in H5, against the operation in H4
  // Its key is only formed in this cycle, so the gaps are taken from the values
  // that form it, three operands to one adder, and the clamp picks one of them.
  logic [39:0] ahead_sum;
  logic [39:0] ahead_carry;
  logic [39:0] ahead_gap;
  logic [39:0] ahead_gap_clamped;
  logic [39:0] ahead_rise_sum;
  logic [39:0] ahead_rise_carry;
  logic [39:0] ahead_to_horizon;
  logic [5:0]  ahead_horizon_step;

  assign ahead_sum = 40'(h4_deadline[25:0]) ^ ~40'(h5_deadline[25:0]) ^ 40'(h5_product);
  assign ahead_carry = ((40'(h4_deadline[25:0]) & ~40'(h5_deadline[25:0])) | (40'(h4_deadline[25:0]) & 40'(h5_product))
                      | (~40'(h5_deadline[25:0]) & 40'(h5_product))) << 1;
  assign ahead_gap = prefix_add(ahead_sum, ahead_carry, 1'b1);
  assign ahead_gap_clamped = prefix_add(40'(h4_deadline[25:0]), ~40'({h5_horizon, 20'd0}), 1'b1);

  assign ahead_rise_sum = 40'(h5_deadline[25:0]) ^ ~40'(h5_product) ^ ~40'({h4_horizon, 20'd0});
  assign ahead_rise_carry = ((40'(h5_deadline[25:0]) & ~40'(h5_product)) | (40'(h5_deadline[25:0]) & ~40'({h4_horizon, 20'd0}))
                           | (~40'(h5_product) & ~40'({h4_horizon, 20'd0}))) << 1;
  assign ahead_to_horizon = prefix_add(ahead_rise_sum, ahead_rise_carry | 40'd1, 1'b1);
  assign ahead_horizon_step = h5_horizon - h4_horizon;

  always_ff @(posedge clk) begin
    h5_ahead_gap <= clamp ? ahead_gap_clamped[25:0] : ahead_gap[25:0];
    h5_ahead_below_horizon <= clamp ? ahead_horizon_step[5] : ahead_to_horizon[25];
  end

  // a key below the true key, modulo 2^26, sends the range back
  logic [39:0] ahead_to_latest;

  for (genvar k = 0; k < KEYS; k++) begin : g_compare
    logic [39:0] to_latest;

    assign to_latest = prefix_add(40'(h5_product), ~40'(h5_key_gap[k]), 1'b1);
    assign key_below[k] = h5_key_valid[k] && (clamp ? h5_key_below_horizon[k] : to_latest[25]);
  end

  assign ahead_to_latest = prefix_add(40'(h5_product), ~40'(h5_ahead_gap), 1'b1);
  assign key_below[KEYS] = h5_ahead_valid && (clamp ? h5_ahead_below_horizon : ahead_to_latest[25]);

  assign above_key = |key_below;

  assign h5_slack = slack_wide[31:0];

  // local time of a drop event, recovered from the time to the deadline
  logic [39:0] now_wide;
  logic [31:0] h5_now;

  assign now_wide = prefix_add(40'(h5_deadline), ~40'(h5_until_deadline), 1'b1);
  assign h5_now = now_wide[31:0];
  assign h5_message = op_message[5];
  assign h5_fragment = op_fragment[5];
  assign h5_payload = op_payload[5];

  // trimmed range held for coalescing
  // A heap slot is reserved when a range starts and freed when the request generator
  // retires the range, so a flush or a reinsert always finds room. Only a trimmed
  // header that starts a range can meet a full heap, and it then drops its own message.
  // A range is stored whatever its message has become since, and the request
  // generator discards it as a stale root.
  logic        pending_valid;
  logic [7:0]  pending_message;
  logic [5:0]  pending_first;
  logic [5:0]  pending_count;
  logic [25:0] pending_key;
  logic [6:0]  pending_next_fragment;
  logic [7:0]  heap_used;
  logic        close;
  logic        flush_insert;

  assign pending_next_fragment = 7'(pending_first) + 7'(pending_count) + 7'd1;

  // h5 decision
  logic        message_is_open;
  logic        is_header;
  logic        is_check;
  logic        header_valid;
  logic        trimmed_new;
  logic        header_ignored;
  logic        header_drop;
  logic        place;
  logic        repair;
  logic        trimmed_join;
  logic        extend_candidate;
  logic        extend;
  logic        start_range;
  logic        heap_full;
  logic        start;
  logic        sweep_drop;
  logic        check_live;
  logic        check_drop;
  logic        check_send;
  logic        check_reinsert;
  logic        check_retire;
  logic        open_accepted;
  logic        open_refused;
  logic        counter_read;
  logic        drop_event;
  logic [2:0]  drop_reason;

  // state of the message as left by every operation ahead
  assign message_is_open = h5_message_open;
  assign is_header = (op_type[5] == OP_HEADER);
  assign is_check = (op_type[5] == OP_CHECK);

  // a trimmed copy of a fragment already received is judged but makes no range
  assign header_valid = is_header && message_is_open && h5_in_range;
  assign header_ignored = is_header && !header_valid;
  assign trimmed_new = header_valid && op_trimmed[5] && !h5_was_received;
  assign header_drop = header_valid && may_drop;
  assign place = header_valid && !may_drop && !op_trimmed[5];
  assign repair = place && h5_was_trimmed && !h5_was_received;
  assign h5_last = (h5_missing == 7'd0) && !h5_was_received;
  assign trimmed_join = trimmed_new && !may_drop;

  assign extend_candidate = trimmed_new
                         && pending_valid && (pending_message == op_message[5])
                         && (7'(op_fragment[5]) == pending_next_fragment);
  assign extend = extend_candidate && !may_drop;
  assign start_range = trimmed_join && !extend_candidate;
  assign heap_full = start_range && (heap_used >= 8'(HEAP_CAPACITY));
  assign start = start_range && !heap_full;
  assign close = pending_valid && op_slot[5] && !extend_candidate;
  assign flush_insert = close;

  assign sweep_drop = (op_type[5] == OP_SWEEP) && message_is_open && may_drop;

  assign check_live = is_check && message_is_open && !h5_range_received;
  assign check_drop = check_live && may_drop;
  assign check_reinsert = check_live && !may_drop && above_key;
  assign check_send = check_live && !may_drop && !above_key;
  assign check_retire = is_check && !check_reinsert;

  always_ff @(posedge clk) begin
    h5_ahead_valid <= check_reinsert;
  end

  assign open_accepted = (op_type[5] == OP_OPEN) && op_open_accepted[5];
  assign open_refused = (op_type[5] == OP_OPEN) && !op_open_accepted[5];
  assign counter_read = (op_type[5] == OP_COUNTER);

  // coalescing
  always_ff @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else
      pending_valid <= start || (pending_valid && !close);
  end

  logic        pending_start_clk;
  logic        pending_clk;

  rxa_clock_gate u_pending_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (pending_start_clk)
  );

  rxa_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (extend || start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_start_clk) begin
    pending_message <= op_message[5];
    pending_first <= op_fragment[5];
  end

  always_ff @(posedge pending_clk) begin
    pending_count <= extend ? pending_count + 6'd1 : 6'd0;
    pending_key <= true_key;
  end

  // reserved heap slots
  // A start and a retirement never meet in one cycle, so the late decision only
  // picks one of three counts made from the register.
  logic [7:0] heap_used_base;

  assign heap_used_base = heap_used - 8'(stale_discard);

  always_ff @(posedge clk) begin
    if (rst)
      heap_used <= 8'd0;
    else if (start)
      heap_used <= heap_used_base + 8'd1;
    else if (check_retire)
      heap_used <= heap_used_base - 8'd1;
    else
      heap_used <= heap_used_base;
  end

  // heap inserts
  // The heap takes one insert a cycle. A flush and a reinsert can meet only when a
  // check in an empty header slot closes the pending range, and the one left over
  // waits in a second register. No range can be pending in the cycle after, so at
  // most one entry ever waits and the insert queue never needs a third place. The
  // flush goes first, so the entry that waits is always the reinsert.
  logic [45:0] flush_entry;
  logic [45:0] reinsert_entry;

  assign flush_entry = {pending_key, pending_message, pending_first, pending_count};
  assign reinsert_entry = {true_key, op_message[5], op_payload[5][5:0], op_payload[5][11:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      heap_insert_valid <= 1'b0;
      deferred_valid <= 1'b0;
    end else begin
      heap_insert_valid <= deferred_valid || flush_insert || check_reinsert;
      deferred_valid <= (deferred_valid && (flush_insert || check_reinsert))
                     || (flush_insert && check_reinsert);
    end
  end

  always_ff @(posedge clk) begin
    if (deferred_valid)
      heap_insert_entry <= deferred_entry;
    else if (flush_insert)
      heap_insert_entry <= flush_entry;
    else
      heap_insert_entry <= reinsert_entry;
    deferred_entry <= reinsert_entry;
  end

  // message state and live ranges
  assign state_write = header_drop || heap_full || (place && h5_last) || sweep_drop || check_drop || open_accepted;
  assign state_message = op_message[5];
  assign state_open = open_accepted;

  // a stored range counts as live one cycle later, and the open check in H0 looks
  // at this register as well
  always_ff @(posedge clk) begin
    if (rst)
      live_increment <= 1'b0;
    else
      live_increment <= flush_insert;
  end

  always_ff @(posedge clk) begin
    live_increment_message <= pending_message;
  end
  // a retired range frees its live count one cycle later, which only delays an open
  always_ff @(posedge clk) begin
    if (rst)
      live_decrement <= 1'b0;
    else
      live_decrement <= check_retire;
  end

  always_ff @(posedge clk) begin
    live_decrement_message <= op_message[5];
  end

  // request generator
  assign credit_return = is_check && !check_send;
  assign request_send = check_send;
  assign request_data = {op_message[5], h5_sequence, op_payload[5][5:0], op_payload[5][11:6], true_key[25:14]};

  // counters
  logic [COUNTERS-1:0] counter_increment;
  logic [31:0]         counter_value [COUNTERS];
  logic [3:0]          counter_index;
  logic [31:0]         counter_read_value;

  assign counter_increment[0] = is_header;
  assign counter_increment[1] = is_header && op_trimmed[5];
  assign counter_increment[2] = header_drop;
  assign counter_increment[3] = sweep_drop;
  assign counter_increment[4] = check_drop;
  assign counter_increment[5] = heap_full;
  assign counter_increment[6] = open_refused;
  assign counter_increment[7] = header_ignored;
  assign counter_increment[8] = check_send;
  assign counter_increment[9] = (op_type[5] == OP_UNKNOWN);
  assign counter_increment[10] = repair;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] value;

    // a full counter stops its clock, so it saturates
    rxa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((counter_increment[i] && !(&value)) || rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst)
        value <= 32'd0;
      else
        value <= value + 32'd1;
    end

    assign counter_value[i] = value;
  end

  // a counter read overlays its index on the top of the message field
  assign counter_index = op_message[5][7:4];

  always_comb begin
    counter_read_value = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_index == 4'(i))
        counter_read_value = counter_value[i];
    end
    if (counter_index == SETTINGS_INDEX)
      counter_read_value = {15'd0, drop_disable, margin};
  end

  // output word
  // The word of each kind of operation is chosen from its type, so only the choice
  // between a placement command and a drop event waits for the decision.
  logic [127:0] other_word;

  assign drop_event = header_drop || heap_full || sweep_drop || check_drop;

  always_comb begin
    case (op_type[5])
      OP_SWEEP: drop_reason = REASON_SWEEP;
      OP_CHECK: drop_reason = REASON_CHECK;
      default:  drop_reason = heap_full ? REASON_FULL : REASON_HEADER;
    endcase
  end

  always_comb begin
    case (op_type[5])
      OP_HEADER, OP_SWEEP, OP_CHECK:
        other_word = {2'd1, op_message[5], drop_reason, h5_deadline, h5_now, h5_missing, 44'd0};
      OP_COUNTER:
        other_word = {2'd2, counter_index, counter_read_value, 90'd0};
      default:
        other_word = {2'd3, op_message[5], 3'd0, 115'd0};
    endcase
  end

  assign word_valid = place || drop_event || counter_read || open_refused;
  assign word_data = place ? h5_command : other_word;

  // open refusal
  // An open writes the context in its own H1 slot, so it is judged in H0 against
  // the live ranges, the pending range and the trimmed headers of its message ahead
  // in H1 to H4, which are those in H2 to H5 one cycle later. Only a range that the
  // operation in H5 starts is left for H1, as a compare with the pending range.
  logic trimmed_ahead;

  always_comb begin
    trimmed_ahead = (h1_type == OP_HEADER) && h1_trimmed && (h1_message == h0_message);
    for (int s = 2; s <= 4; s++) begin
      if ((op_type[s] == OP_HEADER) && op_trimmed[s] && (op_message[s] == h0_message))
        trimmed_ahead = 1'b1;
    end
  end

  assign h0_open_conflict = trimmed_ahead
                         || (pending_valid && (pending_message == h0_message))
                         || (live_increment && (live_increment_message == h0_message));
  assign h1_pending_hit = pending_valid && (pending_message == h1_message);

endmodule
