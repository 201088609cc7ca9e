module byte_rotator
  import compactor_pkg::*;
(
  input  logic [5:0]               rotate,
  input  logic [PAYLOAD_BYTES-1:0] lane_mask,
  input  logic [PAYLOAD_BITS-1:0]  data,
  output logic [LINE_BYTES*8-1:0]  line_data,
  output logic [LINE_BYTES-1:0]    line_bytes
);

  localparam int LINE_BITS = LINE_BYTES * 8;
  localparam int LEVELS = 6;

  logic [LINE_BITS-1:0]  data_level [LEVELS+1];
  logic [LINE_BYTES-1:0] mask_level [LEVELS+1];

  assign data_level[0] = {{(LINE_BITS-PAYLOAD_BITS){1'b0}}, data};
  assign mask_level[0] = {{(LINE_BYTES-PAYLOAD_BYTES){1'b0}}, lane_mask};

  // log shifter, lane j to byte (rotate + j) mod 64
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int BYTES = 1 << level;

    logic [LINE_BITS-1:0]  data_turned;
    logic [LINE_BYTES-1:0] mask_turned;

    assign data_turned = {data_level[level][LINE_BITS-8*BYTES-1:0], data_level[level][LINE_BITS-1:LINE_BITS-8*BYTES]};
    assign mask_turned = {mask_level[level][LINE_BYTES-BYTES-1:0], mask_level[level][LINE_BYTES-1:LINE_BYTES-BYTES]};
    assign data_level[level+1] = rotate[level] ? data_turned : data_level[level];
    assign mask_level[level+1] = rotate[level] ? mask_turned : mask_level[level];
  end

  assign line_data = data_level[LEVELS];
  assign line_bytes = mask_level[LEVELS];

endmodule
