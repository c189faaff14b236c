module rxa_placer (
  input  logic         clk,

  input  logic [39:0]  h4_base,
  input  logic [5:0]   h4_fragment,

  input  logic [7:0]   h5_message,
  input  logic [5:0]   h5_fragment,
  input  logic         h5_last,
  input  logic [45:0]  h5_payload,
  input  logic [31:0]  h5_slack,
  output logic [127:0] h5_command
);

  logic [39:0] h5_page;
  logic [24:0] slack_saturated;

  // host page
  always_ff @(posedge clk) begin
    h5_page <= h4_base + 40'(h4_fragment);
  end

  // slack to 25 bits
  always_comb begin
    if (h5_slack[31:24] == {8{h5_slack[24]}})
      slack_saturated = h5_slack[24:0];
    else if (h5_slack[31])
      slack_saturated = 25'h1000000;
    else
      slack_saturated = 25'h0ffffff;
  end

  // length and handle sit in the payload
  assign h5_command = {2'd0, h5_message, h5_fragment, h5_last, h5_payload[45:32], h5_page, h5_payload[31:0], slack_saturated};

endmodule
