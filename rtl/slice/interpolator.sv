module interpolator (
  input  logic             clock,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             enable,
  input  logic [31:0]      coefficients,
  input  logic [111:0]     chips,
  output logic [18:0][9:0] window_i,
  output logic [18:0][9:0] window_q
);

  logic               pipeline_clock;
  logic signed [7:0]  coefficient [4];
  logic signed [7:0]  chip [2][7];
  logic signed [15:0] product [2][4][4];
  logic signed [17:0] sum [2][4];
  logic signed [11:0] rounded [2][4];
  logic [9:0]         sample [2][4];
  logic [19:0][9:0]   samples_i;
  logic [19:0][9:0]   samples_q;

  clock_gate pipeline_gate (
    .clock       (clock),
    .enable      (enable || reset),
    .test_enable (test_enable),
    .gated_clock (pipeline_clock)
  );

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      coefficient[tap] = coefficients[8*tap +: 8];
    end
    for (int index = 0; index < 7; index++) begin
      chip[0][index] = chips[16*index +: 8];
      chip[1][index] = chips[16*index + 8 +: 8];
    end
  end

  // multiply
  always_ff @(posedge pipeline_clock) begin
    for (int part = 0; part < 2; part++) begin
      for (int output_index = 0; output_index < 4; output_index++) begin
        for (int tap = 0; tap < 4; tap++) begin
          product[part][output_index][tap] <= coefficient[tap] * chip[part][output_index + tap];
        end
      end
    end
  end

  // add
  always_ff @(posedge pipeline_clock) begin
    for (int part = 0; part < 2; part++) begin
      for (int output_index = 0; output_index < 4; output_index++) begin
        sum[part][output_index] <= 18'(product[part][output_index][0]) + 18'(product[part][output_index][1])
                                   + 18'(product[part][output_index][2]) + 18'(product[part][output_index][3]);
      end
    end
  end

  // round and saturate
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int output_index = 0; output_index < 4; output_index++) begin
        rounded[part][output_index] = 12'((sum[part][output_index] + 18'sd32) >>> 6);
        if (rounded[part][output_index] > 12'sd511) begin
          sample[part][output_index] = 10'sd511;
        end else if (rounded[part][output_index] < -12'sd511) begin
          sample[part][output_index] = -10'sd511;
        end else begin
          sample[part][output_index] = rounded[part][output_index][9:0];
        end
      end
    end
  end

  // window, one group of four a cycle; the lanes read positions 0 to 18, and
  // position 19 is kept since it moves to position 15 on the next shift
  always_ff @(posedge pipeline_clock) begin
    samples_i[15:0] <= samples_i[19:4];
    samples_q[15:0] <= samples_q[19:4];
    for (int output_index = 0; output_index < 4; output_index++) begin
      samples_i[16 + output_index] <= sample[0][output_index];
      samples_q[16 + output_index] <= sample[1][output_index];
    end
  end

  assign window_i = samples_i[18:0];
  assign window_q = samples_q[18:0];

endmodule
