// Strip memory testbench
module gpa_strip_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int SOURCES = LANES + 2;
  localparam int RING = 16;

  // Lane reads reach the lane operand register, and stream reads the stream, six cycles after the request
  localparam int READ_EDGE = 2;
  localparam int WRITE_EDGE = 3;
  localparam int LANE_CHECK = 6;
  localparam int STREAM_CHECK = 7;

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

  gpa_strip dut (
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

  real   period_ns = 0.943;
  string test = "mixed";
  int    cycles = 20000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Reference banks, with a flag for words that were written
  logic [183:0] model [BANKS][256];
  bit           known [BANKS][256];

  // Accesses by the SRAM edge they reach
  typedef struct {
    bit           valid;
    bit           write;
    int           source;
    logic [7:0]   addr;
    logic [183:0] data;
  } access_t;

  access_t      at_edge [RING][BANKS];
  bit           reserved [RING][BANKS];

  // Read results by the edge at which they are checked
  bit           due_valid [RING][SOURCES];
  bit           due_known [RING][SOURCES];
  logic [183:0] due_data [RING][SOURCES];
  int           due_bank [RING][SOURCES];

  int     edge_count = 0;
  int     errors = 0;
  longint reads_checked = 0;
  longint writes_done = 0;
  int     hits [SOURCES][BANKS];
  logic [2:0] phase = '0;
  bit     conflict_sent = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic logic [255:0] widen(logic [183:0] word);
    logic [255:0] wide;
    wide = '0;
    for (int i = 0; i < 8; i++) wide[32 * i +: 23] = word[23 * i +: 23];
    return wide;
  endfunction

  function automatic logic [183:0] random_word();
    logic [183:0] word;
    for (int i = 0; i < 8; i++) word[23 * i +: 23] = 23'($urandom);
    return word;
  endfunction

  // Pick a free bank for an access that reaches the SRAM at the given edge
  function automatic int pick_bank(int sram_edge, logic [BANKS-1:0] used);
    int candidates[$];
    for (int b = 0; b < BANKS; b++) begin
      if (!used[b] && !reserved[sram_edge % RING][b]) candidates.push_back(b);
    end
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  function automatic logic [7:0] pick_addr();
    if ($urandom_range(3, 0) == 0) return 8'($urandom);
    return 8'($urandom_range(15, 0));
  endfunction

  // Book an access and return its bank, or -1 when none is free
  function automatic int book(int source, bit write, int request_edge, ref logic [BANKS-1:0] used,
                              output logic [7:0] addr, output logic [183:0] data);
    int sram_edge;
    int bank;
    sram_edge = request_edge + (write ? WRITE_EDGE : READ_EDGE);
    bank = pick_bank(sram_edge, used);
    addr = pick_addr();
    data = random_word();
    if (bank < 0) return -1;
    used[bank] = 1'b1;
    reserved[sram_edge % RING][bank] = 1'b1;
    at_edge[sram_edge % RING][bank] = '{1'b1, write, source, addr, data};
    return bank;
  endfunction

  function automatic bit lane_may_read(logic [2:0] request_phase);
    return (3'(request_phase + READ_EDGE)) <= 3'd3;
  endfunction

  function automatic bit lane_may_write(logic [2:0] request_phase);
    return (3'(request_phase + WRITE_EDGE)) <= 3'd3;
  endfunction

  always @(posedge clk) begin
    int now;
    logic [BANKS-1:0] used;
    now = edge_count;

    if (!rst) begin

      // Check the slot outputs against the frame
      if (frame_phase !== phase) fail($sformatf("frame_phase %0d, expected %0d", frame_phase, phase));
      if (st_slot_rd !== (phase >= 3'd2 && phase <= 3'd5)) fail($sformatf("st_slot_rd %b in phase %0d", st_slot_rd, phase));
      if (st_slot_wr !== (phase >= 3'd1 && phase <= 3'd4)) fail($sformatf("st_slot_wr %b in phase %0d", st_slot_wr, phase));

      // Play the SRAM edge of this clock on the reference, reads before writes
      for (int b = 0; b < BANKS; b++) begin
        access_t access;
        access = at_edge[now % RING][b];
        if (access.valid && !access.write) begin
          int check_edge;
          check_edge = now - READ_EDGE + (access.source < LANES ? LANE_CHECK : STREAM_CHECK);
          due_valid[check_edge % RING][access.source] = 1'b1;
          due_known[check_edge % RING][access.source] = known[b][access.addr];
          due_data[check_edge % RING][access.source] = model[b][access.addr];
          due_bank[check_edge % RING][access.source] = b;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        access_t access;
        access = at_edge[now % RING][b];
        if (access.valid && access.write) begin
          model[b][access.addr] = access.data;
          known[b][access.addr] = 1'b1;
          writes_done++;
        end
        at_edge[now % RING][b].valid = 1'b0;
        reserved[now % RING][b] = 1'b0;
      end

      // Check the reads that return at this edge
      for (int s = 0; s < SOURCES; s++) begin
        if (s >= LANES) begin
          if (st_rd_valid[s - LANES] !== due_valid[now % RING][s]) begin
            fail($sformatf("st_rd_valid[%0d] is %b, expected %b", s - LANES, st_rd_valid[s - LANES], due_valid[now % RING][s]));
          end
        end
        if (due_valid[now % RING][s] && due_known[now % RING][s]) begin
          if (s < LANES && lane_rdata[s] !== due_data[now % RING][s]) begin
            fail($sformatf("lane %0d read of bank %0d: %046h, expected %046h", s, due_bank[now % RING][s],
                           lane_rdata[s], due_data[now % RING][s]));
          end
          if (s >= LANES && st_rd_data[s - LANES] !== widen(due_data[now % RING][s])) begin
            fail($sformatf("stream channel %0d read of bank %0d: %064h, expected %064h", s - LANES,
                           due_bank[now % RING][s], st_rd_data[s - LANES], widen(due_data[now % RING][s])));
          end
          hits[s][due_bank[now % RING][s]]++;
          reads_checked++;
        end
        due_valid[now % RING][s] = 1'b0;
      end
    end

    // Make the requests of the next cycle
    lane_req_valid <= '0;
    st_req_valid <= '0;
    used = '0;
    if (!rst && now > 2 && test != "conflict_edge" && test != "conflict_writes") begin
      logic [2:0] next_phase;
      next_phase = phase + 3'd1;
      for (int l = 0; l < LANES; l++) begin
        bit write;
        int bank;
        logic [7:0] addr;
        logic [183:0] data;
        write = 1'($urandom);
        if ((write ? lane_may_write(next_phase) : lane_may_read(next_phase)) && $urandom_range(3, 0) != 0) begin
          bank = book(l, write, now, used, addr, data);
          if (bank >= 0) begin
            lane_req_valid[l] <= 1'b1;
            lane_req_write[l] <= write;
            lane_req_bank[l] <= 3'(bank);
            lane_req_addr[l] <= addr;
            lane_wdata[l] <= data;
          end
        end
      end
      for (int c = 0; c < 2; c++) begin
        bit write;
        int bank;
        logic [7:0] addr;
        logic [183:0] data;
        if (test == "load") write = 1'b1;
        else if (test == "store") write = 1'b0;
        else write = 1'($urandom);
        if ((write ? (next_phase >= 3'd1 && next_phase <= 3'd4) : (next_phase >= 3'd2 && next_phase <= 3'd5)) &&
            $urandom_range(3, 0) != 0) begin
          bank = book(LANES + c, write, now, used, addr, data);
          if (bank >= 0) begin
            st_req_valid[c] <= 1'b1;
            st_req_write[c] <= write;
            st_req_bank[c] <= 3'(bank);
            st_req_addr[c] <= addr;
            st_req_wdata[c] <= widen(data) | {8{9'($urandom), 23'd0}};
          end
        end
      end
    end
    if (!rst) phase <= phase + 3'd1;
    edge_count <= edge_count + 1;
  end

  // Double-book one bank on purpose, which the strip's own assertion must stop
  task automatic send_conflict();
    @(negedge clk);
    while (phase != 3'd5) @(negedge clk);
    force lane_req_valid = 4'b0001;
    force lane_req_write = 4'b0001;
    force lane_req_bank = {4{3'd3}};
    force st_req_valid = 2'b00;
    @(negedge clk);
    release lane_req_valid;
    release lane_req_write;
    release lane_req_bank;
    if (test == "conflict_writes") begin
      force lane_req_valid = 4'b0011;
      force lane_req_write = 4'b0011;
      force lane_req_bank = {4{3'd5}};
    end else begin
      force lane_req_valid = 4'b0000;
      force st_req_valid = 2'b01;
      force st_req_write = 2'b00;
      force st_req_bank = {2{3'd3}};
    end
    @(negedge clk);
    release lane_req_valid;
    release lane_req_write;
    release lane_req_bank;
    release st_req_valid;
    release st_req_write;
    release st_req_bank;
    conflict_sent = 1;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    foreach (known[b, a]) known[b][a] = 1'b0;
    foreach (reserved[e, b]) reserved[e][b] = 1'b0;
    foreach (at_edge[e, b]) at_edge[e][b].valid = 1'b0;
    foreach (due_valid[e, s]) due_valid[e][s] = 1'b0;
    foreach (hits[s, b]) hits[s][b] = 0;
    $display("run %s, seed %0d, %0d cycles", test, seed, cycles);

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    if (test == "conflict_edge" || test == "conflict_writes") begin
      repeat (200) @(posedge clk);
      send_conflict();
      repeat (10) @(posedge clk);
      $display("double-booked access sent: the strip's assertion must be reported above, and the run never passes");
      $display("BENCH FAIL");
      $finish;
    end

    for (int t = 0; t < cycles; t += 5000) begin
      repeat (5000) @(posedge clk);
      $display("cycle %0d: %0d reads checked, %0d writes", t + 5000, reads_checked, writes_done);
    end
    repeat (10) @(posedge clk);

    // Every source must have read every bank
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (hits[s][b] == 0 && !(test == "load" && s >= LANES)) fail($sformatf("source %0d never read bank %0d", s, b));
      end
    end
    $display("%0d reads checked at their fixed latency, %0d writes, %0d errors", reads_checked, writes_done, errors);
    if (errors == 0 && reads_checked > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
