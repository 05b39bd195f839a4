// Pass-through stages
module gpa_passthru (
  input  logic         clk,
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  input  logic [7:0]   pt_in_side,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,
  output logic [7:0]   pt_out_side
);

  logic [255:0] west_data;
  logic         west_valid;
  logic [7:0]   west_side;

  // Register at the west edge
  // Neither stage has a reset, so the neighbor's stream passes through every reset of the block.
  always_ff @(posedge clk) begin
    west_data  <= pt_in_data;
    west_valid <= pt_in_valid;
    west_side  <= pt_in_side;
  end

  // Register at the east edge
  always_ff @(posedge clk) begin
    pt_out_data  <= west_data;
    pt_out_valid <= west_valid;
    pt_out_side  <= west_side;
  end

endmodule
