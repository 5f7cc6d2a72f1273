module mfp_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk
);

  logic func_mode;

  // the kit has no clock mux, so an and-or cell selects; the select is static in each mode
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (func_mode),
    .Y  (clk)
  );

endmodule
