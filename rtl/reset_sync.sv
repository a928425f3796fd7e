// Reset synchronizer, asserted at once and released through two flops
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the pin asserts the reset at once, so scan controls it directly.
  // We write an AND rather than a multiplexer because synthesis builds a
  // multiplexer with a consensus term that keeps the raw pin on the reset net
  // even with test_mode held low.
  assign rst_n_out = stage2 & (rst_n_in | !test_mode);

endmodule
