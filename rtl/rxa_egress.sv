module rxa_egress #(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [127:0] word_data,

  output logic         pl_valid,
  output logic [127:0] pl_data,
  input  logic         pl_ready,

  output logic [3:0]   held_words
);

  logic [127:0] entry [DEPTH];
  logic [3:0]   read_pointer;
  logic [3:0]   write_pointer;
  logic [3:0]   count;
  logic         output_free;
  logic         fifo_empty;
  logic [127:0] next_data;
  logic [127:0] read_data;
  logic         output_clk;
  logic         pop;
  logic         push;

  // output register
  // pl_ready only enables the output register and steps the pointers. The data
  // choice and the FIFO writes do not depend on it, nor on word_valid: the output
  // register takes any word while it is free, and the free entry at the write
  // pointer is written in every cycle.
  assign output_free = !pl_valid || pl_ready;
  assign fifo_empty = (count == 4'd0);
  assign next_data = fifo_empty ? word_data : read_data;
  assign pop = output_free && !fifo_empty;
  assign push = word_valid && !(output_free && fifo_empty);

  // cleared from the assertion of the core reset
  always_ff @(posedge clk or posedge clear) begin
    if (clear)
      pl_valid <= 1'b0;
    else if (output_free)
      pl_valid <= !fifo_empty || word_valid;
  end

  rxa_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pl_data <= next_data;
  end

  // fifo, bypassed when empty
  // The pointer only moves when a word stays, so a bypassed word leaves a free
  // entry. A full FIFO writes nothing, because its write pointer is on the oldest word.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] word;

    rxa_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_pointer == 4'(i)) && (count != 4'(DEPTH))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= word_data;
    end

    assign entry[i] = word;
  end

  // read mux over the entries alone
  always_comb begin
    read_data = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == 4'(i))
        read_data = entry[i];
    end
  end

  // pointers and count
  // Each is prepared for a free and for a held output register, and pl_ready only
  // chooses between the two at the end.
  logic [3:0] read_pointer_step;
  logic [3:0] write_pointer_step;
  logic [3:0] count_free;
  logic [3:0] count_held;

  assign read_pointer_step = (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
  assign write_pointer_step = (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
  assign count_free = fifo_empty ? count : count + 4'(word_valid) - 4'd1;
  assign count_held = count + 4'(word_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (pop)
        read_pointer <= read_pointer_step;
      if (push)
        write_pointer <= write_pointer_step;
      count <= output_free ? count_free : count_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert ((read_pointer < 4'(DEPTH)) && (write_pointer < 4'(DEPTH)) && (count <= 4'(DEPTH)))
        else $error("egress pointer or count out of range");
  end

  assign held_words = count + 4'(pl_valid);

endmodule
