// Corner-turn testbench
module gpa_cornerturn_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] MODE_TURN   = 2'd0;
  localparam logic [1:0] MODE_DIRECT = 2'd1;
  localparam logic [1:0] MODE_PAIR   = 2'd2;
  localparam logic [1:0] MODE_BYTE   = 2'd3;

  logic               clk = 1'b0;
  logic               wr_en = 1'b0;
  logic [1:0]         wr_mode = MODE_TURN;
  logic [2:0]         wr_pos = '0;
  logic [2:0]         wr_rot = '0;
  logic [2:0]         wr_vector = '0;
  logic [7:0]         wr_vmask = '0;
  logic [4:0]         wr_slot = '0;
  logic [6:0]         wr_entry = '0;
  logic [2:0]         wr_buffer = '0;
  logic [255:0]       wr_lanes = '0;
  logic [1:0][255:0]  wr_pair = '0;
  logic               rd_en = 1'b0;
  logic [6:0]         rd_entry = '0;
  logic [1:0]         rd_rot = '0;
  logic [255:0]       rd_word0;
  logic [255:0]       rd_word1;
  logic [7:0][63:0]   rd_raw;

  gpa_cornerturn dut (
    .clk       (clk),
    .wr_en     (wr_en),
    .wr_mode   (wr_mode),
    .wr_pos    (wr_pos),
    .wr_rot    (wr_rot),
    .wr_vector (wr_vector),
    .wr_vmask  (wr_vmask),
    .wr_slot   (wr_slot),
    .wr_entry  (wr_entry),
    .wr_buffer (wr_buffer),
    .wr_lanes  (wr_lanes),
    .wr_pair   (wr_pair),
    .rd_en     (rd_en),
    .rd_entry  (rd_entry),
    .rd_rot    (rd_rot),
    .rd_word0  (rd_word0),
    .rd_word1  (rd_word1),
    .rd_raw    (rd_raw)
  );

  real period_ns = 0.943;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Residue t of vector v in each of the 32 groups, as the turned writes should leave it
  logic [31:0] residue [32][8][8];
  bit          residue_known [32][8][8];

  int errors = 0;
  int words_checked = 0;
  int raw_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  // Write one entry of the buffers for a cycle, on the falling edge
  task automatic write_cycle(logic [1:0] mode, logic [2:0] pos, logic [2:0] rot, logic [2:0] vector,
                             logic [7:0] vmask, logic [4:0] slot, logic [6:0] entry, logic [2:0] buffer,
                             logic [255:0] lanes, logic [1:0][255:0] pair);
    @(negedge clk);
    wr_en = 1'b1;
    wr_mode = mode;
    wr_pos = pos;
    wr_rot = rot;
    wr_vector = vector;
    wr_vmask = vmask;
    wr_slot = slot;
    wr_entry = entry;
    wr_buffer = buffer;
    wr_lanes = lanes;
    wr_pair = pair;
    rd_en = 1'b0;
    @(negedge clk);
    wr_en = 1'b0;
    wr_lanes = {8{$urandom}};
  endtask

  // Read one entry and return the two words and the raw buffer outputs a cycle later
  task automatic read_entry(logic [6:0] entry, logic [1:0] rot, output logic [255:0] word0,
                            output logic [255:0] word1, output logic [7:0][63:0] raw);
    @(negedge clk);
    rd_en = 1'b1;
    rd_entry = entry;
    rd_rot = rot;
    @(negedge clk);
    rd_en = 1'b0;
    rd_entry = 7'($urandom);
    rd_rot = 2'($urandom);
    word0 = rd_word0;
    word1 = rd_word1;
    raw = rd_raw;
  endtask

  // Turn a group in: beat t carries position t of the eight vectors, in the masked vectors only
  task automatic turn_group(int group, logic [7:0] vmask);
    for (int t = 0; t < 8; t++) begin
      logic [255:0] lanes;
      for (int v = 0; v < 8; v++) begin
        lanes[32 * v +: 32] = $urandom;
        if (vmask[v]) begin
          residue[group][v][t] = lanes[32 * v +: 32];
          residue_known[group][v][t] = 1'b1;
        end
      end
      write_cycle(MODE_TURN, 3'(t), 3'(t), 3'($urandom), vmask, 5'(group), 7'($urandom), 3'($urandom), lanes, '0);
    end
  endtask

  // Write one vector of a group whole, as a direct beat with its rotation equal to the vector
  task automatic direct_vector(int group, int vector, bit masked_off);
    logic [255:0] lanes;
    logic [7:0] vmask;
    vmask = masked_off ? ~(8'h1 << vector) : 8'hFF;
    for (int t = 0; t < 8; t++) begin
      lanes[32 * t +: 32] = $urandom;
      if (!masked_off) begin
        residue[group][vector][t] = lanes[32 * t +: 32];
        residue_known[group][vector][t] = 1'b1;
      end
    end
    write_cycle(MODE_DIRECT, 3'($urandom), 3'(vector), 3'(vector), vmask, 5'(group), 7'($urandom), 3'($urandom), lanes, '0);
  endtask

  // Read a group back as four pairs of bank words, vector u and vector u + 4
  task automatic check_group(int group);
    logic [255:0] word0;
    logic [255:0] word1;
    logic [7:0][63:0] raw;
    for (int u = 0; u < 4; u++) begin
      read_entry({5'(group), 2'(u)}, 2'(u), word0, word1, raw);
      for (int t = 0; t < 8; t++) begin
        if (residue_known[group][u][t] && word0[32 * t +: 32] !== residue[group][u][t]) begin
          fail($sformatf("group %0d vector %0d position %0d: %08h, expected %08h", group, u, t, word0[32 * t +: 32], residue[group][u][t]));
        end
        if (residue_known[group][u + 4][t] && word1[32 * t +: 32] !== residue[group][u + 4][t]) begin
          fail($sformatf("group %0d vector %0d position %0d: %08h, expected %08h", group, u + 4, t, word1[32 * t +: 32], residue[group][u + 4][t]));
        end
      end
      words_checked += 2;
    end
  endtask

  initial begin
    int seed;
    logic [255:0] word0;
    logic [255:0] word1;
    logic [7:0][63:0] raw;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (residue_known[g, v, t]) residue_known[g][v][t] = 1'b0;
    repeat (2) @(posedge clk);

    // Turn every group in whole, then read them all
    for (int g = 0; g < 32; g++) turn_group(g, 8'hFF);
    for (int g = 0; g < 32; g++) check_group(g);
    $display("full turns: %0d bank words checked", words_checked);

    // Partial masks leave the other vectors as they were
    for (int round = 0; round < 64; round++) begin
      int g;
      g = int'($urandom_range(31, 0));
      turn_group(g, 8'($urandom));
      check_group(g);
    end
    $display("masked turns: %0d bank words checked", words_checked);

    // Direct beats carry one whole vector
    for (int round = 0; round < 128; round++) begin
      int g;
      g = int'($urandom_range(31, 0));
      direct_vector(g, int'($urandom_range(7, 0)), $urandom_range(3, 0) == 0);
      if (round % 4 == 3) check_group(g);
    end
    for (int g = 0; g < 32; g++) check_group(g);
    $display("direct beats: %0d bank words checked", words_checked);

    // Pair writes fill every buffer at one entry with the residues of two words
    for (int round = 0; round < 64; round++) begin
      logic [1:0][255:0] pair;
      logic [6:0] entry;
      entry = 7'($urandom);
      pair = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      write_cycle(MODE_PAIR, 3'($urandom), 3'($urandom), 3'($urandom), 8'($urandom), 5'($urandom), entry, 3'($urandom), {8{$urandom}}, pair);
      read_entry(entry, 2'($urandom), word0, word1, raw);
      for (int m = 0; m < 8; m++) begin
        if (raw[m] !== {pair[1][32 * m +: 32], pair[0][32 * m +: 32]}) begin
          fail($sformatf("pair write at entry %0d: buffer %0d holds %016h, expected %016h", entry, m, raw[m],
                         {pair[1][32 * m +: 32], pair[0][32 * m +: 32]}));
        end
        raw_checked++;
      end

      // Bytes land in the low byte of one buffer and leave the rest
      begin
        logic [7:0] value;
        logic [2:0] buffer;
        value = 8'($urandom);
        buffer = 3'($urandom);
        write_cycle(MODE_BYTE, 3'($urandom), 3'($urandom), 3'($urandom), 8'($urandom), 5'($urandom), entry, buffer, {8{24'($urandom), value}}, '0);
        read_entry(entry, 2'($urandom), word0, word1, raw);
        for (int m = 0; m < 8; m++) begin
          logic [63:0] want;
          want = {pair[1][32 * m +: 32], pair[0][32 * m +: 32]};
          if (m == buffer) want[7:0] = value;
          if (raw[m] !== want) fail($sformatf("byte write at entry %0d buffer %0d: buffer %0d holds %016h, expected %016h", entry, buffer, m, raw[m], want));
          raw_checked++;
        end
      end
    end
    $display("pair and byte writes: %0d buffer words checked", raw_checked);

    $display("%0d bank words and %0d buffer words checked, %0d errors", words_checked, raw_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
