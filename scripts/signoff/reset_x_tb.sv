`timescale 1ns/100fs

module reset_x_tb;

  parameter CYCLES = 300;

  logic         core_clk = 1'b0;
  logic         bus_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         bus_rst_n = 1'b1;

  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;
  logic         cube_out_valid;
  logic [575:0] cube_out_data;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_last;
  logic [5:0]   scan_out;
`ifdef CONTROL_IRQ
  logic         irq;
`endif

  logic         core_checked = 1'b0;
  logic         bus_checked = 1'b0;
  integer       core_samples = 0;
  integer       edges_since_release = 0;
  integer       bus_samples = 0;

  always #0.4545 core_clk = ~core_clk;
  always #0.5 bus_clk = ~bus_clk;

  // idle inputs: no valid, every ready high
  efate_corr dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .bus_clk        (bus_clk),
    .bus_rst_n      (bus_rst_n),
    .chip_valid     (1'b0),
    .chip_first     (1'b0),
    .chip_data      (16'h0000),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     (12'h000),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'h0000_0000),
    .axi_wstrb      (4'h0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     (12'h000),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_phase      (axi_phase),
`ifdef CONTROL_IRQ
    .irq            (irq),
`endif
    .cube_in_valid  (1'b0),
    .cube_in_data   (576'd0),
    .cube_out_valid (cube_out_valid),
    .cube_out_data  (cube_out_data),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .res_last       (res_last),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (6'b000000),
    .scan_out       (scan_out)
  );

  task automatic report(input string name, input logic [1:0] value);
    if ($isunknown(value))
      $display("unknown %s %0.3f %b", name, $realtime, value);
  endtask

  always @(posedge core_clk)
    edges_since_release = edges_since_release + 1;

  // sampled in the middle of each cycle from the first release on; the
  // handshakes are held low in reset, while the response codes and res_last
  // count once both domains have left reset, after the sixth core edge
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples = core_samples + 1;
      report("axi_awready", axi_awready);
      report("axi_wready", axi_wready);
      report("axi_bvalid", axi_bvalid);
      report("axi_arready", axi_arready);
      report("axi_rvalid", axi_rvalid);
      report("axi_phase", axi_phase);
      report("res_valid", res_valid);
`ifdef CONTROL_IRQ
      report("irq", irq);
`endif
      if (edges_since_release > 6) begin
        report("axi_bresp", axi_bresp);
        report("axi_rresp", axi_rresp);
        report("res_last", res_last);
      end
    end
  end

  always @(negedge bus_clk) begin
    if (bus_checked) begin
      bus_samples = bus_samples + 1;
      report("cube_out_valid", cube_out_valid);
    end
  end

  task automatic mark(input string event_name);
    $display("event %s %0.3f", event_name, $realtime);
  endtask

  // the partitions' reset comes through the broadcast pipeline and their pin
  // flops, so they run on unknown state for some cycles after the first
  // assertion of rst_n, and their assertions fire until it arrives
  logic [7:0] slice_in_reset;
  for (genvar index = 0; index < 8; index++) begin : slice_reset
    assign slice_in_reset[index] = dut.partition[index].slice.reset === 1'b1;
  end

`ifdef CONTROL_IRQ
  initial $display("control irq");

`endif
  initial begin
    wait (&slice_in_reset);
    mark("slice_reset");
  end

  // minimum reset lengths, released between clock edges
  initial begin
    #3.2;
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    mark("both_assert");
    #1.818;
    rst_n = 1'b1;
    edges_since_release = 0;
    mark("core_release");
    #0.182;
    bus_rst_n = 1'b1;
    mark("bus_release");
    core_checked = 1'b1;
    bus_checked = 1'b1;

    #(CYCLES * 0.909);
    rst_n = 1'b0;
    mark("core_assert");
    #1.818;
    rst_n = 1'b1;
    edges_since_release = 0;
    mark("core_release");

    #(CYCLES * 0.909);
    bus_rst_n = 1'b0;
    mark("bus_assert");
    #2.0;
    bus_rst_n = 1'b1;
    mark("bus_release");

    #(CYCLES * 1.0);
    $display("samples core_clk %0d bus_clk %0d", core_samples, bus_samples);
    $finish;
  end

endmodule
