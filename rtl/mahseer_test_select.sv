// Test-mode select

module mahseer_test_select (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic selected
);

  logic func_mode;

  // Build the select from kit cells, so that synthesis cannot merge in a
  // redundant term that keeps the test path live when test_mode is held at 0.
  INVx1_ASAP7_75t_R u_invert (
    .A(test_mode),
    .Y(func_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(test_value),
    .B1(func_mode),
    .B2(func_value),
    .Y(selected)
  );

endmodule
