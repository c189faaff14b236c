module rxa_placer (
  input  logic         clk,

  input  logic [39:0]  h3_base,
  input  logic [5:0]   h3_fragment,

  input  logic [7:0]   h5_message,
  input  logic [5:0]   h5_fragment,
  input  logic         h5_last,
  input  logic [45:0]  h5_payload,
  input  logic [31:0]  h5_slack,
  output logic [127:0] h5_command
);

  logic [22:0] h4_page_low;
  logic [17:0] h4_page_high;
  logic [39:0] h5_page;
  logic [24:0] slack_saturated;

  // host page, low half added in H3 and its carry taken up in H4
  always_ff @(posedge clk) begin
    h4_page_low <= 23'(h3_base[21:0]) + 23'(h3_fragment);
    h4_page_high <= h3_base[39:22];
    h5_page <= {h4_page_high + 18'(h4_page_low[22]), h4_page_low[21:0]};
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
