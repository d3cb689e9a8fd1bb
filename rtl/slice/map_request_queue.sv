module map_request_queue (
  input  logic       clock,
  input  logic       reset,
  input  logic       push,
  input  logic [8:0] push_address,
  input  logic       pop,
  output logic       head_valid,
  output logic [8:0] head_address
);

  logic [3:0][8:0] entries;
  logic [1:0]      read_pointer;
  logic [1:0]      write_pointer;
  logic [2:0]      count;
  logic            empty;
  logic            store;
  logic            remove;

  // an empty queue passes a new request straight to its head
  assign empty = count == 3'd0;
  assign head_valid = !empty || push;
  assign head_address = empty ? push_address : entries[read_pointer];
  assign store = push && !(empty && pop);
  assign remove = pop && !empty;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (remove) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(store) - 3'(remove);
    end
  end

  always_ff @(posedge clock) begin
    if (store) begin
      entries[write_pointer] <= push_address;
    end
  end

  // the top keeps at most four requests outstanding
  always_ff @(posedge clock) begin
    assert (reset || !(store && !remove && count == 3'd4));
  end

endmodule
