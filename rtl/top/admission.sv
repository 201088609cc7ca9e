module admission
  import compactor_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,

  input  logic [BANKS-1:0][7:0] status_free,
  input  logic [BANKS-1:0]      status_hold,

  output logic                  ray_ready
);

  logic [BANKS-1:0]     room;
  logic [BANKS-1:0]     hold;
  logic                 ready;

  // Bank reports, registered once on the way in. The copies are cleared in
  // reset, which keeps ready low until the banks' own reset stage has let go.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      room <= '0;
      hold <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        room[k] <= status_free[k] >= 8'(ADMIT_FREE_SLOTS);
      end
      hold <= status_hold;
    end
  end

  // a hold pulse lasts one cycle, so it empties exactly one input cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= (&room) & ~(|hold);
    end
  end

  assign ray_ready = ready & ~core_reset;

endmodule
