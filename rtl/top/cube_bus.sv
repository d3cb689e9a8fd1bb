module cube_bus (
  input  logic         bus_clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         cube_in_valid,
  input  logic [575:0] cube_in_data,
  output logic         cube_out_valid,
  output logic [575:0] cube_out_data
);

  logic [2:0]         stage_valid;
  logic [2:0]         stage_enable;
  logic [2:0]         stage_clock;
  logic [575:0]       first_data;
  logic [575:0]       second_data;
  logic [575:0]       third_data;

  always_ff @(posedge bus_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], cube_in_valid};
    end
  end

  // each data stage loads only with the valid of the stage before it
  assign stage_enable = {stage_valid[1:0], cube_in_valid} | {3{~reset_n}};

  for (genvar i = 0; i < 3; i++) begin : stage
    clock_gate data_gate (
      .clock       (bus_clk),
      .enable      (stage_enable[i]),
      .test_enable (scan_en),
      .gated_clock (stage_clock[i])
    );
  end

  always_ff @(posedge stage_clock[0]) begin
    first_data <= cube_in_data;
  end

  always_ff @(posedge stage_clock[1]) begin
    second_data <= first_data;
  end

  always_ff @(posedge stage_clock[2]) begin
    third_data <= second_data;
  end

  assign cube_out_valid = stage_valid[2] & reset_n;
  assign cube_out_data = third_data;

endmodule
