// Pass sequencer
module gpa_seq #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // Link
  input  logic                    start,
  input  logic [3:0]              cfg_logk,
  output logic                    busy,
  output logic                    done,
  output logic                    done_error,

  // Stream commands
  output logic                    block_start,
  input  logic                    axi_error,
  output logic                    cmd_valid,
  input  logic                    cmd_ready,
  output logic                    cmd_store,
  output logic [2:0]              cmd_pass,
  output logic [9:0]              cmd_strip,
  output logic                    cmd_half,
  input  logic                    cmd_done,

  // Twiddle unit
  input  logic                    tw_ready,
  output logic                    tw_req,
  output logic                    tw_inverse,
  output logic [8:0]              tw_exponent,
  output logic [LANES-1:0]        fac_setup,
  output logic [LANES-1:0]        fac_context,
  output logic [LANES-1:0][19:0]  fac_exponent,
  output logic [LANES-1:0]        fac_inverse,
  output logic [LANES-1:0]        fac_scale,
  output logic [LANES-1:0]        fac_run,
  output logic [LANES-1:0]        fac_run_context,

  // Strip requests of the lanes
  input  logic [2:0]              frame_phase,
  output logic [LANES-1:0]        lane_req_valid,
  output logic [LANES-1:0]        lane_req_write,
  output logic [LANES-1:0][2:0]   lane_req_bank,
  output logic [LANES-1:0][7:0]   lane_req_addr,

  // Lane frame command
  output logic                    lane_clock_enable,
  output logic                    frame_valid,
  output logic [1:0]              frame_op,
  output logic [1:0]              frame_span
);

  // Hold every output idle until the schedule lands
  assign busy              = 1'b0;
  assign done              = 1'b0;
  assign done_error        = 1'b0;
  assign block_start       = 1'b0;
  assign cmd_valid         = 1'b0;
  assign cmd_store         = 1'b0;
  assign cmd_pass          = '0;
  assign cmd_strip         = '0;
  assign cmd_half          = 1'b0;
  assign tw_req            = 1'b0;
  assign tw_inverse        = 1'b0;
  assign tw_exponent       = '0;
  assign fac_setup         = '0;
  assign fac_context       = '0;
  assign fac_exponent      = '0;
  assign fac_inverse       = '0;
  assign fac_scale         = '0;
  assign fac_run           = '0;
  assign fac_run_context   = '0;
  assign lane_req_valid    = '0;
  assign lane_req_write    = '0;
  assign lane_req_bank     = '0;
  assign lane_req_addr     = '0;
  assign lane_clock_enable = 1'b0;
  assign frame_valid       = 1'b0;
  assign frame_op          = '0;
  assign frame_span        = '0;

endmodule
