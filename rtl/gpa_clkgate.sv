// Clock gate wrapper
module gpa_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  // The test input keeps the gate open through scan
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_mode),
    .GCLK (gclk)
  );

endmodule
