module rxa_egress #(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst,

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
  logic         bypass;
  logic         push;
  logic         pop;

  // output register
  assign output_free = !pl_valid || pl_ready;
  assign pop = output_free && (count != 4'd0);
  assign bypass = output_free && (count == 4'd0) && word_valid;
  assign push = word_valid && !bypass;

  always_ff @(posedge clk) begin
    if (rst)
      pl_valid <= 1'b0;
    else if (output_free)
      pl_valid <= (count != 4'd0) || word_valid;
  end

  always_ff @(posedge clk) begin
    if (pop)
      pl_data <= entry[read_pointer];
    else if (bypass)
      pl_data <= word_data;
  end

  // fifo, bypassed when empty
  always_ff @(posedge clk) begin
    if (push)
      entry[write_pointer] <= word_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (pop)
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      if (push)
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      count <= count + 4'(push) - 4'(pop);
    end
  end

  assign held_words = count + 4'(pl_valid);

endmodule
