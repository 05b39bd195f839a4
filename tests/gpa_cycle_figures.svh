// Cycle figures of the interface document

  // Count clk edges and follow the AXI port
  longint figure_clk = 0;
  real    figure_start_ns = -1.0;
  longint figure_start_clk = 0;
  real    figure_irq_ns = -1.0;
  real    figure_done_ns = -1.0;
  real    figure_last_ns = -1.0;
  real    figure_last_at_done_ns = -1.0;
  string  figure_last_kind = "";
  string  figure_last_kind_at_done = "";
  longint figure_outstanding = 0;
  longint figure_most_outstanding [0:15];
  bit     figure_ctrl_data = 0;
  bit     figure_irq_seen = 1;
  bit     figure_done_seen = 1;
  bit     figure_jitter = 0;

  always @(posedge clk) begin
    int group;
    figure_clk++;
    if (!rst_n) begin
      figure_outstanding = 0;
    end else begin
      if ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready) ||
          (axi_rvalid && axi_rready) || (axi_bvalid && axi_bready)) begin
        figure_last_ns = $realtime;
        figure_last_kind = (axi_rvalid && axi_rready) ? "R" : (axi_bvalid && axi_bready) ? "B" :
                           (axi_arvalid && axi_arready) ? "AR" : "AW or W";
      end
      if (axi_arvalid && axi_arready) figure_outstanding += longint'(axi_arlen) + 1;
      if (axi_rvalid && axi_rready) figure_outstanding--;

      // Split the reads by pass, loads apart from stores
      group = 8 * int'(dut.u_stream.direct_q | dut.u_stream.pack_q) + int'(dut.u_stream.pass_q);
      if (figure_outstanding > figure_most_outstanding[group]) figure_most_outstanding[group] = figure_outstanding;
    end
  end

  // Find the edge that stores a START, the first edge with irq high and DONE
  always @(posedge hclk) begin
    if (!hresetn) begin
      figure_ctrl_data = 0;
    end else begin
      if (!figure_irq_seen && irq === 1'b1) begin
        figure_irq_seen = 1;
        figure_irq_ns = $realtime;
      end
      if (!figure_done_seen && dut.u_regs.done_flag === 1'b1) begin
        figure_done_seen = 1;
        figure_done_ns = $realtime;
        figure_last_at_done_ns = figure_last_ns;
        figure_last_kind_at_done = figure_last_kind;
      end
      if (ahb_hready) begin
        if (figure_ctrl_data && !ahb_hresp && ahb_hwdata[0]) begin
          figure_start_ns = $realtime;
          figure_start_clk = figure_clk;
          figure_irq_seen = 0;
          figure_done_seen = 0;
          foreach (figure_most_outstanding[i]) figure_most_outstanding[i] = 0;
        end
        figure_ctrl_data = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == REG_CTRL;
      end
    end
  end

  // Run one block and print its figures
  // The edge that sets irq is one hclk period before the first edge that samples it high.
  task automatic figure_block(int logk, int r, string label);
    block_t block;
    logic [31:0] cycles;
    real clk_ns;
    real irq_clk;
    real done_clk;
    string reads;
    clk_ns = period_ps / 1000.0;
    block = new_block(logk, r);

    // Start at a random phase of the core's frames
    if (figure_jitter) begin
      clk_wait($urandom_range(63, 0));
      #($urandom_range(999, 0) / 1000.0);
    end
    run_block(block);
    host.read(REG_CYCLES, cycles);
    irq_clk = (figure_irq_ns - HCLK_PERIOD_NS - figure_start_ns) / clk_ns;
    done_clk = (figure_done_ns - HCLK_PERIOD_NS - figure_last_at_done_ns - 4.0 * HCLK_PERIOD_NS) / clk_ns;
    reads = "";
    for (int store = 0; store < 2; store++) begin
      for (int pass = 1; pass <= 5; pass++) begin
        reads = {reads, $sformatf(" %s%0d=%0d", store ? "S" : "L", pass, figure_most_outstanding[8 * store + pass])};
      end
    end
    $display("FIGURE %s logk=%0d r=%0d cycles=%0d irq_less_cycles=%0.2f done_after_last=%0.1f last=%s reads%s",
             label, logk, r, cycles, irq_clk - cycles, done_clk, figure_last_kind_at_done, reads);
  endtask

  // Run a first block and pairs of later blocks at the least and greatest r
  task automatic run_cycle_figures();
    int logk;
    int pairs;
    int n;
    logk = 6;
    pairs = 2;
    void'($value$plusargs("logk=%d", logk));
    void'($value$plusargs("pairs=%d", pairs));
    void'($value$plusargs("jitter=%d", figure_jitter));
    void'($value$plusargs("latency=%d", memory.latency));
    n = 1 << (2 * logk);
    power_up();
    host.write(REG_IRQ_EN, 32'h1);
    note($sformatf("cycle figures: logk %0d, %0d pairs, memory latency %0d, clk %0d ps", logk, pairs, memory.latency, period_ps));
    figure_block(logk, 256, "first");
    for (int pair = 0; pair < pairs; pair++) begin
      figure_block(logk, 256, "later");
      figure_block(logk, n - 256, "later");
    end
  endtask
