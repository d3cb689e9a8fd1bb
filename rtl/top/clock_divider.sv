module clock_divider (
  input  logic clock,
  input  logic reset_n,
  output logic divided_clock
);

  always_ff @(posedge clock) begin
    divided_clock <= reset_n & ~divided_clock;
  end

endmodule
