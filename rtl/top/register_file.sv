module register_file (
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic                 write_valid,
  input  logic [9:0]           write_address,
  input  logic [31:0]          write_data,
  input  logic [3:0]           write_strobe,
  output logic [1:0]           write_response,
  input  logic [9:0]           read_address,
  output logic [31:0]          read_data,
  output logic [1:0]           read_response,

  input  logic [2:0]           core_status,
  input  logic [1:0]           dropped_events,
  input  logic [1:0]           skipped_events,
  input  logic [1:0]           discarded_events,
  input  logic                 short_event,
  input  logic                 long_event,
  input  logic                 no_buffer_event,
  input  logic                 dwell_finished,
  input  logic                 period_cycles_event,
  input  logic [15:0]          period_cycles_value,

  output logic                 start_request,
  output logic [5:0]           dwell,
  output logic [1023:0]        code,
  output logic [7:0][25:0]     delay_start,
  output logic [7:0][25:0]     delay_rate,
  output logic [7:0][31:0]     phase,
  output logic [15:0][31:0]    coefficient
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] IDENTIFIER = 32'h4543_4F52;

  logic [31:0]      lfsr;
  logic [15:0]      dropped;
  logic [15:0]      skipped;
  logic [15:0]      discarded;
  logic [2:0]       errors;
  logic [15:0]      period_cycles;
  logic             dwell_locked;
  logic             locked;

  logic             filling;
  logic [15:0]      fill_state;
  logic [30:0]      fill_word;
  logic [31:0]      fill_word_next;
  logic [4:0]       fill_bit;
  logic [4:0]       fill_index;
  logic             fill_write;

  logic [31:0]      write_mask;
  logic             write_hit;
  logic             write_setting;
  logic             write_performed;
  logic             start_command;
  logic             fill_command;
  logic             command_refused;

  logic             write_control;
  logic             write_dwell;
  logic             write_lfsr;
  logic             write_dropped;
  logic             write_skipped;
  logic             write_discarded;
  logic             write_errors;
  logic             write_period_cycles;
  logic             write_code;
  logic             write_hypothesis;
  logic             write_coefficient;
  logic [31:0]      setting_mask;
  logic [31:0]      setting_data;
  logic             select_dwell;
  logic             select_lfsr;
  logic [7:0]       select_delay_start;
  logic [7:0]       select_delay_rate;
  logic [7:0]       select_phase;
  logic [15:0]      select_coefficient;
  logic [31:0]      select_code;
  logic [31:0]      code_data;
  logic [31:0]      code_mask;

  logic [31:0]      read_word;
  logic             read_hit;
  logic [31:0]      status;
  logic [2:0]       read_hypothesis;

  // write decode
  assign write_control = write_address == 10'd1;
  assign write_dwell = write_address == 10'd3;
  assign write_lfsr = write_address == 10'd4;
  assign write_dropped = write_address == 10'd5;
  assign write_skipped = write_address == 10'd6;
  assign write_discarded = write_address == 10'd7;
  assign write_errors = write_address == 10'd8;
  assign write_period_cycles = write_address == 10'd9;
  assign write_code = write_address[9:5] == 5'b00010;
  assign write_hypothesis = write_address[9:5] == 5'b00100 && write_address[1:0] != 2'd3;
  assign write_coefficient = write_address[9:4] == 6'b001100;

  assign write_setting = write_dwell | write_lfsr | write_code | write_hypothesis | write_coefficient;
  assign write_hit = (write_address <= 10'd9) | write_code | write_hypothesis | write_coefficient;

  assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // locking
  assign locked = dwell_locked | filling;
  assign start_command = write_control & write_strobe[0] & write_data[0];
  assign fill_command = write_control & write_strobe[0] & write_data[1];
  assign command_refused = ((start_command | fill_command) & locked) | (start_command & fill_command);

  assign write_performed = write_valid & write_hit & ~(write_setting & locked) & ~command_refused;

  always_comb begin
    if (!write_hit) begin
      write_response = DECERR;
    end else if ((write_setting & locked) | command_refused) begin
      write_response = SLVERR;
    end else begin
      write_response = OKAY;
    end
  end

  // commands
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      start_request <= 1'b0;
      dwell_locked <= 1'b0;
    end else begin
      start_request <= write_performed & start_command;
      if (write_performed & start_command) begin
        dwell_locked <= 1'b1;
      end else if (dwell_finished) begin
        dwell_locked <= 1'b0;
      end
    end
  end

  // lfsr fill
  assign fill_word_next = {fill_state[0], fill_word};
  assign fill_write = filling & (fill_bit == 5'd31);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      filling <= 1'b0;
    end else if (write_performed & fill_command) begin
      filling <= 1'b1;
    end else if (fill_write & (fill_index == 5'd31)) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (write_performed & fill_command) begin
      fill_state <= lfsr[15:0];
      fill_bit <= '0;
      fill_index <= '0;
    end else if (filling) begin
      fill_state <= (fill_state >> 1) ^ (fill_state[0] ? lfsr[31:16] : 16'd0);
      fill_word <= fill_word_next[31:1];
      fill_bit <= fill_bit + 5'd1;
      if (fill_write) begin
        fill_index <= fill_index + 5'd1;
      end
    end
  end

  // settings load zero through their write port in reset, so each flop keeps
  // a single load mux
  assign setting_mask = write_mask | {32{~reset_n}};
  assign setting_data = write_data & {32{reset_n}};

  always_comb begin
    select_dwell = ~reset_n | (write_performed & write_dwell & write_strobe[0]);
    select_lfsr = ~reset_n | (write_performed & write_lfsr);
    for (int h = 0; h < 8; h++) begin
      select_delay_start[h] = ~reset_n | (write_performed & write_hypothesis & (write_address[4:0] == {3'(h), 2'd0}));
      select_delay_rate[h] = ~reset_n | (write_performed & write_hypothesis & (write_address[4:0] == {3'(h), 2'd1}));
      select_phase[h] = ~reset_n | (write_performed & write_hypothesis & (write_address[4:0] == {3'(h), 2'd2}));
    end
    for (int f = 0; f < 16; f++) begin
      select_coefficient[f] = ~reset_n | (write_performed & write_coefficient & (write_address[3:0] == 4'(f)));
    end
    for (int i = 0; i < 32; i++) begin
      select_code[i] = ~reset_n | (write_performed & write_code & (write_address[4:0] == 5'(i))) | (fill_write & (fill_index == 5'(i)));
    end
  end

  always_ff @(posedge clock) begin
    if (select_dwell) begin
      dwell <= setting_data[5:0];
    end
    if (select_lfsr) begin
      lfsr <= (lfsr & ~setting_mask) | (setting_data & setting_mask);
    end
    for (int h = 0; h < 8; h++) begin
      if (select_delay_start[h]) begin
        delay_start[h] <= (delay_start[h] & ~setting_mask[25:0]) | (setting_data[25:0] & setting_mask[25:0]);
      end
      if (select_delay_rate[h]) begin
        delay_rate[h] <= (delay_rate[h] & ~setting_mask[25:0]) | (setting_data[25:0] & setting_mask[25:0]);
      end
      if (select_phase[h]) begin
        phase[h] <= (phase[h] & ~setting_mask) | (setting_data & setting_mask);
      end
    end
    for (int f = 0; f < 16; f++) begin
      if (select_coefficient[f]) begin
        coefficient[f] <= (coefficient[f] & ~setting_mask) | (setting_data & setting_mask);
      end
    end
  end

  // code table, written by byte or by the fill
  assign code_data = (filling ? fill_word_next : write_data) & {32{reset_n}};
  assign code_mask = filling ? 32'hFFFF_FFFF : setting_mask;

  always_ff @(posedge clock) begin
    for (int i = 0; i < 32; i++) begin
      if (select_code[i]) begin
        code[32 * i +: 32] <= (code[32 * i +: 32] & ~code_mask) | (code_data & code_mask);
      end
    end
  end

  // counters, a clear in the cycle of an event wins
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      dropped <= '0;
      skipped <= '0;
      discarded <= '0;
      errors <= '0;
      period_cycles <= '0;
    end else begin
      dropped <= (write_performed & write_dropped) ? 16'd0 : saturating_add(dropped, dropped_events);
      skipped <= (write_performed & write_skipped) ? 16'd0 : saturating_add(skipped, skipped_events);
      discarded <= (write_performed & write_discarded) ? 16'd0 : saturating_add(discarded, discarded_events);
      if (write_performed & write_errors & write_strobe[0]) begin
        errors <= (errors | {no_buffer_event, long_event, short_event}) & ~write_data[2:0];
      end else begin
        errors <= errors | {no_buffer_event, long_event, short_event};
      end
      if (write_performed & write_period_cycles) begin
        period_cycles <= '0;
      end else if (period_cycles_event && period_cycles_value > period_cycles) begin
        period_cycles <= period_cycles_value;
      end
    end
  end

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {15'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // read
  assign status = {27'd0, filling, locked, core_status};
  assign read_hypothesis = read_address[4:2];

  always_comb begin
    read_word = '0;
    read_hit = 1'b1;
    if (read_address[9:5] == 5'b00010) begin
      read_word = code[32 * read_address[4:0] +: 32];
    end else if (read_address[9:5] == 5'b00100) begin
      case (read_address[1:0])
        2'd0: read_word = {6'd0, delay_start[read_hypothesis]};
        2'd1: read_word = {6'd0, delay_rate[read_hypothesis]};
        2'd2: read_word = phase[read_hypothesis];
        default: read_hit = 1'b0;
      endcase
    end else if (read_address[9:4] == 6'b001100) begin
      read_word = coefficient[read_address[3:0]];
    end else begin
      case (read_address)
        10'd0: read_word = IDENTIFIER;
        10'd1: read_word = '0;
        10'd2: read_word = status;
        10'd3: read_word = {26'd0, dwell};
        10'd4: read_word = lfsr;
        10'd5: read_word = {16'd0, dropped};
        10'd6: read_word = {16'd0, skipped};
        10'd7: read_word = {16'd0, discarded};
        10'd8: read_word = {29'd0, errors};
        10'd9: read_word = {16'd0, period_cycles};
        default: read_hit = 1'b0;
      endcase
    end
  end

  assign read_data = read_word;
  assign read_response = read_hit ? OKAY : DECERR;

endmodule
