module pass_parameters (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              prepare,
  input  logic              fire,
  input  logic [2:0]        hypothesis,
  input  logic [5:0]        period_index,
  input  logic              buffer,
  input  logic              first,
  input  logic [7:0][25:0]  delay_start,
  input  logic [7:0][25:0]  delay_rate,
  input  logic [7:0][31:0]  phase,
  input  logic [15:0][31:0] coefficient,
  output logic              ready,
  output logic [2:0]        pass_hypothesis,
  output logic [9:0]        pass_shift,
  output logic [31:0]       pass_coeff,
  output logic [11:0]       pass_cos,
  output logic [11:0]       pass_sin,
  output logic              pass_buffer,
  output logic              pass_first
);

  logic        preparing;
  logic [2:0]  step;
  logic [25:0] delay_sum;
  logic [25:0] delay_step;
  logic [15:0] phase_sum;
  logic [15:0] phase_step;
  logic [5:0]  multiplier;
  logic [11:0] cosine;
  logic [31:0] hypothesis_phase;
  logic [11:0] sine;

  // step 0 loads the start values, steps 1 to 6 add the rates for the period
  // index bit by bit, step 7 looks up the coefficients and the phasor
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      preparing <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (prepare) begin
        preparing <= 1'b1;
      end else if (step == 3'd7) begin
        preparing <= 1'b0;
      end
      if (preparing & (step == 3'd7)) begin
        ready <= 1'b1;
      end else if (fire) begin
        ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (prepare) begin
      step <= '0;
    end else if (preparing) begin
      step <= step + 3'd1;
    end
  end

  // delay and phase of the period
  assign hypothesis_phase = phase[hypothesis];

  always_ff @(posedge clock) begin
    if (preparing & (step == 3'd0)) begin
      delay_sum <= delay_start[hypothesis];
      delay_step <= delay_rate[hypothesis];
      phase_sum <= hypothesis_phase[15:0];
      phase_step <= hypothesis_phase[31:16];
      multiplier <= period_index;
    end else begin
      if (multiplier[0]) begin
        delay_sum <= delay_sum + delay_step;
        phase_sum <= phase_sum + phase_step;
      end
      delay_step <= delay_step << 1;
      phase_step <= phase_step << 1;
      multiplier <= multiplier >> 1;
    end
  end

  phasor_table phasor (
    .phase  (phase_sum[15:8]),
    .cosine (cosine),
    .sine   (sine)
  );

  // pass parameters, held until the next pass is prepared
  always_ff @(posedge clock) begin
    if (preparing & (step == 3'd7)) begin
      pass_hypothesis <= hypothesis;
      pass_shift <= delay_sum[25:16];
      pass_coeff <= coefficient[delay_sum[15:12]];
      pass_cos <= cosine;
      pass_sin <= sine;
      pass_buffer <= buffer;
      pass_first <= first;
    end
  end

endmodule
