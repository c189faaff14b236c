module rxa_heap_level #(
  parameter int LEVEL = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        enter_insert,
  input  logic        enter_remove,
  input  logic [7:0]  enter_index,
  input  logic [45:0] enter_entry,

  output logic        stage_insert,
  output logic [7:0]  stage_index,
  output logic [45:0] stage_entry,

  input  logic [7:0]  pair_index,
  output logic [45:0] pair_value0,
  output logic [45:0] pair_value1,
  output logic        pair_valid0,
  output logic        pair_valid1,
  output logic [7:0]  pair_free0,

  output logic [45:0] head_value,
  output logic        head_valid,
  output logic [45:0] head_spare,
  output logic        head_spare_valid,

  input  logic [45:0] child_value0,
  input  logic [45:0] child_value1,
  input  logic        child_valid0,
  input  logic        child_valid1,
  input  logic [7:0]  child_free0,

  input  logic        ahead_insert,
  input  logic [7:0]  ahead_index,
  input  logic [45:0] ahead_entry,

  output logic        next_insert,
  output logic        next_remove,
  output logic [7:0]  next_index,
  output logic [45:0] next_entry
);

  localparam int NODES = 1 << LEVEL;
  localparam int INDEX_WIDTH = (LEVEL == 0) ? 1 : LEVEL;
  localparam int FREE_WIDTH = 9 - LEVEL;
  localparam int CHILD_FREE_WIDTH = 8 - LEVEL;
  localparam int ROOM = 3 * (1 << (7 - LEVEL)) - 2;

  logic                   stage_remove;
  logic [INDEX_WIDTH-1:0] node;
  logic [45:0]            value [NODES];
  logic [45:0]            spare [NODES];
  logic [NODES-1:0]       value_valid;
  logic [NODES-1:0]       spare_valid;

  // operation of this stage
  if (LEVEL == 0) begin : g_root_stage
    assign stage_insert = enter_insert;
    assign stage_remove = enter_remove;
    assign stage_index = '0;
    assign stage_entry = enter_entry;
    assign node = '0;
  end else begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        stage_insert <= 1'b0;
        stage_remove <= 1'b0;
        stage_index <= '0;
      end else begin
        stage_insert <= enter_insert;
        stage_remove <= enter_remove;
        stage_index <= 8'(enter_index[INDEX_WIDTH-1:0]);
      end
    end

    logic entry_clock;

    rxa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (enter_insert),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stage_entry <= enter_entry;

    assign node = stage_index[INDEX_WIDTH-1:0];
  end

  // insert: keep the two least of entry, value and spare, push the largest
  logic [45:0] node_value;
  logic [45:0] node_spare;
  logic        node_valid;
  logic        node_spare_valid;
  logic        less_value;
  logic        less_spare;
  logic [45:0] insert_value;
  logic [45:0] insert_spare;
  logic        insert_right;

  assign node_value = value[node];
  assign node_spare = spare[node];
  assign node_valid = value_valid[node];
  assign node_spare_valid = spare_valid[node];

  rxa_heap_less u_value_less (
    .left_key  (stage_entry[45:20]),
    .right_key (node_value[45:20]),
    .less      (less_value)
  );

  rxa_heap_less u_spare_less (
    .left_key  (stage_entry[45:20]),
    .right_key (node_spare[45:20]),
    .less      (less_spare)
  );

  assign insert_value = (!node_valid || less_value) ? stage_entry : node_value;
  assign insert_spare = less_value ? node_value :
                        (!node_spare_valid || less_spare) ? stage_entry :
                        node_spare;
  assign next_entry = (less_value || less_spare) ? node_spare : stage_entry;
  assign insert_right = (child_free0[CHILD_FREE_WIDTH-1:0] == '0);

  // removal: the spare moves up and the smaller child becomes the spare. The
  // insert one stage below can still replace a child's value in this cycle,
  // so its entry is compared with both children in parallel and only the
  // select waits for the three results.
  logic        ahead_hit;
  logic        hit0;
  logic        hit1;
  logic        right_less;
  logic        ahead_less0;
  logic        ahead_less1;
  logic        ahead_equal1;
  logic        ahead_in0;
  logic        ahead_in1;
  logic        valid0;
  logic        valid1;
  logic        right_wins;
  logic        take_right;
  logic        remove_found;
  logic [45:0] remove_value;

  assign ahead_hit = ahead_insert && (ahead_index[INDEX_WIDTH:1] == node);
  assign hit0 = ahead_hit && !ahead_index[0];
  assign hit1 = ahead_hit && ahead_index[0];

  rxa_heap_less u_child_less (
    .left_key  (child_value1[45:20]),
    .right_key (child_value0[45:20]),
    .less      (right_less)
  );

  rxa_heap_less u_ahead_less0 (
    .left_key  (ahead_entry[45:20]),
    .right_key (child_value0[45:20]),
    .less      (ahead_less0)
  );

  rxa_heap_less u_ahead_less1 (
    .left_key  (ahead_entry[45:20]),
    .right_key (child_value1[45:20]),
    .less      (ahead_less1)
  );

  // equal keys go left, and this is the one case the three results miss
  assign ahead_equal1 = (ahead_entry[45:20] == child_value1[45:20]);

  assign ahead_in0 = hit0 && (!child_valid0 || ahead_less0);
  assign ahead_in1 = hit1 && (!child_valid1 || ahead_less1);
  assign valid0 = child_valid0 || hit0;
  assign valid1 = child_valid1 || hit1;

  assign right_wins = ahead_in0 ? !(ahead_less1 || ahead_equal1) :
                      ahead_in1 ? ahead_less0 :
                      right_less;
  assign take_right = valid1 && (!valid0 || right_wins);
  assign remove_found = valid0 || valid1;
  assign remove_value = take_right ? (ahead_in1 ? ahead_entry : child_value1) :
                                     (ahead_in0 ? ahead_entry : child_value0);

  // towards the next level
  logic go_right;

  assign go_right = stage_insert ? insert_right : take_right;
  assign next_insert = stage_insert && node_valid && node_spare_valid;
  assign next_remove = stage_remove && remove_found;

  if (LEVEL == 0) begin : g_root_next
    assign next_index = {7'b0, go_right};
  end else begin : g_next
    assign next_index = 8'({node, go_right});
  end

  // value and spare, one clock gate for both
  logic        write_enable;
  logic [45:0] write_value;
  logic [45:0] write_spare;

  assign write_enable = stage_insert || stage_remove;
  assign write_value = stage_insert ? insert_value : node_spare;
  assign write_spare = stage_insert ? insert_spare : remove_value;

  for (genvar i = 0; i < NODES; i++) begin : g_entry
    logic        entry_clock;
    logic [45:0] stored_value;
    logic [45:0] stored_spare;

    rxa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && (node == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_value <= write_value;
      stored_spare <= write_spare;
    end

    assign value[i] = stored_value;
    assign spare[i] = stored_spare;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= '0;
      spare_valid <= '0;
    end else if (stage_insert) begin
      value_valid[node] <= 1'b1;
      spare_valid[node] <= node_valid;
    end else if (stage_remove) begin
      value_valid[node] <= node_spare_valid;
      spare_valid[node] <= remove_found;
    end
  end

  assign head_value = value[0];
  assign head_valid = value_valid[0];
  assign head_spare = spare[0];
  assign head_spare_valid = spare_valid[0];

  // A child that this stage removes from is given to the level above as its
  // spare. Free slots are counted as operations enter.
  if (LEVEL == 0) begin : g_root_pair
    assign pair_value0 = value[0];
    assign pair_value1 = value[0];
    assign pair_valid0 = value_valid[0];
    assign pair_valid1 = value_valid[0];
    assign pair_free0 = '0;
  end else begin : g_pair
    logic [FREE_WIDTH-1:0]  free [NODES];
    logic [INDEX_WIDTH-1:0] enter_node;
    logic [INDEX_WIDTH-1:0] pair_node0;
    logic [INDEX_WIDTH-1:0] pair_node1;
    logic                   spare_hit0;
    logic                   spare_hit1;

    assign enter_node = enter_index[INDEX_WIDTH-1:0];

    for (genvar i = 0; i < NODES; i++) begin : g_count
      always_ff @(posedge clk) begin
        if (rst)
          free[i] <= FREE_WIDTH'(ROOM);
        else if (enter_insert && (enter_node == i))
          free[i] <= free[i] - 1'b1;
        else if (enter_remove && (enter_node == i))
          free[i] <= free[i] + 1'b1;
      end
    end

    if (LEVEL == 1) begin : g_first_pair
      assign pair_node0 = 1'b0;
      assign pair_node1 = 1'b1;
    end else begin : g_inner_pair
      assign pair_node0 = {pair_index[LEVEL-2:0], 1'b0};
      assign pair_node1 = {pair_index[LEVEL-2:0], 1'b1};
    end

    assign spare_hit0 = stage_remove && (node == pair_node0);
    assign spare_hit1 = stage_remove && (node == pair_node1);

    assign pair_value0 = spare_hit0 ? spare[pair_node0] : value[pair_node0];
    assign pair_value1 = spare_hit1 ? spare[pair_node1] : value[pair_node1];
    assign pair_valid0 = spare_hit0 ? spare_valid[pair_node0] : value_valid[pair_node0];
    assign pair_valid1 = spare_hit1 ? spare_valid[pair_node1] : value_valid[pair_node1];
    assign pair_free0 = 8'(free[pair_node0]);
  end

endmodule
