module skid_buffer #(
  parameter int WIDTH = 12
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0][WIDTH-1:0] entry;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;

  assign push = in_valid & in_ready;
  assign count_next = count + {1'b0, push} - {1'b0, out_pop};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count <= '0;
      in_ready <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ out_pop;
    end
  end

  always_ff @(posedge clock) begin
    if (push) begin
      entry[write_pointer] <= in_data;
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer];

endmodule
