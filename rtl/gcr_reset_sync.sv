// Reset synchronizer: asserts at once, releases on the second clock edge.

module gcr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test mode hands the reset pin straight to every flop so that scan controls it.
  assign reset_n = test_mode ? rst_n : stage[1];

endmodule
