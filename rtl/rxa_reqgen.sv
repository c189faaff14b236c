module rxa_reqgen (
  input  logic         clk,
  input  logic         rst,

  input  logic         cr_valid,
  input  logic         time_valid,
  output logic         rtx_link_up,
  output logic         rtx_valid,
  output logic [63:0]  rtx_data,

  input  logic         heap_remove_ready,
  input  logic         heap_root_valid,
  input  logic [45:0]  heap_root_entry,
  input  logic [45:0]  heap_remove_entry,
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
  output logic [37:0]  check_range,
  input  logic         check_grant,

  input  logic         check_done,
  input  logic         check_reinsert,
  input  logic         inserts_pending,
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
  logic       insert_to_root;
  logic       insert_to_root_less;
  logic       insert_open;
  logic       root_open;
  logic       remove_accept;
  logic       reserve;
  logic       credit_in;
  logic [3:0] credits_base;
  logic [45:0] hold_entry;
  logic        hold_second_valid;
  logic [45:0] hold_second_entry;
  logic        stale_root_removed;
  logic [1:0]  in_flight;
  logic        flight_room;
  logic        reinsert_fence;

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

  // link up after local time is valid
  always_ff @(posedge clk) begin
    if (rst) begin
      link_count <= 5'd0;
      rtx_link_up <= 1'b0;
    end else if (time_valid && !rtx_link_up) begin
      link_count <= link_count + 5'd1;
      rtx_link_up <= (link_count == LINK_DELAY - 5'd1);
    end
  end

  // next root
  // The root after this edge is the inserted entry when it is the smaller key, else
  // the present root. After a removal the new root is not known here, so its key
  // stands in for one cycle: a check compares with a key that was at the root one
  // cycle before, and the heap takes no removal in that cycle.
  rxa_heap_less u_insert_less (
    .left_key  (heap_insert_entry[45:20]),
    .right_key (heap_root_entry[45:20]),
    .less      (insert_to_root_less)
  );

  assign insert_to_root = heap_insert_valid && !heap_full && (!heap_root_valid || insert_to_root_less);

  always_comb begin
    if (state_write && (state_message == heap_insert_entry[19:12]))
      insert_open = state_open;
    else
      insert_open = message_open[heap_insert_entry[19:12]];
    if (state_write && (state_message == heap_root_entry[19:12]))
      root_open = state_open;
    else
      root_open = message_open[heap_root_entry[19:12]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      root_stale <= 1'b0;
      root_key_valid <= 1'b0;
    end else begin
      root_stale <= insert_to_root ? !insert_open : !root_open;
      root_key_valid <= heap_root_valid || (heap_insert_valid && !heap_full);
    end
  end

  always_ff @(posedge clk) begin
    root_key <= insert_to_root ? heap_insert_entry[45:20] : heap_root_entry[45:20];
  end

  // removal
  // A root whose message is no longer open is removed without a credit and dropped
  // at once, so stale ranges leave the heap even while no credit is held and take no
  // slot of the header pipeline.
  assign heap_remove_valid = heap_root_valid && flight_room && !reinsert_fence && !hold_second_valid
                          && ((credits != 4'd0) || root_stale);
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

  // ranges removed and not yet checked
  // Three ranges at most are between removal and check. That covers the five cycles
  // from a removal to its check at one removal in two cycles.
  assign flight_room = (in_flight < 2'd3) || check_done;

  always_ff @(posedge clk) begin
    if (rst)
      in_flight <= 2'd0;
    else
      in_flight <= in_flight + 2'(reserve) - 2'(check_done);
  end

  // After a reinsert no root is removed until every range in flight is checked and
  // every insert has reached the heap, because checks behind a reinsert are sent
  // back too and would otherwise keep doing so.
  always_ff @(posedge clk) begin
    if (rst)
      reinsert_fence <= 1'b0;
    else if (check_reinsert)
      reinsert_fence <= 1'b1;
    else if ((in_flight == 2'd0) && !inserts_pending)
      reinsert_fence <= 1'b0;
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

  // removed ranges, waiting for a free H1 slot
  // Two places let a root be removed while a held range waits for its slot, so the
  // removal does not wait on the slot grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_want <= 1'b0;
      hold_second_valid <= 1'b0;
    end else begin
      check_want <= (check_want && (!check_grant || hold_second_valid)) || reserve;
      hold_second_valid <= (check_want && hold_second_valid && !check_grant)
                        || (reserve && check_want && (hold_second_valid || !check_grant));
    end
  end

  always_ff @(posedge clk) begin
    if (check_want && check_grant)
      hold_entry <= reserve && !hold_second_valid ? heap_remove_entry : hold_second_entry;
    else if (reserve && !check_want)
      hold_entry <= heap_remove_entry;
    if (reserve)
      hold_second_entry <= heap_remove_entry;
  end

  assign check_message = hold_entry[19:12];
  assign check_range = {hold_entry[45:20], hold_entry[5:0], hold_entry[11:6]};

  // request
  always_ff @(posedge clk) begin
    if (rst)
      rtx_valid <= 1'b0;
    else
      rtx_valid <= request_send;
  end

  // loaded for every check, so the late send decision only reaches rtx_valid
  always_ff @(posedge clk) begin
    if (check_done)
      rtx_data <= request_data;
  end

endmodule
