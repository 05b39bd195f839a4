// Control outputs after reset
module gpa_control_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.943;
  localparam real FABRIC_PERIOD = 2.0;
  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_HCLK = 8;
  localparam int FABRIC_RESET_HCLK = 8;
  localparam int FABRIC_RESET_CLK = 16;
  localparam int RUN_CYCLES = 6000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // NoC side, always ready and never returning data
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_bready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_rready;

  // Neighbour stream, driven from time 0
  logic [255:0] pt_in_data = '0;
  logic         pt_in_valid = 1'b0;
  logic [7:0]   pt_in_side = '0;
  logic [255:0] pt_out_data;
  logic         pt_out_valid;
  logic [7:0]   pt_out_side;

  // Register port
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [7:0]   scan_out;

  gdynia_pa dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_bresp     (2'b00),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_rdata     (256'd0),
    .axi_rresp     (2'b00),
    .axi_rlast     (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_in_side    (pt_in_side),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .pt_out_side   (pt_out_side),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout !== 1'b0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  always #(CORE_PERIOD / 2.0) clk = !clk;

  // Start the fabric clock at an odd phase to the core clock
  initial begin
    #0.31;
    forever #(FABRIC_PERIOD / 2.0) hclk = !hclk;
  end

  // Toggle the neighbour's valid every core cycle
  always @(posedge clk) begin
    pt_in_valid <= !pt_in_valid;
    pt_in_side <= pt_in_side + 8'd1;
  end

  bit     core_released = 0;
  bit     fabric_released = 0;
  int     core_samples = 0;
  int     fabric_samples = 0;
  int     unknowns = 0;
  int     arvalid_cycles = 0;
  longint clk_edges = 0;
  longint hclk_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  function automatic void report_unknown(string name, string clock_name);
    unknowns++;
    if (unknowns <= 20) $display("control: %s unknown at the %s edge at %0.3f ns", name, clock_name, $realtime);
  endfunction

  // Check the core-side control outputs at every clk edge
  always @(posedge clk) begin
    if (core_released) begin
      core_samples++;
      if ($isunknown(axi_awvalid)) report_unknown("axi_awvalid", "clk");
      if ($isunknown(axi_wvalid)) report_unknown("axi_wvalid", "clk");
      if ($isunknown(axi_bready)) report_unknown("axi_bready", "clk");
      if ($isunknown(axi_arvalid)) report_unknown("axi_arvalid", "clk");
      if ($isunknown(axi_rready)) report_unknown("axi_rready", "clk");
      if ($isunknown(axi_wlast)) report_unknown("axi_wlast", "clk");
      if ($isunknown(axi_wstrb)) report_unknown("axi_wstrb", "clk");
      if ($isunknown(axi_awlen)) report_unknown("axi_awlen", "clk");
      if ($isunknown(axi_arlen)) report_unknown("axi_arlen", "clk");
      if (axi_awvalid === 1'b1 && $isunknown(axi_awaddr)) report_unknown("axi_awaddr while axi_awvalid", "clk");
      if (axi_arvalid === 1'b1 && $isunknown(axi_araddr)) report_unknown("axi_araddr while axi_arvalid", "clk");
      if ($isunknown(pt_out_valid)) report_unknown("pt_out_valid", "clk");
      if ($isunknown(scan_out)) report_unknown("scan_out", "clk");
      if (axi_arvalid === 1'b1) arvalid_cycles++;
    end
  end

  // Check the fabric-side control outputs at every hclk edge
  always @(posedge hclk) begin
    if (fabric_released) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", "hclk");
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", "hclk");
      if ($isunknown(irq)) report_unknown("irq", "hclk");
      if ($isunknown(scan_out)) report_unknown("scan_out", "hclk");
    end
  end

  // Hold the core reset for its minimum in both clocks
  initial begin
    longint clk_start;
    longint hclk_start;
    clk_start = clk_edges;
    hclk_start = hclk_edges;
    wait (clk_edges - clk_start >= CORE_RESET_CLK && hclk_edges - hclk_start >= CORE_RESET_HCLK);
    #0.1 rst_n = 1'b1;
    $display("control: rst_n released at %0.3f ns after %0d clk and %0d hclk edges", $realtime,
             clk_edges - clk_start, hclk_edges - hclk_start);
    @(posedge clk);
    core_released = 1;
  end

  // Hold the fabric reset for its minimum in both clocks
  initial begin
    longint clk_start;
    longint hclk_start;
    clk_start = clk_edges;
    hclk_start = hclk_edges;
    wait (hclk_edges - hclk_start >= FABRIC_RESET_HCLK && clk_edges - clk_start >= FABRIC_RESET_CLK);
    #0.2 hresetn = 1'b1;
    $display("control: hresetn released at %0.3f ns after %0d hclk and %0d clk edges", $realtime,
             hclk_edges - hclk_start, clk_edges - clk_start);
    @(posedge hclk);
    fabric_released = 1;
  end

  // Make one single AHB-Lite transfer and wait for its data phase
  task automatic transfer(logic [11:0] address, bit write, logic [31:0] data);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
  endtask

  initial begin
    $display("control: both resets asserted from time 0, every register unknown");
    wait (core_released && fabric_released);

    // Access the register file in the first cycles after reset
    transfer(12'h000, 1'b0, 32'd0);
    transfer(12'h00C, 1'b1, 32'h3);
    transfer(12'h008, 1'b0, 32'd0);

    // Start a 4,096-bit block so that the NoC port issues requests
    transfer(12'h014, 1'b1, 32'd6);
    transfer(12'h018, 1'b1, 32'd1);
    transfer(12'h004, 1'b1, 32'd1);
    transfer(12'h008, 1'b0, 32'd0);
    $display("control: started a block at %0.3f ns", $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    $display("control: %0d clk and %0d hclk edges sampled after release, %0d with axi_arvalid, %0d unknown",
             core_samples, fabric_samples, arvalid_cycles, unknowns);
    if (unknowns == 0 && core_samples > 0 && fabric_samples > 0) begin
      $display("control: pass, no control output unknown after reset");
    end else begin
      $display("control: FAIL, %0d unknown control outputs", unknowns);
      $fatal(1);
    end
    $finish;
  end

endmodule
