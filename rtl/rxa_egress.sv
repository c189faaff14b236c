module rxa_egress #(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         first_valid,
  input  logic [127:0] first_data,
  input  logic         second_valid,
  input  logic [127:0] second_data,

  output logic         pl_valid,
  output logic [127:0] pl_data,
  input  logic         pl_ready,

  output logic [3:0]   held_words
);

  logic [127:0] entry [DEPTH];
  logic [3:0]   read_pointer;
  logic [3:0]   write_pointer;
  logic [3:0]   write_pointer_next;
  logic [3:0]   count;
  logic         output_free;
  logic         pop;
  logic         bypass;
  logic         early_valid;
  logic [127:0] early_data;
  logic         late_valid;
  logic         push0_valid;
  logic [127:0] push0_data;
  logic         push1_valid;

  // words of one cycle in order
  assign early_valid = first_valid || second_valid;
  assign early_data = first_valid ? first_data : second_data;
  assign late_valid = first_valid && second_valid;

  // output register
  assign output_free = !pl_valid || pl_ready;
  assign pop = output_free && (count != 4'd0);
  assign bypass = output_free && (count == 4'd0) && early_valid;

  always_ff @(posedge clk) begin
    if (rst)
      pl_valid <= 1'b0;
    else if (output_free)
      pl_valid <= (count != 4'd0) || early_valid;
  end

  always_ff @(posedge clk) begin
    if (pop)
      pl_data <= entry[read_pointer];
    else if (bypass)
      pl_data <= early_data;
  end

  // fifo, bypassed when empty
  assign push0_valid = bypass ? late_valid : early_valid;
  assign push0_data = bypass ? second_data : early_data;
  assign push1_valid = !bypass && late_valid;
  assign write_pointer_next = (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push0_valid && (write_pointer == 4'(i)))
        entry[i] <= push0_data;
      else if (push1_valid && (write_pointer_next == 4'(i)))
        entry[i] <= second_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 4'd0;
      write_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (pop)
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      if (push1_valid)
        write_pointer <= (write_pointer_next == 4'(DEPTH - 1)) ? 4'd0 : write_pointer_next + 4'd1;
      else if (push0_valid)
        write_pointer <= write_pointer_next;
      count <= count + 4'(push0_valid) + 4'(push1_valid) - 4'(pop);
    end
  end

  assign held_words = count + 4'(pl_valid);

endmodule
