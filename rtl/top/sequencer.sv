module sequencer (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              reg_clock_high,

  input  logic              chip_valid,
  input  logic              chip_first,
  input  logic [15:0]       chip_data,

  input  logic              start_request,
  input  logic [5:0]        dwell,
  input  logic [7:0][25:0]  delay_start,
  input  logic [7:0][25:0]  delay_rate,
  input  logic [7:0][31:0]  phase,
  input  logic [15:0][31:0] coefficient,

  input  logic              readout_active,
  output logic              dwell_ended,
  output logic              accepted_any,
  output logic [7:0]        hypothesis_ready,

  output logic              slice_chip_valid,
  output logic              slice_chip_first,
  output logic [15:0]       slice_chip_data,
  output logic              slice_chip_buffer,
  output logic              slice_pass_start,
  output logic [2:0]        slice_pass_hypothesis,
  output logic [9:0]        slice_pass_shift,
  output logic [31:0]       slice_pass_coeff,
  output logic [11:0]       slice_pass_cos,
  output logic [11:0]       slice_pass_sin,
  output logic              slice_pass_buffer,
  output logic              slice_pass_first,
  input  logic [7:0]        slice_pass_done,

  output logic [2:0]        status,
  output logic [1:0]        dropped_events,
  output logic [1:0]        skipped_events,
  output logic [1:0]        discarded_events,
  output logic              short_event,
  output logic              long_event,
  output logic              no_buffer_event,
  output logic              dwell_finished,
  output logic              period_cycles_event,
  output logic [15:0]       period_cycles_value
);

  localparam logic [10:0] PASS_SPACING = 11'd1040;

  // pass 7 starts 7 x 1,040 cycles after the period's first pass; the start
  // value also converts the top's view of pass_start and pass_done to their
  // partition pin cycles
  localparam logic [15:0] LAST_PASS_OFFSET = 16'd7277;

  logic        chip_valid_q;
  logic        chip_first_q;
  logic [15:0] chip_data_q;
  logic        marker;
  logic        chip;

  logic        start_request_q;
  logic        start_pending;
  logic        dwell_active;
  logic        start_seen;
  logic        taking;
  logic        begin_dwell;
  logic        new_period;
  logic [5:0]  new_index;
  logic        new_is_last;
  logic        short_drop;
  logic        last_cut;
  logic        no_buffer_drop;
  logic        accept;
  logic        discard;
  logic        skip;
  logic        dwell_end;

  logic [5:0]  period_index;
  logic        period_writing;
  logic        period_accepted;
  logic        period_buffer;
  logic [9:0]  chip_count;

  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_free;
  logic [1:0]  short_release;
  logic [1:0]  pass_release;
  logic        new_buffer;
  logic        new_writing;

  logic        queued_valid;
  logic        queued_buffer;
  logic [5:0]  queued_index;
  logic        queued_first;

  logic        engine_busy;
  logic [2:0]  current_hypothesis;
  logic [5:0]  current_index;
  logic        current_buffer;
  logic        current_first;
  logic        take_period;
  logic        prepare;
  logic        parameters_ready;
  logic        fire;
  logic        last_pass;
  logic [10:0] slot_count;
  logic        slot_open;
  logic        release_armed;
  logic        release_buffer;

  logic        pass_done;
  logic [2:0]  done_hypothesis;
  logic [7:0]  hypothesis_done;
  logic        all_started;
  logic        processing_done;
  logic [15:0] measure_count;
  logic        window_end;

  // chip pins
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      chip_valid_q <= 1'b0;
    end else begin
      chip_valid_q <= chip_valid;
    end
    chip_first_q <= chip_first;
    chip_data_q <= chip_data;
  end

  assign marker = chip_valid_q & chip_first_q;
  assign chip = chip_valid_q & ~chip_first_q;

  // a register clock pulse spans two core cycles
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      start_request_q <= 1'b0;
    end else begin
      start_request_q <= start_request;
    end
  end

  assign start_seen = start_request & ~start_request_q;

  // period decisions
  assign begin_dwell = marker & ~taking & start_pending & ~readout_active;
  assign skip = marker & ~taking & start_pending & readout_active;
  assign short_drop = marker & period_writing;
  assign last_cut = short_drop & (period_index == dwell);
  assign new_period = begin_dwell | (marker & taking & ~last_cut);
  assign new_index = begin_dwell ? 6'd0 : period_index + 6'd1;
  assign new_is_last = new_index == dwell;

  assign short_release = short_drop ? (period_buffer ? 2'b10 : 2'b01) : 2'b00;
  assign buffer_free = ~buffer_busy | short_release | pass_release;
  assign new_buffer = ~buffer_free[0];
  assign new_writing = new_period & (|buffer_free);
  assign no_buffer_drop = new_period & ~(|buffer_free);

  assign accept = chip & period_writing & (chip_count == 10'd1023);
  assign discard = chip & period_accepted;
  assign dwell_end = (accept & (period_index == dwell)) | last_cut | (no_buffer_drop & new_is_last);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      start_pending <= 1'b0;
      taking <= 1'b0;
      dwell_active <= 1'b0;
      accepted_any <= 1'b0;
      period_writing <= 1'b0;
      period_accepted <= 1'b0;
      buffer_busy <= '0;
      dwell_ended <= 1'b0;
    end else begin
      if (start_seen) begin
        start_pending <= 1'b1;
      end else if (begin_dwell) begin
        start_pending <= 1'b0;
      end

      if (dwell_end) begin
        taking <= 1'b0;
      end else if (begin_dwell) begin
        taking <= 1'b1;
      end

      if (begin_dwell) begin
        dwell_active <= 1'b1;
      end else if (processing_done) begin
        dwell_active <= 1'b0;
      end

      if (begin_dwell) begin
        accepted_any <= 1'b0;
      end else if (accept) begin
        accepted_any <= 1'b1;
      end

      if (marker) begin
        period_writing <= new_writing;
        period_accepted <= 1'b0;
      end else if (accept) begin
        period_writing <= 1'b0;
        period_accepted <= 1'b1;
      end

      buffer_busy <= (buffer_busy & ~short_release & ~pass_release) | (new_writing ? (new_buffer ? 2'b10 : 2'b01) : 2'b00);
      dwell_ended <= dwell_end;
    end
  end

  always_ff @(posedge clock) begin
    if (new_period) begin
      period_index <= new_index;
    end
    if (new_writing) begin
      period_buffer <= new_buffer;
    end
    if (marker) begin
      chip_count <= 10'd1;
    end else if (chip & period_writing) begin
      chip_count <= chip_count + 10'd1;
    end
  end

  // chip broadcast
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slice_chip_valid <= 1'b0;
    end else begin
      slice_chip_valid <= (marker & new_writing) | (chip & period_writing);
    end
    slice_chip_first <= chip_first_q;
    slice_chip_data <= chip_data_q;
    slice_chip_buffer <= marker ? new_buffer : period_buffer;
  end

  // processing queue, one period waits while another is processed
  assign take_period = ~engine_busy & queued_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      queued_valid <= 1'b0;
    end else if (accept) begin
      queued_valid <= 1'b1;
    end else if (take_period) begin
      queued_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      queued_buffer <= period_buffer;
      queued_index <= period_index;
      queued_first <= ~accepted_any;
    end
  end

  // pass engine
  assign slot_open = slot_count == PASS_SPACING;
  assign fire = parameters_ready & slot_open;
  assign last_pass = current_hypothesis == 3'd7;
  assign prepare = take_period | (fire & ~last_pass);
  assign pass_release = (release_armed & slot_open) ? (release_buffer ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      engine_busy <= 1'b0;
      slot_count <= PASS_SPACING;
      release_armed <= 1'b0;
      slice_pass_start <= 1'b0;
    end else begin
      if (take_period) begin
        engine_busy <= 1'b1;
      end else if (fire & last_pass) begin
        engine_busy <= 1'b0;
      end

      if (fire) begin
        slot_count <= 11'd1;
      end else if (!slot_open) begin
        slot_count <= slot_count + 11'd1;
      end

      if (fire & last_pass) begin
        release_armed <= 1'b1;
      end else if (slot_open) begin
        release_armed <= 1'b0;
      end

      slice_pass_start <= fire;
    end
  end

  always_ff @(posedge clock) begin
    if (take_period) begin
      current_hypothesis <= 3'd0;
      current_index <= queued_index;
      current_buffer <= queued_buffer;
      current_first <= queued_first;
    end else if (fire) begin
      current_hypothesis <= current_hypothesis + 3'd1;
    end
    if (fire & last_pass) begin
      release_buffer <= current_buffer;
    end
  end

  pass_parameters parameters (
    .clock           (clock),
    .reset_n         (reset_n),
    .prepare         (prepare),
    .fire            (fire),
    .hypothesis      (current_hypothesis),
    .period_index    (current_index),
    .buffer          (current_buffer),
    .first           (current_first),
    .delay_start     (delay_start),
    .delay_rate      (delay_rate),
    .phase           (phase),
    .coefficient     (coefficient),
    .ready           (parameters_ready),
    .pass_hypothesis (slice_pass_hypothesis),
    .pass_shift      (slice_pass_shift),
    .pass_coeff      (slice_pass_coeff),
    .pass_cos        (slice_pass_cos),
    .pass_sin        (slice_pass_sin),
    .pass_buffer     (slice_pass_buffer),
    .pass_first      (slice_pass_first)
  );

  // finished passes, which come back in start order
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      pass_done <= 1'b0;
      done_hypothesis <= '0;
      hypothesis_done <= '1;
      hypothesis_ready <= '0;
    end else begin
      pass_done <= &slice_pass_done;
      if (pass_done) begin
        done_hypothesis <= done_hypothesis + 3'd1;
      end
      for (int h = 0; h < 8; h++) begin
        if (fire && current_hypothesis == 3'(h)) begin
          hypothesis_done[h] <= 1'b0;
        end else if (pass_done && done_hypothesis == 3'(h)) begin
          hypothesis_done[h] <= 1'b1;
        end
      end
      hypothesis_ready <= all_started ? hypothesis_done : 8'd0;
    end
  end

  assign all_started = ~taking & ~queued_valid & ~engine_busy;
  assign processing_done = all_started & (&hypothesis_done);

  // processing time of a period
  always_ff @(posedge clock) begin
    if (fire & last_pass) begin
      measure_count <= LAST_PASS_OFFSET;
    end else if (measure_count != 16'hFFFF) begin
      measure_count <= measure_count + 16'd1;
    end
    if (pass_done & (done_hypothesis == 3'd7)) begin
      period_cycles_value <= measure_count;
    end
  end

  // status and events for the register domain
  assign window_end = ~reg_clock_high;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      status <= '0;
    end else if (!window_end) begin
      status <= {readout_active, start_pending, dwell_active};
    end
  end

  event_window #(.WIDTH(2)) dropped_window (
    .clock      (clock),
    .reset_n    (reset_n),
    .window_end (window_end),
    .event_in   (short_drop | no_buffer_drop),
    .count      (dropped_events)
  );

  event_window #(.WIDTH(2)) skipped_window (
    .clock      (clock),
    .reset_n    (reset_n),
    .window_end (window_end),
    .event_in   (skip),
    .count      (skipped_events)
  );

  event_window #(.WIDTH(2)) discarded_window (
    .clock      (clock),
    .reset_n    (reset_n),
    .window_end (window_end),
    .event_in   (discard),
    .count      (discarded_events)
  );

  event_window #(.WIDTH(1)) short_window (
    .clock      (clock),
    .reset_n    (reset_n),
    .window_end (window_end),
    .event_in   (short_drop),
    .count      (short_event)
  );

  event_window #(.WIDTH(1)) long_window (
    .clock      (clock),
    .reset_n    (reset_n),
    .window_end (window_end),
    .event_in   (discard),
    .count      (long_event)
  );

  event_window #(.WIDTH(1)) no_buffer_window (
    .clock      (clock),
    .reset_n    (reset_n),
    .window_end (window_end),
    .event_in   (no_buffer_drop),
    .count      (no_buffer_event)
  );

  event_window #(.WIDTH(1)) finished_window (
    .clock      (clock),
    .reset_n    (reset_n),
    .window_end (window_end),
    .event_in   (dwell_active & processing_done),
    .count      (dwell_finished)
  );

  event_window #(.WIDTH(1)) period_cycles_window (
    .clock      (clock),
    .reset_n    (reset_n),
    .window_end (window_end),
    .event_in   (pass_done & (done_hypothesis == 3'd7)),
    .count      (period_cycles_event)
  );

endmodule
