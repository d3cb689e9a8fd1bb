module cube_bus (
  input  logic         bus_clk,
  input  logic         bus_rst_n,
  input  logic         scan_en,
  input  logic         cube_in_valid,
  input  logic [575:0] cube_in_data,
  output logic         cube_out_valid,
  output logic [575:0] cube_out_data
);

  logic [2:0]         sync_reset_n;
  logic [2:0]         previous_valid;
  logic [2:0]         stage_valid;
  logic [2:0]         stage_enable;
  logic [2:0]         stage_clock;
  logic [575:0]       first_data;
  logic [575:0]       second_data;
  logic [575:0]       third_data;

  // each data stage loads only with the valid of the stage before it
  assign previous_valid = {stage_valid[1:0], cube_in_valid};
  assign stage_enable = previous_valid | ~sync_reset_n;

  // a reset synchronizer beside each stage's clock gate
  for (genvar i = 0; i < 3; i++) begin : stage
    reset_synchronizer reset_sync (
      .clock                (bus_clk),
      .reset_n              (bus_rst_n),
      .synchronized_reset_n (sync_reset_n[i])
    );

    clock_gate data_gate (
      .clock       (bus_clk),
      .enable      (stage_enable[i]),
      .test_enable (scan_en),
      .gated_clock (stage_clock[i])
    );
  end

  // a stage's synchronizer may release one edge after the first stage's;
  // the first valid after reset reaches stage i no earlier than one edge
  // after that, so the output does not depend on the edge each one resolves
  always_ff @(posedge bus_clk) begin
    for (int i = 0; i < 3; i++) begin
      if (!sync_reset_n[i]) begin
        stage_valid[i] <= 1'b0;
      end else begin
        stage_valid[i] <= previous_valid[i];
      end
    end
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

  assign cube_out_valid = stage_valid[2] & sync_reset_n[2];
  assign cube_out_data = third_data;

endmodule
