// Clock gate wrapper around the kit's integrated clock gate.
module iw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic in_reset,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_or_reset;

  // The gate opens while its domain is in reset, so the synchronous reset reaches the gated registers.
  assign enable_or_reset = enable | in_reset;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable_or_reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
