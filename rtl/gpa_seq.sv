// Pass sequencer
module gpa_seq #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // Link
  input  logic                    start,
  input  logic [3:0]              cfg_logk,
  output logic                    busy,
  output logic                    done,
  output logic                    done_error,

  // Stream commands
  output logic                    block_start,
  input  logic                    axi_error,
  output logic                    cmd_valid,
  input  logic                    cmd_ready,
  output logic                    cmd_store,
  output logic [2:0]              cmd_pass,
  output logic [9:0]              cmd_strip,
  output logic                    cmd_half,
  input  logic                    cmd_done,

  // Twiddle unit
  input  logic                    tw_ready,
  output logic                    tw_req,
  output logic                    tw_inverse,
  output logic [8:0]              tw_exponent,
  output logic [LANES-1:0]        fac_setup,
  output logic [LANES-1:0]        fac_context,
  output logic [LANES-1:0][19:0]  fac_exponent,
  output logic [LANES-1:0]        fac_inverse,
  output logic [LANES-1:0]        fac_scale,
  output logic [LANES-1:0]        fac_run,
  output logic [LANES-1:0]        fac_run_context,

  // Strip requests of the lanes
  input  logic [2:0]              frame_phase,
  output logic [LANES-1:0]        lane_req_valid,
  output logic [LANES-1:0]        lane_req_write,
  output logic [LANES-1:0][2:0]   lane_req_bank,
  output logic [LANES-1:0][7:0]   lane_req_addr,

  // Lane frame command
  output logic                    lane_clock_enable,
  output logic                    frame_valid,
  output logic [1:0]              frame_op,
  output logic [1:0]              frame_span
);

  import gpa_pkg::FAC_LATENCY;
  import gpa_pkg::FAC_SETUP_CYCLES;
  import gpa_pkg::TW_LATENCY;

  localparam logic [1:0] OP_DIT = 2'd0;
  localparam logic [1:0] OP_DIF = 2'd1;
  localparam logic [1:0] OP_FACTOR = 2'd2;
  localparam logic [1:0] OP_POINTWISE = 2'd3;

  // Steps of a strip in program order; a pass skips the steps it does not use
  localparam logic [1:0] STEP_DIF = 2'd0;
  localparam logic [1:0] STEP_POINTWISE = 2'd1;
  localparam logic [1:0] STEP_DIT = 2'd2;
  localparam logic [1:0] STEP_FACTOR = 2'd3;

  // Frame phases in which the decision, the B read, the writes, the first twiddle request and the
  // factor run are registered; each appears at the port one cycle later. Both twiddle latencies
  // must be 6 or less, so that the first value meets operand cycle 7 of the frame.
  localparam logic [2:0] PHASE_DECIDE = 3'd7;
  localparam logic [2:0] PHASE_READ_B = 3'd0;
  localparam logic [2:0] PHASE_WRITE_A = 3'd4;
  localparam logic [2:0] PHASE_WRITE_B = 3'd5;
  localparam logic [2:0] PHASE_TWIDDLE = 3'(6 - TW_LATENCY);
  localparam logic [2:0] PHASE_RUN = 3'(6 - FAC_LATENCY);

  // Cycles from the decision of a strip's last frame until its last write is in the banks
  localparam int DRAIN_CYCLES = 22;

  // Cycles a factor context stays busy after its run starts, beyond k
  localparam int RUN_MARGIN = 16;

  typedef struct packed {
    logic       valid;
    logic [1:0] op;
    logic [1:0] span;
    logic [3:0] log_half;
    logic [5:0] pair_low;
    logic [1:0] slot;
    logic [6:0] word_a;
    logic [6:0] word_b;
    logic       half;
    logic       read_b;
    logic       seed_b;
    logic       write_b;
    logic       inverse;
    logic       run_start;
    logic       run_context;
  } frame_t;

  // Block state
  logic       active;
  logic       pending_start;
  logic [2:0] pass;
  logic       pass_p4;
  logic [3:0] logk;
  logic [8:0] strips;
  logic [1:0] slot_last;
  logic [6:0] pair_last;
  logic [6:0] word_last;
  logic       finishing;
  logic       finish_wait;
  logic       pass_begin;

  assign pass_p4 = (pass == 3'd4);

  // Register the sizes derived from log2 k, which is held for the whole block
  logic [8:0]  strips_rows;
  logic [8:0]  strips_columns;
  logic [10:0] run_cycles;

  always_ff @(posedge clk) begin
    logk <= cfg_logk;
    strips_rows <= 9'(1 << (cfg_logk - 4'd3));
    strips_columns <= 9'(1 << (cfg_logk - 4'd2));
    pair_last <= 7'((1 << (cfg_logk - 4'd4)) - 1);
    word_last <= 7'((1 << (cfg_logk - 4'd3)) - 1);
    run_cycles <= 11'((1 << cfg_logk) + RUN_MARGIN);
  end

  // The strip count and slot bound follow a pass change one cycle late, while the counters they
  // bound are still held at 0
  always_ff @(posedge clk) begin
    strips <= pass_p4 ? strips_columns : strips_rows;
    slot_last <= pass_p4 ? 2'(4 / LANES - 1) : 2'(8 / LANES - 1);
  end

  // Stream command bookkeeping
  logic [8:0] next_load;
  logic [8:0] next_store;
  logic [8:0] loads_done;
  logic [8:0] strips_drained;
  logic       cmd_wait;
  logic       load_ok;
  logic       store_ok;
  logic       pass_complete;

  assign load_ok = !pass_begin && (next_load < strips) && (next_load <= next_store + 9'd1);
  assign store_ok = (next_store < strips) && (next_store < strips_drained);
  assign pass_complete = (next_store == strips) && !cmd_wait && !cmd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_wait <= 1'b0;
      cmd_store <= 1'b0;
      cmd_strip <= '0;
      cmd_half <= 1'b0;
      next_load <= '0;
      next_store <= '0;
      loads_done <= '0;
    end else if (!active) begin
      cmd_valid <= 1'b0;
      cmd_wait <= 1'b0;
      next_load <= '0;
      next_store <= '0;
      loads_done <= '0;
    end else if (pass_complete) begin
      next_load <= '0;
      next_store <= '0;
      loads_done <= '0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
        cmd_wait <= 1'b1;
      end else if (!cmd_valid && !cmd_wait && load_ok) begin
        cmd_valid <= 1'b1;
        cmd_store <= 1'b0;
        cmd_strip <= 10'(next_load);
        cmd_half <= next_load[0];
        next_load <= next_load + 9'd1;
      end else if (!cmd_valid && !cmd_wait && store_ok) begin
        cmd_valid <= 1'b1;
        cmd_store <= 1'b1;
        cmd_strip <= 10'(next_store);
        cmd_half <= next_store[0];
        next_store <= next_store + 9'd1;
      end
      if (cmd_done) begin
        cmd_wait <= 1'b0;
        if (!cmd_store) begin
          loads_done <= loads_done + 9'd1;
        end
      end
    end
  end

  assign cmd_pass = pass;

  // Pass and block control
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pending_start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      done_error <= 1'b0;
      block_start <= 1'b0;
      pass <= 3'd1;
      finishing <= 1'b0;
      finish_wait <= 1'b0;
      pass_begin <= 1'b0;
    end else begin
      block_start <= start;
      done <= 1'b0;
      if (start) begin
        pending_start <= 1'b1;
        busy <= 1'b1;
        done_error <= 1'b0;
      end else if (done) begin
        busy <= 1'b0;
      end
      pass_begin <= 1'b0;
      if (pending_start && tw_ready) begin
        pending_start <= 1'b0;
        active <= 1'b1;
        pass_begin <= 1'b1;
        pass <= 3'd1;
      end
      finishing <= 1'b0;
      if (active && pass_complete) begin
        if (pass == 3'd5) begin
          active <= 1'b0;
          finishing <= 1'b1;
        end else begin
          pass <= pass + 3'd1;
          pass_begin <= 1'b1;
        end
      end

      // Let a late error response of the last store reach the flag before done
      finish_wait <= finishing;
      if (finish_wait) begin
        done <= 1'b1;
        done_error <= axi_error;
      end
    end
  end

  assign lane_clock_enable = busy;

  // Factor contexts: free, set up, ready, or running
  localparam logic [1:0] CONTEXT_FREE = 2'd0;
  localparam logic [1:0] CONTEXT_SETUP = 2'd1;
  localparam logic [1:0] CONTEXT_READY = 2'd2;
  localparam logic [1:0] CONTEXT_RUN = 2'd3;

  logic [1:0][1:0]  context_state;
  logic [1:0][10:0] context_timer;
  logic [8:0]       setup_strip;
  logic [1:0]       setup_slot;
  logic             setup_context;
  logic             setup_ok;
  logic             run_issue;
  logic             run_context_issue;
  logic             pass_has_factor;

  assign pass_has_factor = (pass == 3'd1) || (pass == 3'd3) || (pass == 3'd4);
  assign setup_ok = active && !pass_begin && pass_has_factor && (setup_strip < strips)
                    && (context_state[setup_context] == CONTEXT_FREE);

  always_ff @(posedge clk) begin
    if (rst || !active || pass_begin) begin
      context_state <= {CONTEXT_FREE, CONTEXT_FREE};
      setup_strip <= '0;
      setup_slot <= '0;
      setup_context <= 1'b0;
      fac_setup <= '0;
    end else begin
      fac_setup <= {LANES{setup_ok}};
      for (int c = 0; c < 2; c++) begin
        case (context_state[c])
          CONTEXT_FREE: begin
            if (setup_ok && setup_context == 1'(c)) begin
              context_state[c] <= CONTEXT_SETUP;
              context_timer[c] <= 11'(FAC_SETUP_CYCLES);
            end
          end
          CONTEXT_READY: begin
            if (run_issue && run_context_issue == 1'(c)) begin
              context_state[c] <= CONTEXT_RUN;
              context_timer[c] <= run_cycles;
            end
          end
          default: begin
            if (context_timer[c] != '0) begin
              context_timer[c] <= context_timer[c] - 11'd1;
            end else if (context_state[c] == CONTEXT_SETUP) begin
              context_state[c] <= CONTEXT_READY;
            end else begin
              context_state[c] <= CONTEXT_FREE;
            end
          end
        endcase
      end

      // Take the next run in order, alternating contexts
      if (setup_ok) begin
        setup_context <= !setup_context;
        if (setup_slot == slot_last) begin
          setup_slot <= '0;
          setup_strip <= setup_strip + 9'd1;
        end else begin
          setup_slot <= setup_slot + 2'd1;
        end
      end
    end
  end

  // Present the next run's setup every cycle; fac_setup marks when it is taken
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      fac_context[l] <= setup_context;
      fac_inverse[l] <= pass_p4;
      fac_scale[l] <= (pass == 3'd1);
      if (pass_p4) begin
        fac_exponent[l] <= 20'({setup_strip, 2'b00}) + 20'(l) + 20'(LANES * setup_slot);
      end else begin
        fac_exponent[l] <= 20'({setup_strip, 3'b000}) + 20'(l) + 20'(LANES * setup_slot);
      end
    end
  end

  // Compute program of the current strip
  logic [8:0] compute_strip;
  logic [1:0] step;
  logic [3:0] stage;
  logic [1:0] slot;
  logic [6:0] index;
  logic       strip_ready;
  logic       step_last;
  logic       index_last;
  logic       stage_last;
  logic       strip_last_frame;
  logic [1:0] first_step;
  logic [1:0] next_step;
  logic       next_step_valid;

  assign strip_ready = active && (compute_strip < loads_done);
  assign index_last = (step == STEP_DIF || step == STEP_DIT) ? (index == pair_last) : (index == word_last);
  assign stage_last = (step == STEP_POINTWISE || step == STEP_FACTOR) || (stage == logk - 4'd1);

  always_comb begin
    case (pass)
      3'd1, 3'd3: first_step = STEP_DIT;
      default:    first_step = STEP_DIF;
    endcase
    next_step_valid = 1'b1;
    next_step = step;
    case (step)
      STEP_DIF: begin
        next_step = STEP_POINTWISE;
        next_step_valid = pass_p4;
      end
      STEP_POINTWISE: begin
        next_step = STEP_DIT;
      end
      STEP_DIT: begin
        next_step = STEP_FACTOR;
      end
      default: begin
        next_step_valid = 1'b0;
      end
    endcase
  end

  assign step_last = index_last && (slot == slot_last) && stage_last;
  assign strip_last_frame = step_last && !next_step_valid;

  // Alternate the factor contexts run by run
  logic       run_context_next;
  logic [8:0] runs_started;

  assign run_context_next = runs_started[0];

  // Candidate frame, registered because the counters move only when a frame issues
  frame_t frame_next;
  frame_t candidate;
  logic [3:0] log_half;
  logic [2:0] word_shift;

  always_comb begin
    log_half = (step == STEP_DIF) ? (logk - 4'd1 - stage) : stage;
    word_shift = 3'(log_half - 4'd3);
    frame_next = '0;
    frame_next.valid = 1'b1;
    frame_next.slot = slot;
    frame_next.half = compute_strip[0];
    frame_next.log_half = log_half;
    frame_next.inverse = (pass == 3'd5) || (pass_p4 && step == STEP_DIT);
    case (step)
      STEP_DIF:       frame_next.op = OP_DIF;
      STEP_DIT:       frame_next.op = OP_DIT;
      STEP_POINTWISE: frame_next.op = OP_POINTWISE;
      default:        frame_next.op = OP_FACTOR;
    endcase
    if (step == STEP_POINTWISE || step == STEP_FACTOR) begin
      frame_next.word_a = index;
      frame_next.word_b = index;
      frame_next.read_b = (step == STEP_POINTWISE);
      frame_next.seed_b = 1'b1;
      frame_next.run_start = (step == STEP_FACTOR) && (index == '0);
      frame_next.run_context = run_context_next;
    end else if (log_half >= 4'd3) begin
      frame_next.span = 2'd0;
      frame_next.word_a = ((index >> word_shift) << (word_shift + 3'd1)) | (index & 7'((1 << word_shift) - 1));
      frame_next.word_b = frame_next.word_a | 7'(1 << word_shift);
      frame_next.pair_low = 6'(index & 7'((1 << word_shift) - 1));
      frame_next.read_b = 1'b1;
      frame_next.write_b = 1'b1;
    end else begin
      frame_next.span = 2'(3 - log_half);
      frame_next.word_a = {index[5:0], 1'b0};
      frame_next.word_b = {index[5:0], 1'b1};
      frame_next.read_b = 1'b1;
      frame_next.write_b = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= frame_next;
  end

  // Frames in flight: the current one and the two before it
  frame_t current;
  frame_t previous;
  frame_t oldest;

  // Hold a frame whose words are still in flight; a factor run also needs its whole run clear
  logic hazard;
  logic hazard_q;
  logic run_blocked;

  function automatic logic writes_word(input frame_t entry, input logic [6:0] word);
    return (entry.word_a == word) || (entry.write_b && entry.word_b == word);
  endfunction

  function automatic logic same_vector(input frame_t entry, input frame_t next);
    return entry.valid && (entry.half == next.half) && (entry.slot == next.slot);
  endfunction

  always_comb begin
    hazard = 1'b0;
    if (same_vector(current, candidate)) begin
      if (writes_word(current, candidate.word_a)) begin
        hazard = 1'b1;
      end
      if (candidate.read_b && !candidate.seed_b && writes_word(current, candidate.word_b)) begin
        hazard = 1'b1;
      end
      if (candidate.run_start && (current.word_a < 7'd2 || (current.write_b && current.word_b < 7'd2))) begin
        hazard = 1'b1;
      end
    end
    if (same_vector(previous, candidate)) begin
      if (writes_word(previous, candidate.word_a)) begin
        hazard = 1'b1;
      end
      if (candidate.read_b && !candidate.seed_b && writes_word(previous, candidate.word_b)) begin
        hazard = 1'b1;
      end
      if (candidate.run_start && (previous.word_a == '0 || (previous.write_b && previous.word_b == '0))) begin
        hazard = 1'b1;
      end
    end
    run_blocked = candidate.run_start && (context_state[candidate.run_context] != CONTEXT_READY);
  end

  always_ff @(posedge clk) begin
    hazard_q <= hazard;
  end

  // Decide one frame per eight cycles
  logic decide;
  logic issue;

  assign decide = (frame_phase == PHASE_DECIDE);
  assign issue = decide && strip_ready && !hazard_q && !run_blocked;
  assign run_issue = issue && candidate.run_start;
  assign run_context_issue = candidate.run_context;

  always_ff @(posedge clk) begin
    if (rst || !active) begin
      current <= '0;
      previous <= '0;
      oldest <= '0;
    end else if (decide) begin
      oldest <= previous;
      previous <= current;
      current <= issue ? candidate : '0;
    end
  end

  // Advance the program
  always_ff @(posedge clk) begin
    if (rst || !active || pass_begin) begin
      compute_strip <= '0;
      step <= first_step;
      stage <= '0;
      slot <= '0;
      index <= '0;
      runs_started <= '0;
    end else if (issue) begin
      if (candidate.run_start) begin
        runs_started <= runs_started + 9'd1;
      end
      if (!index_last) begin
        index <= index + 7'd1;
      end else begin
        index <= '0;
        if (slot != slot_last) begin
          slot <= slot + 2'd1;
        end else begin
          slot <= '0;
          if (!stage_last) begin
            stage <= stage + 4'd1;
          end else begin
            stage <= '0;
            if (next_step_valid) begin
              step <= next_step;
            end else begin
              step <= first_step;
              compute_strip <= compute_strip + 9'd1;
            end
          end
        end
      end
    end
  end

  // Count the strips whose writes have all reached the banks
  logic [4:0] drain_timer;
  logic       draining;

  always_ff @(posedge clk) begin
    if (rst || !active || pass_complete) begin
      draining <= 1'b0;
      drain_timer <= '0;
      strips_drained <= '0;
    end else if (issue && strip_last_frame) begin
      draining <= 1'b1;
      drain_timer <= 5'(DRAIN_CYCLES);
    end else if (draining && drain_timer == '0) begin
      draining <= 1'b0;
      strips_drained <= strips_drained + 9'd1;
    end else if (draining) begin
      drain_timer <= drain_timer - 5'd1;
    end
  end

  // Lane requests: read A at phase 0, read B at 1, writes of the frame two back at 5 and 6
  function automatic logic [2:0] vector_of(input int lane, input logic [1:0] slot_index, input logic seed);
    return 3'(lane + LANES * slot_index + (seed ? 4 : 0));
  endfunction

  function automatic logic [7:0] address_of(input logic half, input logic [2:0] vector, input logic [6:0] word);
    logic [6:0] row;
    row = 7'(vector << (logk - 4'd6)) | 7'(word >> 3);
    return {half, row};
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_req_valid <= '0;
      lane_req_write <= '0;
    end else begin
      lane_req_valid <= '0;
      lane_req_write <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (issue) begin
          lane_req_valid[l] <= 1'b1;
        end
        if (frame_phase == PHASE_READ_B && current.valid && current.read_b) begin
          lane_req_valid[l] <= 1'b1;
        end
        if (frame_phase == PHASE_WRITE_A && oldest.valid) begin
          lane_req_valid[l] <= 1'b1;
          lane_req_write[l] <= 1'b1;
        end
        if (frame_phase == PHASE_WRITE_B && oldest.valid && oldest.write_b) begin
          lane_req_valid[l] <= 1'b1;
          lane_req_write[l] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [2:0] vector;
      logic [6:0] word;
      logic       half;
      case (frame_phase)
        PHASE_DECIDE: begin
          vector = vector_of(l, candidate.slot, 1'b0);
          word = candidate.word_a;
          half = candidate.half;
        end
        PHASE_READ_B: begin
          vector = vector_of(l, current.slot, current.seed_b);
          word = current.word_b;
          half = current.half;
        end
        PHASE_WRITE_A: begin
          vector = vector_of(l, oldest.slot, 1'b0);
          word = oldest.word_a;
          half = oldest.half;
        end
        default: begin
          vector = vector_of(l, oldest.slot, 1'b0);
          word = oldest.word_b;
          half = oldest.half;
        end
      endcase
      lane_req_bank[l] <= vector + word[2:0];
      lane_req_addr[l] <= address_of(half, vector, word);
    end
  end

  // Lane frame command at phase 0
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= issue;
    end
    frame_op <= candidate.op;
    frame_span <= candidate.span;
  end

  // Butterfly twiddles for operand cycles 7 to 14 of each frame
  frame_t     twiddle_frame;
  logic [2:0] twiddle_index;
  logic [2:0] twiddle_low;
  logic [9:0] twiddle_position;

  always_comb begin
    if (frame_phase >= PHASE_TWIDDLE) begin
      twiddle_frame = current;
    end else begin
      twiddle_frame = previous;
    end
    twiddle_index = frame_phase - PHASE_TWIDDLE;
    case (twiddle_frame.span)
      2'd1:    twiddle_low = {1'b0, twiddle_index[1:0]};
      2'd2:    twiddle_low = {twiddle_index[1], 1'b0, twiddle_index[0]};
      default: twiddle_low = {twiddle_index[1:0], 1'b0};
    endcase
    if (twiddle_frame.span == 2'd0) begin
      twiddle_position = {1'b0, twiddle_frame.pair_low, twiddle_index};
    end else begin
      twiddle_position = 10'(twiddle_low & 3'((1 << twiddle_frame.log_half) - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tw_req <= 1'b0;
    end else begin
      tw_req <= twiddle_frame.valid && !twiddle_frame.op[1];
    end
    tw_inverse <= twiddle_frame.inverse;
    tw_exponent <= 9'(twiddle_position << (4'd9 - twiddle_frame.log_half));
  end

  // Start each factor run so that its first factor meets operand cycle 7
  always_ff @(posedge clk) begin
    if (rst) begin
      fac_run <= '0;
    end else begin
      fac_run <= {LANES{frame_phase == PHASE_RUN && current.valid && current.run_start}};
    end
    fac_run_context <= {LANES{current.run_context}};
  end

endmodule
