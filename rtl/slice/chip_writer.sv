module chip_writer (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        chip_valid,
  input  logic        chip_first,
  input  logic [15:0] chip_data,
  input  logic        chip_buffer,
  output logic        write_valid,
  output logic        write_buffer,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  logic [9:0] chip_index;
  logic [9:0] position;

  assign position = chip_first ? 10'd0 : chip_index;

  always_ff @(posedge clock) begin
    if (reset) begin
      chip_index <= '0;
      write_valid <= 1'b0;
    end else begin
      if (chip_valid) begin
        chip_index <= position + 10'd1;
      end
      write_valid <= chip_valid && position[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clock) begin
    if (chip_valid) begin
      write_address <= position[9:2];
      write_buffer <= chip_buffer;
    end
  end

  // word assembly, one gated register per chip slot
  for (genvar slot = 0; slot < 4; slot++) begin : slots
    logic        slot_enable;
    logic        slot_clock;
    logic [15:0] chip;

    assign write_data[16*slot +: 16] = chip;
    assign slot_enable = (chip_valid && position[1:0] == slot) || reset;

    clock_gate slot_gate (
      .clock       (clock),
      .enable      (slot_enable),
      .test_enable (test_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      chip <= chip_data;
    end
  end

endmodule
