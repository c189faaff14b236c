module rxa_reqgen (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,

  input  logic         cr_valid,
  input  logic         time_valid,
  output logic         rtx_link_up,
  output logic         rtx_valid,
  output logic [63:0]  rtx_data,

  input  logic         heap_remove_ready,
  input  logic         heap_root_valid,
  input  logic [45:0]  heap_root_entry,
  input  logic [45:0]  heap_remove_entry,
  input  logic         heap_second_valid,
  input  logic [45:0]  heap_second_entry,
  input  logic         heap_insert_valid,
  input  logic [45:0]  heap_insert_entry,
  input  logic         heap_full,
  output logic         heap_remove_valid,
  output logic         root_key_valid,
  output logic [25:0]  root_key,
  output logic         stale_discard,
  output logic [7:0]   stale_message,

  input  logic [255:0] message_open,
  input  logic         state_write,
  input  logic [7:0]   state_message,
  input  logic         state_open,

  output logic         check_want,
  output logic [7:0]   check_message,
  output logic [11:0]  check_range,
  input  logic         check_grant,
  output logic         behind_valid,
  output logic [25:0]  behind_key,

  input  logic         check_done,
  input  logic         credit_return,
  input  logic         request_send,
  input  logic [63:0]  request_data
);

  localparam logic [3:0] RTX_CREDITS = 4'd8;
  localparam logic [4:0] LINK_DELAY = 5'd16;

  logic       credit_seen;
  logic       link_was_up;
  logic [4:0] link_count;
  logic [3:0] credits_held;
  logic [3:0] credits;
  logic       request_taken;
  logic       root_stale;
  logic       insert_taken;
  logic       insert_to_root;
  logic       insert_to_root_less;
  logic       insert_open;
  logic       root_open;
  logic       second_open;
  logic       next_open;
  logic       next_valid;
  logic [25:0] next_key;
  logic       remove_accept;
  logic       reserve;
  logic       credit_in;
  logic [3:0] credits_base;
  logic        stale_root_removed;

  // credit return link
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_seen <= 1'b0;
      link_was_up <= 1'b0;
      request_taken <= 1'b0;
    end else begin
      credit_seen <= cr_valid;
      link_was_up <= rtx_link_up;
      request_taken <= rtx_valid;
    end
  end

  // link up after local time is valid, cleared from the assertion of the core reset
  always_ff @(posedge clk) begin
    if (rst)
      link_count <= 5'd0;
    else if (time_valid && !rtx_link_up)
      link_count <= link_count + 5'd1;
  end

  always_ff @(posedge clk or posedge clear) begin
    if (clear)
      rtx_link_up <= 1'b0;
    else if (time_valid && !rtx_link_up)
      rtx_link_up <= (link_count == LINK_DELAY - 5'd1);
  end

  // next root
  // The root after the coming edge is the inserted entry when it goes to the root,
  // the spare of the root after a removal, and the present root otherwise. The heap
  // takes no removal in a cycle with an insert, so the three cases never mix.
  rxa_heap_less u_insert_less (
    .left_key  (heap_insert_entry[45:20]),
    .right_key (heap_root_entry[45:20]),
    .less      (insert_to_root_less)
  );

  assign insert_taken = heap_insert_valid && !heap_full;
  assign insert_to_root = insert_taken && (!heap_root_valid || insert_to_root_less);

  // open flags as the coming edge leaves them
  always_comb begin
    if (state_write && (state_message == heap_insert_entry[19:12]))
      insert_open = state_open;
    else
      insert_open = message_open[heap_insert_entry[19:12]];
    if (state_write && (state_message == heap_root_entry[19:12]))
      root_open = state_open;
    else
      root_open = message_open[heap_root_entry[19:12]];
    if (state_write && (state_message == heap_second_entry[19:12]))
      second_open = state_open;
    else
      second_open = message_open[heap_second_entry[19:12]];
  end

  always_comb begin
    if (insert_to_root) begin
      next_valid = 1'b1;
      next_open = insert_open;
      next_key = heap_insert_entry[45:20];
    end else if (remove_accept) begin
      next_valid = heap_second_valid;
      next_open = second_open;
      next_key = heap_second_entry[45:20];
    end else begin
      next_valid = heap_root_valid;
      next_open = root_open;
      next_key = heap_root_entry[45:20];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_stale <= 1'b0;
      root_key_valid <= 1'b0;
    end else begin
      root_stale <= !next_open;
      root_key_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    root_key <= next_key;
  end

  // removal
  // A root whose message is no longer open is removed without a credit and dropped
  // at once, so stale ranges leave the heap even while no credit is held and take no
  // slot of the header pipeline.
  // a credit counted in this cycle can already be reserved
  assign heap_remove_valid = heap_root_valid && (root_stale || (credits != 4'd0) || credit_in);
  assign remove_accept = heap_remove_valid && heap_remove_ready && !heap_insert_valid;
  assign reserve = remove_accept && !root_stale;
  assign stale_root_removed = remove_accept && root_stale;

  // a discarded root frees its live range count and heap slot one cycle later
  always_ff @(posedge clk) begin
    if (rst)
      stale_discard <= 1'b0;
    else
      stale_discard <= stale_root_removed;
  end

  always_ff @(posedge clk) begin
    stale_message <= heap_root_entry[19:12];
  end

  // credits
  // The held count follows the link one cycle late, as the scheduler sees it: a
  // credit counts when fewer than eight are held, and a request gives one up in the
  // cycle after rtx_valid. Credits held but reserved for ranges in flight or spent
  // on a request not yet given up are not free.
  assign credit_in = credit_seen && link_was_up && (credits_held != RTX_CREDITS);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_held <= 4'd0;
      credits <= 4'd0;
    end else begin
      credits_held <= credits_held + 4'(credit_in) - 4'(request_taken);
      credits <= credit_return ? credits_base + 4'd1 : credits_base;
    end
  end

  assign credits_base = credits + 4'(credit_in) - 4'(reserve);

  // ranges in flight
  // Every range removed with a credit holds a place until its check has passed H5,
  // and holds its credit at least as long, so with a place for each credit a free
  // credit always finds a free place. Each place keeps the smallest key removed
  // after its own range, for the check of that range in H4.
  localparam int PLACES = 8;

  logic [45:0] place_entry [PLACES];
  logic        place_used [PLACES];
  logic [25:0] place_floor [PLACES];
  logic        place_floor_valid [PLACES];
  logic [2:0]  oldest;
  logic [2:0]  next_check;
  logic [2:0]  next_free;
  logic [3:0]  places_waiting;
  logic [2:0]  check_place [1:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 3'd0;
      next_check <= 3'd0;
      next_free <= 3'd0;
      places_waiting <= 4'd0;
    end else begin
      if (check_done)
        oldest <= oldest + 3'd1;
      if (check_grant)
        next_check <= next_check + 3'd1;
      if (reserve)
        next_free <= next_free + 3'd1;
      places_waiting <= places_waiting + 4'(reserve) - 4'(check_grant);
    end
  end

  // place of each check from H1 to H3
  always_ff @(posedge clk) begin
    check_place[1] <= next_check;
    check_place[2] <= check_place[1];
    check_place[3] <= check_place[2];
  end

  logic        used_next [PLACES];
  logic [25:0] floor_next [PLACES];
  logic        floor_valid_next [PLACES];

  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic        key_lower;
    logic        entry_clk;
    logic [45:0] entry;

    rxa_heap_less u_floor_less (
      .left_key  (heap_remove_entry[45:20]),
      .right_key (place_floor[i]),
      .less      (key_lower)
    );

    always_comb begin
      used_next[i] = place_used[i];
      floor_next[i] = place_floor[i];
      floor_valid_next[i] = place_floor_valid[i];
      if (reserve && (next_free == 3'(i))) begin
        used_next[i] = 1'b1;
        floor_valid_next[i] = 1'b0;
      end else begin
        if (check_done && (oldest == 3'(i)))
          used_next[i] = 1'b0;
        if (reserve && place_used[i]) begin
          floor_valid_next[i] = 1'b1;
          if (!place_floor_valid[i] || key_lower)
            floor_next[i] = heap_remove_entry[45:20];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        place_used[i] <= 1'b0;
      else
        place_used[i] <= used_next[i];
    end

    rxa_clock_gate u_gate (
      .clk         (clk),
      .enable      (reserve && (next_free == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= heap_remove_entry;
    end

    assign place_entry[i] = entry;

    always_ff @(posedge clk) begin
      place_floor[i] <= floor_next[i];
      place_floor_valid[i] <= floor_valid_next[i];
    end
  end

  // the floor of the place of the check in H3, registered for the comparison in H4
  // The place is chosen from the registers and its own comparison with the removed
  // key runs beside the places', so the removal path passes no eight-way choice.
  logic [25:0] check_floor;
  logic        check_floor_valid;
  logic        removed_lower;

  assign check_floor = place_floor[check_place[3]];
  assign check_floor_valid = place_floor_valid[check_place[3]];

  rxa_heap_less u_behind_less (
    .left_key  (heap_remove_entry[45:20]),
    .right_key (check_floor),
    .less      (removed_lower)
  );

  always_ff @(posedge clk) begin
    if (rst)
      behind_valid <= 1'b0;
    else
      behind_valid <= check_floor_valid || reserve;
  end

  always_ff @(posedge clk) begin
    if (reserve && (!check_floor_valid || removed_lower))
      behind_key <= heap_remove_entry[45:20];
    else
      behind_key <= check_floor;
  end

  assign check_want = (places_waiting != 4'd0);
  assign check_message = place_entry[next_check][19:12];
  assign check_range = {place_entry[next_check][5:0], place_entry[next_check][11:6]};

  // request
  // cleared from the assertion of the core reset
  always_ff @(posedge clk or posedge clear) begin
    if (clear)
      rtx_valid <= 1'b0;
    else
      rtx_valid <= request_send;
  end

  // loaded for every check, so the late send decision only reaches rtx_valid
  logic request_clk;

  rxa_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (check_done),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    rtx_data <= request_data;
  end

endmodule
