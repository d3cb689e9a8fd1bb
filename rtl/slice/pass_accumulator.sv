module pass_accumulator (
  input  logic        clock,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic        first,
  input  logic [13:0] partial_i,
  input  logic [13:0] partial_q,
  output logic [45:0] sum
);

  logic [45:0] entry;
  logic [22:0] base_i;
  logic [22:0] base_q;

  // the loop is rf read data, the 23-bit add and the rf write data only
  assign base_i = first ? 23'd0 : entry[22:0];
  assign base_q = first ? 23'd0 : entry[45:23];
  assign sum[22:0] = base_i + {{9{partial_i[13]}}, partial_i};
  assign sum[45:23] = base_q + {{9{partial_q[13]}}, partial_q};

  pass_accumulator_rf entries (
    .clock         (clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (entry),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (sum)
  );

endmodule
