module window_reader (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         start,
  input  logic [2:0]   slice_id,
  input  logic [9:0]   shift,
  input  logic         buffer,
  output logic         read_valid,
  output logic         read_buffer,
  output logic [7:0]   read_address,
  input  logic [63:0]  read_data,
  output logic [111:0] chips
);

  // groups 0 to 1027 of the window need words 0 to 1029
  localparam int READ_COUNT = 1030;

  logic [9:0]   first_chip;
  logic [1:0]   chip_offset;
  logic [10:0]  read_count;
  logic         pipeline_clock;
  logic [63:0]  newest_word;
  logic [63:0]  middle_word;
  logic [63:0]  oldest_word;
  logic [191:0] span;

  assign first_chip = {slice_id, 6'd0} + shift - 10'd1;

  // word reads
  always_ff @(posedge clock) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (start) begin
      read_valid <= 1'b1;
    end else if (read_valid && read_count == 11'(READ_COUNT - 1)) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      read_address <= first_chip[9:2];
      read_count <= '0;
      chip_offset <= first_chip[1:0];
      read_buffer <= buffer;
    end else if (read_valid) begin
      read_address <= read_address + 8'd1;
      read_count <= read_count + 11'd1;
    end
  end

  // last three words and chip selection
  clock_gate pipeline_gate (
    .clock       (clock),
    .enable      (enable || reset),
    .test_enable (test_enable),
    .gated_clock (pipeline_clock)
  );

  assign span = {newest_word, middle_word, oldest_word};

  always_ff @(posedge pipeline_clock) begin
    newest_word <= read_data;
    middle_word <= newest_word;
    oldest_word <= middle_word;
    chips <= span[16*chip_offset +: 112];
  end

endmodule
