diff --git a/rtl/rxa_admission.sv b/rtl/rxa_admission.sv
index d9f90d2..f63e2ad 100644
--- a/rtl/rxa_admission.sv
+++ b/rtl/rxa_admission.sv
@@ -88,6 +88,8 @@ module rxa_admission #(
   localparam logic [2:0] REASON_FULL   = 3'd3;
 
   localparam int COUNTERS = 11;
+  // index of the settings read back: drop margin and drop disable
+  localparam logic [3:0] SETTINGS_INDEX = 4'd11;
 
   // operation pipeline, H2 to H5
   logic [2:0]  op_type     [2:5];
@@ -208,10 +210,12 @@ module rxa_admission #(
 
   assign until_wide = prefix_add(40'(h3_deadline), ~40'(local_time), 1'b1);
 
-  // drop margin
-  // A threshold packet sets the margin at its H5 edge, so every later operation
-  // finds it in the register when it reaches H5.
+  // drop margin and drop disable
+  // A threshold packet sets both at its H5 edge, so every later operation finds
+  // them in the registers when it reaches H5. Drop disable is descriptor bit 235,
+  // the payload bit below the margin.
   logic [15:0] margin;
+  logic        drop_disable;
   logic [15:0] threshold;
 
   assign threshold = {op_message[5], op_fragment[5], op_trimmed[5], op_payload[5][45]};
@@ -226,10 +230,13 @@ module rxa_admission #(
   );
 
   always_ff @(posedge margin_clk) begin
-    if (rst)
+    if (rst) begin
       margin <= 16'd0;
-    else
+      drop_disable <= 1'b0;
+    end else begin
       margin <= threshold;
+      drop_disable <= op_payload[5][44];
+    end
   end
 
 
@@ -370,7 +377,8 @@ module rxa_admission #(
                        | (~40'(margin) & ~40'(h5_product))) << 1;
   assign margin_left = prefix_add(margin_sum, margin_carry | 40'd1, 1'b1);
   assign below_margin = margin_left[33] || (!slack_wide[32] && slack_wide[31]);
