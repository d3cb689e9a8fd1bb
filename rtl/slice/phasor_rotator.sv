module phasor_rotator (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [6:0]  in_tag,
  input  logic [22:0] in_i,
  input  logic [22:0] in_q,
  input  logic [11:0] cosine,
  input  logic [11:0] sine,
  output logic        out_valid,
  output logic [6:0]  out_tag,
  output logic [23:0] out_i,
  output logic [23:0] out_q
);

  // each phasor part is split into a signed high and an unsigned low six bits,
  // so that the first stage holds 23 x 6 multiplies only
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic               input_valid;
  logic [6:0]         input_tag;
  logic               input_clock;
  logic signed [22:0] value_i;
  logic signed [22:0] value_q;
  logic [11:0]        input_cosine;
  logic [11:0]        input_sine;

  logic               product_valid;
  logic [6:0]         product_tag;
  logic               product_clock;
  logic signed [28:0] i_cos_high;
  logic signed [28:0] i_cos_low;
  logic signed [28:0] i_sin_high;
  logic signed [28:0] i_sin_low;
  logic signed [28:0] q_cos_high;
  logic signed [28:0] q_cos_low;
  logic signed [28:0] q_sin_high;
  logic signed [28:0] q_sin_low;

  logic               partial_valid;
  logic [6:0]         partial_tag;
  logic               partial_clock;
  logic signed [29:0] high_i;
  logic signed [29:0] low_i;
  logic signed [29:0] high_q;
  logic signed [29:0] low_q;

  logic               out_clock;

  assign cosine_high = input_cosine[11:6];
  assign cosine_low = {1'b0, input_cosine[5:0]};
  assign sine_high = input_sine[11:6];
  assign sine_low = {1'b0, input_sine[5:0]};

  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
      product_valid <= input_valid;
      partial_valid <= product_valid;
      out_valid <= partial_valid;
    end
  end

  // input register beside the multipliers, which the drain's output
  // register reached only through a long fan-out
  clock_gate input_gate (
    .clock       (clock),
    .enable      (in_valid || reset),
    .test_enable (test_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_tag <= in_tag;
    value_i <= in_i;
    value_q <= in_q;
    input_cosine <= cosine;
    input_sine <= sine;
  end

  // partial products
  clock_gate product_gate (
    .clock       (clock),
    .enable      (input_valid || reset),
    .test_enable (test_enable),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_tag <= input_tag;
    i_cos_high <= value_i * cosine_high;
    i_cos_low <= value_i * cosine_low;
    i_sin_high <= value_i * sine_high;
    i_sin_low <= value_i * sine_low;
    q_cos_high <= value_q * cosine_high;
    q_cos_low <= value_q * cosine_low;
    q_sin_high <= value_q * sine_high;
    q_sin_low <= value_q * sine_low;
  end

  // high and low sums, rounding constant in the low sum
  clock_gate partial_gate (
    .clock       (clock),
    .enable      (product_valid || reset),
    .test_enable (test_enable),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_tag <= product_tag;
    high_i <= i_cos_high - q_sin_high;
    low_i <= i_cos_low - q_sin_low + 30'sd2048;
    high_q <= i_sin_high + q_cos_high;
    low_q <= i_sin_low + q_cos_low + 30'sd2048;
  end

  // final sum; (64 high + low) >>> 12 equals (high + (low >>> 6)) >>> 6
  clock_gate out_gate (
    .clock       (clock),
    .enable      (partial_valid || reset),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_tag <= partial_tag;
    out_i <= 24'((high_i + (low_i >>> 6)) >>> 6);
    out_q <= 24'((high_q + (low_q >>> 6)) >>> 6);
  end

endmodule
