// Workload duty monitor
module gpa_duty_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 8;
  localparam int BUFFERS = 8;
  localparam int LANES = 2;
  localparam int CHANNELS = 2;
  localparam int SOURCES = LANES + CHANNELS;
  localparam longint REPORT_EVERY = 50000;

  // Read the kind of run
  // Release 3.0 gates every macro clock pin, so a gated run (+duty_gated)
  // expects each pin to see exactly its enabled edges, and an ungated run
  // expects every pin to see every edge.
  bit gated = 1'b0;

  initial begin
    gated = $test$plusargs("duty_gated");
    $display("duty: counting the edges of gpa_tb.clk in gpa_tb.dut, %s macro clock pins expected",
             gated ? "gated" : "ungated");
  end

  // Count the core clock's edges
  // Every count below samples the design at the rising edge of this clock,
  // before the edge's own updates, which is what a clock gate's enable sees.
  wire clk = gpa_tb.clk;
  longint edges = 0;

  always @(posedge clk) begin
    edges++;
    if (edges % REPORT_EVERY == 0) begin
      $display("duty: %0d edges at %0t", edges, $time);
    end
  end

  // Strip banks and their stations
  longint bank_enabled [BANKS];
  longint bank_pin [BANKS];
  longint bank_out_loads [BANKS];
  longint bank_wdata_loads [BANKS];
  longint xbar_wr_data_loads [BANKS];
  longint xbar_in_loads [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic read_edge = 1'b0;
    logic out_loaded = 1'b0;

    initial begin
      bank_enabled[b] = 0;
      bank_pin[b] = 0;
      bank_out_loads[b] = 0;
      bank_wdata_loads[b] = 0;
      xbar_wr_data_loads[b] = 0;
      xbar_in_loads[b] = 0;
    end

    // Count the enable and the stations' load edges
    // bank_out_q loads on the edge after a read of its bank, and xbar_in_q
    // one edge later; both follow the read edge by monitor registers.
    always @(posedge clk) begin
      if (gpa_tb.dut.u_strip.g_bank[b].u_bank.ce === 1'b1) bank_enabled[b]++;
      if (read_edge) bank_out_loads[b]++;
      if (out_loaded) xbar_in_loads[b]++;
      if (gpa_tb.dut.u_strip.xbar_wr_valid_q[b] === 1'b1) bank_wdata_loads[b]++;
      if (|gpa_tb.dut.u_strip.write_hit[b] === 1'b1) xbar_wr_data_loads[b]++;
      out_loaded <= read_edge;
      read_edge <= (gpa_tb.dut.u_strip.g_bank[b].u_bank.ce === 1'b1) && (gpa_tb.dut.u_strip.g_bank[b].u_bank.we === 1'b0);
    end

    // Count the edges at the macro pin
    // Edges to an unknown level before the first reset are left out, since a
    // gate with an unknown enable passes them.
    always @(posedge gpa_tb.dut.u_strip.g_bank[b].u_bank.u_ram.clk) begin
      if (gpa_tb.dut.u_strip.g_bank[b].u_bank.u_ram.clk === 1'b1) bank_pin[b]++;
    end
  end

  // Count the crossbar outputs' and stream read stations' loads
  longint xbar_out_loads [SOURCES];
  longint stream_rd_loads [CHANNELS];

  initial begin
    foreach (xbar_out_loads[s]) xbar_out_loads[s] = 0;
    foreach (stream_rd_loads[c]) stream_rd_loads[c] = 0;
  end

  always @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (gpa_tb.dut.u_strip.tag_valid_q[3][s] === 1'b1) xbar_out_loads[s]++;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (gpa_tb.dut.u_strip.stream_valid_q[0][c] === 1'b1) stream_rd_loads[c]++;
    end
  end

  // Row buffers
  longint write_enabled [BUFFERS];
  longint read_enabled [BUFFERS];
  longint write_pin [BUFFERS];
  longint read_pin [BUFFERS];

  for (genvar m = 0; m < BUFFERS; m++) begin : g_buffer
    initial begin
      write_enabled[m] = 0;
      read_enabled[m] = 0;
      write_pin[m] = 0;
      read_pin[m] = 0;
    end

    // Count each port's enable and the edges at its pin
    always @(posedge clk) begin
      if (gpa_tb.dut.u_stream.u_cornerturn.g_buffer[m].u_rowbuf.wen === 1'b1) write_enabled[m]++;
      if (gpa_tb.dut.u_stream.u_cornerturn.g_buffer[m].u_rowbuf.ren === 1'b1) read_enabled[m]++;
    end

    always @(posedge gpa_tb.dut.u_stream.u_cornerturn.g_buffer[m].u_rowbuf.u_ram.wclk) begin
      if (gpa_tb.dut.u_stream.u_cornerturn.g_buffer[m].u_rowbuf.u_ram.wclk === 1'b1) write_pin[m]++;
    end

    always @(posedge gpa_tb.dut.u_stream.u_cornerturn.g_buffer[m].u_rowbuf.u_ram.rclk) begin
      if (gpa_tb.dut.u_stream.u_cornerturn.g_buffer[m].u_rowbuf.u_ram.rclk === 1'b1) read_pin[m]++;
    end
  end

  // Twiddle tables
  longint forward_enabled = 0;
  longint inverse_enabled = 0;
  longint forward_pin = 0;
  longint inverse_pin = 0;

  // Count each table's enable and the edges at its pin
  always @(posedge clk) begin
    if (gpa_tb.dut.u_twiddle.u_forward.ce === 1'b1) forward_enabled++;
    if (gpa_tb.dut.u_twiddle.u_inverse.ce === 1'b1) inverse_enabled++;
  end

  always @(posedge gpa_tb.dut.u_twiddle.u_forward.u_ram.clk) begin
    if (gpa_tb.dut.u_twiddle.u_forward.u_ram.clk === 1'b1) forward_pin++;
  end

  always @(posedge gpa_tb.dut.u_twiddle.u_inverse.u_ram.clk) begin
    if (gpa_tb.dut.u_twiddle.u_inverse.u_ram.clk === 1'b1) inverse_pin++;
  end

  // Stream unit's write data and AXI write queue
  // A queue slot's own enable also loads while the slot is empty, so the
  // loads that leave the slot holding a beat are counted as well, one edge
  // later, from the slot's valid bit.
  longint st_req_wdata_loads = 0;
  longint wbeat_loads [1:2];
  longint wbeat_beats [1:2];
  logic [1:2] wbeat_enabled = '0;

  initial begin
    wbeat_loads[1] = 0;
    wbeat_loads[2] = 0;
    wbeat_beats[1] = 0;
    wbeat_beats[2] = 0;
  end

  always @(posedge clk) begin
    logic pop;
    logic [2:0] valid;
    pop = gpa_tb.dut.u_stream.u_axi_write.pop;
    valid = gpa_tb.dut.u_stream.u_axi_write.wvalid_q;
    if (gpa_tb.dut.u_stream.dm_valid_q === 1'b1) st_req_wdata_loads++;
    for (int k = 1; k <= 2; k++) begin
      if (wbeat_enabled[k] && valid[k] === 1'b1) wbeat_beats[k]++;
      wbeat_enabled[k] <= (pop === 1'b1) || (valid[k] === 1'b0);
      if ((pop === 1'b1) || (valid[k] === 1'b0)) wbeat_loads[k]++;
    end
  end

  // Count the lane datapath gates' open edges
  longint lane_enabled [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    initial lane_enabled[l] = 0;

    always @(posedge clk) begin
      if (gpa_tb.dut.g_lane[l].u_lane.clock_enable === 1'b1) lane_enabled[l]++;
    end
  end

  // Print one line for each memory pin, register group or gate
  function automatic string share(longint count);
    return $sformatf("%0.3f%%", 100.0 * real'(count) / real'(edges));
  endfunction

  function automatic void memory(string name, longint enabled, longint pin);
    $display("duty: memory %s enabled %0d edges %0d share %s pin %0d", name, enabled, edges, share(enabled), pin);
  endfunction

  function automatic void group(string name, longint loads);
    $display("duty: group %s loads %0d edges %0d share %s", name, loads, edges, share(loads));
  endfunction

  // Check each macro pin's edges against the kind of run
  int misses = 0;

  function automatic void check_pin(string name, longint enabled, longint pin);
    longint expected;
    expected = gated ? enabled : edges;
    if (pin != expected) begin
      $display("duty: MISS %s saw %0d edges at its pin, %0d expected with %s pins", name, pin, expected,
               gated ? "gated" : "ungated");
      misses++;
    end
  endfunction

  // Check the stations' counts against the banks' own
  // Every bank edge is one read or one write, and every read reaches exactly
  // one crossbar output, so the counts must agree when the run ends idle.
  function automatic void check_stations();
    longint reads;
    longint arrivals;
    reads = 0;
    arrivals = 0;
    for (int b = 0; b < BANKS; b++) begin
      reads += bank_out_loads[b];
      if (bank_out_loads[b] + bank_wdata_loads[b] != bank_enabled[b]) begin
        $display("duty: MISS bank %0d has %0d enabled edges, but %0d reads and %0d writes", b, bank_enabled[b],
                 bank_out_loads[b], bank_wdata_loads[b]);
        misses++;
      end
    end
    for (int s = 0; s < SOURCES; s++) arrivals += xbar_out_loads[s];
    if (arrivals != reads) begin
      $display("duty: MISS %0d reads left the banks, but %0d reached the crossbar outputs", reads, arrivals);
      misses++;
    end
  endfunction

  // Report and check the counts at the end of the bench
  final begin
    string name;
    for (int b = 0; b < BANKS; b++) begin
      name = $sformatf("u_strip.g_bank[%0d].u_bank.u_ram/clk", b);
      memory(name, bank_enabled[b], bank_pin[b]);
      check_pin(name, bank_enabled[b], bank_pin[b]);
    end
    for (int m = 0; m < BUFFERS; m++) begin
      name = $sformatf("u_stream.u_cornerturn.g_buffer[%0d].u_rowbuf.u_ram/wclk", m);
      memory(name, write_enabled[m], write_pin[m]);
      check_pin(name, write_enabled[m], write_pin[m]);
      name = $sformatf("u_stream.u_cornerturn.g_buffer[%0d].u_rowbuf.u_ram/rclk", m);
      memory(name, read_enabled[m], read_pin[m]);
      check_pin(name, read_enabled[m], read_pin[m]);
    end
    memory("u_twiddle.u_forward.u_ram/clk", forward_enabled, forward_pin);
    check_pin("u_twiddle.u_forward.u_ram/clk", forward_enabled, forward_pin);
    memory("u_twiddle.u_inverse.u_ram/clk", inverse_enabled, inverse_pin);
    check_pin("u_twiddle.u_inverse.u_ram/clk", inverse_enabled, inverse_pin);
    for (int b = 0; b < BANKS; b++) group($sformatf("u_strip.bank_out_q[%0d]", b), bank_out_loads[b]);
    for (int b = 0; b < BANKS; b++) group($sformatf("u_strip.bank_wdata_q[%0d]", b), bank_wdata_loads[b]);
    for (int b = 0; b < BANKS; b++) group($sformatf("u_strip.xbar_wr_data_q[%0d]", b), xbar_wr_data_loads[b]);
    for (int b = 0; b < BANKS; b++) group($sformatf("u_strip.xbar_in_q[%0d]", b), xbar_in_loads[b]);
    for (int s = 0; s < SOURCES; s++) group($sformatf("u_strip.xbar_out_q[%0d]", s), xbar_out_loads[s]);
    for (int c = 0; c < CHANNELS; c++) group($sformatf("u_strip.stream_rd_q[%0d]", c), stream_rd_loads[c]);
    group("u_stream.st_req_wdata", st_req_wdata_loads);
    for (int k = 1; k <= 2; k++) group($sformatf("u_stream.u_axi_write.wbeat_q[%0d]", k), wbeat_loads[k]);
    for (int k = 1; k <= 2; k++) group($sformatf("u_stream.u_axi_write.wbeat_q[%0d]+beat", k), wbeat_beats[k]);
    for (int l = 0; l < LANES; l++) begin
      $display("duty: gate g_lane[%0d].u_lane.u_gate enabled %0d edges %0d share %s", l, lane_enabled[l], edges, share(lane_enabled[l]));
    end
    check_stations();
    if (edges == 0) begin
      $display("duty: MISS no edge of gpa_tb.clk was seen");
      misses++;
    end
    if (misses == 0) begin
      $display("DUTY PASS %0d edges", edges);
    end else begin
      $display("DUTY FAIL %0d misses", misses);
    end
  end

endmodule
