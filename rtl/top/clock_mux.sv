module clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic test_mode,
  output logic clock
);

  AO22x2_ASAP7_75t_R mux_cell (
    .A1 (test_clock),
    .A2 (test_mode),
    .B1 (functional_clock),
    .B2 (~test_mode),
    .Y  (clock)
  );

endmodule
