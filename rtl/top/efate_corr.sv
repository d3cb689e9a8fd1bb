module efate_corr (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         bus_clk,
  input  logic         bus_rst_n,

  input  logic         chip_valid,
  input  logic         chip_first,
  input  logic [15:0]  chip_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_phase,

  input  logic         cube_in_valid,
  input  logic [575:0] cube_in_data,
  output logic         cube_out_valid,
  output logic [575:0] cube_out_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  logic              reg_clk;
  logic              core_reset_n;
  logic              readout_release;
  logic              slice_reset_n;
  logic              register_sync_reset_n;
  logic              register_reset_n;
  logic              reg_clock_high;

  logic              write_valid;
  logic [9:0]        write_address;
  logic [31:0]       write_data;
  logic [3:0]        write_strobe;
  logic [1:0]        write_response;
  logic [9:0]        read_address;
  logic [31:0]       read_data;
  logic [1:0]        read_response;

  logic              start_request;
  logic [5:0]        dwell;
  logic [1023:0]     code;
  logic [7:0][25:0]  delay_start;
  logic [7:0][25:0]  delay_rate;
  logic [7:0][31:0]  phase;
  logic [15:0][31:0] coefficient;

  logic [2:0]        core_status;
  logic              readout_active;
  logic [1:0]        dropped_events;
  logic [1:0]        skipped_events;
  logic [1:0]        discarded_events;
  logic              short_event;
  logic              long_event;
  logic              no_buffer_event;
  logic              dwell_finished;
  logic              period_cycles_event;
  logic [15:0]       period_cycles_value;

  logic              dwell_ended;
  logic              accepted_any;
  logic [7:0]        hypothesis_ready;

  // launch flops towards the partitions
  logic              launch_chip_valid;
  logic              launch_chip_first;
  logic [15:0]       launch_chip_data;
  logic              launch_chip_buffer;
  logic              launch_pass_start;
  logic [2:0]        launch_pass_hypothesis;
  logic [9:0]        launch_pass_shift;
  logic [31:0]       launch_pass_coeff;
  logic [11:0]       launch_pass_cos;
  logic [11:0]       launch_pass_sin;
  logic              launch_pass_buffer;
  logic              launch_pass_first;
  logic [15:0]       launch_code_block;
  logic [7:0]        launch_map_request;
  logic [8:0]        launch_map_address;

  // partition pins
  logic              pin_reset_n;
  logic              pin_chip_valid;
  logic              pin_chip_first;
  logic [15:0]       pin_chip_data;
  logic              pin_chip_buffer;
  logic              pin_pass_start;
  logic [2:0]        pin_pass_hypothesis;
  logic [9:0]        pin_pass_shift;
  logic [31:0]       pin_pass_coeff;
  logic [11:0]       pin_pass_cos;
  logic [11:0]       pin_pass_sin;
  logic              pin_pass_buffer;
  logic              pin_pass_first;
  logic [15:0]       pin_code_block;
  logic [7:0]        pin_map_request;
  logic [8:0]        pin_map_address;
  logic [7:0]        pin_pass_done;
  logic [7:0]        pin_map_valid;
  logic [7:0][49:0]  pin_map_data;

  // returns after the midpoint
  logic [7:0]        return_pass_done;
  logic [7:0]        return_map_valid;
  logic [7:0][49:0]  return_map_data;

  // core scan chains through the partitions in slice order
  logic [8:0][3:0]   scan_chain;

  clock_reset clock_reset (
    .core_clk              (core_clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .reg_clk               (reg_clk),
    .core_reset_n          (core_reset_n),
    .readout_release       (readout_release),
    .slice_reset_n         (slice_reset_n),
    .register_sync_reset_n (register_sync_reset_n),
    .register_reset_n      (register_reset_n),
    .reg_clock_high        (reg_clock_high),
    .axi_phase             (axi_phase)
  );

  // register domain
  axi_lite_slave axi_lite_slave (
    .clock          (reg_clk),
    .reset_n        (register_reset_n),
    .sync_reset_n   (register_sync_reset_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .write_response (write_response),
    .read_address   (read_address),
    .read_data      (read_data),
    .read_response  (read_response)
  );

  register_file register_file (
    .clock               (reg_clk),
    .reset_n             (register_reset_n),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_strobe        (write_strobe),
    .write_response      (write_response),
    .read_address        (read_address),
    .read_data           (read_data),
    .read_response       (read_response),
    .core_status         (core_status),
    .dropped_events      (dropped_events),
    .skipped_events      (skipped_events),
    .discarded_events    (discarded_events),
    .short_event         (short_event),
    .long_event          (long_event),
    .no_buffer_event     (no_buffer_event),
    .dwell_finished      (dwell_finished),
    .period_cycles_event (period_cycles_event),
    .period_cycles_value (period_cycles_value),
    .start_request       (start_request),
    .dwell               (dwell),
    .code                (code),
    .delay_start         (delay_start),
    .delay_rate          (delay_rate),
    .phase               (phase),
    .coefficient         (coefficient)
  );

  // core domain
  sequencer sequencer (
    .clock                 (core_clk),
    .reset_n               (core_reset_n),
    .reg_clock_high        (reg_clock_high),
    .chip_valid            (chip_valid),
    .chip_first            (chip_first),
    .chip_data             (chip_data),
    .start_request         (start_request),
    .dwell                 (dwell),
    .delay_start           (delay_start),
    .delay_rate            (delay_rate),
    .phase                 (phase),
    .coefficient           (coefficient),
    .readout_active        (readout_active),
    .dwell_ended           (dwell_ended),
    .accepted_any          (accepted_any),
    .hypothesis_ready      (hypothesis_ready),
    .slice_chip_valid      (launch_chip_valid),
    .slice_chip_first      (launch_chip_first),
    .slice_chip_data       (launch_chip_data),
    .slice_chip_buffer     (launch_chip_buffer),
    .slice_pass_start      (launch_pass_start),
    .slice_pass_hypothesis (launch_pass_hypothesis),
    .slice_pass_shift      (launch_pass_shift),
    .slice_pass_coeff      (launch_pass_coeff),
    .slice_pass_cos        (launch_pass_cos),
    .slice_pass_sin        (launch_pass_sin),
    .slice_pass_buffer     (launch_pass_buffer),
    .slice_pass_first      (launch_pass_first),
    .slice_pass_done       (return_pass_done),
    .status                (core_status),
    .dropped_events        (dropped_events),
    .skipped_events        (skipped_events),
    .discarded_events      (discarded_events),
    .short_event           (short_event),
    .long_event            (long_event),
    .no_buffer_event       (no_buffer_event),
    .dwell_finished        (dwell_finished),
    .period_cycles_event   (period_cycles_event),
    .period_cycles_value   (period_cycles_value)
  );

  code_generator code_generator (
    .clock      (core_clk),
    .pass_start (launch_pass_start),
    .code       (code),
    .code_block (launch_code_block)
  );

  map_readout map_readout (
    .clock            (core_clk),
    .rst_n            (rst_n),
    .core_release     (readout_release),
    .dwell_ended      (dwell_ended),
    .accepted_any     (accepted_any),
    .hypothesis_ready (hypothesis_ready),
    .readout_active   (readout_active),
    .map_request      (launch_map_request),
    .map_address      (launch_map_address),
    .map_valid        (return_map_valid),
    .map_data         (return_map_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .res_last         (res_last)
  );

  broadcast_pipeline broadcast_pipeline (
    .clock                 (core_clk),
    .reset_n               (slice_reset_n),
    .chip_valid            (launch_chip_valid),
    .chip_first            (launch_chip_first),
    .chip_data             (launch_chip_data),
    .chip_buffer           (launch_chip_buffer),
    .pass_start            (launch_pass_start),
    .pass_hypothesis       (launch_pass_hypothesis),
    .pass_shift            (launch_pass_shift),
    .pass_coeff            (launch_pass_coeff),
    .pass_cos              (launch_pass_cos),
    .pass_sin              (launch_pass_sin),
    .pass_buffer           (launch_pass_buffer),
    .pass_first            (launch_pass_first),
    .code_block            (launch_code_block),
    .map_request           (launch_map_request),
    .map_address           (launch_map_address),
    .slice_reset_n         (pin_reset_n),
    .slice_chip_valid      (pin_chip_valid),
    .slice_chip_first      (pin_chip_first),
    .slice_chip_data       (pin_chip_data),
    .slice_chip_buffer     (pin_chip_buffer),
    .slice_pass_start      (pin_pass_start),
    .slice_pass_hypothesis (pin_pass_hypothesis),
    .slice_pass_shift      (pin_pass_shift),
    .slice_pass_coeff      (pin_pass_coeff),
    .slice_pass_cos        (pin_pass_cos),
    .slice_pass_sin        (pin_pass_sin),
    .slice_pass_buffer     (pin_pass_buffer),
    .slice_pass_first      (pin_pass_first),
    .slice_code_block      (pin_code_block),
    .slice_map_request     (pin_map_request),
    .slice_map_address     (pin_map_address),
    .slice_pass_done       (pin_pass_done),
    .slice_map_valid       (pin_map_valid),
    .slice_map_data        (pin_map_data),
    .pass_done             (return_pass_done),
    .map_valid             (return_map_valid),
    .map_data              (return_map_data)
  );

  // range-slice partitions
  assign scan_chain[0] = scan_in[3:0];

  for (genvar s = 0; s < 8; s++) begin : partition
    corr_slice slice (
      .core_clk        (core_clk),
      .rst_n           (pin_reset_n),
      .slice_id        (3'(s)),
      .chip_valid      (pin_chip_valid),
      .chip_first      (pin_chip_first),
      .chip_data       (pin_chip_data),
      .chip_buffer     (pin_chip_buffer),
      .pass_start      (pin_pass_start),
      .pass_hypothesis (pin_pass_hypothesis),
      .pass_shift      (pin_pass_shift),
      .pass_coeff      (pin_pass_coeff),
      .pass_cos        (pin_pass_cos),
      .pass_sin        (pin_pass_sin),
      .pass_buffer     (pin_pass_buffer),
      .pass_first      (pin_pass_first),
      .code_block      (pin_code_block),
      .map_request     (pin_map_request[s]),
      .map_address     (pin_map_address),
      .map_valid       (pin_map_valid[s]),
      .map_data        (pin_map_data[s]),
      .pass_done       (pin_pass_done[s]),
      .scan_en         (scan_en),
      .scan_in         (scan_chain[s]),
      .scan_out        (scan_chain[s + 1])
    );
  end

  // bus domain
  cube_bus cube_bus (
    .bus_clk        (bus_clk),
    .bus_rst_n      (bus_rst_n),
    .scan_en        (scan_en),
    .cube_in_valid  (cube_in_valid),
    .cube_in_data   (cube_in_data),
    .cube_out_valid (cube_out_valid),
    .cube_out_data  (cube_out_data)
  );

  // the flow puts the top's own core flops after partition 7 and
  // stitches the bus chains
  assign scan_out[3:0] = scan_chain[8];
  assign scan_out[5:4] = 2'b00;

endmodule
