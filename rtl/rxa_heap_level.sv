module rxa_heap_level #(
  parameter int LEVEL  = 1,
  parameter int LEVELS = 8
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
  output logic [6:0]  pair_free0,
  output logic [45:0] head_value,
  output logic        head_valid,

  input  logic [45:0] child_value0,
  input  logic [45:0] child_value1,
  input  logic        child_valid0,
  input  logic        child_valid1,
  input  logic [6:0]  child_free0,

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
  localparam int FREE_WIDTH = LEVELS - LEVEL;
  localparam int CHILD_FREE_WIDTH = LEVELS - LEVEL - 1;

  logic                   stage_remove;
  logic [INDEX_WIDTH-1:0] node;
  logic [45:0]            value [NODES];
  logic [NODES-1:0]       valid;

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
        stage_index <= {{(8 - INDEX_WIDTH){1'b0}}, enter_index[INDEX_WIDTH-1:0]};
      end
    end

    always_ff @(posedge clk) begin
      if (enter_insert)
        stage_entry <= enter_entry;
    end

    assign node = stage_index[INDEX_WIDTH-1:0];
  end

  // insert: keep the smaller entry here and push the larger one down
  logic [45:0] node_value;
  logic        node_valid;
  logic        entry_less;
  logic        keep_entry;
  logic [45:0] insert_value;
  logic        insert_right;

  assign node_value = value[node];
  assign node_valid = valid[node];

  rxa_heap_less u_insert_less (
    .left_key  (stage_entry[45:20]),
    .right_key (node_value[45:20]),
    .less      (entry_less)
  );

  assign keep_entry = !node_valid || entry_less;
  assign insert_value = keep_entry ? stage_entry : node_value;
  assign next_entry = keep_entry ? node_value : stage_entry;
  assign insert_right = (child_free0[CHILD_FREE_WIDTH-1:0] == '0);

  // removal: refill the hole with the smaller child. The insert one stage
  // ahead writes one of these children in this same cycle, so its entry is
  // compared against both children in parallel and only the select depends
  // on the three results.
  logic ahead_hit;
  logic hit0;
  logic hit1;
  logic right_less;
  logic ahead_less0;
  logic ahead_less1;
  logic ahead_in0;
  logic ahead_in1;
  logic valid0;
  logic valid1;
  logic right_wins;
  logic take_right;
  logic remove_found;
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

  assign ahead_in0 = hit0 && (!child_valid0 || ahead_less0);
  assign ahead_in1 = hit1 && (!child_valid1 || ahead_less1);
  assign valid0 = child_valid0 || hit0;
  assign valid1 = child_valid1 || hit1;

  assign right_wins = ahead_in0 ? !ahead_less1 :
                      ahead_in1 ? ahead_less0 :
                      right_less;
  assign take_right = valid1 && (!valid0 || right_wins);
  assign remove_found = valid0 || valid1;
  assign remove_value = take_right ? (ahead_in1 ? ahead_entry : child_value1) :
                                     (ahead_in0 ? ahead_entry : child_value0);

  // towards the next level
  logic go_right;

  assign go_right = stage_insert ? insert_right : take_right;
  assign next_insert = stage_insert && node_valid;
  assign next_remove = stage_remove && remove_found;

  if (LEVEL == 0) begin : g_root_next
    assign next_index = {7'b0, go_right};
  end else begin : g_next
    assign next_index = {{(7 - LEVEL){1'b0}}, node, go_right};
  end

  // entries, one clock gate each
  logic        write_enable;
  logic [45:0] write_value;

  assign write_enable = stage_insert || stage_remove;
  assign write_value = stage_insert ? insert_value : remove_value;

  for (genvar i = 0; i < NODES; i++) begin : g_entry
    logic        entry_clock;
    logic [45:0] stored;

    rxa_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && (node == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      stored <= write_value;

    assign value[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else if (stage_insert)
      valid[node] <= 1'b1;
    else if (stage_remove)
      valid[node] <= remove_found;
  end

  assign head_value = value[0];
  assign head_valid = valid[0];

  // free slots below each node, adjusted as operations enter
  if (LEVEL == 0) begin : g_root_free
    assign pair_value0 = value[0];
    assign pair_value1 = value[0];
    assign pair_valid0 = valid[0];
    assign pair_valid1 = valid[0];
    assign pair_free0 = '0;
  end else begin : g_free
    logic [FREE_WIDTH-1:0]  free [NODES];
    logic [INDEX_WIDTH-1:0] enter_node;
    logic [INDEX_WIDTH-1:0] pair_node0;
    logic [INDEX_WIDTH-1:0] pair_node1;

    assign enter_node = enter_index[INDEX_WIDTH-1:0];

    for (genvar i = 0; i < NODES; i++) begin : g_count
      always_ff @(posedge clk) begin
        if (rst)
          free[i] <= {FREE_WIDTH{1'b1}};
        else if (enter_insert && (enter_node == i))
          free[i] <= free[i] - 1'b1;
        else if (enter_remove && (enter_node == i))
          free[i] <= free[i] + 1'b1;
      end
    end

    if (LEVEL == 1) begin : g_first_pair
      assign pair_node0 = 1'b0;
      assign pair_node1 = 1'b1;
    end else begin : g_pair
      assign pair_node0 = {pair_index[LEVEL-2:0], 1'b0};
      assign pair_node1 = {pair_index[LEVEL-2:0], 1'b1};
    end

    assign pair_value0 = value[pair_node0];
    assign pair_value1 = value[pair_node1];
    assign pair_valid0 = valid[pair_node0];
    assign pair_valid1 = valid[pair_node1];
    assign pair_free0 = {{(7 - FREE_WIDTH){1'b0}}, free[pair_node0]};
  end

endmodule
