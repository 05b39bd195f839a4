// Stream unit
module gpa_stream (
  input  logic                clk,
  input  logic                rst,

  // Block configuration
  input  logic [3:0]          cfg_logk,
  input  logic [11:0]         cfg_rlen,
  input  logic [39:0]         cfg_key_base,
  input  logic [39:0]         cfg_seed_base,
  input  logic [39:0]         cfg_w0_base,
  input  logic [39:0]         cfg_w1_base,
  input  logic [39:0]         cfg_s_base,
  input  logic [39:0]         cfg_out_base,
  input  logic                block_start,
  output logic                axi_error,

  // Strip commands
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic                cmd_store,
  input  logic [2:0]          cmd_pass,
  input  logic [9:0]          cmd_strip,
  input  logic                cmd_half,
  output logic                cmd_done,

  // Stream port of the strip memory
  input  logic                st_slot_rd,
  input  logic                st_slot_wr,
  output logic [1:0]          st_req_valid,
  output logic [1:0]          st_req_write,
  output logic [1:0][2:0]     st_req_bank,
  output logic [1:0][7:0]     st_req_addr,
  output logic [1:0][255:0]   st_req_wdata,
  input  logic [1:0]          st_rd_valid,
  input  logic [1:0][255:0]   st_rd_data,

  // AXI4 master
  output logic [39:0]         axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [255:0]        axi_wdata,
  output logic [31:0]         axi_wstrb,
  output logic                axi_wlast,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  input  logic [1:0]          axi_bresp,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  input  logic [255:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,
  input  logic                axi_rvalid,
  output logic                axi_rready
);

  // Hold every output idle until the datapath lands
  assign axi_error    = 1'b0;
  assign cmd_ready    = 1'b0;
  assign cmd_done     = 1'b0;
  assign st_req_valid = '0;
  assign st_req_write = '0;
  assign st_req_bank  = '0;
  assign st_req_addr  = '0;
  assign st_req_wdata = '0;
  assign axi_awaddr   = '0;
  assign axi_awlen    = '0;
  assign axi_awvalid  = 1'b0;
  assign axi_wdata    = '0;
  assign axi_wstrb    = '0;
  assign axi_wlast    = 1'b0;
  assign axi_wvalid   = 1'b0;
  assign axi_bready   = 1'b0;
  assign axi_araddr   = '0;
  assign axi_arlen    = '0;
  assign axi_arvalid  = 1'b0;
  assign axi_rready   = 1'b0;

endmodule
