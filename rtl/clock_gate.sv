// Clock gate around a kit ICG cell sized for its load
module clock_gate #(
  parameter int DRIVE = 4
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // A closed gate would also block the synchronous reset, so reset opens it.
  logic cell_enable;

  assign cell_enable = enable | reset;

  generate
    if (DRIVE <= 1) begin : g_x1
      ICGx1_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (cell_enable),
        .SE   (test_enable),
        .CLK  (clk)
      );
    end else if (DRIVE == 2) begin : g_x2
      ICGx2_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (cell_enable),
        .SE   (test_enable),
        .CLK  (clk)
      );
    end else if (DRIVE == 3) begin : g_x3
      ICGx3_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (cell_enable),
        .SE   (test_enable),
        .CLK  (clk)
      );
    end else if (DRIVE == 4) begin : g_x4
      ICGx4_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (cell_enable),
        .SE   (test_enable),
        .CLK  (clk)
      );
    end else if (DRIVE <= 7) begin : g_x5
      ICGx5_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (cell_enable),
        .SE   (test_enable),
        .CLK  (clk)
      );
    end else begin : g_x8
      ICGx8DC_ASAP7_75t_R u_icg (
        .GCLK (gated_clk),
        .ENA  (cell_enable),
        .SE   (test_enable),
        .CLK  (clk)
      );
    end
  endgenerate

endmodule
