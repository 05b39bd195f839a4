// Gdynia-PA privacy-amplification engine
module gdynia_pa #(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // NoC master
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // Neighbour key stream
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  input  logic [7:0]   pt_in_side,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,
  output logic [7:0]   pt_out_side,

  // Register port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // Scan
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // Resets
  logic rst;
  logic hrst;

  gpa_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (rst)
  );

  gpa_reset_sync u_fabric_reset (
    .clk     (hclk),
    .reset_n (hresetn),
    .reset   (hrst)
  );

  // Register crossing
  logic        req_toggle;
  logic        fabric_in_reset;
  logic [3:0]  held_logk;
  logic [11:0] held_rlen;
  logic [39:5] held_key_base;
  logic [39:5] held_seed_base;
  logic [39:5] held_w0_base;
  logic [39:5] held_w1_base;
  logic [39:5] held_s_base;
  logic [39:5] held_out_base;
  logic        done_toggle;
  logic        core_in_reset;
  logic        core_busy;
  logic [31:0] held_cycles;
  logic        held_axi_error;

  gpa_regs u_regs (
    .hclk            (hclk),
    .hrst            (hrst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .req_toggle      (req_toggle),
    .fabric_in_reset (fabric_in_reset),
    .held_logk       (held_logk),
    .held_rlen       (held_rlen),
    .held_key_base   (held_key_base),
    .held_seed_base  (held_seed_base),
    .held_w0_base    (held_w0_base),
    .held_w1_base    (held_w1_base),
    .held_s_base     (held_s_base),
    .held_out_base   (held_out_base),
    .done_toggle     (done_toggle),
    .core_in_reset   (core_in_reset),
    .core_busy       (core_busy),
    .held_cycles     (held_cycles),
    .held_axi_error  (held_axi_error)
  );

  // Block configuration
  logic        start;
  logic        busy;
  logic        done;
  logic        done_error;
  logic [3:0]  cfg_logk;
  logic [11:0] cfg_rlen;
  logic [39:0] cfg_key_base;
  logic [39:0] cfg_seed_base;
  logic [39:0] cfg_w0_base;
  logic [39:0] cfg_w1_base;
  logic [39:0] cfg_s_base;
  logic [39:0] cfg_out_base;

  gpa_link u_link (
    .clk             (clk),
    .rst             (rst),
    .req_toggle      (req_toggle),
    .fabric_in_reset (fabric_in_reset),
    .held_logk       (held_logk),
    .held_rlen       (held_rlen),
    .held_key_base   (held_key_base),
    .held_seed_base  (held_seed_base),
    .held_w0_base    (held_w0_base),
    .held_w1_base    (held_w1_base),
    .held_s_base     (held_s_base),
    .held_out_base   (held_out_base),
    .done_toggle     (done_toggle),
    .core_in_reset   (core_in_reset),
    .core_busy       (core_busy),
    .held_cycles     (held_cycles),
    .held_axi_error  (held_axi_error),
    .start           (start),
    .cfg_logk        (cfg_logk),
    .cfg_rlen        (cfg_rlen),
    .cfg_key_base    (cfg_key_base),
    .cfg_seed_base   (cfg_seed_base),
    .cfg_w0_base     (cfg_w0_base),
    .cfg_w1_base     (cfg_w1_base),
    .cfg_s_base      (cfg_s_base),
    .cfg_out_base    (cfg_out_base),
    .busy            (busy),
    .done            (done),
    .done_error      (done_error)
  );

  // Sequencer
  logic                   block_start;
  logic                   axi_error;
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic                   cmd_store;
  logic [2:0]             cmd_pass;
  logic [9:0]             cmd_strip;
  logic                   cmd_half;
  logic                   cmd_done;
  logic                   tw_ready;
  logic                   tw_req;
  logic                   tw_inverse;
  logic [8:0]             tw_exponent;
  logic [22:0]            tw_value;
  logic [LANES-1:0]       fac_setup;
  logic [LANES-1:0]       fac_context;
  logic [LANES-1:0][19:0] fac_exponent;
  logic [LANES-1:0]       fac_inverse;
  logic [LANES-1:0]       fac_scale;
  logic [LANES-1:0]       fac_run;
  logic [LANES-1:0]       fac_run_context;
  logic [LANES-1:0][22:0] fac_value;
  logic [2:0]             frame_phase;
  logic [LANES-1:0]       lane_req_valid;
  logic [LANES-1:0]       lane_req_write;
  logic [LANES-1:0][2:0]  lane_req_bank;
  logic [LANES-1:0][7:0]  lane_req_addr;
  logic                   lane_clock_enable;
  logic                   frame_valid;
  logic [1:0]             frame_op;
  logic [1:0]             frame_span;

  gpa_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .cfg_logk          (cfg_logk),
    .busy              (busy),
    .done              (done),
    .done_error        (done_error),
    .block_start       (block_start),
    .axi_error         (axi_error),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_store         (cmd_store),
    .cmd_pass          (cmd_pass),
    .cmd_strip         (cmd_strip),
    .cmd_half          (cmd_half),
    .cmd_done          (cmd_done),
    .tw_ready          (tw_ready),
    .tw_req            (tw_req),
    .tw_inverse        (tw_inverse),
    .tw_exponent       (tw_exponent),
    .fac_setup         (fac_setup),
    .fac_context       (fac_context),
    .fac_exponent      (fac_exponent),
    .fac_inverse       (fac_inverse),
    .fac_scale         (fac_scale),
    .fac_run           (fac_run),
    .fac_run_context   (fac_run_context),
    .frame_phase       (frame_phase),
    .lane_req_valid    (lane_req_valid),
    .lane_req_write    (lane_req_write),
    .lane_req_bank     (lane_req_bank),
    .lane_req_addr     (lane_req_addr),
    .lane_clock_enable (lane_clock_enable),
    .frame_valid       (frame_valid),
    .frame_op          (frame_op),
    .frame_span        (frame_span)
  );

  // Twiddle unit
  gpa_twiddle #(
    .LANES (LANES)
  ) u_twiddle (
    .clk             (clk),
    .rst             (rst),
    .scan_mode       (scan_mode),
    .cfg_logk        (cfg_logk),
    .ready           (tw_ready),
    .tw_req          (tw_req),
    .tw_inverse      (tw_inverse),
    .tw_exponent     (tw_exponent),
    .tw_value        (tw_value),
    .fac_setup       (fac_setup),
    .fac_context     (fac_context),
    .fac_exponent    (fac_exponent),
    .fac_inverse     (fac_inverse),
    .fac_scale       (fac_scale),
    .fac_run         (fac_run),
    .fac_run_context (fac_run_context),
    .fac_value       (fac_value)
  );

  // Butterfly lanes
  logic [LANES-1:0][183:0] lane_rdata;
  logic [LANES-1:0][183:0] lane_wdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gpa_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_mode    (scan_mode),
      .clock_enable (lane_clock_enable),
      .frame_valid  (frame_valid),
      .frame_op     (frame_op),
      .frame_span   (frame_span),
      .rdata        (lane_rdata[lane]),
      .wdata        (lane_wdata[lane]),
      .tw_value     (tw_value),
      .fac_value    (fac_value[lane])
    );
  end

  // Strip memory
  logic             st_slot_rd;
  logic             st_slot_wr;
  logic [1:0]       st_req_valid;
  logic [1:0]       st_req_write;
  logic [1:0][2:0]  st_req_bank;
  logic [1:0][7:0]  st_req_addr;
  logic [1:0][255:0] st_req_wdata;
  logic [1:0]       st_rd_valid;
  logic [1:0][255:0] st_rd_data;

  gpa_strip #(
    .LANES (LANES)
  ) u_strip (
    .clk            (clk),
    .rst            (rst),
    .frame_phase    (frame_phase),
    .lane_req_valid (lane_req_valid),
    .lane_req_write (lane_req_write),
    .lane_req_bank  (lane_req_bank),
    .lane_req_addr  (lane_req_addr),
    .lane_wdata     (lane_wdata),
    .lane_rdata     (lane_rdata),
    .st_slot_rd     (st_slot_rd),
    .st_slot_wr     (st_slot_wr),
    .st_req_valid   (st_req_valid),
    .st_req_write   (st_req_write),
    .st_req_bank    (st_req_bank),
    .st_req_addr    (st_req_addr),
    .st_req_wdata   (st_req_wdata),
    .st_rd_valid    (st_rd_valid),
    .st_rd_data     (st_rd_data)
  );

  // Stream unit
  gpa_stream u_stream (
    .clk           (clk),
    .rst           (rst),
    .cfg_logk      (cfg_logk),
    .cfg_rlen      (cfg_rlen),
    .cfg_key_base  (cfg_key_base),
    .cfg_seed_base (cfg_seed_base),
    .cfg_w0_base   (cfg_w0_base),
    .cfg_w1_base   (cfg_w1_base),
    .cfg_s_base    (cfg_s_base),
    .cfg_out_base  (cfg_out_base),
    .block_start   (block_start),
    .axi_error     (axi_error),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_store     (cmd_store),
    .cmd_pass      (cmd_pass),
    .cmd_strip     (cmd_strip),
    .cmd_half      (cmd_half),
    .cmd_done      (cmd_done),
    .st_slot_rd    (st_slot_rd),
    .st_slot_wr    (st_slot_wr),
    .st_req_valid  (st_req_valid),
    .st_req_write  (st_req_write),
    .st_req_bank   (st_req_bank),
    .st_req_addr   (st_req_addr),
    .st_req_wdata  (st_req_wdata),
    .st_rd_valid   (st_rd_valid),
    .st_rd_data    (st_rd_data),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready)
  );

  // Pass-through stages
  gpa_passthru u_passthru (
    .clk          (clk),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_in_side   (pt_in_side),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_side  (pt_out_side)
  );

  // Scan outputs are driven once the chains are stitched
  assign scan_out = '0;

endmodule
