module drain (
  input  logic             clock,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             capture_valid,
  input  logic [1:0]       capture_slot,
  input  logic [1:0]       capture_lap,
  input  logic [3:0][45:0] lane_sums,
  output logic             out_valid,
  output logic [5:0]       out_bin,
  output logic             out_last,
  output logic [22:0]      out_i,
  output logic [22:0]      out_q
);

  logic                  lap_end;
  logic [735:0]          sums;
  logic                  active;
  logic [3:0]            index;
  logic [1:0]            lap;
  logic                  out_clock;
  logic [45:0]           selected;

  assign lap_end = capture_valid && capture_slot == 2'd3;

  // finished sums of the lap, one row per slot
  for (genvar slot = 0; slot < 4; slot++) begin : rows
    logic             row_enable;
    logic             row_clock;
    logic [3:0][45:0] row;

    assign sums[184*slot +: 184] = row;
    assign row_enable = (capture_valid && capture_slot == slot) || reset;

    clock_gate row_gate (
      .clock       (clock),
      .enable      (row_enable),
      .test_enable (test_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= lane_sums;
    end
  end

  // out in bin order, slot then lane
  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (lap_end) begin
        active <= 1'b1;
      end else if (active && index == 4'd15) begin
        active <= 1'b0;
      end
      out_valid <= active;
    end
  end

  always_ff @(posedge clock) begin
    if (lap_end) begin
      index <= '0;
      lap <= capture_lap;
    end else if (active) begin
      index <= index + 4'd1;
    end
  end

  clock_gate out_gate (
    .clock       (clock),
    .enable      (active || reset),
    .test_enable (test_enable),
    .gated_clock (out_clock)
  );

  assign selected = sums[46*index +: 46];

  always_ff @(posedge out_clock) begin
    out_i <= selected[22:0];
    out_q <= selected[45:23];
    out_bin <= {lap, index};
    out_last <= lap == 2'd3 && index == 4'd15;
  end

endmodule
