module event_window #(
  parameter int WIDTH = 2
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             window_end,
  input  logic             event_in,
  output logic [WIDTH-1:0] count
);

  logic held;

  // count changes only at the core edges between register clock edges, so the
  // register domain samples a stable value that covers the two core cycles
  // before its edge
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      held <= 1'b0;
      count <= '0;
    end else if (window_end) begin
      held <= event_in;
    end else begin
      held <= 1'b0;
      if (WIDTH == 1) begin
        count <= WIDTH'(held | event_in);
      end else begin
        count <= WIDTH'(held) + WIDTH'(event_in);
      end
    end
  end

endmodule
