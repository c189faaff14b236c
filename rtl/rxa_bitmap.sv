module rxa_bitmap (
  input  logic        clk,
  input  logic        rst,

  input  logic [2:0]  h1_type,
  input  logic [7:0]  h1_message,
  input  logic        h1_open_accept,
  input  logic [7:0]  h2_message,
  input  logic [5:0]  h2_fragment,
  input  logic        h2_trimmed,
  input  logic [11:0] h2_range,
  input  logic [5:0]  h2_count,
  input  logic [7:0]  h3_message,
  input  logic [5:0]  h3_fragment,
  input  logic [5:0]  h3_first,
  input  logic [5:0]  h4_fragment,

  output logic        h4_in_range,
  output logic        h4_was_received,
  output logic        h4_was_trimmed,
  output logic        h4_range_received,
  output logic [6:0]  h3_missing,
  output logic [6:0]  h4_missing
);

  localparam logic [2:0] OP_HEADER = 3'd1;
  localparam logic [2:0] OP_CHECK  = 3'd6;
  localparam logic [2:0] OP_SWEEP  = 3'd7;

  logic        h1_read;
  logic [63:0] received_bank0;
  logic [63:0] received_bank1;
  logic [63:0] trimmed_bank0;
  logic [63:0] trimmed_bank1;

  logic        h2_header;
  logic        h2_clear;
  logic        h2_in_range;
  logic [63:0] h2_received;
  logic [63:0] h2_trimmed_row;
  logic [63:0] h2_own_bit;
  logic [63:0] h2_received_after;
  logic [2:0]  h2_received_nibble [16];
  logic        h2_same_as_h3;
  logic        h2_same_as_h4;

  logic        h3_write;
  logic        h3_clear;
  logic        h3_set_received;
  logic        h3_set_trimmed;
  logic        h3_in_range;
  logic [63:0] h3_received;
  logic [63:0] h3_trimmed_row;
  logic [2:0]  h3_received_nibble [16];
  logic [5:0]  h3_count;
  logic [6:0]  h3_last;
  logic [63:0] h3_range_mask;
  logic        h3_was_received;
  logic        h3_was_trimmed;
  logic [63:0] h3_received_next;
  logic [63:0] h3_trimmed_next;

  logic        h4_wrote;
  logic        h4_clear;
  logic        h4_set_received;
  logic        h4_set_trimmed;
  logic [63:0] h4_received_bit;
  logic [63:0] h4_trimmed_bit;
  logic [63:0] h2_bank_received;
  logic [63:0] h2_bank_trimmed;

  // h1 read
  assign h1_read = (h1_type == OP_HEADER) || (h1_type == OP_CHECK) || (h1_type == OP_SWEEP);

  rxa_sram_2p128x64 u_rcv_bank0 (
    .clk           (clk),
    .read_enable   (h1_read && !h1_message[7]),
    .read_address  (h1_message[6:0]),
    .read_data     (received_bank0),
    .write_enable  (h3_write && !h3_message[7]),
    .write_address (h3_message[6:0]),
    .write_data    (h3_received_next)
  );

  rxa_sram_2p128x64 u_rcv_bank1 (
    .clk           (clk),
    .read_enable   (h1_read && h1_message[7]),
    .read_address  (h1_message[6:0]),
    .read_data     (received_bank1),
    .write_enable  (h3_write && h3_message[7]),
    .write_address (h3_message[6:0]),
    .write_data    (h3_received_next)
  );

  rxa_sram_2p128x64 u_trim_bank0 (
    .clk           (clk),
    .read_enable   (h1_read && !h1_message[7]),
    .read_address  (h1_message[6:0]),
    .read_data     (trimmed_bank0),
    .write_enable  (h3_write && !h3_message[7]),
    .write_address (h3_message[6:0]),
    .write_data    (h3_trimmed_next)
  );

  rxa_sram_2p128x64 u_trim_bank1 (
    .clk           (clk),
    .read_enable   (h1_read && h1_message[7]),
    .read_address  (h1_message[6:0]),
    .read_data     (trimmed_bank1),
    .write_enable  (h3_write && h3_message[7]),
    .write_address (h3_message[6:0]),
    .write_data    (h3_trimmed_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      h2_header <= 1'b0;
      h2_clear <= 1'b0;
    end else begin
      h2_header <= (h1_type == OP_HEADER);
      h2_clear <= h1_open_accept;
    end
  end

  // message, fragment and range of H2 and H3 come from the operation pipeline
  always_ff @(posedge clk) begin
    h2_same_as_h3 <= (h1_message == h2_message);
    h2_same_as_h4 <= (h1_message == h3_message);
  end

  // h2 merge
  // The row read at the last edge misses the update that H3 computes now and the
  // write made at that same edge, so both are merged in, newest first. The message
  // compares are made a stage early.
  // The row written at the last edge is the row read now with that write's own
  // update, because both reflect every earlier write, so only the update is kept.
  assign h2_bank_received = h2_message[7] ? received_bank1 : received_bank0;
  assign h2_bank_trimmed = h2_message[7] ? trimmed_bank1 : trimmed_bank0;
  assign h4_received_bit = h4_set_received ? (64'd1 << h4_fragment) : 64'd0;
  assign h4_trimmed_bit = (h4_set_trimmed && !h4_was_received) ? (64'd1 << h4_fragment) : 64'd0;

  always_comb begin
    if (h3_write && h2_same_as_h3) begin
      h2_received = h3_received_next;
      h2_trimmed_row = h3_trimmed_next;
    end else if (h4_wrote && h2_same_as_h4) begin
      h2_received = (h2_bank_received & ~{64{h4_clear}}) | h4_received_bit;
      h2_trimmed_row = (h2_bank_trimmed & ~{64{h4_clear}}) | h4_trimmed_bit;
    end else begin
      h2_received = h2_bank_received;
      h2_trimmed_row = h2_bank_trimmed;
    end
  end

  assign h2_in_range = (h2_fragment <= h2_count);

  // missing fragments, first half of the count
  // Received bits lie within the count of an open message, because an open clears
  // the row and only headers within the count set bits, so the missing fragments
  // are the count less the received bits and the count waits until H3. The row is
  // taken after this header's own update, which H2 already knows. A header above
  // the count is ignored, so its own bit does no harm.
  assign h2_own_bit = (h2_header && !h2_trimmed) ? (64'd1 << h2_fragment) : 64'd0;
  assign h2_received_after = h2_received | h2_own_bit;

  always_comb begin
    logic [1:0] sum2 [32];
    for (int i = 0; i < 32; i++)
      sum2[i] = 2'(h2_received_after[2*i]) + 2'(h2_received_after[2*i+1]);
    for (int i = 0; i < 16; i++)
      h2_received_nibble[i] = 3'(sum2[2*i]) + 3'(sum2[2*i+1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h3_write <= 1'b0;
      h3_clear <= 1'b0;
    end else begin
      h3_write <= (h2_header && h2_in_range) || h2_clear;
      h3_clear <= h2_clear;
    end
  end

  always_ff @(posedge clk) begin
    h3_set_received <= h2_header && h2_in_range && !h2_trimmed;
    h3_set_trimmed <= h2_header && h2_in_range && h2_trimmed;
    h3_in_range <= h2_in_range;
    h3_received <= h2_received;
    h3_trimmed_row <= h2_trimmed_row;
    h3_received_nibble <= h2_received_nibble;
    h3_count <= h2_count;
    h3_last <= 7'(h2_range[5:0]) + 7'(h2_range[11:6]);
  end

  // range mask, formed in H3 from the range's ends
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      h3_range_mask[i] = (6'(i) >= h3_first) && (7'(i) <= h3_last);
    end
  end

  // h3 update
  assign h3_was_received = h3_received[h3_fragment];
  assign h3_was_trimmed = h3_trimmed_row[h3_fragment];

  always_comb begin
    h3_received_next = h3_received;
    h3_trimmed_next = h3_trimmed_row;
    if (h3_set_received)
      h3_received_next[h3_fragment] = 1'b1;
    if (h3_set_trimmed && !h3_was_received)
      h3_trimmed_next[h3_fragment] = 1'b1;
    if (h3_clear) begin
      h3_received_next = '0;
      h3_trimmed_next = '0;
    end
  end

  // missing fragments, second half of the count
  always_comb begin
    logic [3:0] sum8 [8];
    logic [4:0] sum16 [4];
    logic [5:0] sum32 [2];
    for (int i = 0; i < 8; i++)
      sum8[i] = 4'(h3_received_nibble[2*i]) + 4'(h3_received_nibble[2*i+1]);
    for (int i = 0; i < 4; i++)
      sum16[i] = 5'(sum8[2*i]) + 5'(sum8[2*i+1]);
    for (int i = 0; i < 2; i++)
      sum32[i] = 6'(sum16[2*i]) + 6'(sum16[2*i+1]);
    h3_missing = 7'(h3_count) + 7'd1 - (7'(sum32[0]) + 7'(sum32[1]));
  end

  always_ff @(posedge clk) begin
    if (rst)
      h4_wrote <= 1'b0;
    else
      h4_wrote <= h3_write;
  end

  always_ff @(posedge clk) begin
    h4_clear <= h3_clear;
    h4_set_received <= h3_set_received;
    h4_set_trimmed <= h3_set_trimmed;
    h4_in_range <= h3_in_range;
    h4_was_received <= h3_was_received;
    h4_was_trimmed <= h3_was_trimmed;
    h4_range_received <= &(h3_received | ~h3_range_mask);
    h4_missing <= h3_missing;
  end

endmodule
