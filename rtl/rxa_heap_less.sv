module rxa_heap_less (
  input  logic [25:0] left_key,
  input  logic [25:0] right_key,
  output logic        less
);

  logic [25:0] difference;

  // keys are compared modulo 2^26
  assign difference = left_key - right_key;
  assign less = difference[25];

endmodule
