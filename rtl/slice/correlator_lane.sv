module correlator_lane (
  input  logic             clock,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             enable,
  input  logic [15:0][9:0] samples_i,
  input  logic [15:0][9:0] samples_q,
  input  logic [15:0]      code,
  output logic [13:0]      partial_i,
  output logic [13:0]      partial_q
);

  logic        pipeline_clock;
  logic [9:0]  sample_i;
  logic [9:0]  sample_q;
  logic [11:0] term_i [16];
  logic [11:0] term_q [16];
  logic [11:0] negations [4];
  logic [11:0] quarter_i [4];
  logic [11:0] quarter_q [4];

  clock_gate pipeline_gate (
    .clock       (clock),
    .enable      (enable || reset),
    .test_enable (test_enable),
    .gated_clock (pipeline_clock)
  );

  // a code chip of 1 negates its sample as the inverted sample plus one
  always_comb begin
    for (int tap = 0; tap < 16; tap++) begin
      sample_i = samples_i[tap];
      sample_q = samples_q[tap];
      term_i[tap] = {{2{sample_i[9]}}, sample_i} ^ {12{code[tap]}};
      term_q[tap] = {{2{sample_q[9]}}, sample_q} ^ {12{code[tap]}};
    end
    for (int group = 0; group < 4; group++) begin
      negations[group] = 12'(code[4*group]) + 12'(code[4*group + 1])
                         + 12'(code[4*group + 2]) + 12'(code[4*group + 3]);
    end
  end

  // sums of four taps
  always_ff @(posedge pipeline_clock) begin
    for (int group = 0; group < 4; group++) begin
      quarter_i[group] <= term_i[4*group] + term_i[4*group + 1] + term_i[4*group + 2]
                          + term_i[4*group + 3] + negations[group];
      quarter_q[group] <= term_q[4*group] + term_q[4*group + 1] + term_q[4*group + 2]
                          + term_q[4*group + 3] + negations[group];
    end
  end

  // lane partial
  always_ff @(posedge pipeline_clock) begin
    partial_i <= {{2{quarter_i[0][11]}}, quarter_i[0]} + {{2{quarter_i[1][11]}}, quarter_i[1]}
                 + {{2{quarter_i[2][11]}}, quarter_i[2]} + {{2{quarter_i[3][11]}}, quarter_i[3]};
    partial_q <= {{2{quarter_q[0][11]}}, quarter_q[0]} + {{2{quarter_q[1][11]}}, quarter_q[1]}
                 + {{2{quarter_q[2][11]}}, quarter_q[2]} + {{2{quarter_q[3][11]}}, quarter_q[3]};
  end

endmodule
