// Reset synchronizer
module gpa_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1_qn;

  // Assert at once, release after two edges
  // The cells have only an inverted output, so the first stage is set and the second reset by the pin.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_n),
    .RESETN (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .SETN   (1'b1),
    .RESETN (reset_n),
    .QN     (reset)
  );

endmodule
