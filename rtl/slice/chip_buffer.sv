module chip_buffer (
  input  logic        clock,
  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic [1:0][63:0] bank_data;

  // the top never writes the buffer that a pass reads, so a read wins the port
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic read_select;
    logic write_select;

    assign read_select = read_valid && read_buffer == bank;
    assign write_select = write_valid && write_buffer == bank;

    sram_256x64 memory (
      .clock        (clock),
      .chip_enable  (read_select || write_select),
      .write_enable (!read_select),
      .address      (read_select ? read_address : write_address),
      .write_data   (write_data),
      .read_data    (bank_data[bank])
    );
  end

  assign read_data = bank_data[read_buffer];

endmodule
