// Scan shift testbench
module gpa_scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int FABRIC_CHAIN = 7;
  localparam int EXTRA = 96;

  // The two shift clocks run at different periods, so that a flop on the wrong
  // clock breaks its chain's pattern instead of shifting along with it.
  localparam real CORE_PERIOD = 5.0;
  localparam real FABRIC_PERIOD = 7.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] scan_in = 'x;
  wire  [7:0] scan_out;

  gdynia_pa dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_awvalid   (),
    .axi_awready   (1'b0),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (),
    .axi_wvalid    (),
    .axi_wready    (1'b0),
    .axi_bresp     (2'b00),
    .axi_bvalid    (1'b0),
    .axi_bready    (),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_arvalid   (),
    .axi_arready   (1'b0),
    .axi_rdata     (256'd0),
    .axi_rresp     (2'b00),
    .axi_rlast     (1'b0),
    .axi_rvalid    (1'b0),
    .axi_rready    (),
    .pt_in_data    (256'd0),
    .pt_in_valid   (1'b0),
    .pt_in_side    (8'd0),
    .pt_out_data   (),
    .pt_out_valid  (),
    .pt_out_side   (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (1'b1),
    .scan_mode     (1'b1)
  );

  always #(CORE_PERIOD / 2.0) clk = !clk;
  always #(FABRIC_PERIOD / 2.0) hclk = !hclk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];
  bit finished [CHAINS];

  // Fill each chain's pattern from its own LFSR
  function automatic void make_pattern(int chain);
    logic [30:0] state;
    state = 31'h1234_567 ^ (31'(chain) << 20) ^ 31'd1;
    pattern[chain].delete();
    for (int i = 0; i < length[chain] + EXTRA; i++) begin
      pattern[chain].push_back(state[0]);
      state = {state[29:0], state[30] ^ state[27]};
    end
  endfunction

  // Shift one chain on its own clock and check what leaves it
  task automatic shift_chain(int chain);
    int total;
    total = length[chain] + EXTRA;
    for (int cycle = 0; cycle < total + length[chain]; cycle++) begin
      if (chain == FABRIC_CHAIN) @(negedge hclk);
      else @(negedge clk);
      if (cycle >= length[chain]) begin
        logic expected;
        expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= 5) begin
            $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end else if (cycle == length[chain] - 1 && scan_out[chain] !== 1'bx) begin
        early[chain]++;
      end
      scan_in[chain] = (cycle < total) ? pattern[chain][cycle] : 1'b0;
    end
    finished[chain] = 1'b1;
  endtask

  initial begin
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("scan: no length for chain %0d", chain);
        $display("scan: FAIL");
        $fatal(1);
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]));
      make_pattern(chain);
      checked[chain] = 0;
      wrong[chain] = 0;
      early[chain] = 0;
      finished[chain] = 1'b0;
    end

    // Shift every chain at once
    $display("scan: shifting %0d chains, clk at %0.1f ns, hclk at %0.1f ns", CHAINS, CORE_PERIOD, FABRIC_PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d on %s, %0d flops, %s, %0d bits checked, %0d wrong%s", chain,
               chain == FABRIC_CHAIN ? "hclk" : "clk", length[chain], invert[chain] ? "inverting" : "not inverting",
               checked[chain], wrong[chain], early[chain] ? ", output known before the chain filled" : "");
      if (wrong[chain] != 0 || early[chain] != 0 || checked[chain] != length[chain] + EXTRA) failures++;
    end
    if (failures == 0) begin
      $display("scan: pass, every chain returned its pattern after its length");
    end else begin
      $display("scan: FAIL, %0d chains wrong", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
