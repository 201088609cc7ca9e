module response_fifo
  import compactor_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,

  // a line's address issued
  input  logic              issue_valid,
  input  logic [WAVES-1:0]  issue_waves,
  output logic              full,

  // a write response taken, at its handshake and registered
  input  logic              response_taken,
  input  logic              response_valid,
  input  logic              response_error,

  // waves of the answered line, one edge later
  output logic [WAVES-1:0]  release_waves,
  output logic              release_error
);

  localparam int DEPTH = 128;

  logic [7:0]                     occupancy;
  logic                           push;
  logic [WAVES-1:0]               push_waves;
  logic [6:0]                     write_pointer;
  logic [6:0]                     read_pointer;
  logic [DEPTH-1:0]               entry_load;
  logic [DEPTH-1:0]               gated_clk;
  logic [DEPTH-1:0][WAVES-1:0]    entries;

  // An entry is held from the address load to the response handshake. The
  // handshake frees it in the same cycle, so 128 entries cover a response
  // latency of 255 cycles after the last W beat at one beat a cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      occupancy <= '0;
    end else if (issue_valid & ~response_taken) begin
      occupancy <= occupancy + 8'd1;
    end else if (response_taken & ~issue_valid) begin
      occupancy <= occupancy - 8'd1;
    end
  end

  assign full = occupancy == 8'(DEPTH) && !response_taken;

  // The entry is written one edge after the issue to keep the late AXI4
  // ready inputs off the entry clock gates. A response for it cannot be
  // taken before the write has landed.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      push <= 1'b0;
      push_waves <= '0;
      write_pointer <= '0;
    end else begin
      push <= issue_valid;
      push_waves <= issue_waves;
      if (push) begin
        write_pointer <= write_pointer + 7'd1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    assign entry_load[i] = push & (write_pointer == 7'(i));

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[i])
    );

    logic [WAVES-1:0] entry;

    always_ff @(posedge gated_clk[i]) begin
      entry <= push_waves;
    end

    assign entries[i] = entry;
  end

  // head of the queue
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pointer <= '0;
      release_waves <= '0;
      release_error <= 1'b0;
    end else begin
      release_error <= response_valid & response_error;
      if (response_valid) begin
        release_waves <= entries[read_pointer];
        read_pointer <= read_pointer + 7'd1;
      end else begin
        release_waves <= '0;
      end
    end
  end

endmodule
