module rxa_heap_tail #(
  parameter int LEVEL = 6
) (
  input  logic        clk,
  input  logic        rst,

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
  output logic [6:0]  pair_free0,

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

  localparam int UPPER_NODES = 1 << LEVEL;
  localparam int LEAF_NODES = 1 << (LEVEL + 1);
  localparam int ROW_WIDTH = LEVEL - 1;

  logic [UPPER_NODES-1:0] upper_valid;
  logic [LEAF_NODES-1:0]  leaf_valid;
  logic [1:0]             upper_free [UPPER_NODES];

  logic                 stage_remove;
  logic [LEVEL-1:0]     node;
  logic [45:0]          stage_old;
  logic                 upper_write;
  logic [45:0]          upper_value;

  // upper level read for the operation entering the last flop level
  assign upper_read_enable = read_request;
  assign upper_read_address = {{(5 - ROW_WIDTH){1'b0}}, read_row[ROW_WIDTH-1:0]};

  // a read issued at the edge of a write to the same row returns the old
  // row, so the write is held and merged into the read data. The merge
  // selects are decided a cycle early to keep them off the compare path.
  logic                 upper_merge0;
  logic                 upper_merge1;
  logic [45:0]          upper_written_value;
  logic [ROW_WIDTH-1:0] pair_row;

  assign pair_row = pair_index[ROW_WIDTH-1:0];
  assign pair_value0 = upper_merge0 ? upper_written_value : upper_even_read_data;
  assign pair_value1 = upper_merge1 ? upper_written_value : upper_odd_read_data;
  assign pair_valid0 = upper_valid[{pair_row, 1'b0}];
  assign pair_valid1 = upper_valid[{pair_row, 1'b1}];
  assign pair_free0 = {5'b0, upper_free[{pair_row, 1'b0}]};

  // operation of this stage. An insert takes along the node it will compare
  // with. When this stage writes that node in the same cycle, the insert
  // takes the held write in the next cycle instead, which keeps the
  // removal's select out of the capture.
  logic [LEVEL-1:0] enter_node;
  logic             stage_old_written;
  logic [45:0]      node_old;

  assign enter_node = enter_index[LEVEL-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_insert <= 1'b0;
      stage_remove <= 1'b0;
      stage_index <= '0;
      stage_old_written <= 1'b0;
    end else begin
      stage_insert <= enter_insert;
      stage_remove <= enter_remove;
      stage_index <= {{(8 - LEVEL){1'b0}}, enter_node};
      stage_old_written <= upper_write && (node == enter_node);
    end
  end

  always_ff @(posedge clk) begin
    if (enter_insert) begin
      stage_entry <= enter_entry;
      stage_old <= enter_node[0] ? pair_value1 : pair_value0;
    end
  end

  assign node = stage_index[LEVEL-1:0];
  assign node_old = stage_old_written ? upper_written_value : stage_old;

  // insert: the larger entry goes to a free leaf
  logic        node_valid;
  logic        entry_less;
  logic        keep_entry;
  logic        leaf_write;
  logic        leaf_side;
  logic [45:0] leaf_value;

  assign node_valid = upper_valid[node];

  rxa_heap_less u_insert_less (
    .left_key  (stage_entry[45:20]),
    .right_key (node_old[45:20]),
    .less      (entry_less)
  );

  assign keep_entry = !node_valid || entry_less;
  assign leaf_write = stage_insert && node_valid;
  assign leaf_side = leaf_valid[{node, 1'b0}];
  assign leaf_value = keep_entry ? node_old : stage_entry;

  // removal: the smaller leaf moves up
  logic                 leaf_merge0;
  logic                 leaf_merge1;
  logic [45:0]          leaf_written_value;
  logic [45:0]          leaf0;
  logic [45:0]          leaf1;
  logic                 leaf_valid0;
  logic                 leaf_valid1;
  logic                 right_less;
  logic                 take_right;
  logic                 remove_found;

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

  // upper level write. A removal that finds no leaf writes too, because the
  // node turns invalid in the same cycle, which keeps the enable off the
  // valid-bit read.
  assign upper_write = stage_insert || stage_remove;
  assign upper_value = stage_insert ? (keep_entry ? stage_entry : node_old) :
                       take_right ? leaf1 : leaf0;

  assign upper_even_write_enable = upper_write && !node[0];
  assign upper_odd_write_enable = upper_write && node[0];
  assign upper_write_address = {{(5 - ROW_WIDTH){1'b0}}, node[LEVEL-1:1]};
  assign upper_write_data = upper_value;

  // leaf level read for a removal entering this stage, and leaf write
  assign leaf_read_enable = enter_remove;
  assign leaf_read_address = {{(6 - LEVEL){1'b0}}, enter_node};

  assign leaf_even_write_enable = leaf_write && !leaf_side;
  assign leaf_odd_write_enable = leaf_write && leaf_side;
  assign leaf_write_address = {{(6 - LEVEL){1'b0}}, node};
  assign leaf_write_data = leaf_value;

  // writes met by the reads issued at the same edge
  logic upper_row_next;
  logic leaf_row_next;

  assign upper_row_next = upper_write && (node[LEVEL-1:1] == read_row[ROW_WIDTH-1:0]);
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

  // valid bits and free slots, kept in flops so that inserts steer
  // without a macro read
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_valid <= '0;
      leaf_valid <= '0;
    end else if (stage_insert) begin
      upper_valid[node] <= 1'b1;
      if (node_valid)
        leaf_valid[{node, leaf_side}] <= 1'b1;
    end else if (stage_remove) begin
      upper_valid[node] <= remove_found;
      if (remove_found)
        leaf_valid[{node, take_right}] <= 1'b0;
    end
  end

  for (genvar i = 0; i < UPPER_NODES; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst)
        upper_free[i] <= 2'd3;
      else if (enter_insert && (enter_node == i))
        upper_free[i] <= upper_free[i] - 1'b1;
      else if (enter_remove && (enter_node == i))
        upper_free[i] <= upper_free[i] + 1'b1;
    end
  end

endmodule
