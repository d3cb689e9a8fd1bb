module broadcast_pipeline (
  input  logic            clock,

  input  logic            reset_n,
  input  logic            chip_valid,
  input  logic            chip_first,
  input  logic [15:0]     chip_data,
  input  logic            chip_buffer,
  input  logic            pass_start,
  input  logic [2:0]      pass_hypothesis,
  input  logic [9:0]      pass_shift,
  input  logic [31:0]     pass_coeff,
  input  logic [11:0]     pass_cos,
  input  logic [11:0]     pass_sin,
  input  logic            pass_buffer,
  input  logic            pass_first,
  input  logic [15:0]     code_block,
  input  logic [7:0]      map_request,
  input  logic [8:0]      map_address,

  output logic            slice_reset_n,
  output logic            slice_chip_valid,
  output logic            slice_chip_first,
  output logic [15:0]     slice_chip_data,
  output logic            slice_chip_buffer,
  output logic            slice_pass_start,
  output logic [2:0]      slice_pass_hypothesis,
  output logic [9:0]      slice_pass_shift,
  output logic [31:0]     slice_pass_coeff,
  output logic [11:0]     slice_pass_cos,
  output logic [11:0]     slice_pass_sin,
  output logic            slice_pass_buffer,
  output logic            slice_pass_first,
  output logic [15:0]     slice_code_block,
  output logic [7:0]      slice_map_request,
  output logic [8:0]      slice_map_address,

  input  logic [7:0]      slice_pass_done,
  input  logic [7:0]      slice_map_valid,
  input  logic [7:0][49:0] slice_map_data,

  output logic [7:0]      pass_done,
  output logic [7:0]      map_valid,
  output logic [7:0][49:0] map_data
);

  // spine midpoint stage, the same depth to every partition; it holds no
  // reset of its own and is flushed while the top is in reset
  always_ff @(posedge clock) begin
    slice_reset_n <= reset_n;
    slice_chip_valid <= chip_valid;
    slice_chip_first <= chip_first;
    slice_chip_data <= chip_data;
    slice_chip_buffer <= chip_buffer;
    slice_pass_start <= pass_start;
    slice_pass_hypothesis <= pass_hypothesis;
    slice_pass_shift <= pass_shift;
    slice_pass_coeff <= pass_coeff;
    slice_pass_cos <= pass_cos;
    slice_pass_sin <= pass_sin;
    slice_pass_buffer <= pass_buffer;
    slice_pass_first <= pass_first;
    slice_code_block <= code_block;
    slice_map_request <= map_request;
    slice_map_address <= map_address;
  end

  always_ff @(posedge clock) begin
    pass_done <= slice_pass_done;
    map_valid <= slice_map_valid;
    map_data <= slice_map_data;
  end

endmodule
