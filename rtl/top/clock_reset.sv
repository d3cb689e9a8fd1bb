module clock_reset (
  input  logic core_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reg_clk,
  output logic core_reset_n,
  output logic readout_release,
  output logic slice_reset_n,
  output logic register_sync_reset_n,
  output logic register_reset_n,
  output logic reg_clock_high,
  output logic axi_phase
);

  logic       core_sync_reset_n;
  logic       divided_clock;
  logic [3:0] core_release;

  // core domain, west
  reset_synchronizer core_reset_sync (
    .clock                (core_clk),
    .reset_n              (rst_n),
    .synchronized_reset_n (core_sync_reset_n)
  );

  // hold the core domain until edge 6, two register clock edges after the divider starts
  always_ff @(posedge core_clk) begin
    if (!core_sync_reset_n) begin
      core_release <= '0;
    end else begin
      core_release <= {core_release[2:0], 1'b1};
    end
  end

  assign core_reset_n = core_release[3];

  // the map readout's release flop in the east strip stands in for the fourth count stage
  assign readout_release = core_release[2];

  // partitions leave reset through the broadcast pipeline
  always_ff @(posedge core_clk) begin
    slice_reset_n <= core_reset_n;
  end

  // register clock
  clock_divider reg_clock_divider (
    .clock         (core_clk),
    .reset_n       (core_sync_reset_n),
    .divided_clock (divided_clock)
  );

  clock_mux reg_clock_mux (
    .functional_clock (divided_clock),
    .test_clock       (core_clk),
    .test_mode        (test_mode),
    .clock            (reg_clk)
  );

  // copies of the divider state
  always_ff @(posedge core_clk) begin
    axi_phase <= core_sync_reset_n & ~axi_phase;
    reg_clock_high <= core_sync_reset_n & ~reg_clock_high;
  end

  // register domain
  reset_synchronizer register_reset_sync (
    .clock                (reg_clk),
    .reset_n              (rst_n),
    .synchronized_reset_n (register_sync_reset_n)
  );

  // the core release rises at edge 6 and leaves the release after edge 5
  // unchanged; it keeps the register domain defined when rst_n starts low
  // with no falling edge while reg_clk is stopped
  assign register_reset_n = register_sync_reset_n & core_release[3];

endmodule
