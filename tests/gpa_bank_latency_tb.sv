// Bank read latency testbench
module gpa_bank_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 2;
  parameter int LATENCY = 6;

  localparam int BANKS = 8;
  localparam int CHANNELS = 2;
  localparam int SOURCES = LANES + CHANNELS;
  localparam int LIMIT = 12;
  localparam int STATIONS = 2;
  localparam real PERIOD = 0.943;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [2:0]              frame_phase;
  logic [LANES-1:0]        lane_req_valid = '0;
  logic [LANES-1:0]        lane_req_write = '0;
  logic [LANES-1:0][2:0]   lane_req_bank = '0;
  logic [LANES-1:0][7:0]   lane_req_addr = '0;
  logic [LANES-1:0][183:0] lane_wdata = '0;
  logic [LANES-1:0][183:0] lane_rdata;
  logic                    st_slot_rd;
  logic                    st_slot_wr;
  logic [1:0]              st_req_valid = '0;
  logic [1:0]              st_req_write = '0;
  logic [1:0][2:0]         st_req_bank = '0;
  logic [1:0][7:0]         st_req_addr = '0;
  logic [1:0][255:0]       st_req_wdata = '0;
  logic [1:0]              st_rd_valid;
  logic [1:0][255:0]       st_rd_data;

  gpa_strip #(
    .LANES (LANES)
  ) u_strip (
    .clk            (clk),
    .rst            (rst),
`ifdef BANK_LATENCY_SCAN_MODE
    .scan_mode      (1'b0),
`endif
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

  // Lanes with their clocks open, so that each operand register loads every cycle
  logic [LANES-1:0][183:0] operand_word;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gpa_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_mode    (1'b0),
      .clock_enable (1'b1),
      .frame_valid  (1'b0),
      .frame_op     (2'd0),
      .frame_span   (2'd0),
      .rdata        (lane_rdata[l]),
      .wdata        (),
      .tw_value     (23'd0),
      .fac_value    (23'd0)
    );

    for (genvar i = 0; i < 8; i++) begin : g_residue
      assign operand_word[l][23*i +: 23] = u_lane.operand_q[i];
    end
  end

  always #(PERIOD / 2.0) clk = !clk;

  int latency [BANKS][SOURCES];
  int errors = 0;
  int tag_errors = 0;

  // Give every bank and source its own word
  function automatic logic [183:0] word_of(int bank, int source);
    logic [183:0] word;
    for (int i = 0; i < 8; i++) begin
      word[23*i +: 23] = 23'(((bank * 8 + source) * 8 + i) * 4099 + 17);
    end
    return word;
  endfunction

  function automatic logic [255:0] widen(logic [183:0] word);
    logic [255:0] wide;
    wide = '0;
    for (int i = 0; i < 8; i++) wide[32*i +: 23] = word[23*i +: 23];
    return wide;
  endfunction

  function automatic logic [183:0] narrow(logic [255:0] wide);
    logic [183:0] word;
    for (int i = 0; i < 8; i++) word[23*i +: 23] = wide[32*i +: 23];
    return word;
  endfunction

  function automatic logic [7:0] address_of(int source);
    return 8'(8'h40 + source * 3);
  endfunction

  // Lanes own the SRAM edges of phases 0 to 3, which a read reaches two cycles after its request
  function automatic bit lane_slot(logic [2:0] phase);
    return 3'(phase + 3'd2) <= 3'd3;
  endfunction

  // Write one word through stream channel 0 in a write slot
  task automatic write_word(int bank, logic [7:0] address, logic [183:0] word);
    @(negedge clk);
    while (!st_slot_wr) @(negedge clk);
    st_req_valid[0] = 1'b1;
    st_req_write[0] = 1'b1;
    st_req_bank[0] = 3'(bank);
    st_req_addr[0] = address;
    st_req_wdata[0] = widen(word);
    @(negedge clk);
    st_req_valid[0] = 1'b0;
    st_req_write[0] = 1'b0;
  endtask

  // Present one read and count the edges until its tag brings it to the source's own register
  // The tag at the crossbar (the strip's destination and bank registers) marks
  // the read, and the source's register takes it two edges later. The word is
  // checked only there, so a held word cannot stand in, and a stream channel's
  // valid must be set in that cycle alone.
  task automatic measure(int bank, int source);
    logic [183:0] word;
    logic [183:0] arrived;
    int select;
    bit arriving;
    word = word_of(bank, source);
    @(negedge clk);
    if (source < LANES) begin
      while (!lane_slot(frame_phase)) @(negedge clk);
      lane_req_valid[source] = 1'b1;
      lane_req_write[source] = 1'b0;
      lane_req_bank[source] = 3'(bank);
      lane_req_addr[source] = address_of(source);
    end else begin
      while (!st_slot_rd) @(negedge clk);
      st_req_valid[source - LANES] = 1'b1;
      st_req_write[source - LANES] = 1'b0;
      st_req_bank[source - LANES] = 3'(bank);
      st_req_addr[source - LANES] = address_of(source);
    end
    latency[bank][source] = -1;
    select = -1;
    for (int edges = 1; edges <= LIMIT; edges++) begin
      @(negedge clk);
      lane_req_valid = '0;
      st_req_valid = '0;
      arriving = select >= 0 && edges == select + STATIONS;
      if (arriving) begin
        arrived = source < LANES ? operand_word[source] : narrow(st_rd_data[source - LANES]);
        latency[bank][source] = (arrived === word) ? edges : -2;
      end
      if (source >= LANES && st_rd_valid[source - LANES] !== arriving) begin
        tag_errors++;
        if (tag_errors <= 10) begin
          $display("latency: %s read of bank %0d: valid %b after %0d edges, where %s", source_name(source), bank,
                   st_rd_valid[source - LANES], edges, arriving ? "the read arrives" : "no read arrives");
        end
      end
      if (u_strip.tag_valid_q[3][source] === 1'b1) begin
        if (select >= 0 || u_strip.tag_bank_q[3][source] !== 3'(bank)) begin
          tag_errors++;
          if (tag_errors <= 10) begin
            $display("latency: %s read of bank %0d: tag of bank %0d at the crossbar after %0d edges", source_name(source), bank,
                     u_strip.tag_bank_q[3][source], edges);
          end
        end
        if (select < 0) select = edges;
      end
    end
    if (latency[bank][source] == -2) begin
      $display("latency: %s read of bank %0d arrived with its tag carrying %s", source_name(source), bank,
               $isunknown(arrived) ? "an unknown word" : "another word");
    end
  endtask

  function automatic string latency_text(int cycles);
    if (cycles == -1) return "none";
    if (cycles == -2) return "wrong";
    return $sformatf("%0d", cycles);
  endfunction

  function automatic string source_name(int source);
    if (source < LANES) return $sformatf("lane %0d", source);
    return $sformatf("stream %0d", source - LANES);
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string trim(string text);
    while (text.len() > 0 && text[text.len() - 1] == " ") text = text.substr(0, text.len() - 2);
    return text;
  endfunction

  // Write the table as reStructuredText
  task automatic write_note(string path);
    int file;
    string rule;
    string row;
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("latency: FAIL, cannot write %s", path);
      $fatal(1);
    end
    $fwrite(file, ".. table:: Bank read latency in cycles, one read at a time (RTL of the strip memory and lanes)\n\n");
    rule = "   ====";
    for (int source = 0; source < SOURCES; source++) rule = {rule, "  ========"};
    row = "   Bank";
    for (int source = 0; source < SOURCES; source++) row = {row, "  ", pad(source_name(source), 8)};
    $fwrite(file, "%s\n%s\n%s\n", rule, trim(row), rule);
    for (int bank = 0; bank < BANKS; bank++) begin
      row = {"   ", pad($sformatf("%0d", bank), 4)};
      for (int source = 0; source < SOURCES; source++) begin
        row = {row, "  ", pad(latency_text(latency[bank][source]), 8)};
      end
      $fwrite(file, "%s\n", trim(row));
    end
    $fwrite(file, "%s\n", rule);
    $fclose(file);
  endtask

  initial begin
    string line;
    string note;
    $display("latency: strip with %0d lanes and %0d stream channels, clk %0.3f ns", LANES, CHANNELS, PERIOD);
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Load the words
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int source = 0; source < SOURCES; source++) begin
        write_word(bank, address_of(source), word_of(bank, source));
      end
    end
    $display("latency: wrote %0d words", BANKS * SOURCES);

    // Read each word back alone
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int source = 0; source < SOURCES; source++) begin
        measure(bank, source);
      end
    end

    // Report the table
    line = "latency: bank";
    for (int source = 0; source < SOURCES; source++) line = {line, "  ", pad(source_name(source), 8)};
    $display("%s", trim(line));
    for (int bank = 0; bank < BANKS; bank++) begin
      line = $sformatf("latency: %4d", bank);
      for (int source = 0; source < SOURCES; source++) begin
        line = {line, "  ", pad(latency_text(latency[bank][source]), 8)};
        if (latency[bank][source] != LATENCY) errors++;
      end
      $display("%s", trim(line));
    end
    if ($value$plusargs("note=%s", note)) write_note(note);

    if (errors == 0 && tag_errors == 0) begin
      $display("latency: pass, every bank returns to every lane and stream channel in %0d cycles, matched on the read tag", LATENCY);
    end else begin
      $display("latency: FAIL, %0d reads not at %0d cycles (none: no arrival, wrong: another word at the tag's arrival), %0d tag or valid errors",
               errors, LATENCY, tag_errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
