module write_buffer
  import compactor_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  // beats from the drain arbiter
  input  logic                   reserve,
  output logic                   has_credit,
  input  logic                   beat_valid,
  input  logic [BEAT_BITS-1:0]   beat_data,
  input  logic [BEAT_BYTES-1:0]  beat_strobe,
  input  logic [31:0]            beat_word,

  // reads by the AXI4 master
  output logic                   read_ready,
  output logic                   read_second,
  input  logic                   read_enable,
  output logic [BEAT_BITS-1:0]   read_data,
  output logic [BEAT_BYTES-1:0]  read_strobe,
  output logic [31:0]            read_word,
  input  logic                   beat_issued
);

  localparam int RING_BEATS = 128;

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [7:0] credit;
  logic [7:0] credit_kept;
  logic [7:0] waiting;

  // ring pointers carry one wrap bit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // beats neither reserved by the arbiter nor still waiting to be issued
  // The W handshake only selects between sums formed ahead of it. A
  // reservation needs credit, so the count after an issued beat is never zero.
  assign credit_kept = credit - 8'(reserve);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit <= 8'(RING_BEATS);
      has_credit <= 1'b0;
    end else begin
      credit <= beat_issued ? credit_kept + 8'd1 : credit_kept;
      has_credit <= beat_issued | (credit_kept != 8'd0);
    end
  end

  // a line is read only once both of its beats are in the ring
  assign waiting = write_pointer - read_pointer;
  assign read_second = read_pointer[0];
  assign read_ready = read_second ? (waiting != 8'd0) : (waiting > 8'd1);

  // beat data in four macros, bytes 8k to 8k+7 in macro k
  for (genvar k = 0; k < 4; k++) begin : gen_data
    sram_128x64 u_buffer_sram_data (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[6:0]),
      .read_data     (read_data[64*k +: 64]),
      .write_enable  (beat_valid),
      .write_address (write_pointer[6:0]),
      .write_data    (beat_data[64*k +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // strobes and tag word of each beat
  sram_128x64 u_buffer_sram_tag (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_pointer[6:0]),
    .read_data     ({read_word, read_strobe}),
    .write_enable  (beat_valid),
    .write_address (write_pointer[6:0]),
    .write_data    ({beat_word, beat_strobe}),
    .write_mask    ({64{1'b1}})
  );

endmodule
