// Test bypass built from kit cells, so that case analysis on test_mode cuts the unused input.
module test_bypass (
  input  logic test_mode,
  input  logic bypass,        // passed in test_mode
  input  logic functional,    // passed otherwise
  output logic out
);

  logic test_mode_n;

  // An inferred mux can be mapped to a gate with the consensus term (bypass & functional),
  // which test_mode cannot switch off. These cells have none, so out may pulse when test_mode
  // changes with both inputs high. test_mode is static in each mode.
  INVx1_ASAP7_75t_L u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (bypass),
    .B1 (test_mode_n),
    .B2 (functional),
    .Y  (out)
  );

endmodule
