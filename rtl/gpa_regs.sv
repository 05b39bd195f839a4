// Register file on the fabric clock
module gpa_regs (
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // Crossing to the core
  output logic        req_toggle,
  output logic        fabric_in_reset,
  output logic [3:0]  held_logk,
  output logic [11:0] held_rlen,
  output logic [39:5] held_key_base,
  output logic [39:5] held_seed_base,
  output logic [39:5] held_w0_base,
  output logic [39:5] held_w1_base,
  output logic [39:5] held_s_base,
  output logic [39:5] held_out_base,

  // Crossing from the core
  input  logic        done_toggle,
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic [31:0] held_cycles,
  input  logic        held_axi_error
);

  // Hold every output idle until the register file lands
  assign ahb_hreadyout   = 1'b1;
  assign ahb_hresp       = 1'b0;
  assign ahb_hrdata      = '0;
  assign irq             = 1'b0;
  assign req_toggle      = 1'b0;
  assign fabric_in_reset = 1'b0;
  assign held_logk       = '0;
  assign held_rlen       = '0;
  assign held_key_base   = '0;
  assign held_seed_base  = '0;
  assign held_w0_base    = '0;
  assign held_w1_base    = '0;
  assign held_s_base     = '0;
  assign held_out_base   = '0;

endmodule
