// the readout's valid flop as if it had lost its reset
module signoff_reset_lost;

  initial begin
    force reset_x_tb.dut.map_readout.output_valid = 1'bx;
    #8;
    release reset_x_tb.dut.map_readout.output_valid;
  end

endmodule
