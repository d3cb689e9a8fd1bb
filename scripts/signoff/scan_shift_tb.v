`timescale 1ns/10ps

module scan_shift_tb;

  parameter CHAINS = 4;
  parameter PROBES = 1;
  parameter DEPTH = 1000;
  parameter BITS = 256;
  parameter [CHAINS-1:0] BUS_CHAINS = 0;

  reg              core_clk = 1'b0;
  reg              bus_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  wire [PROBES-1:0] probe;

  reg [CHAINS-1:0] pattern [0:DEPTH+BITS];
  integer          length [0:CHAINS-1];
  integer          polarity [0:CHAINS-1];
  integer          checked [0:CHAINS-1];
  integer          errors [0:CHAINS-1];
  integer          first_error [0:CHAINS-1];
  integer          probe_first [0:PROBES-1];
  integer          seed;
  integer          cycle;
  integer          chain;
  integer          index;
  reg              sample;
  reg              finished;

  `include "scan_shift_dut.vh"

  function known(input value);
    known = value === 1'b0 || value === 1'b1;
  endfunction

  // a pattern of BITS bits passes every flop of a chain; one domain at a
  // time, so that a chain that holds a flop of the other clock breaks
  task shift(input bus_domain);
    begin
      cycle = 0;
      finished = 1'b0;
      while (!finished && cycle <= DEPTH + BITS) begin
        scan_in = pattern[cycle];
        #1;
        finished = 1'b1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if (BUS_CHAINS[chain] == bus_domain) begin
            sample = scan_out[chain];
            if (length[chain] < 0 && known(sample)) begin
              length[chain] = cycle;
              polarity[chain] = sample ^ pattern[0][chain];
            end
            if (length[chain] >= 0 && cycle < length[chain] + BITS) begin
              checked[chain] = checked[chain] + 1;
              if (sample !== (pattern[cycle - length[chain]][chain] ^ polarity[chain])) begin
                if (errors[chain] == 0)
                  first_error[chain] = cycle;
                errors[chain] = errors[chain] + 1;
              end
            end
            if (length[chain] < 0 || cycle < length[chain] + BITS)
              finished = 1'b0;
          end
        end
        for (index = 0; index < PROBES; index = index + 1)
          if (probe_first[index] < 0 && known(probe[index]))
            probe_first[index] = cycle;
        #1.5;
        if (bus_domain)
          bus_clk = 1'b1;
        else
          core_clk = 1'b1;
        #2.5;
        bus_clk = 1'b0;
        core_clk = 1'b0;
        cycle = cycle + 1;
      end
      $display("domain %0s cycles %0d", bus_domain ? "bus_clk" : "core_clk", cycle);
    end
  endtask

  initial begin
    seed = 1;
    for (cycle = 0; cycle <= DEPTH + BITS; cycle = cycle + 1)
      pattern[cycle] = $random(seed);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = -1;
      polarity[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    for (index = 0; index < PROBES; index = index + 1)
      probe_first[index] = -1;

    #5;
    shift(1'b0);
    if (BUS_CHAINS != 0)
      shift(1'b1);

    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("chain %0d length %0d polarity %0d checked %0d errors %0d first_error %0d",
               chain, length[chain], polarity[chain], checked[chain], errors[chain], first_error[chain]);
    for (index = 0; index < PROBES; index = index + 1)
      $display("probe %0d first %0d", index, probe_first[index]);
    $finish;
  end

endmodule
