module long_term_accumulator (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic [2:0]  hypothesis,
  input  logic        first,
  input  logic        fetch_valid,
  input  logic [5:0]  fetch_bin,
  input  logic        sum_valid,
  input  logic [5:0]  sum_bin,
  input  logic        sum_last,
  input  logic [23:0] sum_i,
  input  logic [23:0] sum_q,
  input  logic        map_request,
  input  logic [8:0]  map_address,
  output logic        map_valid,
  output logic [49:0] map_data,
  output logic        pass_done
);

  localparam logic [23:0] SUM_MAX = 24'h7fffff;
  localparam logic [23:0] SUM_MIN = 24'h800001;

  logic             head_valid;
  logic [8:0]       head_address;
  logic             head_taken;
  logic [1:0]       rmw_write;
  logic [1:0]       rmw_fetch;
  logic [1:0]       map_fetch;

  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][63:0] bank_data;
  logic [1:0][49:0] bank_words;
  logic [49:0]      write_data;
  logic             write_last;

  logic             fetch_presented;
  logic             fetch_bank_presented;
  logic             fetch_returned;
  logic             fetch_bank_returned;
  logic             stored_clock;
  logic [49:0]      stored;

  logic             map_presented;
  logic             map_bank_presented;
  logic             map_returned;
  logic             map_bank_returned;
  logic             map_clock;

  logic [49:0]      base;
  logic [24:0]      total_i;
  logic [24:0]      total_q;
  logic             high_i;
  logic             low_i;
  logic             high_q;
  logic             low_q;
  logic [23:0]      next_i;
  logic [23:0]      next_q;
  logic             write_clock;

  map_request_queue requests (
    .clock        (clock),
    .reset        (reset),
    .push         (map_request),
    .push_address (map_address),
    .pop          (head_taken),
    .head_valid   (head_valid),
    .head_address (head_address)
  );

  // bank ports, loaded one cycle ahead; map reads take the idle cycles.
  // a bin's read is presented while its sum is still in the rotator, two
  // cycles before the sum arrives, so that read data and sum meet in the add
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    assign rmw_write[bank] = sum_valid && sum_bin[0] == bank;
    assign rmw_fetch[bank] = fetch_valid && fetch_bin[0] == bank;
    assign map_fetch[bank] = head_valid && head_address[0] == bank
                             && !rmw_write[bank] && !rmw_fetch[bank];

    always_ff @(posedge clock) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= rmw_write[bank] || rmw_fetch[bank] || map_fetch[bank];
      end
    end

    always_ff @(posedge clock) begin
      bank_write[bank] <= rmw_write[bank];
      if (rmw_write[bank]) begin
        bank_address[bank] <= {hypothesis, sum_bin[5:1]};
      end else if (rmw_fetch[bank]) begin
        bank_address[bank] <= {hypothesis, fetch_bin[5:1]};
      end else begin
        bank_address[bank] <= head_address[8:1];
      end
    end

    sram_256x64 memory (
      .clock        (clock),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   ({14'd0, write_data}),
      .read_data    (bank_data[bank])
    );

    assign bank_words[bank] = bank_data[bank][49:0];
  end

  assign head_taken = |map_fetch;

  // a bin reads in t and writes in t + 3, and the bins alternate banks
  always_ff @(posedge clock) begin
    assert (reset || !(rmw_write[0] && rmw_fetch[0]));
    assert (reset || !(rmw_write[1] && rmw_fetch[1]));
  end

  // read data of the read-modify-write
  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_presented <= 1'b0;
      fetch_returned <= 1'b0;
    end else begin
      fetch_presented <= fetch_valid;
      fetch_returned <= fetch_presented;
    end
  end

  always_ff @(posedge clock) begin
    fetch_bank_presented <= fetch_bin[0];
    fetch_bank_returned <= fetch_bank_presented;
  end

  clock_gate stored_gate (
    .clock       (clock),
    .enable      (fetch_returned || reset),
    .test_enable (test_enable),
    .gated_clock (stored_clock)
  );

  always_ff @(posedge stored_clock) begin
    stored <= bank_words[fetch_bank_returned];
  end

  // saturating add
  assign base = first ? 50'd0 : stored;
  assign total_i = {base[23], base[23:0]} + {sum_i[23], sum_i};
  assign total_q = {base[47], base[47:24]} + {sum_q[23], sum_q};
  assign high_i = !total_i[24] && total_i[23];
  assign low_i = total_i[24] && (!total_i[23] || total_i[22:0] == 23'd0);
  assign high_q = !total_q[24] && total_q[23];
  assign low_q = total_q[24] && (!total_q[23] || total_q[22:0] == 23'd0);
  assign next_i = high_i ? SUM_MAX : low_i ? SUM_MIN : total_i[23:0];
  assign next_q = high_q ? SUM_MAX : low_q ? SUM_MIN : total_q[23:0];

  clock_gate write_gate (
    .clock       (clock),
    .enable      (sum_valid || reset),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= {base[49] || high_q || low_q, base[48] || high_i || low_i, next_q, next_i};
  end

  // pass done once the last write has landed
  always_ff @(posedge clock) begin
    if (reset) begin
      write_last <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      write_last <= sum_valid && sum_last;
      pass_done <= write_last;
    end
  end

  // map read data
  always_ff @(posedge clock) begin
    if (reset) begin
      map_presented <= 1'b0;
      map_returned <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      map_presented <= head_taken;
      map_returned <= map_presented;
      map_valid <= map_returned;
    end
  end

  always_ff @(posedge clock) begin
    map_bank_presented <= head_address[0];
    map_bank_returned <= map_bank_presented;
  end

  clock_gate map_gate (
    .clock       (clock),
    .enable      (map_returned || reset),
    .test_enable (test_enable),
    .gated_clock (map_clock)
  );

  always_ff @(posedge map_clock) begin
    map_data <= bank_words[map_bank_returned];
  end

endmodule
