module rxa_heap_tail (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read_request,
  input  logic [7:0]  read_row,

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

  output logic        upper_read_enable,
  output logic [4:0]  upper_read_address,
  input  logic [45:0] upper_even_read_data,
  input  logic [45:0] upper_odd_read_data,
  output logic        upper_even_write_enable,
  output logic        upper_odd_write_enable,
  output logic [4:0]  upper_write_address,
  output logic [45:0] upper_write_data,

  output logic        leaf_read_enable,
  output logic [5:0]  leaf_read_address,
  input  logic [45:0] leaf_even_read_data,
  input  logic [45:0] leaf_odd_read_data,
  output logic        leaf_even_write_enable,
  output logic        leaf_odd_write_enable,
  output logic [5:0]  leaf_write_address,
  output logic [45:0] leaf_write_data
);

  localparam int NODES = 64;
  localparam int LEAVES = 128;

  logic [45:0]       spare [NODES];
  logic [NODES-1:0]  value_valid;
  logic [NODES-1:0]  spare_valid;
  logic [LEAVES-1:0] leaf_valid;

  logic        stage_remove;
  logic [5:0]  node;
  logic [45:0] stage_old;
  logic        upper_write;
  logic [45:0] upper_value;

  // upper level read for the operation entering the last flop level
  assign upper_read_enable = read_request;
  assign upper_read_address = read_row[4:0];

  // A read issued at the edge of a write to the same row returns the old
  // row, so the write is held and merged into the read data. The merge and
  // the spare of a child that this stage removes from share one mux, so the
  // read data pass a single mux before the compare.
  logic        upper_merge0;
  logic        upper_merge1;
  logic [45:0] upper_written_value;
  logic [4:0]  pair_row;
  logic [5:0]  pair_node0;
  logic [5:0]  pair_node1;
  logic        spare_hit0;
  logic        spare_hit1;
  logic [45:0] pair_held0;
  logic [45:0] pair_held1;

  assign pair_row = pair_index[4:0];
  assign pair_node0 = {pair_row, 1'b0};
  assign pair_node1 = {pair_row, 1'b1};
  assign spare_hit0 = stage_remove && (node == pair_node0);
  assign spare_hit1 = stage_remove && (node == pair_node1);

  assign pair_held0 = spare_hit0 ? spare[pair_node0] : upper_written_value;
  assign pair_held1 = spare_hit1 ? spare[pair_node1] : upper_written_value;
  assign pair_value0 = (spare_hit0 || upper_merge0) ? pair_held0 : upper_even_read_data;
  assign pair_value1 = (spare_hit1 || upper_merge1) ? pair_held1 : upper_odd_read_data;
  assign pair_valid0 = spare_hit0 ? spare_valid[pair_node0] : value_valid[pair_node0];
  assign pair_valid1 = spare_hit1 ? spare_valid[pair_node1] : value_valid[pair_node1];

  // room under the even node of the pair
  // A node, its spare and its two leaves make a subtree of four entries, so its room follows
  // from the valid bits and the operation in this stage, which writes them at the coming edge.
  // The level above only tests the room for zero.
  logic [2:0] pair_used0;
  logic       pair_stage0;
  logic       pair_full0;

  assign pair_used0 = 3'(value_valid[pair_node0]) + 3'(spare_valid[pair_node0])
                    + 3'(leaf_valid[{pair_node0, 1'b0}]) + 3'(leaf_valid[{pair_node0, 1'b1}]);
  assign pair_stage0 = (node == pair_node0);
  assign pair_full0 = (stage_insert && pair_stage0) ? (pair_used0 == 3'd3)
                    : (stage_remove && pair_stage0) ? 1'b0
                    : (pair_used0 == 3'd4);
  assign pair_free0 = 8'(!pair_full0);

  // An insert takes along the value of the node it will compare with. When
  // this stage writes that node in the same cycle, the held write is used
  // instead, which also covers a captured spare. The capture is steered by
  // the free count alone, so it does not wait for the compare above.
  logic [5:0]  enter_node;
  logic        insert_side;
  logic [5:0]  insert_node;
  logic        stage_old_written;
  logic [45:0] node_old;

  assign enter_node = enter_index[5:0];
  assign insert_side = pair_full0;
  assign insert_node = {pair_row, insert_side};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_insert <= 1'b0;
      stage_remove <= 1'b0;
      stage_index <= '0;
      stage_old_written <= 1'b0;
    end else begin
      stage_insert <= enter_insert;
      stage_remove <= enter_remove;
      stage_index <= {2'b0, enter_node};
      stage_old_written <= upper_write && (node == insert_node);
    end
  end

  logic capture_clock;

  rxa_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (enter_insert),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    stage_entry <= enter_entry;
    stage_old <= insert_side ? pair_value1 : pair_value0;
  end

  assign node = stage_index[5:0];
  assign node_old = stage_old_written ? upper_written_value : stage_old;

  // insert: the largest of entry, value and spare goes to a free leaf
  logic [45:0] node_spare;
  logic        node_valid;
  logic        node_spare_valid;
  logic        less_value;
  logic        less_spare;
  logic [45:0] insert_value;
  logic [45:0] insert_spare;
  logic        leaf_write;
  logic        leaf_side;
  logic [45:0] leaf_value;

  assign node_spare = spare[node];
  assign node_valid = value_valid[node];
  assign node_spare_valid = spare_valid[node];

  rxa_heap_less u_value_less (
    .left_key  (stage_entry[45:20]),
    .right_key (node_old[45:20]),
    .less      (less_value)
  );

  rxa_heap_less u_spare_less (
    .left_key  (stage_entry[45:20]),
    .right_key (node_spare[45:20]),
    .less      (less_spare)
  );

  assign insert_value = (!node_valid || less_value) ? stage_entry : node_old;
  assign insert_spare = less_value ? node_old :
                        (!node_spare_valid || less_spare) ? stage_entry :
                        node_spare;
  assign leaf_write = stage_insert && node_valid && node_spare_valid;
  assign leaf_side = leaf_valid[{node, 1'b0}];
  assign leaf_value = (less_value || less_spare) ? node_spare : stage_entry;

  // removal: the spare moves up and the smaller leaf becomes the spare
  logic        leaf_merge0;
  logic        leaf_merge1;
  logic [45:0] leaf_written_value;
  logic [45:0] leaf0;
  logic [45:0] leaf1;
  logic        leaf_valid0;
  logic        leaf_valid1;
  logic        right_less;
  logic        take_right;
  logic        remove_found;
  logic [45:0] remove_value;

  assign leaf0 = leaf_merge0 ? leaf_written_value : leaf_even_read_data;
  assign leaf1 = leaf_merge1 ? leaf_written_value : leaf_odd_read_data;
  assign leaf_valid0 = leaf_valid[{node, 1'b0}];
  assign leaf_valid1 = leaf_valid[{node, 1'b1}];

  rxa_heap_less u_leaf_less (
    .left_key  (leaf1[45:20]),
    .right_key (leaf0[45:20]),
    .less      (right_less)
  );

  assign take_right = leaf_valid1 && (!leaf_valid0 || right_less);
  assign remove_found = leaf_valid0 || leaf_valid1;
  assign remove_value = take_right ? leaf1 : leaf0;

  // upper level write
  logic [45:0] spare_value;

  assign upper_write = stage_insert || stage_remove;
  assign upper_value = stage_insert ? insert_value : node_spare;
  assign spare_value = stage_insert ? insert_spare : remove_value;

  assign upper_even_write_enable = upper_write && !node[0];
  assign upper_odd_write_enable = upper_write && node[0];
  assign upper_write_address = node[5:1];
  assign upper_write_data = upper_value;

  // leaf level read for a removal entering this stage, and leaf write
  assign leaf_read_enable = enter_remove;
  assign leaf_read_address = enter_node;

  assign leaf_even_write_enable = leaf_write && !leaf_side;
  assign leaf_odd_write_enable = leaf_write && leaf_side;
  assign leaf_write_address = node;
  assign leaf_write_data = leaf_value;

  // writes met by the reads issued at the same edge
  logic upper_row_next;
  logic leaf_row_next;

  assign upper_row_next = upper_write && (node[5:1] == read_row[4:0]);
  assign leaf_row_next = leaf_write && (node == enter_node);

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_merge0 <= 1'b0;
      upper_merge1 <= 1'b0;
      leaf_merge0 <= 1'b0;
      leaf_merge1 <= 1'b0;
    end else begin
      upper_merge0 <= upper_row_next && !node[0];
      upper_merge1 <= upper_row_next && node[0];
      leaf_merge0 <= leaf_row_next && !leaf_side;
      leaf_merge1 <= leaf_row_next && leaf_side;
    end
  end

  always_ff @(posedge clk) begin
    if (upper_write)
      upper_written_value <= upper_value;
    if (leaf_write)
      leaf_written_value <= leaf_value;
  end

  // spares, one clock gate each
  for (genvar i = 0; i < NODES; i++) begin : g_spare
    logic        spare_clock;
    logic [45:0] stored_spare;

    rxa_clock_gate u_gate (
      .clk         (clk),
      .enable      (upper_write && (node == i)),
      .test_enable (scan_en),
      .gated_clk   (spare_clock)
    );

    always_ff @(posedge spare_clock)
      stored_spare <= spare_value;

    assign spare[i] = stored_spare;
  end

  // valid bits, kept in flops so that inserts steer without a macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= '0;
      spare_valid <= '0;
      leaf_valid <= '0;
    end else if (stage_insert) begin
      value_valid[node] <= 1'b1;
      spare_valid[node] <= node_valid;
      if (leaf_write)
        leaf_valid[{node, leaf_side}] <= 1'b1;
    end else if (stage_remove) begin
      value_valid[node] <= node_spare_valid;
      spare_valid[node] <= remove_found;
      if (remove_found)
        leaf_valid[{node, take_right}] <= 1'b0;
    end
  end

endmodule
