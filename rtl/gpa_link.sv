// Core side of the register crossing
module gpa_link (
  input  logic        clk,
  input  logic        rst,

  // Crossing from the register file
  input  logic        req_toggle,
  input  logic        fabric_in_reset,
  input  logic [3:0]  held_logk,
  input  logic [11:0] held_rlen,
  input  logic [39:5] held_key_base,
  input  logic [39:5] held_seed_base,
  input  logic [39:5] held_w0_base,
  input  logic [39:5] held_w1_base,
  input  logic [39:5] held_s_base,
  input  logic [39:5] held_out_base,

  // Crossing to the register file
  output logic        done_toggle,
  output logic        core_in_reset,
  output logic        core_busy,
  output logic [31:0] held_cycles,
  output logic        held_axi_error,

  // Sequencer
  output logic        start,
  output logic [3:0]  cfg_logk,
  output logic [11:0] cfg_rlen,
  output logic [39:0] cfg_key_base,
  output logic [39:0] cfg_seed_base,
  output logic [39:0] cfg_w0_base,
  output logic [39:0] cfg_w1_base,
  output logic [39:0] cfg_s_base,
  output logic [39:0] cfg_out_base,
  input  logic        busy,
  input  logic        done,
  input  logic        done_error
);

  // Cycles of the quiet window, the start delay and the drain
  localparam logic [1:0] QUIET_CYCLES = 2'd3;
  localparam logic [1:0] HOLD_CYCLES  = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    RUN,
    DRAIN
  } link_state_t;

  logic        req_sync;
  logic        fabric_reset_sync;
  logic        req_seen;
  logic        req_event;
  logic [1:0]  quiet_count;
  logic        quiet;
  logic [1:0]  reset_age;
  link_state_t state;
  logic [1:0]  hold_count;
  logic        capture;
  logic        cancel;
  logic        launch;
  logic        finish;
  logic [31:0] cycle_count;

  logic [3:0]  logk_q;
  logic [11:0] rlen_q;
  logic [39:5] key_base_q;
  logic [39:5] seed_base_q;
  logic [39:5] w0_base_q;
  logic [39:5] w1_base_q;
  logic [39:5] s_base_q;
  logic [39:5] out_base_q;

  // Synchronize the request toggle and the fabric reset
  gpa_sync u_req_sync (
    .clk      (clk),
    .async_in (req_toggle),
    .sync_out (req_sync)
  );

  gpa_sync u_fabric_reset_sync (
    .clk      (clk),
    .async_in (fabric_in_reset),
    .sync_out (fabric_reset_sync)
  );

  // Stay quiet in either reset and a few cycles after
  always_ff @(posedge clk) begin
    if (rst || fabric_reset_sync) begin
      quiet_count <= QUIET_CYCLES;
    end else if (quiet_count != 2'd0) begin
      quiet_count <= quiet_count - 2'd1;
    end
  end

  assign quiet = rst || fabric_reset_sync || quiet_count != 2'd0;

  // Report the reset until the quiet window has passed
  always_ff @(posedge clk) begin
    core_in_reset <= rst || (core_in_reset && quiet);
  end

  // Count reset cycles behind the flag
  // The done toggle is cleared three cycles after the flag rises, so the fabric sees the flag
  // first even across the slower clock and never takes the clear for a done event.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_age <= {reset_age[0], core_in_reset};
    end else begin
      reset_age <= 2'b00;
    end
  end

  // Detect a new request
  assign req_event = req_sync != req_seen;
  assign capture   = state == IDLE && req_event && !quiet;

  always_ff @(posedge clk) begin
    if (quiet || capture) begin
      req_seen <= req_sync;
    end
  end

  // Step the link through a block
  // A capture is dropped if the fabric reset shows up before the start, because the held word
  // may have been cleared while it was sampled.
  assign cancel = state == PENDING && fabric_reset_sync;
  assign launch = state == PENDING && !fabric_reset_sync && hold_count == 2'd0;
  assign finish = state == RUN && done && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (capture) begin
            state <= PENDING;
          end
        end
        PENDING: begin
          if (cancel) begin
            state <= IDLE;
          end else if (launch) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (finish) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (hold_count == 2'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture || finish) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  // Pulse the start
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= launch;
    end
  end

  // Capture the configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      logk_q      <= '0;
      rlen_q      <= '0;
      key_base_q  <= '0;
      seed_base_q <= '0;
      w0_base_q   <= '0;
      w1_base_q   <= '0;
      s_base_q    <= '0;
      out_base_q  <= '0;
    end else if (capture) begin
      logk_q      <= held_logk;
      rlen_q      <= held_rlen;
      key_base_q  <= held_key_base;
      seed_base_q <= held_seed_base;
      w0_base_q   <= held_w0_base;
      w1_base_q   <= held_w1_base;
      s_base_q    <= held_s_base;
      out_base_q  <= held_out_base;
    end
  end

  assign cfg_logk      = logk_q;
  assign cfg_rlen      = rlen_q;
  assign cfg_key_base  = {key_base_q, 5'd0};
  assign cfg_seed_base = {seed_base_q, 5'd0};
  assign cfg_w0_base   = {w0_base_q, 5'd0};
  assign cfg_w1_base   = {w1_base_q, 5'd0};
  assign cfg_s_base    = {s_base_q, 5'd0};
  assign cfg_out_base  = {out_base_q, 5'd0};

  // Count cycles from capture to done
  always_ff @(posedge clk) begin
    if (capture) begin
      cycle_count <= 32'd1;
    end else if (state == PENDING || state == RUN) begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // Hold the status word and flip the done toggle
  // The held word has no reset, so a core reset cannot change it while the fabric samples it.
  always_ff @(posedge clk) begin
    if (finish) begin
      held_cycles    <= cycle_count;
      held_axi_error <= done_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      if (reset_age[1]) begin
        done_toggle <= 1'b0;
      end
    end else if (finish) begin
      done_toggle <= !done_toggle;
    end
  end

  // Report the link busy to the fabric
  // The drain keeps it high at least four cycles past the done toggle, so the fabric sees the toggle first.
  always_ff @(posedge clk) begin
    core_busy <= quiet || state != IDLE || busy;
  end

endmodule
