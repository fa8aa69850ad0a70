// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic rst_early,
  output logic rst
);

  logic stage_2_n;
  logic stage_3_n;

  // Sample the pin with no logic ahead of the first stage, so the stages hold the active-low level
  sync_cell u_sync (
    .clk(clk),
    .d(reset_pin_n),
    .q(stage_2_n)
  );

  always_ff @(posedge clk) begin
    stage_3_n <= stage_2_n;
  end

  assign rst_early = ~stage_2_n;
  assign rst = ~stage_3_n;

endmodule