-  assign may_drop = h5_time_ok && below_margin;
+  // while drop disable is set, slack below the margin is taken as slack above it
+  assign may_drop = h5_time_ok && below_margin && !drop_disable;
   assign horizon_left = prefix_add(40'({h5_horizon_gap, h5_deadline[19:0]}), ~40'(h5_product), 1'b1);
   assign clamp = !horizon_left[31] && ({h5_horizon_gap, h5_deadline[19:0]} != 32'(h5_product));
   assign latest_start = prefix_add(40'(h5_deadline), ~40'(h5_product), 1'b1);
@@ -689,6 +697,8 @@ module rxa_admission #(
       if (counter_index == 4'(i))
         counter_read_value = counter_value[i];
     end
+    if (counter_index == SETTINGS_INDEX)
+      counter_read_value = {15'd0, drop_disable, margin};
   end
 
   // output word
diff --git a/tb/parapet_rxa_tb.sv b/tb/parapet_rxa_tb.sv
index f121bf9..f58727f 100644
--- a/tb/parapet_rxa_tb.sv
+++ b/tb/parapet_rxa_tb.sv
@@ -260,6 +260,39 @@ module parapet_rxa_tb;
   always @(posedge core_clk)
     if (pl_valid === 1'b1 && pl_ready === 1'b1 && pl_data[127:126] === 2'd3) error_events++;
 
+  // outcomes of each message and counter words, for the directed checks
+  int placed_of[256];
+  int requested_of[256];
+  int drops_of[256];
+  int drop_reason_of[256];
+  logic [35:0] counter_log[$];
+  logic [63:0] request_log[$];
+
+  always @(posedge core_clk) begin
+    if (pl_valid === 1'b1 && pl_ready === 1'b1 && !$isunknown(pl_data[127:90])) begin
+      case (int'(pl_data[127:126]))
+        WORD_PLACE: placed_of[int'(pl_data[125:118])]++;
+        WORD_DROP: begin
+          drops_of[int'(pl_data[125:118])]++;
+          drop_reason_of[int'(pl_data[125:118])] = int'(pl_data[117:115]);
+        end
+        WORD_COUNTER: counter_log.push_back(pl_data[125:90]);
+        default: ;
+      endcase
+    end
+    if (rtx_valid === 1'b1 && !$isunknown(rtx_data[63:56])) begin
+      requested_of[int'(rtx_data[63:56])]++;
+      request_log.push_back(rtx_data);
+    end
+  end
+
+  function automatic void clear_outcomes(int m);
+    placed_of[m] = 0;
+    requested_of[m] = 0;
+    drops_of[m] = 0;
+    drop_reason_of[m] = -1;
+  endfunction
+
   // transmit scheduler: 8 credits after the link rises, then one per taken request
   int credit_due[$];
   int sched_delay_min;
@@ -517,7 +550,14 @@ module parapet_rxa_tb;
       return desc_kind(kind == 0 ? 0 : kind + 4, random_fill());
     end
     r -= gen_p_unknown;
-    if (r < gen_p_threshold) return desc_threshold($urandom_range(gen_margin_max), random_fill());
+    if (r < gen_p_threshold) begin
+      int margin;
+      logic [255:0] fill;
+      // drop disable is left as the fill has it, so about half of the packets set it
+      margin = $urandom_range(gen_margin_max);
+      fill = random_fill();
+      return desc_settings(margin, fill[235], fill);
+    end
 
     for (int i = gen_active.size() - 1; i >= 0; i--) begin
       int m;
@@ -616,6 +656,64 @@ module parapet_rxa_tb;
     end
   endtask
 
+  // descriptors taken in consecutive header slots, so that no free cycle lies between them
+  task automatic send_back_to_back(logic [255:0] list[$]);
+    int first;
+    if (list.size() > 4) fail("bench: more than four descriptors between two service slots");
+    while (hq.size() > 0) @(negedge core_clk);
+    align_after_service(0);
+    first = accepted_count;
+    foreach (list[i]) send(list[i]);
+    repeat (list.size()) @(posedge core_clk);
+    #0.01;
+    if (accepted_count - first != list.size()) fail("bench: descriptors not taken in consecutive slots");
+  endtask
+
+  // the counter word at the given place of the log, in order of the reads
+  task automatic expect_counter(int place, int index, longint value);
+    int n;
+    n = 0;
+    while (counter_log.size() <= place && n < 1000) begin
+      @(posedge core_clk);
+      n++;
+    end
+    if (counter_log.size() <= place)
+      fail($sformatf("counter %0d never read", index));
+    else if (counter_log[place][35:32] != 4'(index) || counter_log[place][31:0] != 32'(value))
+      fail($sformatf("counter %0d reads %0h, expected counter %0d at %0h", int'(counter_log[place][35:32]),
+                     counter_log[place][31:0], index, value));
+  endtask
+
+  // the place in the log of the next counter word, once every word of this edge is logged
+  task automatic mark_log(output int place);
+    @(negedge core_clk);
+    place = counter_log.size();
+  endtask
+
+  // words of earlier reads may still be on their way, so the first word of this index is taken
+  task automatic read_counter(int index, output longint value);
+    int place;
+    int n;
+    mark_log(place);
+    send(desc_read(index, random_fill()));
+    value = -1;
+    n = 0;
+    while (value < 0 && n < 1000) begin
+      while (place < counter_log.size() && counter_log[place][35:32] != 4'(index)) place++;
+      if (place < counter_log.size()) value = longint'(counter_log[place][31:0]);
+      else @(posedge core_clk);
+      n++;
+    end
+    if (value < 0) fail($sformatf("counter %0d not read", index));
+  endtask
+
+  task automatic expect_counter_moved(int index, longint earlier, longint more);
+    longint value;
+    read_counter(index, value);
+    if (value != earlier + more)
+      fail($sformatf("counter %0d moved from %0d to %0d, expected %0d more", index, earlier, value, more));
+  endtask
+
   task automatic wait_credits_spent(int limit);
     int n;
     n = 0;
@@ -675,6 +773,7 @@ module parapet_rxa_tb;
     ts_elapsed = 0;
     cycle = 0;
     bench_errors = 0;
+    for (int m = 0; m < 256; m++) clear_outcomes(m);
     error_events = 0;
     pl_mode = PL_HIGH;
     pl_high_percent = 100;
@@ -833,6 +932,8 @@ module parapet_rxa_tb;
     send(desc_read(5, random_fill()));
     wait_quiet(600);
     if (model.count_lo[5] != 71) fail($sformatf("%0d heap-full drops, expected 71", model.count_lo[5]));
+    $display("heap: heap-full drops with drop disable set at cycle %0d", cycle);
+    heap_full_drop_disable();
 
     // drain with credit in every cycle and an idle header link
     // The ranges of one message share their true key once its full fragments are in, so each range goes
@@ -932,6 +1033,111 @@ module parapet_rxa_tb;
     heap_reinsert_order();
     $display("heap: back-to-back checks that both go back at cycle %0d", cycle);
     heap_reinsert_pair();
+    $display("heap: keys more than 2^25 ns apart with drop disable set at cycle %0d", cycle);
+    heap_keys_apart();
+  endtask
+
+  // With drop disable set, ten messages below the drop margin have their full headers placed, and each
+  // loses its first trimmed header to the full heap (reason 3, counter 5), with counter 2 unchanged.
+  task automatic heap_full_drop_disable();
+    longint baseline[6];
+    read_counter(2, baseline[2]);
+    read_counter(5, baseline[5]);
+    send(desc_settings(65535, 1, random_fill()));
+    for (int m = 210; m < 220; m++) begin
+      clear_outcomes(m);
+      open_now(m, 30000, 7, 100);
+    end
+    for (int m = 210; m < 220; m++) header_now(m, 0, 0);
+    for (int m = 210; m < 220; m++) header_now(m, 1, 1);
+    wait_sent();
+    cycles(20);
+    send(desc_threshold(0, random_fill()));
+    wait_quiet(600);
+    for (int m = 210; m < 220; m++)
+      if (placed_of[m] != 1 || drops_of[m] != 1 || drop_reason_of[m] != DROP_HEAP)
+        fail($sformatf("message %0d below the margin: %0d placements, %0d drops, reason %0d with drop disable set",
+                       m, placed_of[m], drops_of[m], drop_reason_of[m]));
+    expect_counter_moved(2, baseline[2], 0);
+    expect_counter_moved(5, baseline[5], 10);
+  endtask
+
+  // With drop disable set, one range has its latest start 20 ms behind local time and another is clamped to
+  // the horizon, so their keys lie more than 2^25 ns apart and may leave in either order. One credit sends
+  // one of them and the next credit the other, and neither message is dropped until the bit is cleared.
+  task automatic heap_keys_apart();
+    int behind;
+    int ahead;
+    int first;
+    int messages[2];
+    logic [31:0] limits[2];
+    longint baseline[9];
+    spend_credits(255);
+    behind = free_message(VICTIMS);
+    ahead = free_message(behind + 1);
+    foreach (messages[i]) messages[i] = i == 0 ? behind : ahead;
+    for (int i = 2; i <= 4; i++) read_counter(i, baseline[i]);
+    read_counter(8, baseline[8]);
+    send(desc_settings(65535, 1, random_fill()));
+    foreach (messages[i]) clear_outcomes(messages[i]);
+    open_now(behind, -20000000, 0, 10);
+    open_now(ahead, 30000000, 0, 10);
+    wait_sent();
+    cycles(6);
+    limits[0] = horizon(now_ns() - 100);
+    header_now(behind, 0, 1);
+    header_now(ahead, 0, 1);
+    wait_sent();
+    limits[1] = horizon(now_ns());
+    cycles(20);
+    if (model.live_ranges(behind) != 1 || model.live_ranges(ahead) != 1) fail("bench: the two ranges not stored");
+
+    // a credit at a time
+    first = request_log.size();
+    for (int credit = 1; credit <= 2; credit++) begin
+      @(negedge core_clk);
+      sched_extra = 1;
+      cycles(100);
+      if (request_log.size() - first != credit)
+        fail($sformatf("%0d requests after %0d credits for ranges whose keys lie far apart",
+                       request_log.size() - first, credit));
+    end
+    if (request_log.size() - first == 2) begin
+      string where;
+      where = int'(request_log[first][63:56]) == behind ? "20 ms behind local time" : "at the horizon";
+      $display("heap: message %0d requested first, its key %s", int'(request_log[first][63:56]), where);
+      for (int i = first; i < first + 2; i++) begin
+        logic [63:0] r;
+        int m;
+        r = request_log[i];
+        m = int'(r[63:56]);
+        if (m != behind && m != ahead) continue;
+        if (r[55:24] != model.ctx_seq[m] || r[23:12] != '0)
+          fail($sformatf("request for message %0d: seq0 %0h, fragments %0d+%0d", m, r[55:24], int'(r[23:18]),
+                         int'(r[17:12]) + 1));
+        if (m == behind && r[11:0] != 12'((model.ctx_deadline[m] - 32'd10) >> 14))
+          fail($sformatf("request for message %0d: priority %0h, expected its latest start", m, r[11:0]));
+        if (m == ahead && r[11:0] != limits[0][25:14] && r[11:0] != limits[1][25:14])
+          fail($sformatf("request for message %0d: priority %0h, expected the horizon", m, r[11:0]));
+      end
+    end
+    foreach (messages[i])
+      if (requested_of[messages[i]] != 1 || drops_of[messages[i]] != 0 || model.st[messages[i]] != 1)
+        fail($sformatf("message %0d: %0d requests and %0d drops with drop disable set", messages[i],
+                       requested_of[messages[i]], drops_of[messages[i]]));
+    for (int i = 2; i <= 4; i++) expect_counter_moved(i, baseline[i], 0);
+    expect_counter_moved(8, baseline[8], 2);
+
+    // the sweep drops the message behind local time once the bit is cleared
+    read_counter(3, baseline[3]);
+    send(desc_threshold(0, random_fill()));
+    wait_dropped(behind, behind);
+    if (drop_reason_of[behind] != DROP_SWEEP || drops_of[ahead] != 0)
+      fail($sformatf("messages %0d and %0d: drop reasons %0d and %0d after drop disable was cleared", behind, ahead,
+                     drop_reason_of[behind], drop_reason_of[ahead]));
+    expect_counter_moved(3, baseline[3], 1);
+    sched_hold = 0;
+    cycles(200);
   endtask
 
   function automatic int drain_limit(int ranges);
@@ -1443,6 +1649,236 @@ module parapet_rxa_tb;
     cycles(200);
     read_counters();
     wait_quiet(300);
+
+    $display("config: settings read back");
+    config_settings_readback();
+    $display("config: drops held off by drop disable");
+    config_drop_hold();
+    $display("config: drops after drop disable is cleared");
+    config_drop_release();
+    $display("config: slack read modulo 2^32 after drop disable");
+    config_slack_wrap();
+  endtask
+
+  // Counter 11 reads the drop margin in bits [15:0] and drop disable in bit 16. The random fill sets the
+  // descriptor's other bits, which must not reach the value.
+  task automatic config_settings_readback();
+    int margins[8] = '{0, 65535, 65535, 0, 1, 32768, 16'h5a5a, 16'ha5a5};
+    bit disables[8] = '{1, 0, 1, 0, 1, 1, 0, 1};
+    int place;
+    longint value;
+
+    // nothing has set them since the core reset
+    read_counter(11, value);
+    if (value != 0) fail($sformatf("settings read %0h after the core reset, expected 0", value));
+
+    // a read right behind each packet finds its settings
+    for (int i = 0; i < 8; i++) begin
+      mark_log(place);
+      send_back_to_back('{desc_settings(margins[i], disables[i], random_fill()), desc_read(11, random_fill())});
+      expect_counter(place, 11, {disables[i], 16'(margins[i])});
+    end
+
+    // a read between two packets in consecutive slots sees the first one only
+    mark_log(place);
+    send_back_to_back('{desc_settings(16'h1234, 1, random_fill()), desc_read(11, random_fill()),
+                        desc_settings(16'hfedc, 0, random_fill()), desc_read(11, random_fill())});
+    expect_counter(place, 11, 32'h11234);
+    expect_counter(place + 1, 11, 32'hfedc);
+
+    // indices 12 to 15 still read zero while every settings bit is set
+    mark_log(place);
+    send(desc_settings(65535, 1, random_fill()));
+    for (int i = 11; i < 16; i++) send(desc_read(i, random_fill()));
+    expect_counter(place, 11, 32'h1ffff);
+    for (int i = 12; i < 16; i++) expect_counter(place + i - 11, i, 0);
+    send(desc_threshold(0, random_fill()));
+    wait_quiet(200);
+  endtask
+
+  // With drop disable set, messages below the drop margin are placed, make ranges, pass the sweep and have
+  // their ranges requested, and counters 2, 3 and 4 stay as they were.
+  localparam int HELD_HEADERS = 100;
+  localparam int HELD_SWEPT = 101;
+  localparam int HELD_CHECKED = 102;
+  localparam int HELD_COMPLETE = 103;
+
+  task automatic config_drop_hold();
+    longint baseline[16];
+    int requests_before;
+    spend_credits(99);
+    for (int i = 2; i <= 10; i++) read_counter(i, baseline[i]);
+    requests_before = model.requests;
+    send(desc_settings(65535, 1, random_fill()));
+    // slack about 30 us, far below the margin
+    for (int m = HELD_HEADERS; m <= HELD_COMPLETE; m++) begin
+      clear_outcomes(m);
+      open_now(m, 30000, m == HELD_COMPLETE ? 3 : 15, 100);
+    end
+    wait_sent();
+    cycles(6);
+    // full, trimmed and repaired fragments, a range of two, and a message that completes
+    header_now(HELD_HEADERS, 0, 0);
+    header_now(HELD_HEADERS, 1, 0);
+    header_now(HELD_HEADERS, 2, 1);
+    header_now(HELD_HEADERS, 3, 1);
+    header_now(HELD_HEADERS, 6, 1);
+    header_now(HELD_HEADERS, 2, 0);
+    for (int f = 0; f < 4; f++) header_now(HELD_COMPLETE, f, 0);
+    header_now(HELD_CHECKED, 0, 1);
+    header_now(HELD_CHECKED, 4, 1);
+    wait_sent();
+    cycles(20);
+    if (model.live_ranges(HELD_HEADERS) != 2 || model.live_ranges(HELD_CHECKED) != 2)
+      fail("ranges of messages below the margin not made with drop disable set");
+
+    // four credits for the four ranges
+    @(negedge core_clk);
+    sched_extra = 4;
+    cycles(SWEEP_ROUND + 200);
+    if (model.requests - requests_before != 4 || requested_of[HELD_HEADERS] != 2 || requested_of[HELD_CHECKED] != 2)
+      fail($sformatf("%0d requests for the ranges of messages below the margin, expected 4",
+                     model.requests - requests_before));
+    if (placed_of[HELD_HEADERS] != 3 || placed_of[HELD_COMPLETE] != 4)
+      fail("headers of messages below the margin not placed with drop disable set");
+    if (model.st[HELD_COMPLETE] != 0) fail("message below the margin not closed by its last fragment");
+    for (int m = HELD_HEADERS; m <= HELD_COMPLETE; m++)
+      if (drops_of[m] != 0) fail($sformatf("message %0d dropped with drop disable set", m));
+    for (int m = HELD_HEADERS; m <= HELD_CHECKED; m++)
+      if (model.st[m] != 1) fail($sformatf("message %0d not open after a sweep round with drop disable set", m));
+
+    // counters of drops unchanged, requests and the repair counted
+    for (int i = 2; i <= 4; i++) expect_counter_moved(i, baseline[i], 0);
+    expect_counter_moved(8, baseline[8], 4);
+    expect_counter_moved(10, baseline[10], 1);
+  endtask
+
+  // Once drop disable is cleared, each held message is dropped at its next judgement: the header right
+  // behind the packet (reason 0), the sweep (reason 1) and checks of ranges that wait in the heap (reason
+  // 2). The checked messages lie 32 numbers apart, so the sweep, which passes about one message in ten
+  // cycles while checks wait, reaches at most one of them before its check.
+  localparam int RELEASE_HEADER = 110;
+  localparam int RELEASE_SWEPT = 111;
+
+  task automatic config_drop_release();
+    int checked[8] = '{120, 152, 184, 216, 248, 24, 56, 88};
+    longint baseline[5];
+    int reasons[4];
+    int n;
+    for (int i = 2; i <= 4; i++) read_counter(i, baseline[i]);
+    foreach (checked[i]) begin
+      if (!model.reopen_ok(checked[i])) fail($sformatf("bench: message %0d not free", checked[i]));
+      clear_outcomes(checked[i]);
+      open_now(checked[i], 30000, 7, 100);
+    end
+    clear_outcomes(RELEASE_HEADER);
+    clear_outcomes(RELEASE_SWEPT);
+    open_now(RELEASE_HEADER, 30000, 7, 100);
+    open_now(RELEASE_SWEPT, 30000, 7, 100);
+    wait_sent();
+    cycles(6);
+    foreach (checked[i]) header_now(checked[i], 1, 1);
+    wait_sent();
+    cycles(20);
+    if (model.credit_bound != 0) fail("bench: credits left before the ranges wait");
+
+    send_back_to_back('{desc_settings(65535, 0, random_fill()), header_desc(RELEASE_HEADER, 0, 0)});
+    @(negedge core_clk);
+    sched_extra = RTX_CREDITS;
+    n = 0;
+    while (n < SWEEP_ROUND + 400 && !(model.st[HELD_HEADERS] == 2 && model.st[HELD_SWEPT] == 2
+                                      && model.st[HELD_CHECKED] == 2 && model.st[RELEASE_SWEPT] == 2)) begin
+      @(posedge core_clk);
+      n++;
+    end
+    wait_quiet(200);
+
+    foreach (reasons[i]) reasons[i] = 0;
+    foreach (checked[i]) begin
+      if (drops_of[checked[i]] != 1 || requested_of[checked[i]] != 0)
+        fail($sformatf("message %0d: %0d drops and %0d requests after drop disable was cleared", checked[i],
+                       drops_of[checked[i]], requested_of[checked[i]]));
+      else reasons[drop_reason_of[checked[i]]]++;
+    end
+    $display("config: %0d of 8 ranges dropped at the check, %0d by the sweep", reasons[DROP_CHECK],
+             reasons[DROP_SWEEP]);
+    if (reasons[DROP_CHECK] < 6)
+      fail($sformatf("only %0d of 8 waiting ranges dropped at the check", reasons[DROP_CHECK]));
+    if (drops_of[RELEASE_HEADER] != 1 || drop_reason_of[RELEASE_HEADER] != DROP_HEADER
+        || placed_of[RELEASE_HEADER] != 0)
+      fail("header right behind the packet that cleared drop disable did not drop its message");
+    for (int m = HELD_HEADERS; m <= HELD_CHECKED; m++)
+      if (drops_of[m] != 1 || drop_reason_of[m] != DROP_SWEEP)
+        fail($sformatf("message %0d not dropped by the sweep after drop disable was cleared", m));
+    if (drops_of[RELEASE_SWEPT] != 1 || drop_reason_of[RELEASE_SWEPT] != DROP_SWEEP)
+      fail("message without headers not dropped by the sweep after drop disable was cleared");
+    if (drops_of[HELD_COMPLETE] != 0) fail("closed message dropped");
+
+    // each drop counted under its reason
+    expect_counter_moved(2, baseline[2], 1);
+    expect_counter_moved(3, baseline[3], 4 + reasons[DROP_SWEEP]);
+    expect_counter_moved(4, baseline[4], reasons[DROP_CHECK]);
+    send(desc_threshold(0, random_fill()));
+    sched_hold = 0;
+    wait_quiet(200);
+  endtask
+
+  // moves the time base forward; local time follows within 30 ns
+  task automatic move_time(longint step);
+    @(negedge core_clk);
+    ts_base += step;
+    cycles(100);
+  endtask
+
+  // With drop disable set, the time base moves 3 s past the latest start of a message, so its slack reads
+  // positive modulo 2^32 and clearing the bit drops nothing. A move of 1 s leaves the slack of another
+  // message negative, and the sweep drops it once the bit is cleared.
+  localparam int WRAPPED = 112;
+  localparam int UNWRAPPED = 113;
+
+  task automatic config_slack_wrap();
+    longint baseline;
+    wait_quiet(200);
+    if (model.stored_open_ranges() != 0) fail("bench: ranges left before the time base moves");
+    read_counter(3, baseline);
+
+    // 3 s past the latest start
+    clear_outcomes(WRAPPED);
+    send(desc_settings(65535, 1, random_fill()));
+    open_now(WRAPPED, 30000, 7, 100);
+    wait_sent();
+    cycles(20);
+    move_time(64'd3000000000);
+    send(desc_settings(65535, 0, random_fill()));
+    wait_sent();
+    cycles(SWEEP_ROUND + 400);
+    if (drops_of[WRAPPED] != 0 || model.st[WRAPPED] != 1)
+      fail($sformatf("message %0d held 3 s past its latest start dropped after drop disable was cleared", WRAPPED));
+    header_now(WRAPPED, 0, 0);
+    wait_sent();
+    cycles(2);
+    wait_quiet(200);
+    if (placed_of[WRAPPED] != 1 || drops_of[WRAPPED] != 0)
+      fail($sformatf("header of message %0d held 3 s past its latest start: %0d placements, %0d drops", WRAPPED,
+                     placed_of[WRAPPED], drops_of[WRAPPED]));
+    expect_counter_moved(3, baseline, 0);
+
+    // 1 s past the latest start
+    clear_outcomes(UNWRAPPED);
+    send(desc_settings(65535, 1, random_fill()));
+    open_now(UNWRAPPED, 30000, 7, 100);
+    wait_sent();
+    cycles(20);
+    move_time(64'd1000000000);
+    send(desc_settings(65535, 0, random_fill()));
+    wait_dropped(UNWRAPPED, UNWRAPPED);
+    if (drop_reason_of[UNWRAPPED] != DROP_SWEEP)
+      fail($sformatf("message %0d held 1 s past its latest start dropped with reason %0d, expected the sweep",
+                     UNWRAPPED, drop_reason_of[UNWRAPPED]));
+    if (drops_of[WRAPPED] != 0) fail($sformatf("message %0d dropped 4 s past its latest start", WRAPPED));
+    expect_counter_moved(3, baseline, 1);
+    send(desc_threshold(0, random_fill()));
+    wait_quiet(200);
   endtask
 
   // test=heap, second part
@@ -2016,6 +2452,223 @@ module parapet_rxa_tb;
     $display("%0d requests during 5,000 cycles at full header rate, %0d active, %0d trimmed, %0d opens", model.requests - c0, gen_active.size(), model.count_hi[1], model.count_hi[6]);
     if (model.requests - c0 < 20) fail("few requests during full header rate");
     gen_on = 0;
+
+    $display("review: threshold packets next to headers");
+    review_threshold_headers();
+    $display("review: drop disable cleared with a range in the heap or at the check");
+    review_clear_at_check();
+    $display("review: margin and drop disable set together at the check");
+    review_set_at_check();
+    $display("review: core reset with drop disable set");
+    review_reset_drop_disable();
+  endtask
+
+  // every message of the list dropped, each once, within a sweep round
+  task automatic wait_dropped(int first, int last);
+    int n;
+    bit open;
+    wait_sent();
+    cycles(2);
+    n = 0;
+    do begin
+      open = 0;
+      for (int m = first; m <= last; m++) if (model.st[m] == 1) open = 1;
+      if (open) @(posedge core_clk);
+      n++;
+    end while (open && n < SWEEP_ROUND + 400);
+    wait_quiet(200);
+    for (int m = first; m <= last; m++)
+      if (drops_of[m] != 1) fail($sformatf("message %0d dropped %0d times, expected once", m, drops_of[m]));
+  endtask
+
+  // Messages 210 to 217 lie below the drop margin with drop disable set. Packets that clear and set it again
+  // are sent in consecutive header slots with headers next to them, so each header is judged with the
+  // setting of the last packet ahead of it, and no sweep visit or check can come between two of them.
+  task automatic review_threshold_headers();
+    wait_quiet(400);
+    for (int m = 210; m < 218; m++) begin
+      if (!model.reopen_ok(m)) fail($sformatf("bench: message %0d not free", m));
+      clear_outcomes(m);
+    end
+    send(desc_settings(65535, 1, random_fill()));
+    for (int m = 210; m < 218; m++) open_now(m, 30000, 15, 100);
+    wait_sent();
+    cycles(20);
+    send_back_to_back('{desc_settings(65535, 0, random_fill()), header_desc(210, 0, 0),
+                        desc_settings(65535, 1, random_fill())});
+    cycles(20);
+    send_back_to_back('{desc_settings(65535, 0, random_fill()), desc_settings(65535, 1, random_fill()),
+                        header_desc(211, 0, 0)});
+    cycles(20);
+    send_back_to_back('{header_desc(212, 0, 0), desc_settings(65535, 0, random_fill()), header_desc(213, 0, 0),
+                        desc_settings(65535, 1, random_fill())});
+    cycles(20);
+    send_back_to_back('{desc_settings(65535, 0, random_fill()), header_desc(214, 0, 1),
+                        desc_settings(65535, 1, random_fill())});
+    cycles(20);
+    send_back_to_back('{header_desc(215, 0, 1), desc_settings(65535, 0, random_fill()),
+                        desc_settings(65535, 1, random_fill())});
+    cycles(200);
+    for (int m = 210; m < 218; m++) begin
+      if (m == 210 || m == 213 || m == 214) begin
+        if (drops_of[m] != 1 || drop_reason_of[m] != DROP_HEADER || placed_of[m] != 0 || requested_of[m] != 0)
+          fail($sformatf("header of message %0d right behind the clearing packet did not drop it", m));
+      end else if (drops_of[m] != 0) begin
+        fail($sformatf("message %0d dropped while drop disable was clear only between descriptors", m));
+      end
+    end
+    if (placed_of[211] != 1 || placed_of[212] != 1) fail("header ahead of the clearing packet not placed");
+    if (requested_of[215] != 1) fail("range started ahead of the clearing packet not requested");
+    if (model.live_ranges(214) != 0) fail("trimmed header that dropped its message started a range");
+
+    // the next judgement after the last clear drops every message left
+    send(desc_settings(65535, 0, random_fill()));
+    wait_dropped(210, 217);
+    for (int m = 210; m < 218; m++)
+      if (m != 210 && m != 213 && m != 214 && drop_reason_of[m] != DROP_SWEEP)
+        fail($sformatf("message %0d dropped with reason %0d, expected the sweep", m, drop_reason_of[m]));
+    send(desc_threshold(0, random_fill()));
+    wait_quiet(200);
+  endtask
+
+  // a credit that a check gave back is spent on a range of a distant message
+  localparam int SPENDER = 218;
+  int spender_fragment;
+
+  task automatic respend_credits();
+    while (model.credit_bound > 0) begin
+      header_now(SPENDER, spender_fragment, 1);
+      spender_fragment += 2;
+      wait_sent();
+      wait_credits_spent(400);
+    end
+  endtask
+
+  // one range of a new message waits in the heap without a credit; the credit comes six cycles into the
+  // trial and the given descriptor at the trial's offset
+  task automatic check_trial(int m, int lead, int trial, logic [255:0] change);
+    respend_credits();
+    clear_outcomes(m);
+    open_now(m, lead, 7, 100);
+    wait_sent();
+    cycles(6);
+    header_now(m, 0, 1);
+    wait_sent();
+    cycles(20);
+    fork
+      begin
+        cycles(6);
+        @(negedge core_clk);
+        sched_extra = 1;
+      end
+      begin
+        cycles(trial);
+        send(change);
+      end
+    join
+    cycles(60);
+  endtask
+
+  // Drop disable is cleared while a range of a message below the margin waits in the heap, then at a
+  // series of offsets around its check. A check judged after the clear drops the message, one judged
+  // before it sends the request, and a later clear never overtakes an earlier check.
+  task automatic review_clear_at_check();
+    int requested[12];
+    int checked;
+    int first_request;
+    spend_credits(SPENDER);
+    spender_fragment = 2 * RTX_CREDITS;
+    send(desc_settings(65535, 1, random_fill()));
+
+    // in the heap
+    check_trial(219, 30000, 0, desc_settings(65535, 0, random_fill()));
+    if (requested_of[219] != 0) fail("range requested after drop disable was cleared while it waited in the heap");
+
+    // at the check
+    for (int trial = 0; trial < 12; trial++) begin
+      send(desc_settings(65535, 1, random_fill()));
+      check_trial(220 + trial, 30000, trial, desc_settings(65535, 0, random_fill()));
+      requested[trial] = requested_of[220 + trial];
+    end
+    send(desc_settings(65535, 0, random_fill()));
+    wait_dropped(219, 231);
+
+    $display("review: range in the heap dropped with reason %0d", drop_reason_of[219]);
+    checked = 0;
+    first_request = -1;
+    for (int trial = 0; trial < 12; trial++) begin
+      int m;
+      m = 220 + trial;
+      if (requested[trial] > 1 || requested_of[m] != requested[trial])
+        fail($sformatf("message %0d: %0d requests for one range", m, requested_of[m]));
+      if (requested[trial] == 0) begin
+        if (drop_reason_of[m] == DROP_CHECK) checked++;
+        else if (drop_reason_of[m] != DROP_SWEEP)
+          fail($sformatf("message %0d dropped with reason %0d", m, drop_reason_of[m]));
+        if (first_request >= 0)
+          fail($sformatf("clear at offset %0d overtook the check that offset %0d let through", trial, first_request));
+      end else if (first_request < 0) begin
+        first_request = trial;
+      end
+    end
+    $display("review: checks ahead of the clear from offset %0d on, %0d drops at the check", first_request, checked);
+    if (checked == 0) fail("no range dropped at its check after drop disable was cleared");
+    if (first_request < 0) fail("no check judged ahead of the clear");
+    send(desc_threshold(0, random_fill()));
+    wait_quiet(200);
+  endtask
+
+  // One threshold packet raises the margin above the slack of a message and sets drop disable, at a series
+  // of offsets around the check of its range, and another one clears both. Both fields change at the same
+  // point of the pipeline, so no judgement drops the message and every range is requested.
+  task automatic review_set_at_check();
+    for (int trial = 0; trial < 8; trial++) begin
+      int m;
+      m = 232 + trial;
+      check_trial(m, 50000, trial, desc_settings(65535, 1, random_fill()));
+      send(desc_threshold(0, random_fill()));
+      wait_sent();
+      cycles(20);
+      if (requested_of[m] != 1 || drops_of[m] != 0)
+        fail($sformatf("message %0d: %0d requests and %0d drops when margin and drop disable rose together", m,
+                       requested_of[m], drops_of[m]));
+    end
+    sched_hold = 0;
+    cycles(200);
+  endtask
+
+  // A core reset with drop disable set clears it with the margin: counter 11 reads zero, and slack below
+  // zero drops a message again at its header and by the sweep.
+  task automatic review_reset_drop_disable();
+    int reset_counters[3] = '{2, 3, 7};
+    int place;
+    wait_quiet(200);
+    for (int m = 240; m < 243; m++) clear_outcomes(m);
+    mark_log(place);
+    send(desc_settings(65535, 1, random_fill()));
+    send(desc_read(11, random_fill()));
+    open_now(240, 30000, 7, 100);
+    header_now(240, 0, 0);
+    wait_quiet(200);
+    expect_counter(place, 11, 32'h1ffff);
+    if (placed_of[240] != 1 || drops_of[240] != 0)
+      fail("message 240 below the margin not placed with drop disable set");
+
+    core_reset(40.0);
+    wait_link();
+    mark_log(place);
+    send(desc_read(11, random_fill()));
+    expect_counter(place, 11, 0);
+    header_now(240, 1, 0);
+    send_back_to_back('{open_desc(241, -5000, 7, 100), header_desc(241, 0, 0)});
+    open_now(242, -5000, 7, 100);
+    wait_dropped(241, 242);
+    if (placed_of[240] != 1 || drops_of[240] != 0) fail("header of message 240 not ignored after the core reset");
+    if (drop_reason_of[241] != DROP_HEADER || placed_of[241] != 0)
+      fail("message 241 below zero slack not dropped at its header after the core reset");
+    if (drop_reason_of[242] != DROP_SWEEP)
+      fail("message 242 below zero slack not dropped by the sweep after the core reset");
+    foreach (reset_counters[i]) expect_counter_moved(reset_counters[i], 0, 1);
   endtask
 
   // test=heap, third part: check rate and sweep gaps
diff --git a/tb/rxa_tb_model.sv b/tb/rxa_tb_model.sv
index eb6f98b..90a4b56 100644
--- a/tb/rxa_tb_model.sv
+++ b/tb/rxa_tb_model.sv
@@ -36,6 +36,13 @@ module rxa_tb_model
 
   localparam int IN_FLIGHT = 12;
 
+  // a drop level below every slack, in force while drop disable is set
+  localparam longint NO_DROP = -(64'sd1 <<< 40);
+
+  // how long a drop event may wait in the output FIFO behind a stalled placement link
+  localparam longint DROP_UNSEEN_NS = 3000;
+  localparam int DROP_UNSEEN_CYCLES = 2600;
+
   // a check sees every range closed at least eight cycles before rtx_valid rises, and the model
   // takes a request one edge after it rises
   localparam int ORDER_LEAD = 9;
@@ -94,6 +101,14 @@ module rxa_tb_model
     int due;
   } request_check_t;
 
+  typedef struct {
+    int message;
+    int life;
+    longint judged;
+    int due;
+    string text;
+  } order_doubt_t;
+
   int cycle;
   int errors;
   int notes;
@@ -131,9 +146,11 @@ module rxa_tb_model
 
   int margin;
   int margin_prev;
+  bit drop_disable;
+  bit disable_prev;
   int margin_changed;
   longint margin_since[$];
-  int margin_value[$];
+  longint margin_value[$];
 
   // ranges
   range_t ranges[$];
@@ -152,6 +169,7 @@ module rxa_tb_model
   int event_cycle[$];
   counter_check_t counter_checks[$];
   request_check_t request_checks[$];
+  order_doubt_t order_doubts[$];
   longint count_lo[16];
   longint count_hi[16];
   bit held;
@@ -210,6 +228,7 @@ module rxa_tb_model
     expq.delete();
     counter_checks.delete();
     request_checks.delete();
+    order_doubts.delete();
     event_index.delete();
     event_cycle.delete();
     for (int i = 0; i < 16; i++) begin
@@ -218,6 +237,8 @@ module rxa_tb_model
     end
     margin = 0;
     margin_prev = 0;
+    drop_disable = 0;
+    disable_prev = 0;
     margin_since.delete();
     margin_value.delete();
     margin_since.push_back(-64'sd1000000000000);
@@ -255,15 +276,24 @@ module rxa_tb_model
     return signed32(latest_start(m, missing) - time_lo[31:0]);
   endfunction
 
-  function automatic int margin_high();
-    return (cycle - margin_changed < 10 && margin_prev > margin) ? margin_prev : margin;
+  // the slack below which a message is dropped
+  function automatic longint drop_level(int value, bit disabled);
+    return disabled ? NO_DROP : longint'(value);
+  endfunction
+
+  function automatic longint margin_high();
+    longint now;
+    longint earlier;
+    now = drop_level(margin, drop_disable);
+    earlier = drop_level(margin_prev, disable_prev);
+    return (cycle - margin_changed < 10 && earlier > now) ? earlier : now;
   endfunction
 
   // a drop event may wait behind a stalled placement link, so it is judged by the largest margin in
   // force near the local time it carries
-  function automatic int margin_near(longint judged);
-    int high;
-    high = 0;
+  function automatic longint margin_near(longint judged);
+    longint high;
+    high = NO_DROP;
     for (int i = 0; i < margin_since.size(); i++) begin
       longint ended;
       ended = (i + 1 < margin_since.size()) ? margin_since[i + 1] + 100 : time_hi;
@@ -272,15 +302,40 @@ module rxa_tb_model
     return high;
   endfunction
 
-  function automatic int margin_low();
-    return (cycle - margin_changed < 10 && margin_prev < margin) ? margin_prev : margin;
+  // the largest drop level in force from the given local time on
+  function automatic longint level_since(longint from);
+    longint high;
+    high = NO_DROP;
+    for (int i = 0; i < margin_since.size(); i++)
+      if ((i + 1 == margin_since.size() || margin_since[i + 1] + 100 >= from) && margin_value[i] > high)
+        high = margin_value[i];
+    return high;
+  endfunction
+
+  // A check may drop a message just ahead of a request that the model takes first, because the drop
+  // event leaves through the output FIFO. A request that passes a range of a message whose slack may
+  // have been below the drop level of the last few microseconds is therefore held in doubt, and only a
+  // drop of that message judged before the request clears it.
+  function automatic bit drop_unseen(int m);
+    return slack_min(m, missing_of(m) + recent_receipts(m, cycle - DROP_UNSEEN_CYCLES))
+           < level_since(time_lo - DROP_UNSEEN_NS);
+  endfunction
+
+  function automatic longint margin_low();
+    longint now;
+    longint earlier;
+    now = drop_level(margin, drop_disable);
+    earlier = drop_level(margin_prev, disable_prev);
+    return (cycle - margin_changed < 10 && earlier < now) ? earlier : now;
   endfunction
 
   // 0 safe, 1 doomed, 2 either
+  // An open or a header is judged with the settings of the last threshold packet taken before it, so
+  // its verdict needs no window around a change.
   function automatic int judge(int m, int missing);
     if (stale_sure) return 0;
-    if (slack_min(m, missing) >= margin_high()) return 0;
-    if (slack_max(m, missing) < margin_low() && !stale_maybe) return 1;
+    if (slack_min(m, missing) >= drop_level(margin, drop_disable)) return 0;
+    if (slack_max(m, missing) < drop_level(margin, drop_disable) && !stale_maybe) return 1;
     return 2;
   endfunction
 
@@ -682,7 +737,10 @@ module rxa_tb_model
     e.mask = MASK_COUNTER;
     e.accepted = cycle;
     e.counter = index;
-    if (index >= 11) begin
+    if (index == 11) begin
+      e.value_lo = longint'(margin) + (longint'(drop_disable) << 16);
+      e.value_hi = e.value_lo;
+    end else if (index >= 12) begin
       e.value_lo = 0;
       e.value_hi = 0;
     end else begin
@@ -708,10 +766,12 @@ module rxa_tb_model
       KIND_OPEN: accept_open(d);
       KIND_THRESHOLD: begin
         margin_prev = margin;
+        disable_prev = drop_disable;
         margin = int'(d[251:236]);
+        drop_disable = d[235];
         margin_changed = cycle;
         margin_since.push_back(time_lo);
-        margin_value.push_back(margin);
+        margin_value.push_back(drop_level(margin, drop_disable));
       end
       KIND_READ: accept_read(d);
       default: begin
@@ -753,7 +813,7 @@ module rxa_tb_model
         cc.inorder_hi = e.value_hi;
         cc.async_until = (e.counter == 8) ? e.accepted + IN_FLIGHT : cycle + 64;
         cc.due = cc.async_until;
-        if (e.counter >= 11) cc.inorder_hi = 0;
+        if (e.counter >= 12) cc.inorder_hi = 0;
         counter_checks.push_back(cc);
       end
       default: ;
@@ -766,6 +826,7 @@ module rxa_tb_model
     int missing;
     int missing_now;
     longint slack;
+    longint level;
     m = int'(w[125:118]);
     reason = int'(w[117:115]);
     missing = int'(w[50:44]);
@@ -793,14 +854,24 @@ module rxa_tb_model
       if (reason == DROP_HEADER && !either[m]) fail($sformatf("header drop of message %0d out of order", m));
       if (reason > DROP_HEAP) fail($sformatf("drop event for message %0d with reason %0d", m, reason));
       slack = signed32(ctx_deadline[m] - 32'(missing * ctx_service[m]) - w[82:51]);
-      if (slack >= margin_near(time_hi - signed32(time_hi[31:0] - w[82:51])))
+      level = margin_near(time_hi - signed32(time_hi[31:0] - w[82:51]));
+      if (level == NO_DROP)
+        fail($sformatf("drop event (reason %0d) for message %0d while drop disable was set", reason, m));
+      else if (slack >= level)
         fail($sformatf("drop event (reason %0d) for message %0d with slack %0d not below the margin %0d",
-                       reason, m, slack, margin_near(time_hi - signed32(time_hi[31:0] - w[82:51]))));
+                       reason, m, slack, level));
     end
     foreach (expq[i])
       if (expq[i].kind == WORD_PLACE && expq[i].message == m && expq[i].life == life[m])
         fail($sformatf("drop event of message %0d overtook its placement of fragment %0d", m,
                        int'(expq[i].word[117:112])));
+    for (int i = order_doubts.size() - 1; i >= 0; i--) begin
+      if (order_doubts[i].message == m && order_doubts[i].life == life[m]) begin
+        if (signed32(w[82:51] - order_doubts[i].judged[31:0]) > 0)
+          fail($sformatf("%s, which was dropped only after it", order_doubts[i].text));
+        order_doubts.delete(i);
+      end
+    end
     st[m] = DROPPED;
     drop_owed[m] = 0;
     case (reason)
@@ -861,6 +932,7 @@ module rxa_tb_model
     logic [31:0] ls_high;
     logic [25:0] key_low;
     logic [25:0] key_high;
+    logic [31:0] ls_other;
     bit priority_ok;
     requests++;
     note_event(8);
@@ -918,10 +990,25 @@ module rxa_tb_model
       // a range that an earlier check sent back, the check just before included, holds the key it went
       // back with, which later arrivals do not raise
       if (ranges[s].status == STORED && ranges[s].inserted <= cycle - ORDER_LEAD && !range_stale(s)) begin
-        key_high = clamp_key(latest_start(sm, missing_of(sm) + recent_receipts(sm, cycle - KEY_SEEN)), time_hi);
-        if (signed26(key_low - key_high) > 0)
-          fail($sformatf("request for message %0d (key %0h) ahead of message %0d fragments %0d+%0d (key %0h)",
-                         m, key_low, sm, ranges[s].first, ranges[s].count, key_high));
+        ls_other = latest_start(sm, missing_of(sm) + recent_receipts(sm, cycle - KEY_SEEN));
+        key_high = clamp_key(ls_other, time_hi);
+        if (signed26(key_low - key_high) > 0 && !keys_apart(ls_low, time_lo, ls_other, time_hi)) begin
+          string text;
+          text = $sformatf("request for message %0d (key %0h) ahead of message %0d fragments %0d+%0d (key %0h)",
+                           m, key_low, sm, ranges[s].first, ranges[s].count, key_high);
+          // excused only by a drop of that message judged before this request
+          if (drop_unseen(sm)) begin
+            order_doubt_t doubt;
+            doubt.message = sm;
+            doubt.life = life[sm];
+            doubt.judged = time_hi;
+            doubt.due = cycle + DROP_UNSEEN_CYCLES;
+            doubt.text = text;
+            order_doubts.push_back(doubt);
+          end else begin
+            fail(text);
+          end
+        end
       end
     end
   endfunction
@@ -1068,6 +1155,12 @@ module rxa_tb_model
           counter_checks.delete(i);
         end
       end
+      for (int i = order_doubts.size() - 1; i >= 0; i--) begin
+        if (cycle >= order_doubts[i].due) begin
+          fail($sformatf("%s, which was not dropped", order_doubts[i].text));
+          order_doubts.delete(i);
+        end
+      end
       for (int i = request_checks.size() - 1; i >= 0; i--) begin
         if (cycle >= request_checks[i].due) begin
           int k;
@@ -1094,11 +1187,13 @@ module rxa_tb_model
     for (int m = 0; m < 256; m++) begin
       if (drop_owed[m]) fail($sformatf("no drop event for message %0d", m));
     end
+    foreach (order_doubts[i]) fail($sformatf("%s, which was not dropped", order_doubts[i].text));
     foreach (live[i]) begin
       int k;
       k = live[i];
       if (ranges[k].status == STORED && !range_stale(k) && !msg_doomed(ranges[k].message)
-          && msg_safe(ranges[k].message, 0) && cycle - ranges[k].inserted > 2000)
+          && (msg_safe(ranges[k].message, 0) || (margin_high() == NO_DROP && !unresolved[ranges[k].message]))
+          && cycle - ranges[k].inserted > 2000)
         fail($sformatf("range of message %0d fragments %0d+%0d never requested", ranges[k].message,
                        ranges[k].first, ranges[k].count));
     end
diff --git a/tb/rxa_tb_pkg.sv b/tb/rxa_tb_pkg.sv
index 7a870de..73e7d10 100644
--- a/tb/rxa_tb_pkg.sv
+++ b/tb/rxa_tb_pkg.sv
@@ -51,15 +51,20 @@ package rxa_tb_pkg;
     return d;
   endfunction
 
-  function automatic logic [255:0] desc_threshold(int margin, logic [255:0] fill);
+  function automatic logic [255:0] desc_settings(int margin, bit drop_disable, logic [255:0] fill);
     /* verilator no_inline_task */
     logic [255:0] d;
     d = fill;
     d[255:252] = 4'(KIND_THRESHOLD);
     d[251:236] = 16'(margin);
+    d[235] = drop_disable;
     return d;
   endfunction
 
+  function automatic logic [255:0] desc_threshold(int margin, logic [255:0] fill);
+    return desc_settings(margin, 1'b0, fill);
+  endfunction
+
   function automatic logic [255:0] desc_read(int index, logic [255:0] fill);
     /* verilator no_inline_task */
     logic [255:0] d;
@@ -140,21 +145,38 @@ package rxa_tb_pkg;
     return value;
   endfunction
 
-  function automatic logic [25:0] horizon(longint local_time);
+  function automatic logic [31:0] horizon(longint local_time);
     logic [63:0] t;
     t = 64'(local_time);
     t[19:0] = '0;
     t = t + 64'd16777216;
-    return t[25:0];
+    return t[31:0];
   endfunction
 
+  // the latest start is clamped where it lies above the horizon modulo 2^32, as slack is read, so a
+  // latest start far behind local time keeps its own value
   function automatic logic [25:0] clamp_key(logic [31:0] latest_start, longint local_time);
-    logic [25:0] key;
-    logic [25:0] limit;
-    key = latest_start[25:0];
+    logic [31:0] limit;
     limit = horizon(local_time);
-    if (signed26(key - limit) > 0) key = limit;
-    return key;
+    if (signed32(latest_start - limit) > 0) return limit[25:0];
+    return latest_start[25:0];
+  endfunction
+
+  // a key as its distance ahead of local time, before it is taken modulo 2^26
+  function automatic longint key_ahead(logic [31:0] latest_start, longint local_time);
+    logic [31:0] limit;
+    limit = horizon(local_time);
+    if (signed32(latest_start - limit) > 0) return signed32(limit - 32'(local_time));
+    return signed32(latest_start - 32'(local_time));
+  endfunction
+
+  // Keys more than 2^25 ns apart are compared wrongly modulo 2^26, so ranges with such keys may leave
+  // in either order.
+  function automatic bit keys_apart(logic [31:0] first_start, longint first_time, logic [31:0] second_start,
+                                    longint second_time);
+    longint distance;
+    distance = first_time + key_ahead(first_start, first_time) - second_time - key_ahead(second_start, second_time);
+    return distance > 64'sd33554432 || distance < -64'sd33554432;
   endfunction
 
   function automatic int popcount64(logic [63:0] value);
