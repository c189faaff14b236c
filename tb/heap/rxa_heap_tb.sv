`ifndef RXA_HEAP_TB_CAPACITY
`define RXA_HEAP_TB_CAPACITY 255
`endif

module rxa_heap_tb;

  localparam int CAPACITY = `RXA_HEAP_TB_CAPACITY;
  localparam int KEY_MODULUS = 1 << 26;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int FLOP_LEVELS = (CAPACITY > 127) ? 6 : 5;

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
    .occupancy    (occupancy)
  );

  // reference priority queue: a multiset of entries, ordered by key
  // relative to the base of the current phase
  logic [45:0] model [$];
  bit          removed_last = 1'b0;
  int unsigned key_base = 0;
  int          errors = 0;
  int          cycles = 0;
  int          inserts = 0;
  int          removals = 0;
  int          refused = 0;
  int          forwarded = 0;
  int          peak = 0;

  function automatic int unsigned relative_key(logic [45:0] entry);
    return (int'(entry[45:20]) - key_base) & (KEY_MODULUS - 1);
  endfunction

  function automatic int model_minimum();
    int best;
    best = -1;
    foreach (model[i]) begin
      if (best < 0 || relative_key(model[i]) < relative_key(model[best]))
        best = i;
    end
    return best;
  endfunction

  function automatic int model_find(logic [45:0] entry);
    foreach (model[i]) begin
      if (model[i] == entry)
        return i;
    end
    return -1;
  endfunction

  function automatic logic [45:0] make_entry(int unsigned offset);
    logic [45:0] entry;
    entry[45:20] = 26'((key_base + offset) & (KEY_MODULUS - 1));
    entry[19:0] = 20'($urandom);
    return entry;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("error at cycle %0d: %s", cycles, what);
  endtask

  // compare the registered outputs with the model
  task automatic check_state();
    int best;
    int found;
    if (occupancy != 8'(model.size()))
      fail($sformatf("occupancy %0d, expected %0d", occupancy, model.size()));
    if (full !== (model.size() == CAPACITY))
      fail($sformatf("full %b with %0d entries", full, model.size()));
    if (empty !== (model.size() == 0))
      fail($sformatf("empty %b with %0d entries", empty, model.size()));
    if (root_valid !== (model.size() != 0))
      fail($sformatf("root_valid %b with %0d entries", root_valid, model.size()));
    if (remove_ready !== (model.size() != 0 && !removed_last))
      fail($sformatf("remove_ready %b with %0d entries", remove_ready, model.size()));
    if (model.size() != 0) begin
      best = model_minimum();
      found = model_find(root_entry);
      if (found < 0)
        fail($sformatf("root %h is not held", root_entry));
      else if (relative_key(root_entry) != relative_key(model[best]))
        fail($sformatf("root key %h, minimum is %h", root_entry[45:20], model[best][45:20]));
    end
  endtask

  // one cycle: drive the request, predict acceptance, advance the model
  task automatic step(bit want_insert, logic [45:0] entry, bit want_remove);
    bit insert_taken;
    bit remove_taken;
    int found;
    check_state();
    insert_valid = want_insert;
    insert_entry = want_insert ? entry : 46'(0);
    remove_valid = want_remove;
    insert_taken = want_insert && !full;
    remove_taken = want_remove && remove_ready && !want_insert;
    if (want_insert && full)
      refused++;
    if (remove_taken) begin
      if (remove_entry !== root_entry)
        fail("remove_entry differs from root_entry");
      found = model_find(remove_entry);
      if (found < 0) begin
        fail($sformatf("removed %h is not held", remove_entry));
      end else begin
        if (relative_key(remove_entry) != relative_key(model[model_minimum()]))
          fail($sformatf("removed key %h is not the minimum", remove_entry[45:20]));
        model.delete(found);
      end
      removals++;
    end
    if (insert_taken) begin
      model.push_back(entry);
      inserts++;
    end
    if (model.size() > peak)
      peak = model.size();
    removed_last = remove_taken;
    @(posedge clk);
    #1;
    cycles++;
    insert_valid = 1'b0;
    remove_valid = 1'b0;
  endtask

  task automatic idle(int count);
    repeat (count)
      step(1'b0, '0, 1'b0);
  endtask

  // every cycle carries an operation: a removal when allowed and drawn,
  // an insert otherwise
  task automatic random_mix(int count, int remove_percent, int span);
    bit want_remove;
    repeat (count) begin
      want_remove = remove_ready && (($urandom % 100) < remove_percent || full);
      if (want_remove)
        step(1'b0, '0, 1'b1);
      else
        step(!full, make_entry($urandom % span), 1'b0);
    end
  endtask

  // the lightly constrained producer: requests at random, including a
  // removal while not ready and an insert while full
  task automatic random_requests(int count, int span);
    repeat (count)
      step(($urandom % 3) == 0, make_entry($urandom % span), ($urandom % 2) == 0);
  endtask

  // insert directly followed by a removal, keys below, equal to and above
  // the root
  task automatic insert_then_remove(int count, int span);
    int unsigned offset;
    int unsigned low;
    int choice;
    repeat (count) begin
      low = (model.size() != 0) ? relative_key(model[model_minimum()]) : span / 2;
      choice = $urandom % 4;
      if (choice == 0 && low > 0)
        offset = low - 1 - ($urandom % (low < 16 ? low : 16));
      else if (choice == 1)
        offset = low;
      else
        offset = $urandom % span;
      if (full)
        step(1'b0, '0, 1'b1);
      else begin
        step(1'b1, make_entry(offset), 1'b0);
        if (remove_ready)
          forwarded++;
        step(1'b0, '0, 1'b1);
        if (($urandom % 3) == 0)
          step(1'b1, make_entry($urandom % span), 1'b0);
      end
    end
  endtask

  task automatic fill(int span);
    while (!full)
      step(1'b1, make_entry($urandom % span), 1'b0);
  endtask

  task automatic drain();
    while (model.size() != 0 || !empty) begin
      if (cycles > WATCHDOG_CYCLES)
        break;
      step(1'b0, '0, remove_ready);
    end
  endtask

  // a full heap refuses an insert, and the refused insert also keeps a
  // removal from being taken
  task automatic refuse_when_full(int span);
    fill(span);
    repeat (3)
      step(1'b1, make_entry($urandom % span), 1'b0);
    step(1'b1, make_entry($urandom % span), 1'b1);
    step(1'b0, '0, 1'b1);
    step(1'b1, make_entry(0), 1'b0);
    step(1'b1, make_entry(0), 1'b0);
  endtask

  // coverage of the forwarding paths: a removal directly behind an insert
  // at every level, and the same-edge merges around the macros
  int forward_hits [FLOP_LEVELS];
  int upper_merges = 0;
  int upper_insert_merges = 0;
  int leaf_merges = 0;
  int capture_merges = 0;

  for (genvar k = 0; k < FLOP_LEVELS; k++) begin : g_cover
    initial
      forward_hits[k] = 0;
    always @(posedge clk) begin
      if (u_heap.g_level[k].u_level.stage_remove && u_heap.g_level[k].u_level.ahead_hit)
        forward_hits[k]++;
    end
  end

  always @(posedge clk) begin
    if (u_heap.g_level[FLOP_LEVELS-1].u_level.stage_remove && (u_heap.u_tail.upper_merge0 || u_heap.u_tail.upper_merge1))
      upper_merges++;
    if (u_heap.g_level[FLOP_LEVELS-1].u_level.stage_insert && (u_heap.u_tail.upper_merge0 || u_heap.u_tail.upper_merge1))
      upper_insert_merges++;
    if (u_heap.u_tail.stage_remove && (u_heap.u_tail.leaf_merge0 || u_heap.u_tail.leaf_merge1))
      leaf_merges++;
    if (u_heap.u_tail.enter_insert && u_heap.u_tail.upper_write
        && u_heap.u_tail.node == u_heap.u_tail.enter_node)
      capture_merges++;
  end

  task automatic check_coverage();
    string hits;
    hits = "";
    for (int k = 0; k < FLOP_LEVELS; k++) begin
      hits = {hits, $sformatf(" %0d", forward_hits[k])};
      if (forward_hits[k] == 0)
        fail($sformatf("no removal behind an insert at level %0d", k));
    end
    $display("removal behind insert by level:%s", hits);
    $display("same-edge merges: upper %0d for removals and %0d for inserts, leaf %0d, insert capture %0d",
             upper_merges, upper_insert_merges, leaf_merges, capture_merges);
    if (upper_merges == 0 || upper_insert_merges == 0 || leaf_merges == 0 || capture_merges == 0)
      fail("a macro merge path was never exercised");
  endtask

  // reset with operations in flight: the heap starts empty again
  task automatic reset_heap();
    step(1'b1, make_entry(0), 1'b0);
    rst = 1'b1;
    model.delete();
    removed_last = 1'b0;
    repeat (2) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    rst = 1'b0;
  endtask

  initial begin : watchdog
    repeat (WATCHDOG_CYCLES + 1000)
      @(posedge clk);
    $display("watchdog expired after %0d cycles", cycles);
    $display("BENCH FAIL");
    $finish(0);
  end

  initial begin : run
    $display("heap bench, capacity %0d", CAPACITY);
    repeat (3)
      @(posedge clk);
    #1;
    rst = 1'b0;
    idle(4);

    // ordinary keys
    key_base = 32'h0123456;
    random_mix(3000, 30, 1 << 24);
    random_mix(3000, 60, 1 << 24);
    random_mix(3000, 45, 1 << 24);
    insert_then_remove(1500, 1 << 24);
    random_requests(3000, 1 << 24);
    drain();
    insert_then_remove(500, 1 << 24);
    drain();

    // fill, refuse and drain at the highest removal rate
    refuse_when_full(1 << 24);
    drain();
    fill(1 << 24);
    random_mix(2000, 50, 1 << 24);
    drain();

    // keys across the 2^26 wrap
    key_base = KEY_MODULUS - (1 << 23);
    random_mix(3000, 35, 1 << 24);
    insert_then_remove(1000, 1 << 24);
    refuse_when_full(1 << 24);
    random_mix(2000, 55, 1 << 24);
    drain();
    key_base = KEY_MODULUS - 3;
    random_mix(2000, 45, 8);
    drain();

    // reset while busy, then the same mix again
    random_mix(500, 40, 1 << 24);
    reset_heap();
    random_mix(3000, 40, 1 << 24);
    fill(1 << 24);
    reset_heap();
    insert_then_remove(300, 1 << 24);
    drain();

    // many equal keys
    key_base = 32'h2000000;
    random_mix(3000, 40, 4);
    insert_then_remove(800, 4);
    fill(2);
    drain();

    // random requests of every kind, then a final drain
    key_base = 32'h3ff0000;
    random_requests(5000, 1 << 24);
    random_mix(5000, 50, 1 << 20);
    drain();
    idle(4);
    check_state();

    $display("cycles %0d, inserts %0d, removals %0d, refused %0d, insert-then-remove %0d, peak %0d",
             cycles, inserts, removals, refused, forwarded, peak);
    check_coverage();
    if (cycles > WATCHDOG_CYCLES)
      fail("drain did not finish");
    if (model.size() != 0)
      fail($sformatf("%0d entries left in the model", model.size()));
    if (peak != CAPACITY)
      fail($sformatf("peak occupancy %0d never reached the capacity", peak));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
