module reset_synchronizer (
  input  logic clock,
  input  logic reset_n,
  output logic synchronized_reset_n
);

  logic first_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      synchronized_reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      synchronized_reset_n <= first_stage;
    end
  end

endmodule
