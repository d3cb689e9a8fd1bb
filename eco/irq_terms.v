// the interrupt's new logic for the netlist patch: its inputs are nets of
// the kit-update top, its outputs replace the register file's read data
// bits 2:0 and responses where the slave's response registers take them
module irq_terms (
  input  wire       clock,
  input  wire       reset_n,
  input  wire       sync_reset_n,
  input  wire       readout,
  input  wire       filling_n,
  input  wire       short_event,
  input  wire       long_event,
  input  wire       no_buffer_event,
  input  wire [2:0] errors_next,
  input  wire       write_valid,
  input  wire [9:0] write_address,
  input  wire [2:0] write_data,
  input  wire       write_strobe,
  input  wire [9:0] read_address,
  input  wire [2:0] read_data_in,
  input  wire       read_response_in,
  input  wire [1:0] write_response_in,
  output wire [2:0] read_data_out,
  output wire       read_response_out,
  output wire [1:0] write_response_out,
  output wire       irq
);

  reg  [2:0] irq_status;
  reg  [2:0] irq_enable;
  reg        readout_previous;
  reg        filling_previous;
  reg        irq_register;

  wire       write_irq_status = write_valid & write_strobe & (write_address == 10'd10);
  wire       write_irq_enable = write_valid & write_strobe & (write_address == 10'd11);
  wire       read_irq_status = read_address == 10'd10;
  wire       read_irq_enable = read_address == 10'd11;
  wire [2:0] irq_clear = write_irq_status ? write_data : 3'd0;

  // errors_next is the ERRORS flops' D: an event whose bit is cleared in
  // the same cycle leaves it 0
  wire [2:0] irq_event = {filling_previous & filling_n,
                          |({no_buffer_event, long_event, short_event} & errors_next),
                          readout_previous & ~readout};

  always @(posedge clock) begin
    if (!reset_n) begin
      readout_previous <= 1'b0;
      filling_previous <= 1'b0;
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq_register <= 1'b0;
    end else begin
      readout_previous <= readout;
      filling_previous <= ~filling_n;
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write_irq_enable) begin
        irq_enable <= write_data;
      end
      irq_register <= |(irq_status & irq_enable);
    end
  end

  // 0x028 and 0x02C answer OKAY, where the released map gives DECERR
  assign read_data_out = read_data_in | ({3{read_irq_status}} & irq_status) | ({3{read_irq_enable}} & irq_enable);
  assign read_response_out = read_response_in & ~(read_irq_status | read_irq_enable);
  assign write_response_out = write_response_in & ~{2{write_address[9:1] == 9'd5}};
  assign irq = irq_register & sync_reset_n;

endmodule
