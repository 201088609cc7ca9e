module byte_compactor
  import compactor_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic                          lookup_valid,
  input  logic [PAYLOAD_BYTES-1:0][4:0] lookup_moves,
  input  logic [PAYLOAD_BITS-1:0]       lookup_payload,

  output logic [PAYLOAD_BITS-1:0]       compact_data
);

  logic [7:0] lane_data [6][PAYLOAD_BYTES];
  logic [4:0] lane_moves [6][PAYLOAD_BYTES];
  logic       arriving [5][PAYLOAD_BYTES];
  logic [PAYLOAD_BITS-1:0] network_data;
  logic compact_clk;

  // level k moves a byte down by 2**k lanes, lowest level first, so no two present bytes meet on a lane.
  // the copy that a moving byte leaves behind keeps its move bits: it can only be overwritten or end above the count
  always_comb begin
    for (int j = 0; j < PAYLOAD_BYTES; j++) begin
      lane_data[0][j] = lookup_payload[8*j +: 8];
      lane_moves[0][j] = lookup_moves[j];
    end
    for (int k = 0; k < 5; k++) begin
      for (int j = 0; j < PAYLOAD_BYTES; j++) begin
        if (j + (1 << k) < PAYLOAD_BYTES) begin
          arriving[k][j] = lane_moves[k][j + (1 << k)][k];
        end else begin
          arriving[k][j] = 1'b0;
        end
        if (arriving[k][j]) begin
          lane_data[k+1][j] = lane_data[k][j + (1 << k)];
          lane_moves[k+1][j] = lane_moves[k][j + (1 << k)];
        end else begin
          lane_data[k+1][j] = lane_data[k][j];
          lane_moves[k+1][j] = lane_moves[k][j];
        end
      end
    end
    for (int j = 0; j < PAYLOAD_BYTES; j++) begin
      network_data[8*j +: 8] = lane_data[5][j];
    end
  end

  // edge 2 register
  clock_gate u_compact_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (compact_clk)
  );

  always_ff @(posedge compact_clk) begin
    compact_data <= network_data;
  end

endmodule
