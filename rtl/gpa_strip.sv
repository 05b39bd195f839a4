// Strip memory
module gpa_strip #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // Slot frame
  output logic [2:0]              frame_phase,

  // Lane requests
  input  logic [LANES-1:0]        lane_req_valid,
  input  logic [LANES-1:0]        lane_req_write,
  input  logic [LANES-1:0][2:0]   lane_req_bank,
  input  logic [LANES-1:0][7:0]   lane_req_addr,
  input  logic [LANES-1:0][183:0] lane_wdata,
  output logic [LANES-1:0][183:0] lane_rdata,

  // Stream port
  output logic                    st_slot_rd,
  output logic                    st_slot_wr,
  input  logic [1:0]              st_req_valid,
  input  logic [1:0]              st_req_write,
  input  logic [1:0][2:0]         st_req_bank,
  input  logic [1:0][7:0]         st_req_addr,
  input  logic [1:0][255:0]       st_req_wdata,
  output logic [1:0]              st_rd_valid,
  output logic [1:0][255:0]       st_rd_data
);

  // Hold every output idle until the datapath lands
  assign frame_phase = '0;
  assign lane_rdata  = '0;
  assign st_slot_rd  = 1'b0;
  assign st_slot_wr  = 1'b0;
  assign st_rd_valid = '0;
  assign st_rd_data  = '0;

endmodule
