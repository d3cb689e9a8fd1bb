// the interrupt output as if its register had lost its reset
module reset_x_irq_lost;

  initial begin
    force reset_x_tb.dut.irq = 1'bx;
    #8;
    release reset_x_tb.dut.irq;
  end

endmodule
