`ifndef RXA_HEAP_TB_CAPACITY
`define RXA_HEAP_TB_CAPACITY 255
`endif

module rxa_heap_tb;

  localparam int CAPACITY = `RXA_HEAP_TB_CAPACITY;
  localparam int KEY_MODULUS = 1 << 26;
  localparam int KEY_WINDOW = 1 << 25;
  localparam int MIX_CYCLES = 10000;
  localparam int WATCHDOG_CYCLES = 400000;

  typedef enum int {
    KEY_RANDOM,
    KEY_BELOW,
    KEY_EQUAL,
    KEY_ASCENDING,
    KEY_DESCENDING
  } key_choice_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        insert_valid = 1'b0;
  logic [45:0] insert_entry = '0;
  logic        remove_valid = 1'b0;
  logic        full;
  logic        empty;
  logic        remove_ready;
  logic [45:0] remove_entry;
  logic [45:0] root_entry;
  logic        root_valid;
  logic [45:0] second_entry;
  logic        second_valid;
  logic [7:0]  occupancy;

  always #5 clk = !clk;

  rxa_heap #(
    .HEAP_CAPACITY (CAPACITY)
  ) u_heap (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .insert_valid (insert_valid),
    .insert_entry (insert_entry),
    .full         (full),
    .empty        (empty),
    .remove_ready (remove_ready),
    .remove_valid (remove_valid),
    .remove_entry (remove_entry),
    .root_entry   (root_entry),
    .root_valid   (root_valid),
    .second_entry (second_entry),
    .second_valid (second_valid),
    .occupancy    (occupancy)
  );

  // reference multiset of the entries held
  logic [45:0] model [$];

  int          errors = 0;
  int          error_limit = 20;
  int          cycles = 0;
  int          total_inserts = 0;
  int          total_removals = 0;
  int          reset_losses = 0;
  int          peak = 0;
  int unsigned seed = 0;

  string       mix_name = "reset";
  int          mix_cycles = 0;
  int          mix_inserts = 0;
  int          mix_removals = 0;
  int          mix_refused = 0;
  int          mix_errors = 0;

  // key generation
  int unsigned key_base = 0;
  int unsigned key_span = 1 << 24;
  int unsigned payload_choices = 0;
  int unsigned serial = 0;

  // history of the last cycle
  bit          removed_last = 1'b0;
  logic [45:0] former_second = '0;
  bit          inserted_last = 1'b0;
  logic [45:0] last_insert = '0;
  bit          removed_before = 1'b0;
  logic [25:0] last_removed_key = '0;

  // cases seen
  int          drain_cycles = 0;
  int          drain_removals = 0;
  int          new_minimum_removals = 0;
  int          equal_key_removals = 0;
  int          wrapped_removals = 0;
  int          precedence_cycles = 0;

  function automatic logic [25:0] key_of(logic [45:0] entry);
    return entry[45:20];
  endfunction

  function automatic bit key_less(logic [25:0] left, logic [25:0] right);
    logic [25:0] difference;
    difference = left - right;
    return difference[25];
  endfunction

  function automatic int key_distance(logic [25:0] left, logic [25:0] right);
    int difference;
    difference = int'(26'(left - right));
    if (difference >= KEY_WINDOW)
      difference -= KEY_MODULUS;
    return difference;
  endfunction

  // the modulo order holds only while every live key lies within one window of 2^25
  function automatic bit window_ok(logic [25:0] key);
    int low;
    int high;
    int distance;
    low = 0;
    high = 0;
    foreach (model[i]) begin
      distance = key_distance(key_of(model[i]), key);
      if (distance < low)
        low = distance;
      if (distance > high)
        high = distance;
    end
    return high - low < KEY_WINDOW;
  endfunction

  function automatic int model_least(int skip);
    int best;
    best = -1;
    foreach (model[i]) begin
      if (i != skip && (best < 0 || key_less(key_of(model[i]), key_of(model[best]))))
        best = i;
    end
    return best;
  endfunction

  function automatic int model_find(logic [45:0] entry, int skip);
    foreach (model[i]) begin
      if (i != skip && model[i] == entry)
        return i;
    end
    return -1;
  endfunction

  function automatic int model_count_key(logic [25:0] key);
    int count;
    count = 0;
    foreach (model[i]) begin
      if (key_of(model[i]) == key)
        count++;
    end
    return count;
  endfunction

  function automatic logic [45:0] new_entry(key_choice_t choice);
    logic [25:0] key;
    logic [25:0] least_key;
    logic [19:0] payload;
    int          least_index;
    least_index = model_least(-1);
    least_key = (least_index < 0) ? 26'(key_base) : key_of(model[least_index]);
    case (choice)
      KEY_BELOW:      key = least_key - 26'(1 + $urandom % 16);
      KEY_EQUAL:      key = least_key;
      KEY_ASCENDING:  key = 26'(key_base + model.size() * (key_span / 256));
      KEY_DESCENDING: key = 26'(key_base + (255 - model.size()) * (key_span / 256));
      default:        key = 26'(key_base + $urandom % key_span);
    endcase
    if (!window_ok(key))
      key = least_key;

    // an odd multiplier keeps payloads distinct unless duplicates are asked for
    serial++;
    if (payload_choices != 0)
      payload = 20'($urandom % payload_choices);
    else
      payload = 20'(serial * 40503);
    return {key, payload};
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= error_limit)
      $display("error at cycle %0d in mix %s: %s", cycles, mix_name, what);
  endtask

  // registered outputs against the model, sampled after the edge
  task automatic check_state();
    int size;
    int root_index;
    int least_index;
    int second_index;
    size = model.size();
    if (occupancy !== 8'(size))
      fail($sformatf("occupancy %0d, expected %0d", occupancy, size));
    if (full !== (size == CAPACITY))
      fail($sformatf("full %b with %0d entries", full, size));
    if (empty !== (size == 0))
      fail($sformatf("empty %b with %0d entries", empty, size));
    if (remove_ready !== (size != 0))
      fail($sformatf("remove_ready %b with %0d entries", remove_ready, size));
    if (root_valid !== (size != 0))
      fail($sformatf("root_valid %b with %0d entries", root_valid, size));
    if (second_valid !== (size >= 2))
      fail($sformatf("second_valid %b with %0d entries", second_valid, size));
    if (size == 0)
      return;

    root_index = model_find(root_entry, -1);
    least_index = model_least(-1);
    if (root_index < 0)
      fail($sformatf("root %h is not held", root_entry));
    else if (key_of(root_entry) != key_of(model[least_index]))
      fail($sformatf("root key %h, least key held is %h", key_of(root_entry), key_of(model[least_index])));
    if (removed_last && root_entry !== former_second)
      fail($sformatf("root %h after a removal, second was %h", root_entry, former_second));
    if (size < 2 || root_index < 0)
      return;

    second_index = model_find(second_entry, root_index);
    least_index = model_least(root_index);
    if (second_index < 0)
      fail($sformatf("second %h is not held apart from the root", second_entry));
    else if (key_of(second_entry) != key_of(model[least_index]))
      fail($sformatf("second key %h, least key of the rest is %h", key_of(second_entry), key_of(model[least_index])));
  endtask

  task automatic check_removal();
    int found;
    int least_index;
    logic [25:0] key;
    key = key_of(remove_entry);
    if (remove_entry !== root_entry)
      fail($sformatf("remove_entry %h differs from root_entry %h", remove_entry, root_entry));
    found = model_find(remove_entry, -1);
    least_index = model_least(-1);
    if (found < 0) begin
      fail($sformatf("removed %h is not held", remove_entry));
      return;
    end
    if (key != key_of(model[least_index]))
      fail($sformatf("removed key %h, least key held is %h", key, key_of(model[least_index])));

    // cases seen
    if (inserted_last && remove_entry == last_insert && model_count_key(key) == 1 && model.size() > 1)
      new_minimum_removals++;
    if (model_count_key(key) > 1)
      equal_key_removals++;
    if (removed_before && key < last_removed_key && !key_less(key, last_removed_key))
      wrapped_removals++;
    removed_before = 1'b1;
    last_removed_key = key;

    model.delete(found);
  endtask

  // acceptance is predicted from the registered flags of the cycle
  task automatic step(bit want_insert, logic [45:0] entry, bit want_remove);
    bit          insert_taken;
    bit          remove_taken;
    logic [12:0] flags;
    check_state();
    insert_valid = want_insert;
    insert_entry = entry;
    remove_valid = want_remove;
    insert_taken = want_insert && !full;
    remove_taken = want_remove && remove_ready && !want_insert;
    flags = {full, empty, remove_ready, root_valid, second_valid, occupancy};
    #1;

    if ({full, empty, remove_ready, root_valid, second_valid, occupancy} !== flags)
      fail("flags or occupancy moved with the inputs");

    if (want_insert && full)
      mix_refused++;
    if (want_insert && want_remove)
      precedence_cycles++;
    if (remove_taken) begin
      check_removal();
      mix_removals++;
      total_removals++;
    end
    if (insert_taken) begin
      if (!window_ok(key_of(entry)))
        fail($sformatf("bench put key %h outside the window of live keys", key_of(entry)));
      model.push_back(entry);
      mix_inserts++;
      total_inserts++;
    end
    if (model.size() > peak)
      peak = model.size();
    removed_last = remove_taken;
    former_second = second_entry;
    inserted_last = insert_taken;
    last_insert = entry;

    @(posedge clk);
    #1;
    cycles++;
    mix_cycles++;
  endtask

  task automatic offer_insert(key_choice_t choice);
    step(1'b1, new_entry(choice), 1'b0);
  endtask

  task automatic offer_removal();
    step(1'b0, '0, 1'b1);
  endtask

  task automatic fill_to(int target, key_choice_t choice);
    int guard;
    guard = 0;
    while (model.size() < target && guard < 2 * CAPACITY + 8) begin
      offer_insert(choice);
      guard++;
    end
    if (model.size() < target)
      fail($sformatf("fill stopped at %0d of %0d entries", model.size(), target));
  endtask

  // timed drains give the removal rate of mix 1
  task automatic drain_to(int target, bit timed);
    int guard;
    int start_size;
    guard = 0;
    start_size = model.size();
    while (model.size() > target && guard < 4 * CAPACITY + 8) begin
      offer_removal();
      guard++;
    end
    if (model.size() > target)
      fail($sformatf("drain stopped at %0d entries, target %0d", model.size(), target));
    if (timed) begin
      drain_cycles += guard;
      drain_removals += start_size - model.size();
    end
  endtask

  task automatic move_to(int target);
    if (model.size() < target)
      fill_to(target, KEY_RANDOM);
    else
      drain_to(target, 1'b0);
  endtask

  // a random operation in every cycle, now and then both at once
  task automatic random_cycle(int insert_percent);
    if ($urandom % 20 == 0)
      step(1'b1, new_entry(KEY_RANDOM), 1'b1);
    else if (model.size() == 0 || $urandom % 100 < insert_percent)
      offer_insert(($urandom % 4 == 0) ? KEY_BELOW : KEY_RANDOM);
    else
      offer_removal();
  endtask

  // reset with both operations offered
  task automatic reset_heap();
    $display("reset with %0d entries held", model.size());
    reset_losses += model.size();
    rst = 1'b1;
    insert_valid = 1'b1;
    insert_entry = new_entry(KEY_RANDOM);
    remove_valid = 1'b1;
    repeat (2) begin
      @(posedge clk);
      #1;
      cycles++;
      mix_cycles++;
    end
    rst = 1'b0;
    insert_valid = 1'b0;
    remove_valid = 1'b0;
    model.delete();
    removed_last = 1'b0;
    inserted_last = 1'b0;
  endtask

  int levels [$] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 14, 15, 16, 21, 22, 23, 29, 30, 31, 32, 33,
                     45, 46, 47, 61, 62, 63, 64, 65, 93, 94, 95, 125, 126, 127, 128, 129, 189, 190, 191,
                     192, 199, 200, 201, 253, 254, 255};

  function automatic int random_level();
    int level;
    level = levels[$urandom % levels.size()];
    return (level > CAPACITY) ? CAPACITY : level;
  endfunction

  task automatic begin_mix(string name);
    mix_name = name;
    mix_cycles = 0;
    mix_inserts = 0;
    mix_removals = 0;
    mix_refused = 0;
    mix_errors = errors;
  endtask

  task automatic end_mix();
    drain_to(0, 1'b0);
    $display("mix %s: %0d cycles, %0d inserts, %0d removals, %0d refused, %0d errors",
             mix_name, mix_cycles, mix_inserts, mix_removals, mix_refused, errors - mix_errors);
    if (mix_cycles < MIX_CYCLES)
      fail($sformatf("only %0d cycles", mix_cycles));
  endtask

  // mix 1, fills to the level boundaries and removals until empty
  task automatic mix_drain();
    key_choice_t patterns [4] = '{KEY_RANDOM, KEY_ASCENDING, KEY_DESCENDING, KEY_RANDOM};
    int pass;
    int pattern;
    begin_mix("1 removals to empty");
    key_base = 32'h0123456;
    pass = 0;
    while (mix_cycles < MIX_CYCLES) begin
      foreach (levels[i]) begin
        if (levels[i] > CAPACITY)
          continue;
        pattern = (pass + i) % 4;
        key_span = (pattern == 3) ? 4 : 1 << 24;
        fill_to(levels[i], patterns[pattern]);
        if ((pass + i / 4) % 2 == 1) begin
          drain_to(levels[i] / 2, 1'b1);
          fill_to(levels[i], KEY_RANDOM);
        end
        drain_to(0, 1'b1);
      end
      key_span = 1 << 24;
      fill_to(CAPACITY, patterns[pass % 3]);
      drain_to(0, 1'b1);
      pass++;
    end
    end_mix();
    $display("FIGURE mix1_removals_per_cycle %0.3f", real'(drain_removals) / real'(drain_cycles));
    $display("FIGURE mix1_drain_cycles %0d", drain_cycles);
  endtask

  // mix 2, alternating around a held occupancy
  task automatic mix_alternate();
    int choice;
    begin_mix("2 alternating");
    key_base = 32'h0800000;
    while (mix_cycles < MIX_CYCLES) begin
      move_to(($urandom % 3 == 0) ? random_level() - 1 : $urandom % CAPACITY);
      repeat (100 + $urandom % 200) begin
        choice = $urandom % 10;
        offer_insert((choice < 4) ? KEY_BELOW : (choice < 6) ? KEY_EQUAL : KEY_RANDOM);
        offer_removal();
      end
    end
    end_mix();
    $display("FIGURE mix2_operations_per_cycle %0.3f", real'(mix_inserts + mix_removals) / real'(mix_cycles));
  endtask

  // mix 3, one or two removals straight after each insert
  task automatic mix_insert_remove();
    int target;
    int choice;
    int start_count;
    begin_mix("3 removal after insert");
    key_base = 32'h1000000;
    start_count = new_minimum_removals;
    while (mix_cycles < MIX_CYCLES) begin
      target = ($urandom % 4 == 0) ? 0 : random_level() - 1;
      move_to(target);
      repeat (50 + $urandom % 100) begin
        choice = $urandom % 20;
        offer_insert((choice < 12) ? KEY_BELOW : (choice < 15) ? KEY_EQUAL : KEY_RANDOM);
        if (model.size() < target || (model.size() == target && $urandom % 4 == 0))
          offer_insert(KEY_RANDOM);
        offer_removal();
        if (model.size() > target && model.size() != 0)
          offer_removal();
      end
    end
    end_mix();
    $display("FIGURE mix3_new_minimum_removals %0d", new_minimum_removals - start_count);
    if (new_minimum_removals == start_count)
      fail("no entry inserted as the least was removed in the next cycle");
  endtask

  // mix 4, a refused insert also blocks a removal offered with it
  task automatic mix_full();
    begin_mix("4 full heap");
    key_base = 32'h2000000;
    while (mix_cycles < MIX_CYCLES) begin
      fill_to(CAPACITY, KEY_RANDOM);
      repeat (1 + $urandom % 8)
        step(1'b1, new_entry(($urandom % 2 == 0) ? KEY_BELOW : KEY_RANDOM), $urandom % 2 == 1);
      if ($urandom % 8 == 0)
        drain_to($urandom % CAPACITY, 1'b0);
      else
        repeat (1 + $urandom % 6)
          offer_removal();
    end
    end_mix();
    $display("FIGURE mix4_refused_inserts %0d", mix_refused);
    if (mix_refused == 0)
      fail("no insert was refused");
  endtask

  // mix 5, equal keys and exact duplicates
  task automatic mix_equal();
    int start_count;
    int phase;
    int insert_percent;
    begin_mix("5 equal keys");
    key_base = 32'h2800000;
    start_count = equal_key_removals;
    while (mix_cycles < MIX_CYCLES) begin
      phase = $urandom % 4;
      key_span = (phase < 2) ? 1 : (phase == 2) ? 2 : 4;
      payload_choices = (phase == 1) ? 3 : 0;
      if ($urandom % 2 == 0)
        fill_to(CAPACITY, KEY_RANDOM);
      insert_percent = 20 + $urandom % 61;
      repeat (300 + $urandom % 700)
        random_cycle(insert_percent);
      drain_to(0, 1'b0);
    end
    key_span = 1 << 24;
    payload_choices = 0;
    end_mix();
    $display("FIGURE mix5_equal_key_removals %0d", equal_key_removals - start_count);
    if (equal_key_removals == start_count)
      fail("no removal among equal keys");
  endtask

  // mix 6, keys across the wrap and a window moving round the whole range
  task automatic mix_wrap();
    int start_count;
    int phase;
    int unsigned step_size;
    begin_mix("6 key wrap");
    start_count = wrapped_removals;
    phase = 0;
    while (mix_cycles < MIX_CYCLES) begin
      case (phase % 4)
        0: begin
          key_base = KEY_MODULUS - (1 << 23);
          key_span = 1 << 24;
          repeat (1500)
            random_cycle(50 + $urandom % 20);
        end
        1: begin
          key_base = KEY_MODULUS - 4;
          key_span = 8;
          fill_to(CAPACITY, KEY_RANDOM);
          repeat (1000)
            random_cycle(50);
        end
        2: begin
          key_base = KEY_MODULUS - (1 << 24);
          key_span = KEY_WINDOW - 1;
          fill_to(CAPACITY, KEY_RANDOM);
          drain_to(0, 1'b0);
          fill_to(CAPACITY, KEY_DESCENDING);
        end
        default: begin
          key_span = 1 << 20;
          step_size = 1 << 14;
          repeat (4500) begin
            if (window_ok(26'(key_base + step_size + key_span)))
              key_base = (key_base + step_size) % KEY_MODULUS;
            random_cycle(50);
          end
        end
      endcase
      drain_to(0, 1'b0);
      phase++;
    end
    key_span = 1 << 24;
    end_mix();
    $display("FIGURE mix6_wrapped_removals %0d", wrapped_removals - start_count);
    if (wrapped_removals == start_count)
      fail("no removal order crossed the wrap");
  endtask

  // mix 7, random segments and a reset while busy
  task automatic mix_random();
    int unsigned rates [7] = '{5, 20, 35, 50, 65, 80, 95};
    int unsigned spans [4] = '{1, 16, 4096, 1 << 24};
    int unsigned rate;
    int segment;
    begin_mix("7 random");
    key_base = 32'h3ff0000;
    segment = 0;
    while (mix_cycles < 2 * MIX_CYCLES) begin
      rate = rates[$urandom % 7];
      key_span = spans[$urandom % 4];
      repeat (200 + $urandom % 800)
        random_cycle(rate);
      if (segment == 5)
        reset_heap();
      segment++;
    end
    key_span = 1 << 24;
    end_mix();
    $display("FIGURE mix7_precedence_cycles %0d", precedence_cycles);
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES)
      @(posedge clk);
    $display("watchdog expired after %0d cycles in mix %s", cycles, mix_name);
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin : run
    void'($value$plusargs("verilator+seed+%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    $display("heap bench, capacity %0d, seed %0d", CAPACITY, seed);
    repeat (3)
      @(posedge clk);
    #1;
    rst = 1'b0;

    mix_drain();
    mix_alternate();
    mix_insert_remove();
    mix_full();
    mix_equal();
    mix_wrap();
    mix_random();

    // leftovers
    mix_name = "end";
    step(1'b0, '0, 1'b0);
    if (model.size() != 0)
      fail($sformatf("%0d entries left in the model", model.size()));
    if (total_inserts != total_removals + reset_losses)
      fail($sformatf("%0d inserts against %0d removals and %0d cleared by reset", total_inserts, total_removals, reset_losses));
    if (peak != CAPACITY)
      fail($sformatf("peak occupancy %0d, capacity %0d", peak, CAPACITY));

    $display("FIGURE total_cycles %0d", cycles);
    $display("FIGURE total_removals %0d", total_removals);
    $display("FIGURE peak_occupancy %0d", peak);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
