// Core side of the register crossing
module gpa_link (
  input  logic        clk,
  input  logic        rst,

  // Crossing from the register file
  input  logic        req_toggle,
  input  logic        fabric_in_reset,
  input  logic [3:0]  held_logk,
  input  logic [11:0] held_rlen,
  input  logic [39:5] held_key_base,
  input  logic [39:5] held_seed_base,
  input  logic [39:5] held_w0_base,
  input  logic [39:5] held_w1_base,
  input  logic [39:5] held_s_base,
  input  logic [39:5] held_out_base,

  // Crossing to the register file
  output logic        done_toggle,
  output logic        core_in_reset,
  output logic        core_busy,
  output logic [31:0] held_cycles,
  output logic        held_axi_error,

  // Sequencer
  output logic        start,
  output logic [3:0]  cfg_logk,
  output logic [11:0] cfg_rlen,
  output logic [39:0] cfg_key_base,
  output logic [39:0] cfg_seed_base,
  output logic [39:0] cfg_w0_base,
  output logic [39:0] cfg_w1_base,
  output logic [39:0] cfg_s_base,
  output logic [39:0] cfg_out_base,
  input  logic        busy,
  input  logic        done,
  input  logic        done_error
);

  // Hold every output idle until the link lands
  assign done_toggle    = 1'b0;
  assign core_in_reset  = 1'b0;
  assign core_busy      = 1'b0;
  assign held_cycles    = '0;
  assign held_axi_error = 1'b0;
  assign start          = 1'b0;
  assign cfg_logk       = '0;
  assign cfg_rlen       = '0;
  assign cfg_key_base   = '0;
  assign cfg_seed_base  = '0;
  assign cfg_w0_base    = '0;
  assign cfg_w1_base    = '0;
  assign cfg_s_base     = '0;
  assign cfg_out_base   = '0;

endmodule
