`timescale 1ns/1ps

module efate_corr_tb;

  localparam realtime DRIVE_DELAY = 0.05;
  localparam realtime CHECK_DELAY = 0.01;
  localparam realtime BUS_PERIOD = 1.0;
  localparam int MAP_WORDS = 4096;
  localparam int MAX_DWELLS = 2;
  localparam int MAX_CHIPS = 1 << 17;
  localparam int MAX_REGS = 2048;
  localparam int MAX_MARKERS = 1024;
  localparam int AXI_SLOTS = 4096;
  localparam int MAX_BATCH = 2048;
  localparam int MAX_ERRORS = 30;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CONTROL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] DWELL_ADDR = 12'h00C;
  localparam logic [11:0] LFSR_ADDR = 12'h010;
  localparam logic [11:0] DROPPED_ADDR = 12'h014;
  localparam logic [11:0] SKIPPED_ADDR = 12'h018;
  localparam logic [11:0] DISCARDED_ADDR = 12'h01C;
  localparam logic [11:0] ERRORS_ADDR = 12'h020;
  localparam logic [11:0] PERIOD_CYCLES_ADDR = 12'h024;
  localparam logic [11:0] CODE_ADDR = 12'h100;
  localparam logic [11:0] HYPOTHESIS_ADDR = 12'h200;
  localparam logic [11:0] COEF_ADDR = 12'h300;

  localparam logic [31:0] ID_VALUE = 32'h4543_4F52;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] FILL = 32'h2;

  localparam logic [31:0] ACTIVE = 32'h01;
  localparam logic [31:0] PENDING = 32'h02;
  localparam logic [31:0] READOUT = 32'h04;
  localparam logic [31:0] LOCKED = 32'h08;
  localparam logic [31:0] FILLING = 32'h10;

  localparam logic [31:0] SHORT = 32'h1;
  localparam logic [31:0] LONG = 32'h2;
  localparam logic [31:0] NO_BUFFER = 32'h4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam int HOLE = 0;
  localparam int SETTING = 1;
  localparam int READ_ONLY = 2;
  localparam int COUNTER = 3;
  localparam int CLEAR_ON_ONE = 4;
  localparam int COMMAND = 5;

  localparam int SETTINGS = 74;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int BUS_IDLE = 0;
  localparam int BUS_STREAM = 1;
  localparam int BUS_ALTERNATE = 2;
  localparam int BUS_BURSTS = 3;
  localparam int BUS_HELD = 4;

  // ports
  logic         core_clk;
  logic         rst_n;
  logic         bus_clk;
  logic         bus_rst_n;
  logic         chip_valid;
  logic         chip_first;
  logic [15:0]  chip_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_phase;
  logic         cube_in_valid;
  logic [575:0] cube_in_data;
  logic         cube_out_valid;
  logic [575:0] cube_out_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         res_last;
  logic         scan_en;
  logic         test_mode;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  efate_corr dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .bus_clk        (bus_clk),
    .bus_rst_n      (bus_rst_n),
    .chip_valid     (chip_valid),
    .chip_first     (chip_first),
    .chip_data      (chip_data),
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
    .axi_phase      (axi_phase),
    .cube_in_valid  (cube_in_valid),
    .cube_in_data   (cube_in_data),
    .cube_out_valid (cube_out_valid),
    .cube_out_data  (cube_out_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string       test_name;
  string       case_option;
  int          seed;
  real         core_period;
  int unsigned cycle = 0;
  int unsigned cycle_limit = 400000;
  int          error_count = 0;
  logic        bench_on = 1'b0;
  logic        verbose;

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("mismatch at cycle %0d: %s", cycle, message);
    if (error_count == MAX_ERRORS)
      finish_run();
  endfunction

  // the design's own assertions hold from reset on: flops of any start
  // value, as in a gate-level run, break them until the partitions' reset,
  // which comes from a top register, has reached them (power_up)
  initial $assertoff;

  // clocks, which stay low on their edge grid while held
  logic core_clock_held = 1'b0;
  logic bus_clock_held = 1'b0;

  initial begin
    realtime high;
    realtime low;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.909;
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    low = core_period - high;
    core_clk = 1'b0;
    forever begin
      #(low);
      if (!core_clock_held)
        core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  // bus_clk starts at an offset so that its edges stay clear of the core edges
  initial begin
    bus_clk = 1'b0;
    #0.237;
    forever begin
      #(BUS_PERIOD / 2.0);
      if (!bus_clock_held)
        bus_clk = 1'b1;
      #(BUS_PERIOD / 2.0);
      bus_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    if (cycle == cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  task automatic tick();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // a reg_clk edge is the core edge after a core cycle with axi_phase low
  task automatic reg_tick();
    do tick(); while (axi_phase !== 1'b1);
  endtask

  task automatic bus_tick();
    @(posedge bus_clk);
    #(DRIVE_DELAY);
  endtask

  // reset state of the domains
  int unsigned core_since_reset = 0;
  int unsigned bus_since_reset = 0;
  realtime     bus_edge_time = 0.0;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      core_since_reset <= 0;
    else if (core_since_reset < 32'hFFFF_0000)
      core_since_reset <= core_since_reset + 1;
  end

  always @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n)
      bus_since_reset <= 0;
    else if (bus_since_reset < 32'hFFFF_0000)
      bus_since_reset <= bus_since_reset + 1;
  end

  always @(posedge bus_clk) begin
    bus_edge_time = $realtime;
  end

  function automatic logic register_domain_in_reset();
    return !rst_n || core_since_reset < 5;
  endfunction

  function automatic logic core_domain_in_reset();
    return !rst_n || core_since_reset < 6;
  endfunction

  function automatic void check_core_outputs_quiet(input string when);
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
      fail($sformatf("AXI handshake output high %s (awready %0b wready %0b arready %0b bvalid %0b rvalid %0b)",
                     when, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    if (res_valid)
      fail($sformatf("res_valid high %s", when));
  endfunction

  // reset and phase monitor
  logic expected_phase;

  initial begin
    wait (bench_on);
    forever begin
      tick();
      if (register_domain_in_reset() &&
          (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
        fail($sformatf("AXI handshake output high in register-domain reset, %0d edges after release", core_since_reset));
      if (core_domain_in_reset() && res_valid)
        fail($sformatf("res_valid high in core-domain reset, %0d edges after release", core_since_reset));
      if (!rst_n || core_since_reset < 3)
        expected_phase = 1'b0;
      else if (core_since_reset == 3)
        expected_phase = 1'b1;
      else
        expected_phase = !expected_phase;
      if (axi_phase !== expected_phase)
        fail($sformatf("axi_phase %0b, expected %0b, %0d edges after reset release", axi_phase, expected_phase, core_since_reset));
    end
  end

  // handshake outputs against the raw resets, also between clock edges and
  // with the clock held
  always @(posedge res_valid or posedge axi_awready or posedge axi_wready or posedge axi_arready or
           posedge axi_bvalid or posedge axi_rvalid) begin
    if (bench_on && !rst_n)
      check_core_outputs_quiet("while rst_n is low");
  end

  always @(posedge cube_out_valid) begin
    if (bench_on && !bus_rst_n)
      fail("cube_out_valid rose while bus_rst_n is low");
  end

  // register map
  function automatic int reg_kind(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    if (word == ID_ADDR || word == STATUS_ADDR)
      return READ_ONLY;
    if (word == CONTROL_ADDR)
      return COMMAND;
    if (word == DWELL_ADDR || word == LFSR_ADDR)
      return SETTING;
    if (word == DROPPED_ADDR || word == SKIPPED_ADDR || word == DISCARDED_ADDR || word == PERIOD_CYCLES_ADDR)
      return COUNTER;
    if (word == ERRORS_ADDR)
      return CLEAR_ON_ONE;
    if (word >= 12'h100 && word < 12'h180)
      return SETTING;
    if (word >= 12'h200 && word < 12'h280 && word[3:2] != 2'b11)
      return SETTING;
    if (word >= 12'h300 && word < 12'h340)
      return SETTING;
    return HOLE;
  endfunction

  function automatic logic [31:0] reg_mask(input logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (reg_kind(word))
      HOLE: return 32'h0;
      COMMAND: return 32'h0;
      COUNTER: return 32'h0000_FFFF;
      CLEAR_ON_ONE: return 32'h0000_0007;
      default: begin
        if (word == STATUS_ADDR)
          return 32'h0000_001F;
        if (word == DWELL_ADDR)
          return 32'h0000_003F;
        if (word >= 12'h200 && word < 12'h280 && word[3] == 1'b0)
          return 32'h03FF_FFFF;
        return 32'hFFFF_FFFF;
      end
    endcase
  endfunction

  function automatic logic [11:0] setting_address(input int index);
    if (index == 0)
      return DWELL_ADDR;
    if (index == 1)
      return LFSR_ADDR;
    if (index < 34)
      return CODE_ADDR + 12'(4 * (index - 2));
    if (index < 58)
      return HYPOTHESIS_ADDR + 12'(16 * ((index - 34) / 3) + 4 * ((index - 34) % 3));
    return COEF_ADDR + 12'(4 * (index - 58));
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // register values as the bench expects them
  logic [31:0] shadow [1024];

  function automatic void shadow_reset();
    for (int i = 0; i < 1024; i++)
      shadow[i] = 32'h0;
    shadow[0] = ID_VALUE;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] bytes;
    if (reg_kind(address) != SETTING)
      return;
    bytes = strobe_mask(strobe) & reg_mask(address);
    shadow[address[11:2]] = (shadow[address[11:2]] & ~bytes) | (data & bytes);
  endfunction

  // axi master
  logic [11:0] wr_addr [AXI_SLOTS];
  logic [31:0] wr_data [AXI_SLOTS];
  logic [3:0]  wr_strb [AXI_SLOTS];
  int          wr_aw_delay [AXI_SLOTS];
  int          wr_w_delay [AXI_SLOTS];
  logic [1:0]  wr_resp [AXI_SLOTS];
  logic        wr_lost [AXI_SLOTS];
  int unsigned wr_aw_cycle [AXI_SLOTS];
  int unsigned wr_w_cycle [AXI_SLOTS];
  int unsigned wr_b_cycle [AXI_SLOTS];
  int          wr_issued;
  int          aw_next;
  int          w_next;
  int          b_next;
  int          aw_wait;
  int          w_wait;

  logic [11:0] rd_addr [AXI_SLOTS];
  int          rd_delay [AXI_SLOTS];
  logic [31:0] rd_data [AXI_SLOTS];
  logic [1:0]  rd_resp [AXI_SLOTS];
  logic        rd_lost [AXI_SLOTS];
  int unsigned rd_ar_cycle [AXI_SLOTS];
  int          rd_issued;
  int          ar_next;
  int          r_next;
  int          ar_wait;

  int          bready_mode;
  int          rready_mode;
  logic        b_prev_valid;
  logic        b_prev_ready;
  logic [1:0]  b_prev_resp;
  logic        r_prev_valid;
  logic        r_prev_ready;
  logic [1:0]  r_prev_resp;
  logic [31:0] r_prev_data;

  function automatic logic pick_ready(input int mode);
    if (mode == READY_HIGH)
      return 1'b1;
    if (mode == READY_RANDOM)
      return 1'($urandom_range(1, 0));
    return 1'b0;
  endfunction

  // valid and ready are both known at the drive point, so a transfer is
  // counted there and takes place at the reg_clk edge that ends the cycle
  function automatic void axi_step();
    int   slot;
    logic ready;

    // write response
    if (b_prev_valid && !b_prev_ready && (!axi_bvalid || axi_bresp != b_prev_resp))
      fail("axi_bvalid or axi_bresp changed while axi_bready was low");
    ready = pick_ready(bready_mode);
    axi_bready = ready;
    if (axi_bvalid && ready) begin
      if (b_next >= aw_next || b_next >= w_next) begin
        fail("write response with no write outstanding");
      end else begin
        slot = b_next % AXI_SLOTS;
        wr_resp[slot] = axi_bresp;
        wr_b_cycle[slot] = cycle;
        b_next++;
      end
    end
    b_prev_valid = axi_bvalid;
    b_prev_ready = ready;
    b_prev_resp = axi_bresp;

    // read data
    if (r_prev_valid && !r_prev_ready && (!axi_rvalid || axi_rresp != r_prev_resp || axi_rdata != r_prev_data))
      fail("axi_rvalid, axi_rdata or axi_rresp changed while axi_rready was low");
    ready = pick_ready(rready_mode);
    axi_rready = ready;
    if (axi_rvalid && ready) begin
      if (r_next >= ar_next) begin
        fail("read data with no read outstanding");
      end else begin
        slot = r_next % AXI_SLOTS;
        rd_data[slot] = axi_rdata;
        rd_resp[slot] = axi_rresp;
        r_next++;
      end
    end
    r_prev_valid = axi_rvalid;
    r_prev_ready = ready;
    r_prev_resp = axi_rresp;
    r_prev_data = axi_rdata;

    // write address
    axi_awvalid = 1'b0;
    axi_awaddr = 12'($urandom);
    if (aw_next < wr_issued) begin
      slot = aw_next % AXI_SLOTS;
      if (aw_wait < wr_aw_delay[slot]) begin
        aw_wait++;
      end else begin
        axi_awvalid = 1'b1;
        axi_awaddr = wr_addr[slot];
        if (axi_awready) begin
          wr_aw_cycle[slot] = cycle;
          aw_next++;
          aw_wait = 0;
        end
      end
    end

    // write data
    axi_wvalid = 1'b0;
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    if (w_next < wr_issued) begin
      slot = w_next % AXI_SLOTS;
      if (w_wait < wr_w_delay[slot]) begin
        w_wait++;
      end else begin
        axi_wvalid = 1'b1;
        axi_wdata = wr_data[slot];
        axi_wstrb = wr_strb[slot];
        if (axi_wready) begin
          wr_w_cycle[slot] = cycle;
          w_next++;
          w_wait = 0;
        end
      end
    end

    // read address
    axi_arvalid = 1'b0;
    axi_araddr = 12'($urandom);
    if (ar_next < rd_issued) begin
      slot = ar_next % AXI_SLOTS;
      if (ar_wait < rd_delay[slot]) begin
        ar_wait++;
      end else begin
        axi_arvalid = 1'b1;
        axi_araddr = rd_addr[slot];
        if (axi_arready) begin
          rd_ar_cycle[slot] = cycle;
          ar_next++;
          ar_wait = 0;
        end
      end
    end
  endfunction

  // a transfer under way when rst_n asserts is lost
  function automatic void axi_flush();
    for (int id = b_next; id < wr_issued; id++)
      wr_lost[id % AXI_SLOTS] = 1'b1;
    for (int id = r_next; id < rd_issued; id++)
      rd_lost[id % AXI_SLOTS] = 1'b1;
    aw_next = wr_issued;
    w_next = wr_issued;
    b_next = wr_issued;
    ar_next = rd_issued;
    r_next = rd_issued;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    b_prev_valid = 1'b0;
    r_prev_valid = 1'b0;
  endfunction

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = 12'h0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'h0;
    axi_rready = 1'b0;
    wait (bench_on);
    forever begin
      reg_tick();
      if (rst_n)
        axi_step();
    end
  end

  task automatic axi_push_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int aw_delay, input int w_delay, output int id);
    int slot;
    id = wr_issued;
    slot = id % AXI_SLOTS;
    wr_addr[slot] = address;
    wr_data[slot] = data;
    wr_strb[slot] = strobe;
    wr_aw_delay[slot] = aw_delay;
    wr_w_delay[slot] = w_delay;
    wr_lost[slot] = 1'b0;
    wr_issued++;
  endtask

  task automatic axi_push_read(input logic [11:0] address, input int delay, output int id);
    int slot;
    id = rd_issued;
    slot = id % AXI_SLOTS;
    rd_addr[slot] = address;
    rd_delay[slot] = delay;
    rd_lost[slot] = 1'b0;
    rd_issued++;
  endtask

  task automatic axi_wait_write(input int id, output logic [1:0] resp, output logic lost);
    int waited;
    waited = 0;
    while (b_next <= id && waited < 30000) begin
      tick();
      waited++;
    end
    if (b_next <= id) begin
      fail($sformatf("no write response for address 0x%03h", wr_addr[id % AXI_SLOTS]));
      resp = 2'b01;
      lost = 1'b1;
      return;
    end
    resp = wr_resp[id % AXI_SLOTS];
    lost = wr_lost[id % AXI_SLOTS];
  endtask

  task automatic axi_wait_read(input int id, output logic [31:0] data, output logic [1:0] resp, output logic lost);
    int waited;
    waited = 0;
    while (r_next <= id && waited < 30000) begin
      tick();
      waited++;
    end
    if (r_next <= id) begin
      fail($sformatf("no read data for address 0x%03h", rd_addr[id % AXI_SLOTS]));
      data = 32'h0;
      resp = 2'b01;
      lost = 1'b1;
      return;
    end
    data = rd_data[id % AXI_SLOTS];
    resp = rd_resp[id % AXI_SLOTS];
    lost = rd_lost[id % AXI_SLOTS];
  endtask

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "EXOKAY";
    endcase
  endfunction

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    int   id;
    logic lost;
    axi_push_write(address, data, strobe, 0, 0, id);
    axi_wait_write(id, resp, lost);
    if (lost)
      fail($sformatf("write to 0x%03h lost", address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int   id;
    logic lost;
    axi_push_read(address, 0, id);
    axi_wait_read(id, data, resp, lost);
    if (lost)
      fail($sformatf("read of 0x%03h lost", address));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] resp;
    write_reg(address, data, strobe, resp);
    if (resp !== expected)
      fail($sformatf("%s: write 0x%08h to 0x%03h got %s, expected %s", what, data, address, resp_name(resp), resp_name(expected)));
    if (resp == OKAY)
      shadow_write(address, data, strobe);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_resp,
                             input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    read_reg(address, data, resp);
    if (resp !== expected_resp)
      fail($sformatf("%s: read of 0x%03h got %s, expected %s", what, address, resp_name(resp), resp_name(expected_resp)));
    if (data !== expected)
      fail($sformatf("%s: read of 0x%03h got 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    read_reg(STATUS_ADDR, status, resp);
    if (resp !== OKAY)
      fail($sformatf("STATUS read got %s", resp_name(resp)));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int max_cycles, input string what);
    logic [31:0] status;
    int unsigned start;
    start = cycle;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        return;
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: STATUS 0x%02h after %0d cycles", what, status, max_cycles));
        return;
      end
    end
  endtask

  // batches of pipelined accesses, checked in issue order
  int          batch_count;
  logic        batch_is_write [MAX_BATCH];
  int          batch_id [MAX_BATCH];
  logic [11:0] batch_addr [MAX_BATCH];
  logic [31:0] batch_data [MAX_BATCH];
  logic [3:0]  batch_strb [MAX_BATCH];
  logic [31:0] batch_expected [MAX_BATCH];
  logic [1:0]  batch_resp [MAX_BATCH];

  function automatic void batch_begin();
    batch_count = 0;
  endfunction

  task automatic batch_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay, input logic [1:0] expected_resp);
    int id;
    axi_push_write(address, data, strobe, aw_delay, w_delay, id);
    batch_is_write[batch_count] = 1'b1;
    batch_id[batch_count] = id;
    batch_addr[batch_count] = address;
    batch_data[batch_count] = data;
    batch_strb[batch_count] = strobe;
    batch_resp[batch_count] = expected_resp;
    batch_count++;
  endtask

  task automatic batch_read(input logic [11:0] address, input int delay, input logic [31:0] expected,
                            input logic [1:0] expected_resp);
    int id;
    axi_push_read(address, delay, id);
    batch_is_write[batch_count] = 1'b0;
    batch_id[batch_count] = id;
    batch_addr[batch_count] = address;
    batch_expected[batch_count] = expected;
    batch_resp[batch_count] = expected_resp;
    batch_count++;
  endtask

  task automatic batch_check(input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    logic        lost;
    for (int i = 0; i < batch_count; i++) begin
      if (batch_is_write[i]) begin
        axi_wait_write(batch_id[i], resp, lost);
        if (lost)
          fail($sformatf("%s: write to 0x%03h lost", what, batch_addr[i]));
        else if (resp !== batch_resp[i])
          fail($sformatf("%s: write 0x%08h strobe %b to 0x%03h got %s, expected %s", what, batch_data[i],
                         batch_strb[i], batch_addr[i], resp_name(resp), resp_name(batch_resp[i])));
        if (!lost && resp == OKAY)
          shadow_write(batch_addr[i], batch_data[i], batch_strb[i]);
      end else begin
        axi_wait_read(batch_id[i], data, resp, lost);
        if (lost)
          fail($sformatf("%s: read of 0x%03h lost", what, batch_addr[i]));
        else if (resp !== batch_resp[i] || data !== batch_expected[i])
          fail($sformatf("%s: read of 0x%03h got 0x%08h %s, expected 0x%08h %s", what, batch_addr[i], data,
                         resp_name(resp), batch_expected[i], resp_name(batch_resp[i])));
      end
    end
    batch_count = 0;
  endtask

  // result sink
  logic [63:0] map_mem [MAX_DWELLS * MAP_WORDS];
  int          res_count;
  int          res_limit;
  int          res_mode;
  int          res_hold_at;
  logic        res_hold;
  int unsigned res_map_end_cycle [MAX_DWELLS];
  logic        res_prev_valid;
  logic        res_prev_ready;
  logic        res_prev_last;
  logic [63:0] res_prev_data;

  function automatic string word_text(input logic [63:0] word);
    return $sformatf("h %0d r %0d MI %0d MQ %0d flags %b%b top %b", word[61:59], word[58:50],
                     $signed(word[23:0]), $signed(word[47:24]), word[49], word[48], word[63:62]);
  endfunction

  function automatic void sink_step();
    logic ready;
    if (core_domain_in_reset()) begin
      res_prev_valid = 1'b0;
      res_ready = 1'b0;
      return;
    end
    if (res_prev_valid && !res_prev_ready) begin
      if (!res_valid)
        fail("res_valid dropped while res_ready was low");
      else if (res_data !== res_prev_data || res_last !== res_prev_last)
        fail("res_data or res_last changed while res_ready was low");
    end
    ready = pick_ready(res_mode);
    if (res_hold && res_count == res_hold_at)
      ready = 1'b0;
    res_ready = ready;
    if (res_valid && ready) begin
      if (res_count >= res_limit) begin
        fail($sformatf("result word %0d not expected: %s", res_count, word_text(res_data)));
      end else begin
        if (res_data !== map_mem[res_count])
          fail($sformatf("map word %0d: got %s, expected %s", res_count, word_text(res_data), word_text(map_mem[res_count])));
        if (res_last !== (res_count % MAP_WORDS == MAP_WORDS - 1))
          fail($sformatf("res_last %0b at map word %0d", res_last, res_count % MAP_WORDS));
        if (res_count % MAP_WORDS == MAP_WORDS - 1)
          res_map_end_cycle[res_count / MAP_WORDS] = cycle;
        if (verbose && res_count % 512 == 0)
          $display("map word %0d at cycle %0d", res_count, cycle - chip_start_cycle);
      end
      res_count++;
    end
    res_prev_valid = res_valid;
    res_prev_ready = ready;
    res_prev_data = res_data;
    res_prev_last = res_last;
  endfunction

  initial begin
    res_ready = 1'b0;
    wait (bench_on);
    forever begin
      tick();
      sink_step();
    end
  end

  function automatic void arm_sink(input int words, input int mode);
    res_count = 0;
    res_limit = words;
    res_mode = mode;
    res_hold = 1'b0;
    res_hold_at = -1;
  endfunction

  // the map of a dwell with no accepted period
  function automatic void make_zero_map();
    for (int i = 0; i < MAP_WORDS; i++)
      map_mem[i] = {2'b00, 3'(i / 512), 9'(i % 512), 50'h0};
  endfunction

  task automatic wait_results(input int words, input int max_cycles, input string what);
    int unsigned start;
    start = cycle;
    while (res_count < words) begin
      tick();
      if (cycle - start > max_cycles) begin
        fail($sformatf("%s: %0d of %0d result words after %0d cycles", what, res_count, words, max_cycles));
        return;
      end
    end
  endtask

  // chip stream
  logic [63:0] regs_mem [MAX_REGS];
  logic [31:0] chips_mem [MAX_CHIPS];
  logic [31:0] expect_mem [8];
  int          reg_count;
  int          chip_count;
  int          dwells;
  int unsigned chip_time [MAX_CHIPS];
  int          marker_count;
  int unsigned marker_time [MAX_MARKERS];
  int unsigned chip_start_cycle;
  int unsigned chip_end_time;
  string       case_name;

  function automatic void idle_chip();
    chip_valid = 1'b0;
    chip_first = 1'($urandom);
    chip_data = 16'($urandom);
  endfunction

  task automatic play_chips(input int first, input int last);
    int gap;
    if (first == 0)
      chip_start_cycle = cycle;
    for (int i = first; i < last; i++) begin
      gap = int'(chips_mem[i][31:17]);
      repeat (gap) begin
        idle_chip();
        tick();
      end
      if (cycle != chip_start_cycle + chip_time[i])
        fail($sformatf("chip %0d of case %s sent late", i, case_name));
      chip_valid = 1'b1;
      chip_first = chips_mem[i][16];
      chip_data = chips_mem[i][15:0];
      tick();
    end
    idle_chip();
  endtask

  task automatic send_period(input int chips, input int gap);
    for (int i = 0; i < chips; i++) begin
      repeat (gap) begin
        idle_chip();
        tick();
      end
      chip_valid = 1'b1;
      chip_first = (i == 0);
      chip_data = 16'($urandom);
      tick();
    end
    idle_chip();
  endtask

  task automatic load_case(input string name);
    string       base;
    int unsigned time_now;
    base = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < MAX_REGS; i++)
      regs_mem[i] = '1;
    for (int i = 0; i < MAX_CHIPS; i++)
      chips_mem[i] = '1;
    for (int i = 0; i < MAX_DWELLS * MAP_WORDS; i++)
      map_mem[i] = '1;
    for (int i = 0; i < 8; i++)
      expect_mem[i] = '1;
    $readmemh({base, "_regs.hex"}, regs_mem);
    $readmemh({base, "_chips.hex"}, chips_mem);
    $readmemh({base, "_map.hex"}, map_mem);
    $readmemh({base, "_expect.hex"}, expect_mem);

    reg_count = 0;
    while (reg_count < MAX_REGS && regs_mem[reg_count] != '1)
      reg_count++;
    chip_count = 0;
    while (chip_count < MAX_CHIPS && chips_mem[chip_count] != '1)
      chip_count++;
    dwells = int'(expect_mem[4]);
    if (reg_count == MAX_REGS || chip_count == MAX_CHIPS)
      fail($sformatf("case %s: register or chip list has no end marker", name));
    if (dwells < 1 || dwells > MAX_DWELLS) begin
      fail($sformatf("case %s: %0d dwells", name, dwells));
      dwells = 1;
    end
    for (int i = 0; i < dwells * MAP_WORDS; i++)
      if (map_mem[i][63:62] != 2'b00) begin
        fail($sformatf("case %s: map file ends at word %0d", name, i));
        break;
      end

    time_now = 0;
    marker_count = 0;
    for (int i = 0; i < chip_count; i++) begin
      time_now += int'(chips_mem[i][31:17]);
      chip_time[i] = time_now;
      if (chips_mem[i][16] && marker_count < MAX_MARKERS) begin
        marker_time[marker_count] = time_now;
        marker_count++;
      end
      time_now += 1;
    end
    chip_end_time = time_now;
    $display("case %s: %0d register writes, %0d chips in %0d cycles, %0d markers, %0d dwells", name, reg_count,
             chip_count, chip_end_time, marker_count, dwells);
  endtask

  task automatic fill_and_wait(input logic [31:0] max_reg_cycles);
    int          id;
    logic [1:0]  resp;
    logic        lost;
    int unsigned fill_done;
    int unsigned last_busy;
    axi_push_write(CONTROL_ADDR, FILL, 4'hF, 0, 0, id);
    axi_wait_write(id, resp, lost);
    if (resp !== OKAY)
      fail($sformatf("FILL got %s", resp_name(resp)));
    fill_done = wr_b_cycle[id % AXI_SLOTS];
    last_busy = fill_done;
    forever begin
      int read_id;
      logic [31:0] data;
      axi_push_read(STATUS_ADDR, 0, read_id);
      axi_wait_read(read_id, data, resp, lost);
      if ((data & FILLING) == 0)
        break;
      last_busy = rd_ar_cycle[read_id % AXI_SLOTS];
      if (last_busy - fill_done > 2 * max_reg_cycles + 200)
        break;
    end
    // the fill ran at least from its response to the last busy read's address
    if (last_busy - fill_done > 2 * max_reg_cycles)
      fail($sformatf("LFSR fill still running %0d core cycles after FILL", last_busy - fill_done));
  endtask

  task automatic write_case_regs(output logic start_written);
    logic [11:0] address;
    logic [31:0] data;
    start_written = 1'b0;
    batch_begin();
    for (int i = 0; i < reg_count; i++) begin
      address = regs_mem[i][43:32];
      data = regs_mem[i][31:0];
      if (reg_kind(address) == COMMAND) begin
        batch_check({case_name, " registers"});
        if ((data & FILL) != 0)
          fill_and_wait(1100);
        if ((data & START) != 0) begin
          expect_write(CONTROL_ADDR, START, 4'hF, OKAY, {case_name, " START"});
          start_written = 1'b1;
        end
      end else begin
        batch_write(address, data, 4'hF, 0, 0, OKAY);
        if (batch_count == MAX_BATCH)
          batch_check({case_name, " registers"});
      end
    end
    batch_check({case_name, " registers"});
  endtask

  task automatic check_counters(input logic check_skipped);
    expect_read(DROPPED_ADDR, expect_mem[0], OKAY, {case_name, " DROPPED"});
    if (check_skipped)
      expect_read(SKIPPED_ADDR, expect_mem[1], OKAY, {case_name, " SKIPPED"});
    expect_read(DISCARDED_ADDR, expect_mem[2], OKAY, {case_name, " DISCARDED"});
    expect_read(ERRORS_ADDR, expect_mem[3], OKAY, {case_name, " ERRORS"});
  endtask

  // bus reference: two-stage reset synchronizer, three valid and data stages
  logic [1:0]   bus_sync_model;
  logic [2:0]   bus_valid_model;
  logic [575:0] bus_data_model [3];
  int           bus_mode;
  int           bus_run;
  logic         bus_run_valid;
  int           bus_words;
  logic [575:0] bus_reset_data;
  logic [575:0] bus_held_data;

  function automatic logic [575:0] random_bus_word();
    logic [575:0] word;
    for (int i = 0; i < 18; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  always @(posedge bus_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_sync_model <= 2'b00;
      bus_valid_model <= 3'b000;
    end else begin
      bus_sync_model <= {bus_sync_model[0], 1'b1};
      if (!bus_sync_model[1])
        bus_valid_model <= 3'b000;
      else
        bus_valid_model <= {bus_valid_model[1:0], cube_in_valid};
    end
  end

  always @(posedge bus_clk) begin
    bus_data_model[0] <= cube_in_data;
    bus_data_model[1] <= bus_data_model[0];
    bus_data_model[2] <= bus_data_model[1];
  end

  function automatic void bus_step();
    if (cube_out_valid !== bus_valid_model[2])
      fail($sformatf("cube_out_valid %0b, expected %0b, %0d bus edges after bus reset release", cube_out_valid,
                     bus_valid_model[2], bus_since_reset));
    else if (cube_out_valid && cube_out_data !== bus_data_model[2])
      fail("cube_out_data differs from cube_in_data three bus_clk edges before");
    if (cube_out_valid)
      bus_words++;

    if (bus_mode == BUS_HELD)
      cube_in_data = bus_since_reset == 0 ? bus_reset_data : bus_held_data;
    else
      cube_in_data = random_bus_word();
    case (bus_mode)
      BUS_STREAM: cube_in_valid = 1'b1;
      BUS_ALTERNATE: cube_in_valid = !cube_in_valid;
      BUS_BURSTS: begin
        if (bus_run == 0) begin
          bus_run_valid = !bus_run_valid;
          bus_run = bus_run_valid ? $urandom_range(24, 1) : $urandom_range(8, 1);
        end
        bus_run--;
        cube_in_valid = bus_run_valid;
      end
      default: cube_in_valid = 1'b0;
    endcase
    // the first cycle in which the bus takes data after its reset
    if (bus_since_reset == 2 && bus_mode != BUS_HELD)
      cube_in_valid = 1'b1;
  endfunction

  initial begin
    cube_in_valid = 1'b0;
    cube_in_data = '0;
    bus_run = 0;
    bus_run_valid = 1'b0;
    wait (bench_on);
    forever begin
      bus_tick();
      bus_step();
    end
  end

  // resets
  task automatic avoid_bus_edge();
    realtime phase;
    phase = $realtime - bus_edge_time;
    if (phase < 0.03 || phase > BUS_PERIOD - 0.03)
      #0.06;
  endtask

  // called at a drive point; the reset lasts the given number of core periods
  task automatic pulse_core_reset(input int periods, input realtime offset);
    #(offset);
    rst_n = 1'b0;
    res_limit = res_count;
    axi_flush();
    shadow_reset();
    #(CHECK_DELAY);
    check_core_outputs_quiet("just after rst_n fell");
    #(periods * core_period - CHECK_DELAY);
    rst_n = 1'b1;
  endtask

  task automatic pulse_bus_reset(input int periods);
    avoid_bus_edge();
    bus_rst_n = 1'b0;
    #(CHECK_DELAY);
    if (cube_out_valid)
      fail("cube_out_valid high just after bus_rst_n fell");
    #(periods * BUS_PERIOD - CHECK_DELAY);
    bus_rst_n = 1'b1;
  endtask

  // an AXI write and read presented from the release on are taken in the
  // first register cycle out of reset, the one that ends at core edge 7
  task automatic check_first_access(input string what);
    int          write_id;
    int          read_id;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  resp;
    logic        lost;
    int unsigned first;
    value = 32'($urandom_range(63, 1));
    axi_push_write(DWELL_ADDR, value, 4'hF, 0, 0, write_id);
    axi_push_read(ID_ADDR, 0, read_id);
    do tick(); while (core_since_reset < 5);
    if (core_since_reset != 5 || !rst_n)
      fail($sformatf("%s: lost track of the reset release", what));
    if (!axi_awready || !axi_wready || !axi_arready)
      fail($sformatf("%s: AXI not ready in the first register cycle after reset (awready %0b wready %0b arready %0b)",
                     what, axi_awready, axi_wready, axi_arready));
    first = cycle;
    axi_wait_write(write_id, resp, lost);
    if (lost || resp !== OKAY)
      fail($sformatf("%s: first write after reset got %s", what, resp_name(resp)));
    else
      shadow_write(DWELL_ADDR, value, 4'hF);
    if (wr_aw_cycle[write_id % AXI_SLOTS] != first || wr_w_cycle[write_id % AXI_SLOTS] != first)
      fail($sformatf("%s: first write after reset taken %0d/%0d cycles after the first register cycle", what,
                     wr_aw_cycle[write_id % AXI_SLOTS] - first, wr_w_cycle[write_id % AXI_SLOTS] - first));
    axi_wait_read(read_id, data, resp, lost);
    if (lost || resp !== OKAY || data !== ID_VALUE)
      fail($sformatf("%s: first read after reset got 0x%08h %s", what, data, resp_name(resp)));
    if (rd_ar_cycle[read_id % AXI_SLOTS] != first)
      fail($sformatf("%s: first read after reset taken %0d cycles after the first register cycle", what,
                     rd_ar_cycle[read_id % AXI_SLOTS] - first));
    expect_read(DWELL_ADDR, value, OKAY, {what, ", DWELL after the first write"});
  endtask

  task automatic wait_bus_released();
    while (bus_since_reset < 8)
      bus_tick();
    tick();
  endtask

  // called at the release with cube_in_valid high in every cycle, so the
  // first word out is the one taken in the cycle that ends at edge 3
  task automatic check_bus_first_word(input string what);
    while (!cube_out_valid && bus_since_reset < 12)
      bus_tick();
    if (bus_since_reset != 5)
      fail($sformatf("%s: first cube_out_valid at bus edge %0d after the release, expected edge 5", what,
                     bus_since_reset));
  endtask

  task automatic reset_core(input int periods);
    tick();
    pulse_core_reset(periods, CHECK_DELAY);
    do tick(); while (core_since_reset < 6);
  endtask

  // both resets fall after time 0, so that flops of any start value see them
  task automatic power_up();
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    bus_rst_n = 1'b0;
    ticks(2);
    bench_on = 1'b1;
    ticks(4);
    $asserton;
    #(CHECK_DELAY);
    avoid_bus_edge();
    rst_n = 1'b1;
    bus_rst_n = 1'b1;
    check_first_access("power-up reset");
    wait_bus_released();
  endtask

  task automatic reset_and_reload(input string name);
    reset_core(4);
    load_case(name);
  endtask

  // a case from the reference model, start to counters
  task automatic run_case(input string name, input int mode);
    logic start_written;
    reset_and_reload(name);
    write_case_regs(start_written);
    if (!start_written)
      expect_write(CONTROL_ADDR, START, 4'hF, OKAY, {name, " START"});
    arm_sink(dwells * MAP_WORDS, mode);
    fork
      play_chips(0, chip_count);
      wait_results(dwells * MAP_WORDS, chip_end_time + 30000 * dwells + (mode == READY_HIGH ? 0 : 10000), name);
    join
    ticks(16);
    check_counters(1'b1);
    expect_read(STATUS_ADDR, 32'h0, OKAY, {name, " STATUS after the map"});
  endtask

  function automatic int map_nonzero();
    int count;
    count = 0;
    for (int i = 0; i < dwells * MAP_WORDS; i++)
      if (map_mem[i][47:0] != 48'h0)
        count++;
    return count;
  endfunction

  // tests
  task automatic test_workload();
    logic [31:0] period_cycles;
    logic [1:0]  resp;
    run_case("workload", READY_HIGH);
    read_reg(PERIOD_CYCLES_ADDR, period_cycles, resp);
    if (resp !== OKAY)
      fail($sformatf("PERIOD_CYCLES read got %s", resp_name(resp)));
    $display("FIGURE period_cycles %0d", period_cycles);
    // seven pass starts 1,040 apart and the last pass's 1,024 lane cycles
    if (period_cycles < 7 * 1040 + 1024)
      fail($sformatf("PERIOD_CYCLES %0d is shorter than eight passes", period_cycles));
    expect_write(PERIOD_CYCLES_ADDR, $urandom, 4'hF, OKAY, "PERIOD_CYCLES clear");
    expect_read(PERIOD_CYCLES_ADDR, 32'h0, OKAY, "PERIOD_CYCLES after the clear");
  endtask

  task automatic test_targets();
    if (case_option == "" || case_option == "targets") begin
      run_case("targets", READY_HIGH);
      if (map_nonzero() < 64)
        fail($sformatf("targets case has %0d nonzero words", map_nonzero()));
    end
    if (case_option == "" || case_option == "phasors") begin
      run_case("phasors", READY_HIGH);
      if (map_nonzero() < 4000)
        fail($sformatf("phasors case has %0d nonzero words", map_nonzero()));
    end
  endtask

  // flags are sticky, so a flagged sum may have left the rail again
  task automatic test_saturation();
    int flagged;
    int railed;
    load_case("saturation");
    flagged = 0;
    railed = 0;
    for (int i = 0; i < dwells * MAP_WORDS; i++) begin
      if (map_mem[i][49:48] != 2'b00)
        flagged++;
      for (int part = 0; part < 2; part++)
        if (map_mem[i][24 * part +: 24] == 24'h7FFFFF || map_mem[i][24 * part +: 24] == 24'h800001) begin
          railed++;
          if (!map_mem[i][48 + part])
            fail($sformatf("saturation case word %0d: sum at the rail without its flag", i));
        end
    end
    $display("saturation: %0d flagged words, %0d sums at the rail", flagged, railed);
    if (flagged == 0)
      fail("saturation case sets no flag");
    run_case("saturation", READY_HIGH);
  endtask

  task automatic test_markers();
    if (case_option == "" || case_option == "markers")
      run_case("markers", READY_HIGH);
    if (case_option == "" || case_option == "reuse")
      run_case("reuse", READY_HIGH);
    if (case_option == "" || case_option == "queued")
      run_case("queued", READY_HIGH);
    if (case_option == "" || case_option == "released")
      run_case("released", READY_HIGH);
    if (case_option == "" || case_option == "dropped_only") begin
      run_case("dropped_only", READY_HIGH);
      for (int i = 0; i < MAP_WORDS; i++)
        if (map_mem[i] != {2'b00, 3'(i / 512), 9'(i % 512), 50'h0}) begin
          fail($sformatf("dropped_only case word %0d is not zero", i));
          break;
        end
    end
  endtask

  // register traffic whose responses do not depend on the lock state
  task automatic handshake_traffic(input int count);
    logic [11:0] address;
    int          pick;
    batch_begin();
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(5, 0);
      case (pick)
        0: batch_write(CONTROL_ADDR, 32'h0, 4'hF, $urandom_range(2, 0), $urandom_range(2, 0), OKAY);
        1: batch_write(12'h028 + 12'(4 * $urandom_range(50, 0)), $urandom, 4'hF, $urandom_range(2, 0),
                       $urandom_range(2, 0), DECERR);
        2: batch_write(ERRORS_ADDR, 32'h0, 4'hF, 0, $urandom_range(3, 0), OKAY);
        3: batch_read(12'h20C + 12'(16 * $urandom_range(7, 0)), $urandom_range(2, 0), 32'h0, DECERR);
        4: batch_read(ID_ADDR, 0, ID_VALUE, OKAY);
        default: begin
          address = setting_address($urandom_range(SETTINGS - 1, 0));
          batch_read(address, $urandom_range(1, 0), shadow[address[11:2]], OKAY);
        end
      endcase
    end
    batch_check("handshake traffic");
  endtask

  task automatic test_handshake();
    logic start_written;
    string name;
    int rounds;
    name = case_option == "" ? "targets" : case_option;
    reset_and_reload(name);
    write_case_regs(start_written);
    if (!start_written)
      expect_write(CONTROL_ADDR, START, 4'hF, OKAY, {name, " START"});
    arm_sink(dwells * MAP_WORDS, READY_RANDOM);
    bready_mode = READY_RANDOM;
    rready_mode = READY_RANDOM;
    rounds = 0;
    fork
      play_chips(0, chip_count);
      wait_results(dwells * MAP_WORDS, chip_end_time + 30000, name);
      begin
        while (res_count == 0 && cycle - chip_start_cycle < chip_end_time + 20000)
          tick();
        while (res_count < dwells * MAP_WORDS && res_count < res_limit) begin
          handshake_traffic(24);
          rounds++;
        end
      end
    join
    handshake_traffic(24);
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    $display("handshake: %0d rounds of register traffic during the readout", rounds);
    if (rounds < 4)
      fail($sformatf("only %0d rounds of register traffic during the readout", rounds));
    ticks(16);
    check_counters(1'b1);
    expect_read(STATUS_ADDR, 32'h0, OKAY, {name, " STATUS after the map"});
  endtask

  // skipped periods: markers after the second START and before the first
  // marker after the first map's last word
  int unsigned second_start_early;
  int unsigned second_start_late;
  int          hold_cycles;

  task automatic backtoback_control(output int skipped_low, output int skipped_high);
    logic [31:0] status;
    int          id;
    logic [1:0]  resp;
    logic        lost;
    int unsigned release_time;
    logic        seen_active;

    // second START as soon as the first dwell, once seen active, is no longer
    seen_active = 1'b0;
    forever begin
      read_status(status);
      if ((status & ACTIVE) != 0)
        seen_active = 1'b1;
      if (seen_active && (status & (ACTIVE | PENDING)) == 0)
        break;
      if (res_count >= MAP_WORDS || cycle - chip_start_cycle > chip_end_time + 20000) begin
        fail("first dwell still active at the end of its map");
        break;
      end
    end
    axi_push_write(CONTROL_ADDR, START, 4'hF, 0, 0, id);
    axi_wait_write(id, resp, lost);
    if (lost || resp !== OKAY)
      fail($sformatf("second START got %s", resp_name(resp)));
    second_start_early = wr_aw_cycle[id % AXI_SLOTS] - chip_start_cycle;
    second_start_late = wr_b_cycle[id % AXI_SLOTS] - chip_start_cycle;
    read_status(status);
    if ((status & (PENDING | READOUT)) != (PENDING | READOUT))
      fail($sformatf("STATUS 0x%02h after the second START, expected PENDING and READOUT", status));
    if (res_count >= MAP_WORDS)
      fail("first map sent before the second START");

    // hold the last word for a while, released at least 200 cycles from any marker
    release_time = second_start_late + hold_cycles;
    for (int m = 0; m < marker_count; m++)
      if (marker_time[m] + 200 > release_time && marker_time[m] < release_time + 200)
        release_time = marker_time[m] > second_start_late + 200 ? marker_time[m] - 200 : marker_time[m] + 200;
    while (cycle - chip_start_cycle < release_time || res_count < MAP_WORDS - 1)
      tick();
    res_hold = 1'b0;
    while (res_count < MAP_WORDS)
      tick();

    skipped_low = 0;
    skipped_high = 0;
    for (int m = 0; m < marker_count; m++) begin
      if (marker_time[m] > second_start_late && marker_time[m] < res_map_end_cycle[0] - chip_start_cycle)
        skipped_low++;
      if (marker_time[m] >= second_start_early && marker_time[m] < res_map_end_cycle[0] - chip_start_cycle)
        skipped_high++;
    end
    $display("backtoback: second START at %0d, first map end at %0d, %0d periods skipped", second_start_late,
             res_map_end_cycle[0] - chip_start_cycle, skipped_low);
  endtask

  task automatic test_backtoback();
    logic        start_written;
    int          skipped_low;
    int          skipped_high;
    logic [31:0] skipped;
    logic [1:0]  resp;
    reset_and_reload("backtoback");
    if (dwells != 2)
      fail($sformatf("backtoback case has %0d dwells", dwells));
    write_case_regs(start_written);
    if (!start_written)
      expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "backtoback START");
    arm_sink(dwells * MAP_WORDS, READY_HIGH);
    res_hold_at = MAP_WORDS - 1;
    res_hold = 1'b1;
    fork
      play_chips(0, chip_count);
      wait_results(dwells * MAP_WORDS, chip_end_time + 40000, "backtoback");
      backtoback_control(skipped_low, skipped_high);
    join
    ticks(16);
    check_counters(1'b0);
    read_reg(SKIPPED_ADDR, skipped, resp);
    if (skipped < skipped_low || skipped > skipped_high)
      fail($sformatf("SKIPPED %0d, expected %0d", skipped, skipped_low));
    expect_read(STATUS_ADDR, 32'h0, OKAY, "backtoback STATUS after the maps");
  endtask

  task automatic lfsr_reference(input logic [31:0] lfsr, output logic [31:0] code [32]);
    logic [15:0] state;
    state = lfsr[15:0];
    for (int c = 0; c < 1024; c++) begin
      code[c / 32][c % 32] = state[0];
      state = (state >> 1) ^ (state[0] ? lfsr[31:16] : 16'h0);
    end
  endtask

  task automatic check_code(input logic [31:0] code [32], input string what);
    batch_begin();
    for (int i = 0; i < 32; i++)
      batch_read(CODE_ADDR + 12'(4 * i), 0, code[i], OKAY);
    batch_check(what);
  endtask

  task automatic test_lfsr_fill();
    logic [31:0] file_code [32];
    logic [31:0] bench_code [32];
    logic [31:0] lfsr;
    logic [31:0] status;
    logic        found;
    int          id;
    logic [1:0]  resp;
    logic        lost;

    for (int i = 0; i < MAX_REGS; i++)
      regs_mem[i] = '1;
    for (int i = 0; i < 32; i++)
      file_code[i] = 32'hDEAD_BEEF;
    $readmemh("tests/cases/lfsr_regs.hex", regs_mem);
    $readmemh("tests/cases/lfsr_code.hex", file_code);
    found = 1'b0;
    lfsr = 32'h0;
    for (int i = 0; i < MAX_REGS && regs_mem[i] != '1; i++)
      if (regs_mem[i][43:32] == LFSR_ADDR) begin
        lfsr = regs_mem[i][31:0];
        found = 1'b1;
      end
    if (!found)
      fail("lfsr case writes no LFSR value");
    lfsr_reference(lfsr, bench_code);
    for (int i = 0; i < 32; i++)
      if (bench_code[i] !== file_code[i])
        fail($sformatf("lfsr_code.hex word %0d is 0x%08h, the fill rule gives 0x%08h", i, file_code[i], bench_code[i]));

    expect_write(LFSR_ADDR, lfsr, 4'hF, OKAY, "LFSR");
    axi_push_write(CONTROL_ADDR, FILL, 4'hF, 0, 0, id);
    axi_wait_write(id, resp, lost);
    if (resp !== OKAY)
      fail($sformatf("FILL got %s", resp_name(resp)));

    // refused while the fill runs
    read_status(status);
    if ((status & (FILLING | LOCKED)) != (FILLING | LOCKED))
      fail($sformatf("STATUS 0x%02h during the fill, expected FILLING and LOCKED", status));
    expect_write(CODE_ADDR, $urandom, 4'hF, SLVERR, "CODE[0] during the fill");
    expect_write(LFSR_ADDR, $urandom, 4'hF, SLVERR, "LFSR during the fill");
    expect_write(DWELL_ADDR, $urandom, 4'hF, SLVERR, "DWELL during the fill");
    expect_write(CONTROL_ADDR, START, 4'hF, SLVERR, "START during the fill");
    expect_write(CONTROL_ADDR, FILL, 4'hF, SLVERR, "FILL during the fill");
    expect_read(LFSR_ADDR, lfsr, OKAY, "LFSR during the fill");
    wait_status(FILLING | LOCKED, 32'h0, 2400, "LFSR fill");
    for (int i = 0; i < 32; i++)
      shadow[CODE_ADDR[11:2] + 10'(i)] = bench_code[i];
    check_code(file_code, "code table after the LFSR fill");
    expect_read(LFSR_ADDR, lfsr, OKAY, "LFSR after the fill");

    // a seed of 0 gives an all-zero code
    expect_write(LFSR_ADDR, {lfsr[31:16], 16'h0}, 4'hF, OKAY, "LFSR seed 0");
    fill_and_wait(1100);
    for (int i = 0; i < 32; i++) begin
      bench_code[i] = 32'h0;
      shadow[CODE_ADDR[11:2] + 10'(i)] = 32'h0;
    end
    check_code(bench_code, "code table after a fill from seed 0");
  endtask

  task automatic test_registers();
    logic [11:0] address;
    logic [31:0] status;
    int          first_id;

    // writes to holes, then every address for DECERR, reset values and aliasing
    batch_begin();
    for (int h = 0; h < 8; h++)
      batch_write(12'h20C + 12'(16 * h), $urandom, 4'hF, 0, 0, DECERR);
    for (int i = 0; i < 48; i++) begin
      do address = {10'($urandom), 2'b00}; while (reg_kind(address) != HOLE);
      batch_write(address, $urandom, 4'($urandom), 0, 0, DECERR);
    end
    batch_write(12'h028, $urandom, 4'hF, 0, 0, DECERR);
    batch_write(12'h0FC, $urandom, 4'hF, 0, 0, DECERR);
    batch_write(12'h180, $urandom, 4'hF, 0, 0, DECERR);
    batch_write(12'h280, $urandom, 4'hF, 0, 0, DECERR);
    batch_write(12'h340, $urandom, 4'hF, 0, 0, DECERR);
    batch_write(12'hFFC, $urandom, 4'hF, 0, 0, DECERR);
    batch_check("writes to holes");
    batch_begin();
    for (int word = 0; word < 1024; word++) begin
      address = {10'(word), 2'($urandom)};
      batch_read(address, 0, shadow[word], reg_kind(address) == HOLE ? DECERR : OKAY);
    end
    batch_check("reset values");

    // read-only registers and the command register
    expect_write(ID_ADDR, $urandom, 4'hF, OKAY, "write to ID");
    expect_write(STATUS_ADDR, $urandom, 4'hF, OKAY, "write to STATUS");
    expect_write(CONTROL_ADDR, 32'h0, 4'hF, OKAY, "CONTROL 0");
    expect_read(ID_ADDR, ID_VALUE, OKAY, "ID after a write");
    expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after writes");
    expect_read(CONTROL_ADDR, 32'h0, OKAY, "CONTROL");

    // settings read back with byte strobes
    batch_begin();
    for (int i = 0; i < SETTINGS; i++)
      batch_write(setting_address(i), $urandom, 4'hF, 0, 0, OKAY);
    batch_check("settings");
    for (int round = 0; round < 2; round++) begin
      batch_begin();
      for (int i = 0; i < SETTINGS; i++)
        batch_write(setting_address(i), $urandom, 4'($urandom), 0, 0, OKAY);
      batch_check("settings with strobes");
      batch_begin();
      for (int i = 0; i < SETTINGS; i++) begin
        address = setting_address(i);
        batch_read(address, 0, shadow[address[11:2]], OKAY);
      end
      batch_check("settings read back");
    end

    // address and data in different cycles
    batch_begin();
    batch_write(CODE_ADDR + 12'h10, $urandom, 4'hF, 0, 5, OKAY);
    batch_write(CODE_ADDR + 12'h14, $urandom, 4'hF, 6, 0, OKAY);
    batch_write(COEF_ADDR + 12'h08, $urandom, 4'hF, 1, 3, OKAY);
    batch_write(COEF_ADDR + 12'h0C, $urandom, 4'h5, 3, 1, OKAY);
    batch_check("address and data apart");
    for (int i = 0; i < 2; i++) begin
      expect_read(CODE_ADDR + 12'h10 + 12'(4 * i), shadow[CODE_ADDR[11:2] + 10'(4 + i)], OKAY, "address and data apart");
      expect_read(COEF_ADDR + 12'h08 + 12'(4 * i), shadow[COEF_ADDR[11:2] + 10'(2 + i)], OKAY, "address and data apart");
    end

    // back-to-back writes and reads against held responses
    bready_mode = READY_LOW;
    batch_begin();
    for (int i = 0; i < 6; i++)
      batch_write(CODE_ADDR + 12'(4 * (20 + i)), $urandom, 4'hF, 0, 0, OKAY);
    first_id = batch_id[0];
    repeat (24) reg_tick();
    for (int i = 0; i < 2; i++)
      if (aw_next <= first_id + i || w_next <= first_id + i)
        fail($sformatf("write %0d of a back-to-back pair not taken with the response held", i));
    if (aw_next > first_id + 1 && w_next > first_id + 1 &&
        (wr_aw_cycle[(first_id + 1) % AXI_SLOTS] - wr_aw_cycle[first_id % AXI_SLOTS] != 2 ||
         wr_w_cycle[(first_id + 1) % AXI_SLOTS] - wr_w_cycle[first_id % AXI_SLOTS] != 2))
      fail("two writes not taken in consecutive register cycles");
    if (b_next > first_id)
      fail("write response taken while axi_bready was low");
    bready_mode = READY_HIGH;
    batch_check("back-to-back writes");
    rready_mode = READY_LOW;
    batch_begin();
    for (int i = 0; i < 6; i++) begin
      address = CODE_ADDR + 12'(4 * (20 + i));
      batch_read(address, 0, shadow[address[11:2]], OKAY);
    end
    first_id = batch_id[0];
    repeat (24) reg_tick();
    if (ar_next <= first_id + 1)
      fail("two reads not taken with the read data held");
    else if (rd_ar_cycle[(first_id + 1) % AXI_SLOTS] - rd_ar_cycle[first_id % AXI_SLOTS] != 2)
      fail("two reads not taken in consecutive register cycles");
    rready_mode = READY_HIGH;
    batch_check("back-to-back reads");

    test_lfsr_fill();

    // locked settings during a dwell of four periods
    expect_write(DWELL_ADDR, 32'h3, 4'hF, OKAY, "DWELL");
    expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START");
    read_status(status);
    if ((status & LOCKED) == 0 || (status & (ACTIVE | PENDING)) == 0 || (status & (READOUT | FILLING)) != 0)
      fail($sformatf("STATUS 0x%02h after START", status));
    batch_begin();
    for (int i = 0; i < SETTINGS; i++)
      batch_write(setting_address(i), $urandom, 4'($urandom_range(15, 1)), 0, 0, SLVERR);
    batch_write(CONTROL_ADDR, START, 4'hF, 0, 0, SLVERR);
    batch_write(CONTROL_ADDR, FILL, 4'hF, 0, 0, SLVERR);
    batch_write(CONTROL_ADDR, START | FILL, 4'hF, 0, 0, SLVERR);
    batch_write(CONTROL_ADDR, 32'h0, 4'hF, 0, 0, OKAY);
    batch_check("locked settings");
    batch_begin();
    for (int i = 0; i < SETTINGS; i++) begin
      address = setting_address(i);
      batch_read(address, 0, shadow[address[11:2]], OKAY);
    end
    batch_check("locked settings unchanged");

    // short periods: DROPPED and the SHORT flag, W1C and counter clears
    send_period(5, 0);
    send_period(5, 1);
    ticks(8);
    expect_read(DROPPED_ADDR, 32'h1, OKAY, "DROPPED after a short period");
    expect_read(ERRORS_ADDR, SHORT, OKAY, "ERRORS after a short period");
    expect_write(ERRORS_ADDR, 32'h0, 4'hF, OKAY, "ERRORS write 0");
    expect_write(ERRORS_ADDR, LONG | NO_BUFFER, 4'hF, OKAY, "ERRORS write of other bits");
    expect_read(ERRORS_ADDR, SHORT, OKAY, "ERRORS kept");
    expect_write(ERRORS_ADDR, 32'hFFFF_FFF9, 4'h1, OKAY, "ERRORS write 1 to SHORT");
    expect_read(ERRORS_ADDR, 32'h0, OKAY, "ERRORS cleared");
    expect_write(DROPPED_ADDR, 32'h0000_1234, 4'hF, OKAY, "DROPPED clear");
    expect_read(DROPPED_ADDR, 32'h0, OKAY, "DROPPED cleared");
    make_zero_map();
    arm_sink(MAP_WORDS, READY_LOW);
    for (int i = 0; i < 3; i++)
      send_period(3 + i, i);
    ticks(8);
    expect_read(DROPPED_ADDR, 32'h3, OKAY, "DROPPED after the clear");
    expect_read(ERRORS_ADDR, SHORT, OKAY, "ERRORS after the clear");
    expect_read(SKIPPED_ADDR, 32'h0, OKAY, "SKIPPED");
    expect_read(DISCARDED_ADDR, 32'h0, OKAY, "DISCARDED");

    // the dwell ended with all periods dropped: a zero map, held at word 0
    wait_status(READOUT | LOCKED | ACTIVE, READOUT, 400, "readout of a dropped dwell");
    expect_write(DWELL_ADDR, 32'h5, 4'hF, OKAY, "DWELL while the map is sent");
    expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START while the map is sent");
    expect_read(STATUS_ADDR, READOUT | PENDING | LOCKED, OKAY, "STATUS with a start pending");
    expect_write(CONTROL_ADDR, START, 4'hF, SLVERR, "START while a start is pending");
    expect_write(DWELL_ADDR, 32'h7, 4'hF, SLVERR, "DWELL while a start is pending");
    send_period(4, 0);
    ticks(8);
    expect_read(SKIPPED_ADDR, 32'h1, OKAY, "SKIPPED after a marker with a start pending");
    expect_write(SKIPPED_ADDR, $urandom, 4'hF, OKAY, "SKIPPED clear");
    expect_read(SKIPPED_ADDR, 32'h0, OKAY, "SKIPPED cleared");
    expect_write(DISCARDED_ADDR, $urandom, 4'hF, OKAY, "DISCARDED clear");
    expect_write(PERIOD_CYCLES_ADDR, $urandom, 4'hF, OKAY, "PERIOD_CYCLES clear");
    res_mode = READY_HIGH;
    wait_results(MAP_WORDS, 12000, "zero map");
    ticks(4);

    // the pending dwell starts at the next marker
    read_status(status);
    if ((status & READOUT) != 0)
      fail($sformatf("STATUS 0x%02h after the map", status));
    send_period(4, 0);
    ticks(8);
    expect_read(STATUS_ADDR, ACTIVE | LOCKED, OKAY, "STATUS after the pending dwell started");
    expect_read(DWELL_ADDR, 32'h5, OKAY, "DWELL of the pending dwell");
    expect_read(SKIPPED_ADDR, 32'h0, OKAY, "SKIPPED after the pending dwell started");

    // DISCARDED saturates; with reset coefficients every sum is zero
    reset_core(4);
    make_zero_map();
    arm_sink(MAP_WORDS, READY_HIGH);
    expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START of a one-period dwell");
    send_period(1024 + 65540, 0);
    wait_results(MAP_WORDS, 12000, "map of a one-period dwell");
    ticks(8);
    expect_read(DISCARDED_ADDR, 32'h0000_FFFF, OKAY, "DISCARDED saturated");
    expect_read(ERRORS_ADDR, LONG, OKAY, "ERRORS after a long period");
    expect_read(DROPPED_ADDR, 32'h0, OKAY, "DROPPED after a long period");
    expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after a long period");
  endtask

  // a bus stage's clock gate is enabled while the stage is in reset, so two
  // edges into a reset the output holds the first stage's word from before
  // it. the first stage's gate also passes its release edge, which ends a
  // cycle in reset, and the words sent in the last two cycles of the first
  // reset differ, so the first and second stages then hold different words
  task automatic bus_gates_in_reset();
    bus_reset_data = random_bus_word();
    bus_held_data = random_bus_word();
    bus_mode = BUS_HELD;
    repeat (4) bus_tick();
    pulse_bus_reset(2);
    while (bus_since_reset < 8)
      bus_tick();
    bus_reset_data = random_bus_word();
    pulse_bus_reset(2);
    if (cube_out_data !== bus_held_data)
      fail("cube_out_data two bus_clk edges into a reset is not the first stage's word from before it");
    while (bus_since_reset < 8)
      bus_tick();
  endtask

  // bus_rst_n with every stage full and bus_clk held low
  task automatic bus_reset_clock_held();
    bus_mode = BUS_STREAM;
    repeat (8) bus_tick();
    if (!cube_out_valid)
      fail("bus not streaming before a reset with bus_clk held");
    bus_clock_held = 1'b1;
    @(negedge bus_clk);
    #(BUS_PERIOD);
    bus_rst_n = 1'b0;
    #(CHECK_DELAY);
    if (cube_out_valid)
      fail("cube_out_valid high just after bus_rst_n fell with bus_clk held");
    #(2 * BUS_PERIOD);
    if (cube_out_valid)
      fail("cube_out_valid high in a reset with bus_clk held");
    bus_clock_held = 1'b0;
    repeat (2) bus_tick();
    bus_rst_n = 1'b1;
    check_bus_first_word("bus_rst_n with bus_clk held");
    repeat (50) bus_tick();
  endtask

  task automatic test_bus();
    int words;
    bus_mode = BUS_STREAM;
    repeat (300) bus_tick();
    bus_mode = BUS_ALTERNATE;
    repeat (300) bus_tick();
    bus_mode = BUS_BURSTS;
    repeat (1500) bus_tick();
    bus_mode = BUS_STREAM;
    repeat (50) bus_tick();
    pulse_bus_reset(2);
    check_bus_first_word("bus_rst_n with every stage full");
    repeat (300) bus_tick();
    bus_reset_clock_held();
    bus_gates_in_reset();
    bus_mode = BUS_IDLE;
    repeat (20) bus_tick();
    words = bus_words;
    $display("bus: %0d words checked", words);
    if (words < 1500)
      fail($sformatf("only %0d bus words seen", words));
  endtask

  task automatic start_dropped_dwell(input int mode);
    logic start_written;
    write_case_regs(start_written);
    if (!start_written)
      expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "dropped_only START");
    arm_sink(MAP_WORDS, mode);
    play_chips(0, chip_count);
  endtask

  // rst_n while a map word waits at a stalled sink; a word taken after the
  // release would be a stale transfer
  task automatic reset_with_word_waiting(input logic clock_held);
    string what;
    what = clock_held ? "rst_n with a word waiting and core_clk held" : "rst_n with a word waiting";
    start_dropped_dwell(READY_LOW);
    for (int i = 0; i < 2000 && !res_valid; i++)
      tick();
    ticks($urandom_range(8, 1));
    if (!res_valid || res_ready)
      fail($sformatf("%s: no word waiting before the reset (res_valid %0b res_ready %0b)", what, res_valid, res_ready));

    if (clock_held) begin
      core_clock_held = 1'b1;
      @(negedge core_clk);
      #(core_period);
      rst_n = 1'b0;
      res_limit = res_count;
      axi_flush();
      shadow_reset();
      #(CHECK_DELAY);
      check_core_outputs_quiet("just after rst_n fell with core_clk held");
      #(2 * core_period);
      check_core_outputs_quiet("in a reset with core_clk held");
      core_clock_held = 1'b0;
      ticks(2);
      #(CHECK_DELAY);
      rst_n = 1'b1;
    end else begin
      pulse_core_reset(2, 0.1 + 0.001 * $urandom_range(600, 0));
    end

    res_mode = READY_HIGH;
    check_first_access(what);
    expect_read(STATUS_ADDR, 32'h0, OKAY, {what, ", STATUS"});
    ticks(200);
    if (res_count != res_limit)
      fail($sformatf("%s: %0d result words taken after the release", what, res_count - res_limit));
  endtask

  task automatic test_resets();
    logic [31:0] status;
    int          id;
    int unsigned accepted;
    int          words;

    bus_mode = BUS_BURSTS;
    load_case("dropped_only");
    make_zero_map();

    // both resets together at their minimum length
    bus_mode = BUS_STREAM;
    tick();
    fork
      pulse_core_reset(2, CHECK_DELAY);
      begin
        #(CHECK_DELAY);
        pulse_bus_reset(2);
      end
    join
    fork
      check_first_access("both resets at minimum length");
      check_bus_first_word("both resets at minimum length");
    join
    bus_mode = BUS_BURSTS;
    wait_bus_released();

    // bus reset alone in a burst, during a readout and register traffic
    start_dropped_dwell(READY_RANDOM);
    while (res_count < 1000)
      tick();
    words = bus_words;
    bus_mode = BUS_STREAM;
    fork
      begin
        repeat (20) bus_tick();
        pulse_bus_reset(2);
        repeat (20) bus_tick();
      end
      repeat (12) begin
        expect_read(ID_ADDR, ID_VALUE, OKAY, "ID during a bus reset");
        expect_read(DWELL_ADDR, shadow[DWELL_ADDR[11:2]], OKAY, "DWELL during a bus reset");
      end
    join
    bus_mode = BUS_BURSTS;
    if (bus_words - words < 20)
      fail("bus stream not taken around its reset");
    wait_results(MAP_WORDS, 12000, "readout across a bus reset");
    ticks(16);
    check_counters(1'b1);
    expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after a readout across a bus reset");

    // rst_n in a readout with a write and a read held in the slave
    start_dropped_dwell(READY_RANDOM);
    while (res_count < 700)
      tick();
    bready_mode = READY_LOW;
    rready_mode = READY_LOW;
    axi_push_write(CODE_ADDR + 12'h14, $urandom, 4'hF, 0, 0, id);
    axi_push_read(ID_ADDR, 0, id);
    axi_push_write(CODE_ADDR + 12'h18, $urandom, 4'hF, 0, 0, id);
    axi_push_read(DWELL_ADDR, 0, id);
    repeat (6) reg_tick();
    if (!axi_bvalid || !axi_rvalid)
      fail("no response held before the reset");
    pulse_core_reset(3, 0.2 + 0.001 * $urandom_range(200, 0));
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    check_first_access("rst_n during a readout");
    expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after a reset in a readout");
    expect_read(CODE_ADDR + 12'h14, 32'h0, OKAY, "CODE after a reset");
    ticks(200);
    if (res_count != res_limit)
      fail("result words after a reset in a readout");

    reset_with_word_waiting(1'b0);
    reset_with_word_waiting(1'b1);

    // rst_n in a period, during a counter clear, in each reg_clk phase
    for (int phase = 0; phase < 2; phase++) begin
      expect_write(DWELL_ADDR, 32'h1, 4'hF, OKAY, "DWELL");
      expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START before a period");
      arm_sink(0, READY_HIGH);
      fork
        send_period(800, 0);
        begin
          ticks(400);
          axi_push_write(DROPPED_ADDR, 32'h0, 4'hF, 0, 0, id);
          while (aw_next <= id || w_next <= id)
            tick();
          if (axi_phase != 1'(phase))
            tick();
          pulse_core_reset(2, CHECK_DELAY);
          check_first_access($sformatf("rst_n in a period, phase %0d", phase));
        end
      join
      expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after a reset in a period");
      check_counters_zero("after a reset in a period");
      send_period(16, 0);
      ticks(8);
      expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after a marker following a reset");
    end

    // rst_n at each core cycle of a START write crossing into core_clk
    for (int delay = 0; delay < 4; delay++) begin
      axi_push_write(CONTROL_ADDR, START, 4'hF, 0, 0, id);
      while (aw_next <= id || w_next <= id)
        tick();
      accepted = cycle;
      ticks(delay);
      pulse_core_reset(2, CHECK_DELAY);
      check_first_access($sformatf("rst_n %0d cycles into a START write", delay));
      expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after a reset in a START write");
      send_period(16, 0);
      ticks(8);
      expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after a marker following a reset in a START write");
    end

    // both resets together from a random state
    load_case("dropped_only");
    make_zero_map();
    fork
      start_dropped_dwell(READY_RANDOM);
      begin
        bready_mode = READY_RANDOM;
        rready_mode = READY_RANDOM;
        ticks($urandom_range(400, 100));
        for (int i = 0; i < 8; i++) begin
          axi_push_write(CODE_ADDR + 12'(4 * i), $urandom, 4'hF, 0, 0, id);
          axi_push_read(setting_address($urandom_range(SETTINGS - 1, 0)), 0, id);
        end
        ticks($urandom_range(30, 1));
      end
    join
    ticks($urandom_range(300, 10));
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    fork
      pulse_core_reset(2, 0.01 + 0.001 * $urandom_range(300, 0));
      begin
        #(CHECK_DELAY);
        pulse_bus_reset(2);
      end
    join
    check_first_access("both resets from a random state");
    wait_bus_released();
    expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after both resets");
    check_counters_zero("after both resets");

    // a full dwell after the resets
    start_dropped_dwell(READY_HIGH);
    wait_results(MAP_WORDS, 12000, "readout after the resets");
    ticks(16);
    check_counters(1'b1);
    expect_read(STATUS_ADDR, 32'h0, OKAY, "STATUS after the last readout");

    reset_in_last_drain();
  endtask

  // the final drain of a period's last pass sends its last four sums 8,340 to
  // 8,343 cycles after the period's last chip
  localparam int LAST_DRAIN_RESET = 8340;
  localparam int LAST_DRAIN_RESETS = 4;

  // rst_n in each of those cycles, one period of reset settings each; the cut
  // pass must not count as finished in the next period, whose PERIOD_CYCLES
  // stays 0 until its own last pass has written the map
  task automatic reset_in_last_drain();
    int unsigned accepted;
    logic [31:0] period_cycles;
    logic [1:0]  resp;

    reset_core(2);
    make_zero_map();
    for (int offset = LAST_DRAIN_RESET; offset < LAST_DRAIN_RESET + LAST_DRAIN_RESETS; offset++) begin
      arm_sink(MAP_WORDS, READY_HIGH);
      expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START before a reset in the last drain");
      send_period(1024, 0);
      accepted = cycle;
      while (cycle < accepted + 7 * 1040 + 520)
        tick();
      expect_read(PERIOD_CYCLES_ADDR, 32'h0, OKAY, "PERIOD_CYCLES in the last pass after a reset");
      while (cycle < accepted + offset)
        tick();
      pulse_core_reset(2, CHECK_DELAY);
      do tick(); while (core_since_reset < 6);
    end

    // the period after the last reset runs to its map
    arm_sink(MAP_WORDS, READY_HIGH);
    expect_write(CONTROL_ADDR, START, 4'hF, OKAY, "START after the resets in the last drain");
    send_period(1024, 0);
    wait_results(MAP_WORDS, 20000, "map after the resets in the last drain");
    ticks(16);
    read_reg(PERIOD_CYCLES_ADDR, period_cycles, resp);
    if (resp !== OKAY || period_cycles < 7 * 1040 + 1024)
      fail($sformatf("PERIOD_CYCLES %0d (%s) after the resets in the last drain", period_cycles, resp_name(resp)));
  endtask

  task automatic check_counters_zero(input string what);
    expect_read(DROPPED_ADDR, 32'h0, OKAY, {"DROPPED ", what});
    expect_read(SKIPPED_ADDR, 32'h0, OKAY, {"SKIPPED ", what});
    expect_read(DISCARDED_ADDR, 32'h0, OKAY, {"DISCARDED ", what});
    expect_read(ERRORS_ADDR, 32'h0, OKAY, {"ERRORS ", what});
    expect_read(PERIOD_CYCLES_ADDR, 32'h0, OKAY, {"PERIOD_CYCLES ", what});
  endtask

  // main
  initial begin
    int limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_option))
      case_option = "";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 3000;
    if (!$value$plusargs("max_cycles=%d", limit))
      limit = 400000;
    cycle_limit = limit;
    shadow_reset();
    wr_issued = 0;
    aw_next = 0;
    w_next = 0;
    b_next = 0;
    rd_issued = 0;
    ar_next = 0;
    r_next = 0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
    bready_mode = READY_HIGH;
    rready_mode = READY_HIGH;
    b_prev_valid = 1'b0;
    r_prev_valid = 1'b0;
    res_prev_valid = 1'b0;
    arm_sink(0, READY_HIGH);
    bus_mode = BUS_IDLE;
    bus_words = 0;
    chip_start_cycle = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 6'h0;
    idle_chip();

    power_up();
    case (test_name)
      "workload": test_workload();
      "targets": test_targets();
      "handshake": test_handshake();
      "backtoback": test_backtoback();
      "markers": test_markers();
      "saturation": test_saturation();
      "resets": test_resets();
      "registers": test_registers();
      "bus": test_bus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    ticks(8);
    finish_run();
  end

endmodule
