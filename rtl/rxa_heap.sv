module rxa_heap #(
  parameter int HEAP_CAPACITY = 255
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        insert_valid,
  input  logic [45:0] insert_entry,
  output logic        full,
  output logic        empty,

  output logic        remove_ready,
  input  logic        remove_valid,
  output logic [45:0] remove_entry,

  output logic [45:0] root_entry,
  output logic        root_valid,
  output logic [45:0] second_entry,
  output logic        second_valid,
  output logic [7:0]  occupancy
);

  localparam int FLOP_LEVELS = 6;
  localparam int TAIL = FLOP_LEVELS;

  // acceptance and counts
  logic       insert_accept;
  logic       remove_accept;
  logic [7:0] occupancy_next;

  assign insert_accept = insert_valid && !full;
  assign remove_accept = remove_valid && remove_ready && !insert_valid;
  assign occupancy_next = occupancy + {7'b0, insert_accept} - {7'b0, remove_accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy <= 8'd0;
      full <= 1'b0;
      empty <= 1'b1;
      remove_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      full <= (occupancy_next == 8'(HEAP_CAPACITY));
      empty <= (occupancy_next == 8'd0);
      remove_ready <= (occupancy_next != 8'd0);
    end
  end

  // links between levels, indexed by the level an operation enters
  logic        enter_insert     [TAIL+1];
  logic        enter_remove     [TAIL+1];
  logic [7:0]  enter_index      [TAIL+1];
  logic [45:0] enter_entry      [TAIL+1];
  logic        stage_insert     [TAIL+1];
  logic [7:0]  stage_index      [TAIL+1];
  logic [45:0] stage_entry      [TAIL+1];
  logic [45:0] pair_value0      [TAIL+1];
  logic [45:0] pair_value1      [TAIL+1];
  logic        pair_valid0      [TAIL+1];
  logic        pair_valid1      [TAIL+1];
  logic [7:0]  pair_free0       [TAIL+1];
  logic [45:0] head_value       [FLOP_LEVELS];
  logic        head_valid       [FLOP_LEVELS];
  logic [45:0] head_spare       [FLOP_LEVELS];
  logic        head_spare_valid [FLOP_LEVELS];

  assign enter_insert[0] = insert_accept;
  assign enter_remove[0] = remove_accept;
  assign enter_index[0] = 8'd0;
  assign enter_entry[0] = insert_entry;

  // flop levels
  for (genvar k = 0; k < FLOP_LEVELS; k++) begin : g_level
    logic [7:0] parent_index;

    if (k == 0) begin : g_root
      assign parent_index = 8'd0;
    end else begin : g_inner
      assign parent_index = stage_index[k-1];
    end

    rxa_heap_level #(
      .LEVEL (k)
    ) u_level (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .enter_insert     (enter_insert[k]),
      .enter_remove     (enter_remove[k]),
      .enter_index      (enter_index[k]),
      .enter_entry      (enter_entry[k]),
      .stage_insert     (stage_insert[k]),
      .stage_index      (stage_index[k]),
      .stage_entry      (stage_entry[k]),
      .pair_index       (parent_index),
      .pair_value0      (pair_value0[k]),
      .pair_value1      (pair_value1[k]),
      .pair_valid0      (pair_valid0[k]),
      .pair_valid1      (pair_valid1[k]),
      .pair_free0       (pair_free0[k]),
      .head_value       (head_value[k]),
      .head_valid       (head_valid[k]),
      .head_spare       (head_spare[k]),
      .head_spare_valid (head_spare_valid[k]),
      .child_value0     (pair_value0[k+1]),
      .child_value1     (pair_value1[k+1]),
      .child_valid0     (pair_valid0[k+1]),
      .child_valid1     (pair_valid1[k+1]),
      .child_free0      (pair_free0[k+1]),
      .ahead_insert     (stage_insert[k+1]),
      .ahead_index      (stage_index[k+1]),
      .ahead_entry      (stage_entry[k+1]),
      .next_insert      (enter_insert[k+1]),
      .next_remove      (enter_remove[k+1]),
      .next_index       (enter_index[k+1]),
      .next_entry       (enter_entry[k+1])
    );
  end

  assign root_entry = head_value[0];
  assign root_valid = head_valid[0];
  assign remove_entry = root_entry;
  assign second_entry = head_spare[0];
  assign second_valid = head_spare_valid[0];

  // macro levels
  logic        upper_read_enable;
  logic [4:0]  upper_read_address;
  logic [45:0] upper_even_read_data;
  logic [45:0] upper_odd_read_data;
  logic        upper_even_write_enable;
  logic        upper_odd_write_enable;
  logic [4:0]  upper_write_address;
  logic [45:0] upper_write_data;
  logic        leaf_read_enable;
  logic [5:0]  leaf_read_address;
  logic [45:0] leaf_even_read_data;
  logic [45:0] leaf_odd_read_data;
  logic        leaf_even_write_enable;
  logic        leaf_odd_write_enable;
  logic [5:0]  leaf_write_address;
  logic [45:0] leaf_write_data;

  rxa_heap_tail u_tail (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .read_request            (enter_insert[TAIL-1] || enter_remove[TAIL-1]),
    .read_row                (enter_index[TAIL-1]),
    .enter_insert            (enter_insert[TAIL]),
    .enter_remove            (enter_remove[TAIL]),
    .enter_index             (enter_index[TAIL]),
    .enter_entry             (enter_entry[TAIL]),
    .stage_insert            (stage_insert[TAIL]),
    .stage_index             (stage_index[TAIL]),
    .stage_entry             (stage_entry[TAIL]),
    .pair_index              (stage_index[TAIL-1]),
    .pair_value0             (pair_value0[TAIL]),
    .pair_value1             (pair_value1[TAIL]),
    .pair_valid0             (pair_valid0[TAIL]),
    .pair_valid1             (pair_valid1[TAIL]),
    .pair_free0              (pair_free0[TAIL]),
    .upper_read_enable       (upper_read_enable),
    .upper_read_address      (upper_read_address),
    .upper_even_read_data    (upper_even_read_data),
    .upper_odd_read_data     (upper_odd_read_data),
    .upper_even_write_enable (upper_even_write_enable),
    .upper_odd_write_enable  (upper_odd_write_enable),
    .upper_write_address     (upper_write_address),
    .upper_write_data        (upper_write_data),
    .leaf_read_enable        (leaf_read_enable),
    .leaf_read_address       (leaf_read_address),
    .leaf_even_read_data     (leaf_even_read_data),
    .leaf_odd_read_data      (leaf_odd_read_data),
    .leaf_even_write_enable  (leaf_even_write_enable),
    .leaf_odd_write_enable   (leaf_odd_write_enable),
    .leaf_write_address      (leaf_write_address),
    .leaf_write_data         (leaf_write_data)
  );

  // even and odd children in separate macros, so one read returns both
  rxa_sram_2p32x46 u_l6_even (
    .clk           (clk),
    .read_enable   (upper_read_enable),
    .read_address  (upper_read_address),
    .read_data     (upper_even_read_data),
    .write_enable  (upper_even_write_enable),
    .write_address (upper_write_address),
    .write_data    (upper_write_data)
  );

  rxa_sram_2p32x46 u_l6_odd (
    .clk           (clk),
    .read_enable   (upper_read_enable),
    .read_address  (upper_read_address),
    .read_data     (upper_odd_read_data),
    .write_enable  (upper_odd_write_enable),
    .write_address (upper_write_address),
    .write_data    (upper_write_data)
  );

  rxa_sram_2p64x64 u_l7_even (
    .clk           (clk),
    .read_enable   (leaf_read_enable),
    .read_address  (leaf_read_address),
    .read_data     (leaf_even_read_data),
    .write_enable  (leaf_even_write_enable),
    .write_address (leaf_write_address),
    .write_data    (leaf_write_data)
  );

  rxa_sram_2p64x64 u_l7_odd (
    .clk           (clk),
    .read_enable   (leaf_read_enable),
    .read_address  (leaf_read_address),
    .read_data     (leaf_odd_read_data),
    .write_enable  (leaf_odd_write_enable),
    .write_address (leaf_write_address),
    .write_data    (leaf_write_data)
  );

endmodule
