module axi_lite_slave (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        sync_reset_n,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic [1:0]  write_response,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data,
  input  logic [1:0]  read_response
);

  logic        address_ready;
  logic        address_valid;
  logic        data_ready;
  logic        data_valid;
  logic        read_ready;
  logic        read_address_valid;
  logic        read_valid;
  logic [1:0]  unused_write_offset;
  logic [1:0]  unused_read_offset;

  logic        write_response_valid;
  logic [1:0]  write_response_code;
  logic        write_skid_valid;
  logic [1:0]  write_skid_response;
  logic        write_hold_enable;

  logic        read_response_valid;
  logic [33:0] read_response_word;
  logic        read_skid_valid;
  logic [33:0] read_skid_word;
  logic        read_hold_enable;

  // request skid buffers
  skid_buffer #(.WIDTH(12)) write_address_buffer (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_valid  (axi_awvalid),
    .in_ready  (address_ready),
    .in_data   (axi_awaddr),
    .out_valid (address_valid),
    .out_data  ({write_address, unused_write_offset}),
    .out_pop   (write_valid)
  );

  skid_buffer #(.WIDTH(36)) write_data_buffer (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_valid  (axi_wvalid),
    .in_ready  (data_ready),
    .in_data   ({axi_wstrb, axi_wdata}),
    .out_valid (data_valid),
    .out_data  ({write_strobe, write_data}),
    .out_pop   (write_valid)
  );

  skid_buffer #(.WIDTH(12)) read_address_buffer (
    .clock     (clock),
    .reset_n   (reset_n),
    .in_valid  (axi_arvalid),
    .in_ready  (read_ready),
    .in_data   (axi_araddr),
    .out_valid (read_address_valid),
    .out_data  ({read_address, unused_read_offset}),
    .out_pop   (read_valid)
  );

  // a request is performed only when its response has a free register
  assign write_valid = address_valid & data_valid & ~write_skid_valid;
  assign read_valid = read_address_valid & ~read_skid_valid;

  // write response
  assign write_hold_enable = ~write_response_valid | axi_bready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_response_valid <= 1'b0;
      write_skid_valid <= 1'b0;
    end else if (write_hold_enable) begin
      write_response_valid <= write_skid_valid | write_valid;
      write_skid_valid <= 1'b0;
    end else if (write_valid) begin
      write_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (write_hold_enable) begin
      write_response_code <= write_skid_valid ? write_skid_response : write_response;
    end
    if (write_valid) begin
      write_skid_response <= write_response;
    end
  end

  // read response
  assign read_hold_enable = ~read_response_valid | axi_rready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_response_valid <= 1'b0;
      read_skid_valid <= 1'b0;
    end else if (read_hold_enable) begin
      read_response_valid <= read_skid_valid | read_valid;
      read_skid_valid <= 1'b0;
    end else if (read_valid) begin
      read_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (read_hold_enable) begin
      read_response_word <= read_skid_valid ? read_skid_word : {read_response, read_data};
    end
    if (read_valid) begin
      read_skid_word <= {read_response, read_data};
    end
  end

  // handshake outputs
  assign axi_awready = address_ready & sync_reset_n;
  assign axi_wready = data_ready & sync_reset_n;
  assign axi_arready = read_ready & sync_reset_n;
  assign axi_bvalid = write_response_valid & sync_reset_n;
  assign axi_rvalid = read_response_valid & sync_reset_n;
  assign axi_bresp = write_response_code;
  assign {axi_rresp, axi_rdata} = read_response_word;

endmodule
