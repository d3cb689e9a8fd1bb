module code_generator (
  input  logic          clock,
  input  logic          pass_start,
  input  logic [1023:0] code,
  output logic [15:0]   code_block
);

  // lane_cycle runs through 256q + n, and its start value puts block 0 on the
  // code_block pins eight cycles after the pass_start pin cycle
  localparam logic [9:0] LANE_CYCLE_START = 10'd1020;

  logic [9:0]        lane_cycle;
  logic [5:0]        block;
  logic [7:0][15:0]  group_block;
  logic [2:0]        group;

  always_ff @(posedge clock) begin
    if (pass_start) begin
      lane_cycle <= LANE_CYCLE_START;
    end else begin
      lane_cycle <= lane_cycle + 10'd1;
    end
  end

  // block b = (floor(n / 4) - q) mod 64
  always_ff @(posedge clock) begin
    block <= lane_cycle[7:2] - {4'd0, lane_cycle[9:8]};
  end

  // 64:1 block select in two stages of 8:1
  always_ff @(posedge clock) begin
    for (int g = 0; g < 8; g++) begin
      group_block[g] <= code[128 * g + 16 * block[2:0] +: 16];
    end
    group <= block[5:3];
  end

  always_ff @(posedge clock) begin
    code_block <= group_block[group];
  end

endmodule
