module pass_accumulator_rf (
  input  logic        clock,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  fakeregfile_32x46 macro (
    .rclk      (clock),
    .wclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

  // a read of the entry whose write lands at the same edge would return the
  // old sum; the schedule never does this, and a bypass is not built
  always_ff @(posedge clock) begin
    assert (!(read_enable === 1'b1 && write_enable === 1'b1 && read_address === write_address));
  end

endmodule
