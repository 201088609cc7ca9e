module wave_retire
  import compactor_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,

  // close markers judged at edge 1
  input  logic                          close_event_valid,
  input  logic [WAVE_BITS-1:0]          close_event_wave,

  // lines still in the banks
  input  logic [BANKS-1:0][WAVES-1:0]   status_waves,

  // lines that left a bank at the last edge, west and east
  input  logic [1:0][WAVES-1:0]         counted_waves,

  // lines answered by the L2
  input  logic [WAVES-1:0]              release_waves,
  input  logic                          release_error,

  // per-wave totals kept by the front end
  input  logic [WAVES-1:0][31:0]        wave_bytes,
  input  logic [WAVES-1:0]              wave_error,

  // retire port
  output logic                          retire_valid,
  input  logic                          retire_ready,
  output logic [WAVE_BITS-1:0]          retire_wave,
  output logic [31:0]                   retire_bytes,
  output logic                          retire_error,

  // retire handshake, back to the wave state
  output logic                          retire_event_valid,
  output logic [WAVE_BITS-1:0]          retire_event_wave
);

  // close_event is registered at edge 1, so six more stages and the closed
  // bit place the marker after edge 8. The banks' status registers and the
  // copy below then hold every allocation up to edge 6.
  localparam int CLOSE_DELAY = 6;
  localparam int COUNT_BITS = 8;

  logic [CLOSE_DELAY-1:0]                     delay_valid;
  logic [CLOSE_DELAY-1:0][WAVE_BITS-1:0]      delay_wave;
  logic [WAVES-1:0]                           closed;
  logic [WAVES-1:0]                           owned;
  logic [WAVES-1:0][COUNT_BITS-1:0]           count;
  logic [WAVES-1:0]                           response_error;
  logic [WAVES-1:0]                           idle;
  logic [WAVES-1:0]                           ready_to_retire;
  logic [WAVES-1:0]                           after_last;
  logic [WAVES-1:0]                           candidates;
  logic [WAVES-1:0]                           first;
  logic [WAVE_BITS-1:0]                       chosen;
  logic [31:0]                                chosen_bytes;
  logic                                       chosen_error;
  logic                                       pending;
  logic                                       handshake;
  logic                                       retire_held;

  // close marker delay line
  always_ff @(posedge clk) begin
    if (core_reset) begin
      delay_valid <= '0;
      delay_wave <= '0;
    end else begin
      delay_valid <= {delay_valid[CLOSE_DELAY-2:0], close_event_valid};
      delay_wave <= {delay_wave[CLOSE_DELAY-2:0], close_event_wave};
    end
  end

  // bank reports, registered once
  always_ff @(posedge clk) begin
    if (core_reset) begin
      owned <= '0;
    end else begin
      owned <= status_waves[0] | status_waves[1] | status_waves[2] | status_waves[3];
    end
  end

  // lines in the write buffer or waiting for a response
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
    end else begin
      for (int w = 0; w < WAVES; w++) begin
        count[w] <= count[w] + COUNT_BITS'(counted_waves[0][w]) + COUNT_BITS'(counted_waves[1][w]) - COUNT_BITS'(release_waves[w]);
      end
    end
  end

  // The report copy drops a drained line and the count takes it at the same
  // edge, one after the last beat's handshake, so the line is never missing
  // from both.
  for (genvar w = 0; w < WAVES; w++) begin : gen_idle
    assign idle[w] = count[w] == '0 && !owned[w];
  end

  assign ready_to_retire = closed & idle;

  // round robin: the first ready wave after the one last reported, else the lowest
  for (genvar w = 0; w < WAVES; w++) begin : gen_after
    assign after_last[w] = ready_to_retire[w] && WAVE_BITS'(w) > retire_wave;
  end

  assign candidates = |after_last ? after_last : ready_to_retire;
  assign first = candidates & ~(candidates - WAVES'(1));

  always_comb begin
    chosen = '0;
    chosen_bytes = '0;
    chosen_error = 1'b0;
    for (int w = 0; w < WAVES; w++) begin
      if (first[w]) begin
        chosen = chosen | WAVE_BITS'(w);
        chosen_bytes = chosen_bytes | wave_bytes[w];
        chosen_error = chosen_error | wave_error[w] | response_error[w];
      end
    end
  end

  assign pending = |ready_to_retire;
  assign retire_valid = retire_held & ~core_reset;
  assign handshake = retire_valid & retire_ready;

  // closed and response error bits
  always_ff @(posedge clk) begin
    if (core_reset) begin
      closed <= '0;
      response_error <= '0;
    end else begin
      for (int w = 0; w < WAVES; w++) begin
        if (handshake && retire_wave == WAVE_BITS'(w)) begin
          closed[w] <= 1'b0;
        end else if (delay_valid[CLOSE_DELAY-1] && delay_wave[CLOSE_DELAY-1] == WAVE_BITS'(w)) begin
          closed[w] <= 1'b1;
        end
        if (release_error && release_waves[w]) begin
          response_error[w] <= 1'b1;
        end else if (handshake && retire_wave == WAVE_BITS'(w)) begin
          response_error[w] <= 1'b0;
        end
      end
    end
  end

  // retire port, held until taken
  always_ff @(posedge clk) begin
    if (core_reset) begin
      retire_held <= 1'b0;
      retire_wave <= '0;
      retire_bytes <= '0;
      retire_error <= 1'b0;
    end else begin
      if (handshake) begin
        retire_held <= 1'b0;
      end else if (~retire_held & pending) begin
        retire_held <= 1'b1;
        retire_wave <= chosen;
        retire_bytes <= chosen_bytes;
        retire_error <= chosen_error;
      end
    end
  end

  // taken at the handshake edge, so the next record sees the wave idle
  assign retire_event_valid = handshake;
  assign retire_event_wave = retire_wave;

endmodule
