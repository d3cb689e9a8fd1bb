module map_readout (
  input  logic             clock,
  input  logic             rst_n,
  input  logic             core_release,

  input  logic             dwell_ended,
  input  logic             accepted_any,
  input  logic [7:0]       hypothesis_ready,
  output logic             readout_active,

  output logic [7:0]       map_request,
  output logic [8:0]       map_address,
  input  logic [7:0]       map_valid,
  input  logic [7:0][49:0] map_data,

  output logic             res_valid,
  input  logic             res_ready,
  output logic [63:0]      res_data,
  output logic             res_last
);

  localparam int DEPTH = 4;

  logic                   sync_reset_n;
  logic                   reset_release;
  logic                   reset_n;

  logic                   zero_map;
  logic [11:0]            request_index;
  logic                   requests_done;
  logic                   request;
  logic                   partition_change;
  logic [2:0]             outstanding;
  logic [2:0]             credit_used;

  logic                   response_valid;
  logic [49:0]            response_data;
  logic [49:0]            response_merge;

  logic [DEPTH-1:0][49:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fill;
  logic                   pop;

  logic [11:0]            word_index;
  logic                   words_done;
  logic                   word_available;
  logic                   hold_enable;
  logic                   load;
  logic                   output_valid;

  // east reset: the local synchronizer asserts it at once, and the release
  // waits for the core count, so the readout leaves reset at edge 6 with the
  // rest of the core domain whichever edge its synchronizer resolves
  reset_synchronizer reset_sync (
    .clock                (clock),
    .reset_n              (rst_n),
    .synchronized_reset_n (sync_reset_n)
  );

  always_ff @(posedge clock) begin
    reset_release <= sync_reset_n & core_release;
  end

  assign reset_n = sync_reset_n & reset_release;

  // requests, at most four ahead; a new partition waits until the previous
  // one has answered, so the words stay in order
  assign credit_used = outstanding + fill;
  assign partition_change = (request_index[5:0] == 6'd0) & (outstanding != 3'd0);
  assign request = readout_active & ~zero_map & ~requests_done & hypothesis_ready[request_index[11:9]]
                 & (credit_used < 3'(DEPTH)) & ~partition_change;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      readout_active <= 1'b0;
      zero_map <= 1'b0;
      requests_done <= 1'b0;
      outstanding <= '0;
      map_request <= '0;
    end else begin
      if (dwell_ended) begin
        readout_active <= 1'b1;
      end else if (output_valid & res_ready & res_last) begin
        readout_active <= 1'b0;
      end

      if (dwell_ended) begin
        zero_map <= ~accepted_any;
      end

      if (dwell_ended) begin
        requests_done <= 1'b0;
      end else if (request & (request_index == 12'd4095)) begin
        requests_done <= 1'b1;
      end

      outstanding <= outstanding + 3'(request) - 3'(response_valid);
      map_request <= request ? (8'd1 << request_index[8:6]) : 8'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (dwell_ended) begin
      request_index <= '0;
    end else if (request) begin
      request_index <= request_index + 12'd1;
    end
    if (request) begin
      map_address <= {request_index[11:9], request_index[5:0]};
    end
  end

  // responses
  always_comb begin
    response_merge = '0;
    for (int s = 0; s < 8; s++) begin
      response_merge = response_merge | (map_data[s] & {50{map_valid[s]}});
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= |map_valid;
    end
    response_data <= response_merge;
  end

  // response queue
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(response_valid);
      read_pointer <= read_pointer + 2'(pop);
      fill <= fill + 3'(response_valid) - 3'(pop);
    end
  end

  always_ff @(posedge clock) begin
    if (response_valid) begin
      entry[write_pointer] <= response_data;
    end
  end

  // result stream, res_ready enables the output register directly
  assign word_available = zero_map ? (readout_active & ~words_done) : (fill != 3'd0);
  assign hold_enable = ~output_valid | res_ready;
  assign load = hold_enable & word_available;
  assign pop = load & ~zero_map;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      words_done <= 1'b0;
      res_last <= 1'b0;
    end else begin
      if (hold_enable) begin
        output_valid <= word_available;
      end
      if (load) begin
        res_last <= word_index == 12'd4095;
      end
      if (dwell_ended) begin
        words_done <= 1'b0;
      end else if (load & (word_index == 12'd4095)) begin
        words_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (dwell_ended) begin
      word_index <= '0;
    end else if (load) begin
      word_index <= word_index + 12'd1;
    end
    if (load) begin
      res_data <= {2'b00, word_index, zero_map ? 50'd0 : entry[read_pointer]};
    end
  end

  assign res_valid = output_valid & sync_reset_n;

endmodule
