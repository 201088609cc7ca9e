module reset_stage (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  always_ff @(posedge clk) begin
    reset <= ~reset_n_in;
  end

endmodule
