module rxa_ingress #(
  parameter int EGRESS_WORDS = 11
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,

  input  logic         hdr_valid,
  input  logic [255:0] hdr_data,
  output logic         hdr_ready,

  input  logic         time_valid,
  input  logic [3:0]   busy_stages,
  input  logic [3:0]   egress_words,

  input  logic         check_want,
  input  logic [7:0]   check_message,
  input  logic [11:0]  check_range,
  output logic         check_grant,
  input  logic [7:0]   sweep_message,
  output logic         sweep_grant,

  output logic [7:0]   h0_message,
  output logic [2:0]   h1_type,
  output logic         h1_header_slot,
  output logic [7:0]   h1_message,
  output logic [5:0]   h1_fragment,
  output logic         h1_trimmed,
  output logic [45:0]  h1_payload,
  output logic [79:0]  h1_context
);

  localparam logic [2:0] OP_NONE      = 3'd0;
  localparam logic [2:0] OP_HEADER    = 3'd1;
  localparam logic [2:0] OP_OPEN      = 3'd2;
  localparam logic [2:0] OP_THRESHOLD = 3'd3;
  localparam logic [2:0] OP_COUNTER   = 3'd4;
  localparam logic [2:0] OP_UNKNOWN   = 3'd5;
  localparam logic [2:0] OP_CHECK     = 3'd6;
  localparam logic [2:0] OP_SWEEP     = 3'd7;

  localparam logic [2:0] SERVICE_SLOT = 3'd4;
  localparam int         SWEEP_GAP = 10;

  logic           h0_valid;
  logic           h0_service;
  logic [255:118] h0_data;
  logic [2:0]     h0_type;
  logic [2:0]     wheel;
  logic [2:0]     wheel_next;
  logic [3:0]     sweep_age;
  logic [2:0]     to_service;
  logic           sweep_due;
  logic [4:0]     occupied;
  logic [5:0]     demand;
  logic           aux_grant;
  logic           load_context;
  logic           context_clk;
  logic           descriptor_clk;

  // descriptor capture
  always_ff @(posedge clk) begin
    if (rst)
      h0_valid <= 1'b0;
    else
      h0_valid <= hdr_valid & hdr_ready;
  end

  // hdr_data is sampled whenever the link is open, so hdr_valid only reaches h0_valid
  rxa_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (hdr_ready),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    h0_data <= hdr_data[255:118];
  end

  // slot wheel
  assign wheel_next = (wheel == SERVICE_SLOT) ? 3'd0 : wheel + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wheel <= 3'd0;
      h0_service <= 1'b0;
    end else begin
      wheel <= wheel_next;
      h0_service <= (wheel == SERVICE_SLOT);
    end
  end

  // output room
  // Every operation in H0 to H5 is counted as a word to come, and the descriptor that
  // the link may still deliver in this cycle is counted through hdr_ready, so the
  // output FIFO can never overflow whatever pl_ready does.
  assign occupied = 5'(h0_valid)
                  + 5'(h1_type != OP_NONE)
                  + 5'(busy_stages[0])
                  + 5'(busy_stages[1])
                  + 5'(busy_stages[2])
                  + 5'(busy_stages[3])
                  + 5'(egress_words);

  assign demand = 6'(occupied) + 6'(hdr_ready) + 6'd1;

  // free slot for the request generator or the sweep
  // A waiting check takes every free slot unless the sweep would otherwise wait for
  // the next service slot past ten cycles since its last visit, which keeps a visit
  // to every message within 2,560 cycles at any header rate.
  assign aux_grant = !h0_valid && (demand <= 6'(EGRESS_WORDS));
  assign to_service = (wheel == 3'd0) ? 3'd5 : 3'd5 - wheel;
  assign sweep_due = (5'(sweep_age) + 5'(to_service)) > 5'(SWEEP_GAP);
  assign check_grant = aux_grant && check_want && !sweep_due;
  assign sweep_grant = aux_grant && !check_grant;

  always_ff @(posedge clk) begin
    if (rst)
      sweep_age <= 4'd0;
    else if (sweep_grant)
      sweep_age <= 4'd1;
    else if (sweep_age != 4'd15)
      sweep_age <= sweep_age + 4'd1;
  end

  // link ready, cleared from the assertion of the core reset
  always_ff @(posedge clk or posedge clear) begin
    if (clear)
      hdr_ready <= 1'b0;
    else
      hdr_ready <= time_valid
                && (wheel_next != SERVICE_SLOT)
                && (demand + 6'(aux_grant) <= 6'(EGRESS_WORDS));
  end

  assign h0_message = h0_data[251:244];

  // descriptor decode
  always_comb begin
    case (h0_data[255:252])
      4'd1:    h0_type = OP_HEADER;
      4'd2:    h0_type = OP_OPEN;
      4'd3:    h0_type = OP_THRESHOLD;
      4'd4:    h0_type = OP_COUNTER;
      default: h0_type = OP_UNKNOWN;
    endcase
  end

  // h1 operation
  // The payload of a descriptor is bits 236:191 whatever its kind. The drop margin
  // of a threshold packet and the index of a counter read are taken downstream from
  // the message, fragment and trimmed fields that overlay them.
  always_ff @(posedge clk) begin
    if (rst)
      h1_type <= OP_NONE;
    else if (h0_valid)
      h1_type <= h0_type;
    else if (check_grant)
      h1_type <= OP_CHECK;
    else if (sweep_grant)
      h1_type <= OP_SWEEP;
    else
      h1_type <= OP_NONE;
  end

  always_ff @(posedge clk) begin
    h1_header_slot <= !h0_service;
    h1_fragment <= h0_data[243:238];
    h1_trimmed <= h0_data[237];
    if (h0_valid) begin
      h1_message <= h0_data[251:244];
      h1_payload <= h0_data[236:191];
    end else if (check_grant) begin
      h1_message <= check_message;
      h1_payload <= 46'(check_range);
    end else begin
      h1_message <= sweep_message;
      h1_payload <= 46'(check_range);
    end
  end

  // context write data
  assign load_context = h0_valid && (h0_type == OP_OPEN);

  rxa_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (load_context),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  // service, count, sequence, deadline bits 18:0, base bits 39:33
  // The rest of an open's context lies in bits 236:191, which h1_payload already holds.
  always_ff @(posedge context_clk) begin
    h1_context <= {h0_data[133:118], h0_data[139:134], h0_data[171:140], h0_data[190:172], h0_data[243:237]};
  end

endmodule
