// Reset synchronizer

module mahseer_rst_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [STAGES-1:0] stages;

  // assert at once, release after the last stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  // Pass the pin straight through in test mode, so that scan controls every reset.
  mahseer_test_select u_bypass (
    .test_mode(test_mode),
    .test_value(rst_n),
    .func_value(stages[STAGES-1]),
    .selected(rst_n_sync)
  );

endmodule
