// Bank read latency under a workload
module gpa_bank_latency_workload_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gpa_tb_pkg::*;

  parameter int LANES = 2;
  parameter int LATENCY = 6;

  localparam int BANKS = 8;
  localparam int CHANNELS = 2;
  localparam int DESTINATIONS = LANES + CHANNELS;
  localparam int STATIONS = 2;
  localparam int WINDOW = 12;
  localparam int MIN_READS = 8;
  localparam longint CYCLE_LIMIT = 40000;
  localparam longint REPORT_EVERY = 2000;
  localparam real PERIOD = 0.943;
  localparam real HCLK_PERIOD = 2.0;
  localparam real RESET_LENGTH = 40.0;
  localparam real WATCHDOG = 100000.0;
  localparam int POLL_LIMIT = 200;
  localparam int LOGK = 6;
  localparam int RLEN = 1;

  // Drive the clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  always @(posedge clk) clk_cycles++;

  // Stop a run that hangs
  initial begin
    #(WATCHDOG);
    $display("latency: FAIL, the run is still going after %0.1f us", WATCHDOG / 1000.0);
    $fatal(1);
  end

  // Ports
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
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
    .axi_rready    (axi_rready),
    .pt_in_data    (256'd0),
    .pt_in_valid   (1'b0),
    .pt_in_side    (8'd0),
    .pt_out_data   (),
    .pt_out_valid  (),
    .pt_out_side   (),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0)
  );

  gpa_axi_memory memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  gpa_ahb_host host (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // Observe the request, tag and station registers and the bank pins
  wire [LANES-1:0]            lane_req_valid;
  wire [LANES-1:0]            lane_req_write;
  wire [LANES*3-1:0]          lane_req_bank;
  wire [LANES*8-1:0]          lane_req_addr;
  wire [CHANNELS-1:0]         st_req_valid;
  wire [CHANNELS-1:0]         st_req_write;
  wire [CHANNELS*3-1:0]       st_req_bank;
  wire [CHANNELS*8-1:0]       st_req_addr;
  wire [LANES-1:0][7:0][22:0] operand_q;
  wire [CHANNELS-1:0][183:0]  stream_rd_q;
  wire [3:3][DESTINATIONS-1:0] tag_valid_q;
  wire [3:3][DESTINATIONS*3-1:0] tag_bank_q;
  wire [BANKS-1:0]            bank_ce;
  wire [BANKS-1:0]            bank_we;
  wire [BANKS-1:0][7:0]       bank_addr;
  wire [BANKS-1:0][255:0]     bank_rdata;

`ifdef BANK_LATENCY_RTL
  assign lane_req_valid = dut.u_seq.lane_req_valid;
  assign lane_req_write = dut.u_seq.lane_req_write;
  assign lane_req_bank = dut.u_seq.lane_req_bank;
  assign lane_req_addr = dut.u_seq.lane_req_addr;
  assign st_req_valid = dut.u_stream.st_req_valid;
  assign st_req_write = dut.u_stream.st_req_write;
  assign st_req_bank = dut.u_stream.st_req_bank;
  assign st_req_addr = dut.u_stream.st_req_addr;

  for (genvar l = 0; l < LANES; l++) begin : g_operand
    for (genvar i = 0; i < 8; i++) begin : g_residue
      assign operand_q[l][i] = dut.g_lane[l].u_lane.operand_q[i];
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_stream
    assign stream_rd_q[c] = dut.u_strip.stream_rd_q[c];
  end

  assign tag_valid_q[3] = dut.u_strip.tag_valid_q[3];
  assign tag_bank_q[3] = dut.u_strip.tag_bank_q[3];

  // Only the RTL has the stream valids, because nothing that synthesis keeps reads them
  wire [CHANNELS-1:0] stream_valid = dut.u_strip.st_rd_valid;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_ce[b] = dut.u_strip.g_bank[b].u_bank.u_ram.ce_in;
    assign bank_we[b] = dut.u_strip.g_bank[b].u_bank.u_ram.we_in;
    assign bank_addr[b] = dut.u_strip.g_bank[b].u_bank.u_ram.addr_in;
    assign bank_rdata[b] = dut.u_strip.g_bank[b].u_bank.u_ram.rd_out;
  end
`else
  // Take the netlist's instances from the list written from it
`include "bank_latency_netlist.svh"
`endif

  // Keep the reads in flight, oldest first
  // A read is found at the crossbar by its tag, the strip's own record of
  // destination and bank, and reaches its station two edges later (the
  // crossbar output station, then the operand or stream read register). Its
  // word is checked at that station in that cycle, so a held or repeated
  // word cannot stand in for it.
  typedef struct {
    int           bank;
    logic [7:0]   addr;
    longint       request;
    longint       sram_edge;
    longint       select;
    logic [183:0] word;
  } read_t;

  read_t flight [DESTINATIONS][$];

  int count [BANKS][DESTINATIONS];
  int shortest [BANKS][DESTINATIONS];
  int longest [BANKS][DESTINATIONS];
  int requests = 0;
  int measured = 0;
  int wrong = 0;
  int wrong_words = 0;
  int wrong_tags = 0;
  int stray_tags = 0;
  int wrong_valids = 0;
  int zero_words = 0;
  int unknown_words = 0;
  int never_read = 0;
  int never_selected = 0;
  int never_arrived = 0;
  int sram_shortest = 1000;
  int sram_longest = -1;

  longint cycle = 0;
  bit measuring = 0;
  logic [BANKS-1:0] last_ce;
  logic [BANKS-1:0] last_we;
  logic [7:0] last_addr [BANKS];

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string trim(string text);
    while (text.len() > 0 && text[text.len() - 1] == " ") text = text.substr(0, text.len() - 2);
    return text;
  endfunction

  function automatic string destination_name(int d);
    if (d < LANES) return $sformatf("lane %0d", d);
    return $sformatf("stream %0d", d - LANES);
  endfunction

  function automatic logic [183:0] narrow(logic [255:0] wide);
    logic [183:0] word;
    for (int i = 0; i < 8; i++) word[23*i +: 23] = wide[32*i +: 23];
    return word;
  endfunction

  function automatic logic [183:0] station_word(int d);
    if (d < LANES) return operand_q[d];
    return stream_rd_q[d - LANES];
  endfunction

  function automatic void add_read(int d, logic [2:0] bank, logic [7:0] addr);
    read_t entry;
    if ($isunknown({bank, addr})) begin
      fail($sformatf("latency: %s read request with an unknown bank or address", destination_name(d)));
      return;
    end
    entry.bank = int'(bank);
    entry.addr = addr;
    entry.request = cycle;
    entry.sram_edge = -1;
    entry.select = -1;
    entry.word = 'x;
    flight[d].push_back(entry);
    requests++;
  endfunction

  function automatic void record(int d, read_t entry);
    int cycles;
    int offset;
    cycles = int'(cycle - entry.request);
    offset = int'(entry.sram_edge - entry.request);
    if (count[entry.bank][d] == 0 || cycles < shortest[entry.bank][d]) shortest[entry.bank][d] = cycles;
    if (count[entry.bank][d] == 0 || cycles > longest[entry.bank][d]) longest[entry.bank][d] = cycles;
    count[entry.bank][d]++;
    measured++;
    if (offset < sram_shortest) sram_shortest = offset;
    if (offset > sram_longest) sram_longest = offset;
    if (cycles != LATENCY) begin
      wrong++;
      if (wrong <= 10) begin
        $display("latency: bank %0d to %s took %0d cycles (request at cycle %0d, SRAM edge at %0d)",
                 entry.bank, destination_name(d), cycles, entry.request, entry.sram_edge);
      end
    end
  endfunction

  // Check the word at the station in the cycle that the tag gives
  function automatic void arrive(int d, read_t entry);
    logic [183:0] word;
    word = station_word(d);
    if (entry.sram_edge < 0) begin
      never_read++;
      if (never_read <= 10) begin
        $display("latency: %s read of bank %0d address %0d at cycle %0d never reached the SRAM",
                 destination_name(d), entry.bank, entry.addr, entry.request);
      end
    end else if ($isunknown(entry.word)) begin
      unknown_words++;
    end else if (word !== entry.word) begin
      wrong_words++;
      if (wrong_words <= 10) begin
        $display("latency: %s read of bank %0d at cycle %0d arrived with its tag at cycle %0d carrying %s, not the word that its SRAM returned",
                 destination_name(d), entry.bank, entry.request, cycle, $isunknown(word) ? "an unknown word" : "another word");
      end
    end else begin
      if (word == '0) zero_words++;
      record(d, entry);
    end
  endfunction

  // Sort out a read that left the window without arriving
  function automatic void retire(int d, read_t entry);
    if (entry.sram_edge < 0) begin
      never_read++;
      if (never_read <= 10) begin
        $display("latency: %s read of bank %0d address %0d at cycle %0d never reached the SRAM",
                 destination_name(d), entry.bank, entry.addr, entry.request);
      end
    end else if (entry.select < 0) begin
      never_selected++;
      if (never_selected <= 10) begin
        $display("latency: %s read of bank %0d at cycle %0d never reached the crossbar with its tag",
                 destination_name(d), entry.bank, entry.request);
      end
    end else begin
      never_arrived++;
      if (never_arrived <= 10) begin
        $display("latency: %s read of bank %0d at cycle %0d never reached the %s", destination_name(d),
                 entry.bank, entry.request, d < LANES ? "operand register" : "stream read register");
      end
    end
  endfunction

  // Take the oldest read that has not reached the crossbar
  function automatic int oldest_unselected(int d);
    for (int i = 0; i < flight[d].size(); i++) begin
      if (flight[d][i].select < 0) return i;
    end
    return -1;
  endfunction

  // Take the oldest read if it passed the crossbar in the given cycle
  function automatic bit oldest_selected(int d, longint select);
    return flight[d].size() > 0 && flight[d][0].select == select;
  endfunction

  // Sample every register once a cycle, between the edges
  always @(negedge clk) begin
    if (measuring) begin
      cycle++;

      // Take the read requests of this cycle
      for (int l = 0; l < LANES; l++) begin
        if (lane_req_valid[l] === 1'b1 && lane_req_write[l] === 1'b0) add_read(l, lane_req_bank[3*l +: 3], lane_req_addr[8*l +: 8]);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (st_req_valid[c] === 1'b1 && st_req_write[c] === 1'b0) add_read(LANES + c, st_req_bank[3*c +: 3], st_req_addr[8*c +: 8]);
      end

      // Give each read the word that its bank's SRAM returned at the last edge
      for (int b = 0; b < BANKS; b++) begin
        if (last_ce[b] === 1'b1 && last_we[b] === 1'b0) begin
          for (int d = 0; d < DESTINATIONS; d++) begin
            for (int i = 0; i < flight[d].size(); i++) begin
              if (flight[d][i].sram_edge < 0 && flight[d][i].bank == b && flight[d][i].addr === last_addr[b] && flight[d][i].request < cycle) begin
                flight[d][i].sram_edge = cycle;
                flight[d][i].word = narrow(bank_rdata[b]);
              end
            end
          end
        end
      end

      // Take the arrivals of this cycle, two edges after their tags at the crossbar
      for (int d = 0; d < DESTINATIONS; d++) begin
        bit arriving;
        arriving = oldest_selected(d, cycle - STATIONS);
`ifdef BANK_LATENCY_RTL
        if (d >= LANES && stream_valid[d - LANES] !== arriving) begin
          wrong_valids++;
          if (wrong_valids <= 10) begin
            $display("latency: %s valid %b at cycle %0d, where %s", destination_name(d), stream_valid[d - LANES], cycle,
                     arriving ? "a read arrives" : "no read arrives");
          end
        end
`endif
        if (arriving) begin
          arrive(d, flight[d][0]);
          void'(flight[d].pop_front());
        end
      end

      // Give each tag at the crossbar to the oldest read of its destination that is still before it
      for (int d = 0; d < DESTINATIONS; d++) begin
        int index;
        if (tag_valid_q[3][d] === 1'b1) begin
          index = oldest_unselected(d);
          if (index < 0) begin
            stray_tags++;
            if (stray_tags <= 10) $display("latency: %s tag at the crossbar at cycle %0d with no read in flight", destination_name(d), cycle);
          end else begin
            flight[d][index].select = cycle;
            if (tag_bank_q[3][3*d +: 3] !== 3'(flight[d][index].bank)) begin
              wrong_tags++;
              if (wrong_tags <= 10) begin
                $display("latency: %s read of bank %0d at cycle %0d reached the crossbar with a tag of bank %0d",
                         destination_name(d), flight[d][index].bank, flight[d][index].request, tag_bank_q[3][3*d +: 3]);
              end
            end
          end
        end
      end

      // Retire the reads past the window
      for (int d = 0; d < DESTINATIONS; d++) begin
        while (flight[d].size() > 0 && cycle - flight[d][0].request > WINDOW) begin
          retire(d, flight[d][0]);
          void'(flight[d].pop_front());
        end
      end

      last_ce = bank_ce;
      last_we = bank_we;
      for (int b = 0; b < BANKS; b++) last_addr[b] = bank_addr[b];
    end
  end

  function automatic int pairs_covered();
    int pairs;
    pairs = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int d = 0; d < DESTINATIONS; d++) begin
        if (count[b][d] >= MIN_READS) pairs++;
      end
    end
    return pairs;
  endfunction

  // Count the observed bits that float, which means registers that the list did not find
  function automatic int floating_bits();
    return $countbits({lane_req_valid, lane_req_write, lane_req_bank, lane_req_addr, st_req_valid, st_req_write,
                       st_req_bank, st_req_addr, operand_q, stream_rd_q, tag_valid_q, tag_bank_q,
                       bank_ce, bank_we, bank_addr, bank_rdata}, 1'bz);
  endfunction

  // Write the table as reStructuredText
  task automatic write_note(string path, string level);
    int file;
    string line;
    string row;
    file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("latency: cannot write %s", path));
      return;
    end
    $fwrite(file, ".. table:: Bank read latency in cycles over the first strips of a %0d-bit block, on the %s (reads measured in parentheses)\n\n",
            1 << (2 * LOGK), level);
    line = "   ====";
    for (int d = 0; d < DESTINATIONS; d++) line = {line, "  ============"};
    $fwrite(file, "%s\n", line);
    row = "   Bank";
    for (int d = 0; d < DESTINATIONS; d++) row = {row, {"  ", pad(destination_name(d), 12)}};
    $fwrite(file, "%s\n%s\n", trim(row), line);
    for (int b = 0; b < BANKS; b++) begin
      row = {"   ", pad($sformatf("%0d", b), 4)};
      for (int d = 0; d < DESTINATIONS; d++) row = {row, {"  ", pad(pair_text(b, d), 12)}};
      $fwrite(file, "%s\n", trim(row));
    end
    $fwrite(file, "%s\n", line);
    $fclose(file);
  endtask

  function automatic string pair_text(int b, int d);
    if (count[b][d] == 0) return "not observed";
    if (shortest[b][d] == longest[b][d]) return $sformatf("%0d (%0d)", shortest[b][d], count[b][d]);
    return $sformatf("%0d-%0d (%0d)", shortest[b][d], longest[b][d], count[b][d]);
  endfunction

  initial begin
    string level;
    string note;
    string line;
    logic [31:0] status;
    logic [39:0] key_base;
    logic [39:0] seed_base;
    logic [39:0] w0_base;
    logic [39:0] w1_base;
    logic [39:0] s_base;
    logic [39:0] out_base;
    int n;
    int missing;
    int polls;
    int in_flight;

`ifdef BANK_LATENCY_RTL
    level = "RTL";
`else
    level = "netlist";
`endif
    if (!$value$plusargs("note=%s", note)) note = "";
    n = 1 << (2 * LOGK);
    $display("latency: %s with %0d lanes and %0d stream channels, clk %0.3f ns, block of %0d bits", level, LANES, CHANNELS, PERIOD, n);

    // Place the block's areas and fill the key and seed
    key_base = 40'h00_0010_0000;
    seed_base = 40'h00_0020_0000;
    w0_base = 40'h00_0100_0000;
    w1_base = 40'h00_0200_0000;
    s_base = 40'h00_0300_0000;
    out_base = 40'h00_0400_0000;
    memory.clear_areas();
    memory.add_area("key", key_base, n / 8, 1, 0);
    memory.add_area("seed", seed_base, n / 8, 1, 0);
    memory.add_area("W0", w0_base, 4 * n, 1, 1);
    memory.add_area("W1", w1_base, 4 * n, 1, 1);
    memory.add_area("S", s_base, 4 * n, 1, 1);
    memory.add_area("out", out_base, 32 * RLEN, 0, 1);
    for (int i = 0; i < n / 256; i++) begin
      memory.poke(key_base + 40'(32 * i), {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      memory.poke(seed_base + 40'(32 * i), {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end

    // Leave both resets
    #(RESET_LENGTH);
    rst_n = 1'b1;
    hresetn = 1'b1;
    polls = 0;
    do begin
      host.read(REG_STATUS, status);
      polls++;
      if (polls > POLL_LIMIT) begin
        $display("latency: FAIL, STATUS.CORE_RESET still %b after %0d reads", status[ST_CORE_RESET], polls);
        $fatal(1);
      end
    end while (status[ST_CORE_RESET] !== 1'b0);
    $display("latency: out of reset at cycle %0d", clk_cycles);

    // Configure and start the block
    host.write(REG_LOGK, 32'(LOGK));
    host.write(REG_RLEN, 32'(RLEN));
    host.write(REG_KEY_LO, key_base[31:0]);
    host.write(REG_KEY_HI, 32'(key_base[39:32]));
    host.write(REG_SEED_LO, seed_base[31:0]);
    host.write(REG_SEED_HI, 32'(seed_base[39:32]));
    host.write(REG_W0_LO, w0_base[31:0]);
    host.write(REG_W0_HI, 32'(w0_base[39:32]));
    host.write(REG_W1_LO, w1_base[31:0]);
    host.write(REG_W1_HI, 32'(w1_base[39:32]));
    host.write(REG_S_LO, s_base[31:0]);
    host.write(REG_S_HI, 32'(s_base[39:32]));
    host.write(REG_OUT_LO, out_base[31:0]);
    host.write(REG_OUT_HI, 32'(out_base[39:32]));
    @(negedge clk);
    measuring = 1;
    host.write(REG_CTRL, 32'h1);
    $display("latency: block started at cycle %0d", clk_cycles);

    // Run until every pair has its reads or the limit is reached
    while (cycle < CYCLE_LIMIT && pairs_covered() < BANKS * DESTINATIONS && errors == 0) begin
      @(negedge clk);
      if (cycle % REPORT_EVERY == 0) begin
        $display("latency: cycle %0d, %0d requests, %0d reads measured, %0d of %0d pairs with %0d reads",
                 cycle, requests, measured, pairs_covered(), BANKS * DESTINATIONS, MIN_READS);
      end
    end
    measuring = 0;
    $display("latency: stopped at cycle %0d of the block, %0d requests, %0d reads measured", cycle, requests, measured);
    in_flight = 0;
    for (int d = 0; d < DESTINATIONS; d++) in_flight += flight[d].size();
    $display("latency: reads matched on their tags, %0d of the measured ones carrying zero", zero_words);
    $display("latency: not measured: %0d with an unknown word from the SRAM, %0d still in flight at the stop", unknown_words, in_flight);
`ifdef BANK_LATENCY_RTL
    $display("latency: stream valids checked against the arrivals, %0d wrong", wrong_valids);
`else
    $display("latency: stream valids not checked, because the netlist has no register for them");
`endif
    if (measured > 0) $display("latency: every measured read met its SRAM edge %0d to %0d cycles after its request", sram_shortest, sram_longest);

    // Report the table
    line = "latency: bank";
    for (int d = 0; d < DESTINATIONS; d++) line = {line, {"  ", pad(destination_name(d), 12)}};
    $display("%s", trim(line));
    missing = 0;
    for (int b = 0; b < BANKS; b++) begin
      line = $sformatf("latency: %4d", b);
      for (int d = 0; d < DESTINATIONS; d++) begin
        line = {line, {"  ", pad(pair_text(b, d), 12)}};
        if (count[b][d] == 0) missing++;
      end
      $display("%s", trim(line));
    end
    if (note != "") write_note(note, level);

    if (floating_bits() > 0) begin
      $display("latency: FAIL, %0d observed bits have no register behind them", floating_bits());
      $fatal(1);
    end
    if (errors > 0 || wrong > 0 || wrong_words > 0 || wrong_tags > 0 || stray_tags > 0 || wrong_valids > 0 || never_read > 0 ||
        never_selected > 0 || never_arrived > 0 || missing > 0) begin
      $display("latency: FAIL, %0d reads not at %0d cycles, %0d with another word at their tag's arrival, %0d with a tag of another bank, %0d tags with no read, %0d stream valids wrong,",
               wrong, LATENCY, wrong_words, wrong_tags, stray_tags, wrong_valids);
      $display("latency: FAIL, %0d never at the SRAM, %0d never at the crossbar, %0d never at their station, %0d pairs not observed, %0d bench errors",
               never_read, never_selected, never_arrived, missing, errors);
      $fatal(1);
    end
    $display("latency: pass, every bank returns to every lane and stream channel in %0d cycles (%0d reads on the %s)", LATENCY, measured, level);
    $finish;
  end

endmodule
