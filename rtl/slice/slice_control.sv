module slice_control (
  input  logic        clock,
  input  logic        reset,
  input  logic        pass_start,
  input  logic [2:0]  pass_hypothesis,
  input  logic [31:0] pass_coeff,
  input  logic [11:0] pass_cos,
  input  logic [11:0] pass_sin,
  input  logic        pass_first,
  input  logic [15:0] code_block,
  output logic [31:0] coefficients,
  output logic [15:0] lane_code,
  output logic        front_active,
  output logic        rf_read_enable,
  output logic [4:0]  rf_read_address,
  output logic        rf_write_enable,
  output logic [4:0]  rf_write_address,
  output logic        rf_first,
  output logic        capture_valid,
  output logic [1:0]  capture_slot,
  output logic [1:0]  capture_lap,
  output logic [2:0]  back_hypothesis,
  output logic [11:0] back_cos,
  output logic [11:0] back_sin,
  output logic        back_first
);

  // lane cycle 0 reaches the window 13 cycles after the pass start register
  localparam int FILL_CYCLES = 12;

  // the code block of a lane cycle is at the pin register five cycles before
  // its window
  localparam int CODE_DELAY = 5;

  logic [2:0]                 hypothesis;
  logic [11:0]                cosine;
  logic [11:0]                sine;
  logic                       first;
  logic                       filling;
  logic [3:0]                 fill_count;
  logic                       lane_valid;
  logic [9:0]                 lane_cycle;
  logic                       lane_first;
  logic                       lane_last;
  logic                       access_valid;
  logic                       access_first;
  logic                       access_last;
  logic                       lap_end;
  logic [CODE_DELAY-1:0][15:0] code_delay;

  // pass registers
  always_ff @(posedge clock) begin
    if (pass_start) begin
      hypothesis <= pass_hypothesis;
      coefficients <= pass_coeff;
      cosine <= pass_cos;
      sine <= pass_sin;
      first <= pass_first;
    end
  end

  // window fill and lane cycles
  assign lane_first = lane_cycle[7:2] == 6'd0;
  assign lane_last = lane_cycle[7:2] == 6'd63;
  assign lap_end = capture_valid && capture_slot == 2'd3;

  always_ff @(posedge clock) begin
    if (reset) begin
      front_active <= 1'b0;
      filling <= 1'b0;
      lane_valid <= 1'b0;
      access_valid <= 1'b0;
      rf_read_enable <= 1'b0;
      rf_write_enable <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (pass_start) begin
        front_active <= 1'b1;
      end else if (lap_end && capture_lap == 2'd3) begin
        front_active <= 1'b0;
      end
      filling <= pass_start || (filling && fill_count != 4'(FILL_CYCLES));
      lane_valid <= (filling && fill_count == 4'(FILL_CYCLES)) || (lane_valid && lane_cycle != 10'd1023);
      access_valid <= lane_valid;
      rf_read_enable <= lane_valid && !lane_first;
      rf_write_enable <= access_valid;
      capture_valid <= access_valid && access_last;
    end
  end

  always_ff @(posedge clock) begin
    if (pass_start) begin
      fill_count <= 4'd1;
    end else if (filling) begin
      fill_count <= fill_count + 4'd1;
    end
    if (filling) begin
      lane_cycle <= '0;
    end else if (lane_valid) begin
      lane_cycle <= lane_cycle + 10'd1;
    end
  end

  // pass accumulator access, entry {h[0], lap, slot}
  always_ff @(posedge clock) begin
    rf_read_address <= {hypothesis[0], lane_cycle[9:8], lane_cycle[1:0]};
    access_first <= lane_first;
    access_last <= lane_last;
    rf_write_address <= rf_read_address;
    rf_first <= access_first;
  end

  assign capture_slot = rf_write_address[1:0];
  assign capture_lap = rf_write_address[3:2];

  // the back end keeps the pass parameters of its lap, since the next pass may
  // start while the last lap drains
  always_ff @(posedge clock) begin
    if (lap_end) begin
      back_hypothesis <= hypothesis;
      back_cos <= cosine;
      back_sin <= sine;
      back_first <= first;
    end
  end

  // code delay
  always_ff @(posedge clock) begin
    code_delay <= {code_delay[CODE_DELAY-2:0], code_block};
  end

  assign lane_code = code_delay[CODE_DELAY-1];

endmodule
