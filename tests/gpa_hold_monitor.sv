// Frame hold monitor
module gpa_hold_monitor;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = $bits(gpa_tb.dut.u_seq.lane_req_valid);
  localparam int KEYS = 2048;

  wire clk = gpa_tb.clk;

  // Read the kind of run
  // With +expect_holds the run must see at least one frame held for a hazard.
  bit expect_holds = 1'b0;

  initial begin
    expect_holds = $test$plusargs("expect_holds");
    $display("holds: watching gpa_tb.dut.u_seq at %0d lanes%s", LANES,
             expect_holds ? ", a hazard hold expected" : "");
  end

  // Frames a block must issue: its arithmetic cycles over eight
  function automatic longint frames_expected(int logk);
    longint n;
    n = longint'(1) << (2 * logk);
    return (3 * (n / 2) * (2 * logk) + 4 * n) / LANES / 8;
  endfunction

  // Block counters
  int     misses = 0;
  int     blocks = 0;
  bit     in_block = 1'b0;
  longint cycles = 0;
  longint frames = 0;
  longint hazard = 0;
  longint factor = 0;
  longint idle = 0;
  longint pass_hazard [1:5];
  longint total_frames = 0;
  longint total_hazard = 0;
  longint total_factor = 0;

  // Count each decision of the sequencer
  // A decision that issues no frame is a hazard hold, a factor wait or a
  // wait for the strip's load, checked in that order as the sequencer does.
  always @(posedge clk) begin
    if (gpa_tb.dut.u_seq.start === 1'b1) begin
      in_block = 1'b1;
      cycles = 0;
      frames = 0;
      hazard = 0;
      factor = 0;
      idle = 0;
      for (int p = 1; p <= 5; p++) pass_hazard[p] = 0;
    end else if (in_block) begin
      cycles++;
    end

    if (gpa_tb.dut.u_seq.active === 1'b1 && gpa_tb.dut.u_seq.frame_phase === 3'd7) begin
      if (gpa_tb.dut.u_seq.issue === 1'b1) begin
        frames++;
      end else if (gpa_tb.dut.u_seq.strip_ready === 1'b1 && gpa_tb.dut.u_seq.hazard_q === 1'b1) begin
        hazard++;
        pass_hazard[gpa_tb.dut.u_seq.pass]++;
      end else if (gpa_tb.dut.u_seq.strip_ready === 1'b1 && gpa_tb.dut.u_seq.run_blocked === 1'b1) begin
        factor++;
      end else begin
        idle++;
      end
    end

    if (in_block && gpa_tb.dut.u_seq.done === 1'b1) begin
      longint expected;
      int logk;
      in_block = 1'b0;
      logk = gpa_tb.dut.u_seq.logk;
      expected = frames_expected(logk);
      $display("holds: block %0d k %0d cycles %0d frames %0d hazard %0d (P1 %0d P2 %0d P3 %0d P4 %0d P5 %0d) factor %0d idle %0d",
               blocks, 1 << logk, cycles, frames, hazard, pass_hazard[1], pass_hazard[2], pass_hazard[3],
               pass_hazard[4], pass_hazard[5], factor, idle);
      if (frames != expected) begin
        $display("holds: MISS block %0d issued %0d frames, %0d expected at k %0d", blocks, frames, expected, 1 << logk);
        misses++;
      end
      blocks++;
      total_frames += frames;
      total_hazard += hazard;
      total_factor += factor;
    end
  end

  // Check that no lane reads a word before an earlier frame's write of it
  // A read request in phase 0 or 1 belongs to the latest decision, and a
  // write request in phase 5 or 6 to the decision two before it. Reads and
  // writes of one frame share their words, so a write must never find a read
  // of its word by a later frame already made.
  int decision = 0;
  int last_read [KEYS];
  int stale = 0;

  initial foreach (last_read[i]) last_read[i] = -1;

  always @(posedge clk) begin
    logic [2:0] phase;
    phase = gpa_tb.dut.u_seq.frame_phase;
    for (int l = 0; l < LANES; l++) begin
      if (gpa_tb.dut.u_seq.lane_req_valid[l] === 1'b1) begin
        int key;
        key = {gpa_tb.dut.u_seq.lane_req_bank[l], gpa_tb.dut.u_seq.lane_req_addr[l]};
        if (gpa_tb.dut.u_seq.lane_req_write[l] === 1'b1 && (phase == 3'd5 || phase == 3'd6)) begin
          if (last_read[key] > decision - 2) begin
            if (stale < 10) begin
              $display("holds: STALE at %0t lane %0d bank %0d address %0d read by decision %0d before the write of decision %0d",
                       $time, l, key >> 8, key & 255, last_read[key], decision - 2);
            end
            stale++;
          end
        end else if (gpa_tb.dut.u_seq.lane_req_write[l] === 1'b0 && (phase == 3'd0 || phase == 3'd1)) begin
          last_read[key] = decision;
        end
      end
    end
    if (phase == 3'd7) decision++;
  end

  // Report and check the counts at the end of the bench
  final begin
    if (stale != 0) begin
      $display("holds: MISS %0d reads came before an earlier frame's write of their word", stale);
      misses++;
    end
    if (blocks == 0) begin
      $display("holds: MISS no block finished");
      misses++;
    end
    if (expect_holds && total_hazard == 0) begin
      $display("holds: MISS no frame was held for a hazard");
      misses++;
    end
    if (misses == 0) begin
      $display("HOLDS PASS %0d blocks, %0d frames, %0d held for a hazard, %0d for a factor context",
               blocks, total_frames, total_hazard, total_factor);
    end else begin
      $display("HOLDS FAIL %0d misses", misses);
    end
  end

endmodule
