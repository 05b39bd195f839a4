// Butterfly lane
module gpa_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  // Frame command from the sequencer
  input  logic         clock_enable,
  input  logic         frame_valid,
  input  logic [1:0]   frame_op,
  input  logic [1:0]   frame_span,

  // Strip words, eight 23-bit residues
  input  logic [183:0] rdata,
  output logic [183:0] wdata,

  // Twiddle unit
  input  logic [22:0]  tw_value,
  input  logic [22:0]  fac_value
);

  // Hold every output idle until the datapath lands
  assign wdata = '0;

endmodule
