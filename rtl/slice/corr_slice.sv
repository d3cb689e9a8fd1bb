module corr_slice #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,
  input  logic        chip_valid,
  input  logic        chip_first,
  input  logic [15:0] chip_data,
  input  logic        chip_buffer,
  input  logic        pass_start,
  input  logic [2:0]  pass_hypothesis,
  input  logic [9:0]  pass_shift,
  input  logic [31:0] pass_coeff,
  input  logic [11:0] pass_cos,
  input  logic [11:0] pass_sin,
  input  logic        pass_buffer,
  input  logic        pass_first,
  input  logic [15:0] code_block,
  input  logic        map_request,
  input  logic [8:0]  map_address,
  output logic        map_valid,
  output logic [49:0] map_data,
  output logic        pass_done,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        reset;
  logic [2:0]  slice_id_q;
  logic        chip_valid_q;
  logic        chip_first_q;
  logic [15:0] chip_data_q;
  logic        chip_buffer_q;
  logic        pass_start_q;
  logic [2:0]  pass_hypothesis_q;
  logic [9:0]  pass_shift_q;
  logic [31:0] pass_coeff_q;
  logic [11:0] pass_cos_q;
  logic [11:0] pass_sin_q;
  logic        pass_buffer_q;
  logic        pass_first_q;
  logic [15:0] code_block_q;
  logic        map_request_q;
  logic [8:0]  map_address_q;

  logic        write_valid;
  logic        write_buffer;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        read_valid;
  logic        read_buffer;
  logic [7:0]  read_address;
  logic [63:0] read_data;

  logic [31:0]      coefficients;
  logic [111:0]     chips;
  logic [18:0][9:0] window_i;
  logic [18:0][9:0] window_q;
  logic [15:0]      lane_code;
  logic             front_active;

  logic                   rf_read_enable;
  logic [4:0]             rf_read_address;
  logic                   rf_write_enable;
  logic [4:0]             rf_write_address;
  logic                   rf_first;
  logic [LANES-1:0][45:0] lane_sums;

  logic        capture_valid;
  logic [1:0]  capture_slot;
  logic [1:0]  capture_lap;
  logic [2:0]  back_hypothesis;
  logic [11:0] back_cos;
  logic [11:0] back_sin;
  logic        back_first;

  logic        drain_valid;
  logic [5:0]  drain_bin;
  logic        fetch_valid;
  logic [5:0]  fetch_bin;
  logic        drain_last;
  logic [22:0] drain_i;
  logic [22:0] drain_q;
  logic        rotated_valid;
  logic [6:0]  rotated_tag;
  logic [23:0] rotated_i;
  logic [23:0] rotated_q;

  // pin registers
  always_ff @(posedge core_clk) begin
    reset <= !rst_n;
    slice_id_q <= slice_id;
    chip_valid_q <= chip_valid;
    chip_first_q <= chip_first;
    chip_data_q <= chip_data;
    chip_buffer_q <= chip_buffer;
    pass_start_q <= pass_start;
    pass_hypothesis_q <= pass_hypothesis;
    pass_shift_q <= pass_shift;
    pass_coeff_q <= pass_coeff;
    pass_cos_q <= pass_cos;
    pass_sin_q <= pass_sin;
    pass_buffer_q <= pass_buffer;
    pass_first_q <= pass_first;
    code_block_q <= code_block;
    map_request_q <= map_request;
    map_address_q <= map_address;
  end

  assign scan_out = '0;

  // chip buffers
  chip_writer writer (
    .clock         (core_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .chip_valid    (chip_valid_q),
    .chip_first    (chip_first_q),
    .chip_data     (chip_data_q),
    .chip_buffer   (chip_buffer_q),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_data    (write_data)
  );

  chip_buffer buffers (
    .clock         (core_clk),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_buffer   (read_buffer),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // pass control
  slice_control control (
    .clock            (core_clk),
    .reset            (reset),
    .pass_start       (pass_start_q),
    .pass_hypothesis  (pass_hypothesis_q),
    .pass_coeff       (pass_coeff_q),
    .pass_cos         (pass_cos_q),
    .pass_sin         (pass_sin_q),
    .pass_first       (pass_first_q),
    .code_block       (code_block_q),
    .coefficients     (coefficients),
    .lane_code        (lane_code),
    .front_active     (front_active),
    .rf_read_enable   (rf_read_enable),
    .rf_read_address  (rf_read_address),
    .rf_write_enable  (rf_write_enable),
    .rf_write_address (rf_write_address),
    .rf_first         (rf_first),
    .capture_valid    (capture_valid),
    .capture_slot     (capture_slot),
    .capture_lap      (capture_lap),
    .back_hypothesis  (back_hypothesis),
    .back_cos         (back_cos),
    .back_sin         (back_sin),
    .back_first       (back_first)
  );

  // window
  window_reader reader (
    .clock        (core_clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .enable       (front_active),
    .start        (pass_start_q),
    .slice_id     (slice_id_q),
    .shift        (pass_shift_q),
    .buffer       (pass_buffer_q),
    .read_valid   (read_valid),
    .read_buffer  (read_buffer),
    .read_address (read_address),
    .read_data    (read_data),
    .chips        (chips)
  );

  interpolator interpolate (
    .clock        (core_clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .enable       (front_active),
    .coefficients (coefficients),
    .chips        (chips),
    .window_i     (window_i),
    .window_q     (window_q)
  );

  // lanes and pass accumulators
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [13:0] partial_i;
    logic [13:0] partial_q;

    correlator_lane correlator (
      .clock       (core_clk),
      .reset       (reset),
      .test_enable (scan_en),
      .enable      (front_active),
      .samples_i   (window_i[lane +: 16]),
      .samples_q   (window_q[lane +: 16]),
      .code        (lane_code),
      .partial_i   (partial_i),
      .partial_q   (partial_q)
    );

    pass_accumulator accumulator (
      .clock         (core_clk),
      .read_enable   (rf_read_enable),
      .read_address  (rf_read_address),
      .write_enable  (rf_write_enable),
      .write_address (rf_write_address),
      .first         (rf_first),
      .partial_i     (partial_i),
      .partial_q     (partial_q),
      .sum           (lane_sums[lane])
    );
  end

  // drain, rotator and map
  drain collect (
    .clock         (core_clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .capture_valid (capture_valid),
    .capture_slot  (capture_slot),
    .capture_lap   (capture_lap),
    .lane_sums     (lane_sums),
    .out_valid     (drain_valid),
    .out_bin       (drain_bin),
    .out_last      (drain_last),
    .out_i         (drain_i),
    .out_q         (drain_q)
  );

  phasor_rotator rotator (
    .clock       (core_clk),
    .reset       (reset),
    .test_enable (scan_en),
    .in_valid    (drain_valid),
    .in_tag      ({drain_last, drain_bin}),
    .in_i        (drain_i),
    .in_q        (drain_q),
    .cosine      (back_cos),
    .sine        (back_sin),
    .out_valid   (rotated_valid),
    .out_tag     (rotated_tag),
    .out_i       (rotated_i),
    .out_q       (rotated_q)
  );

  // the LTA reads a bin two cycles before its sum leaves the rotator's
  // four stages
  always_ff @(posedge core_clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= drain_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_bin <= drain_bin;
  end

  long_term_accumulator map (
    .clock       (core_clk),
    .reset       (reset),
    .test_enable (scan_en),
    .hypothesis  (back_hypothesis),
    .first       (back_first),
    .fetch_valid (fetch_valid),
    .fetch_bin   (fetch_bin),
    .sum_valid   (rotated_valid),
    .sum_bin     (rotated_tag[5:0]),
    .sum_last    (rotated_tag[6]),
    .sum_i       (rotated_i),
    .sum_q       (rotated_q),
    .map_request (map_request_q),
    .map_address (map_address_q),
    .map_valid   (map_valid),
    .map_data    (map_data),
    .pass_done   (pass_done)
  );

endmodule
