module rxa_reset_bypass (
  input  logic test_mode,
  input  logic rst_n_in,
  input  logic rst_synced,
  output logic rst
);

  // The choice is one kit cell, so that synthesis cannot fold the raw reset into a form in which a
  // low test_mode no longer blocks it, as the reset crossing check requires.
  AO22x1_ASAP7_75t_R u_choice (
    .A1 (test_mode),
    .A2 (!rst_n_in),
    .B1 (!test_mode),
    .B2 (rst_synced),
    .Y  (rst)
  );

endmodule
