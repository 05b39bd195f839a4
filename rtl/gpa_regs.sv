// Register file on the fabric clock
module gpa_regs (
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // Crossing to the core
  output logic        req_toggle,
  output logic        fabric_in_reset,
  output logic [3:0]  held_logk,
  output logic [11:0] held_rlen,
  output logic [39:5] held_key_base,
  output logic [39:5] held_seed_base,
  output logic [39:5] held_w0_base,
  output logic [39:5] held_w1_base,
  output logic [39:5] held_s_base,
  output logic [39:5] held_out_base,

  // Crossing from the core
  input  logic        done_toggle,
  input  logic        core_in_reset,
  input  logic        core_busy,
  input  logic [31:0] held_cycles,
  input  logic        held_axi_error
);

  localparam logic [31:0] ID_VALUE     = 32'h4750_4101;
  localparam logic [1:0]  QUIET_CYCLES = 2'd3;

  // Word index of each register
  localparam logic [4:0] ID_INDEX         = 5'd0;
  localparam logic [4:0] CTRL_INDEX       = 5'd1;
  localparam logic [4:0] STATUS_INDEX     = 5'd2;
  localparam logic [4:0] IRQ_EN_INDEX     = 5'd3;
  localparam logic [4:0] IRQ_STATUS_INDEX = 5'd4;
  localparam logic [4:0] LOGK_INDEX       = 5'd5;
  localparam logic [4:0] RLEN_INDEX       = 5'd6;
  localparam logic [4:0] KEY_LO_INDEX     = 5'd8;
  localparam logic [4:0] KEY_HI_INDEX     = 5'd9;
  localparam logic [4:0] SEED_LO_INDEX    = 5'd10;
  localparam logic [4:0] SEED_HI_INDEX    = 5'd11;
  localparam logic [4:0] W0_LO_INDEX      = 5'd12;
  localparam logic [4:0] W0_HI_INDEX      = 5'd13;
  localparam logic [4:0] W1_LO_INDEX      = 5'd14;
  localparam logic [4:0] W1_HI_INDEX      = 5'd15;
  localparam logic [4:0] S_LO_INDEX       = 5'd16;
  localparam logic [4:0] S_HI_INDEX       = 5'd17;
  localparam logic [4:0] OUT_LO_INDEX     = 5'd18;
  localparam logic [4:0] OUT_HI_INDEX     = 5'd19;
  localparam logic [4:0] CYCLES_INDEX     = 5'd20;

  logic        done_sync;
  logic        core_reset_sync;
  logic        core_busy_sync;
  logic        done_seen;
  logic [1:0]  quiet_count;
  logic        quiet;
  logic        reset_settled;

  logic        take;
  logic [2:0]  take_history;
  logic        waiting;
  logic        late;
  logic        decide;
  logic [11:0] addr_q;
  logic        write_q;
  logic        size_ok_q;
  logic        data_write;
  logic [11:0] decide_addr;
  logic        decide_write;
  logic        decide_size_ok;
  logic [4:0]  decide_index;
  logic        mapped;
  logic        read_only;
  logic        is_ctrl;
  logic        is_config;
  logic        error;
  logic [31:0] read_value;

  logic        write_commit;
  logic [4:0]  write_index;
  logic        accept_start;
  logic        done_event;
  logic        abort_event;

  logic        running;
  logic        orphan;
  logic        done_flag;
  logic        aborted;
  logic        axi_error;
  logic [31:0] cycles;
  logic [1:0]  irq_en;
  logic [1:0]  irq_status;
  logic [3:0]  logk;
  logic [11:0] rlen;
  logic [39:5] key_base;
  logic [39:5] seed_base;
  logic [39:5] w0_base;
  logic [39:5] w1_base;
  logic [39:5] s_base;
  logic [39:5] out_base;

  logic        running_next;
  logic        orphan_next;
  logic        busy_next;
  logic        done_flag_next;
  logic        aborted_next;
  logic        axi_error_next;
  logic [31:0] cycles_next;
  logic [1:0]  irq_en_next;
  logic [1:0]  irq_status_next;
  logic [3:0]  logk_next;
  logic [11:0] rlen_next;
  logic [39:5] key_base_next;
  logic [39:5] seed_base_next;
  logic [39:5] w0_base_next;
  logic [39:5] w1_base_next;
  logic [39:5] s_base_next;
  logic [39:5] out_base_next;
  logic        config_legal;

  // Synchronize the core's toggle and levels
  gpa_sync u_done_sync (
    .clk      (hclk),
    .async_in (done_toggle),
    .sync_out (done_sync)
  );

  gpa_sync u_core_reset_sync (
    .clk      (hclk),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  gpa_sync u_core_busy_sync (
    .clk      (hclk),
    .async_in (core_busy),
    .sync_out (core_busy_sync)
  );

  // Flag the fabric reset to the core
  // The held word is cleared one edge after the flag and the request toggle two edges after,
  // so the core sees the flag no later than either change.
  always_ff @(posedge hclk) begin
    fabric_in_reset <= hrst;
    reset_settled   <= hrst && fabric_in_reset;
  end

  // Stay quiet in either reset and a few cycles after
  always_ff @(posedge hclk) begin
    if (hrst || core_reset_sync) begin
      quiet_count <= QUIET_CYCLES;
    end else if (quiet_count != 2'd0) begin
      quiet_count <= quiet_count - 2'd1;
    end
  end

  assign quiet = hrst || core_reset_sync || quiet_count != 2'd0;

  // Follow the done toggle
  always_ff @(posedge hclk) begin
    done_seen <= done_sync;
  end

  assign done_event  = done_sync != done_seen && !quiet && running;
  assign abort_event = running && core_reset_sync;

  // Capture the address phase
  // These registers have no reset, so an address phase taken while the reset is still
  // being released is kept for its data phase. The history of such takes has no feedback,
  // so it is known a few edges into any reset even from an unknown start.
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    take_history <= {take_history[1:0], take && hrst};
    if (take) begin
      addr_q    <= ahb_haddr;
      write_q   <= ahb_hwrite;
      size_ok_q <= ahb_hsize == 3'b010;
    end
  end

  // Choose the transfer to answer
  assign waiting        = !ahb_hreadyout && !ahb_hresp;
  assign late           = waiting && !hrst;
  assign decide         = !hrst && (take || late);
  assign decide_addr    = late ? addr_q : ahb_haddr;
  assign decide_write   = late ? write_q : ahb_hwrite;
  assign decide_size_ok = late ? size_ok_q : ahb_hsize == 3'b010;
  assign decide_index   = decide_addr[6:2];

  // Decode the write in its data phase
  assign write_commit = data_write && !hrst;
  assign write_index  = addr_q[6:2];
  assign accept_start = write_commit && write_index == CTRL_INDEX && ahb_hwdata[0];

  // Compute the state after this edge
  always_comb begin
    running_next    = accept_start || (running && !done_event && !abort_event);
    orphan_next     = orphan && core_busy_sync;
    busy_next       = running_next || orphan_next;
    done_flag_next  = done_flag;
    aborted_next    = aborted;
    axi_error_next  = axi_error;
    cycles_next     = cycles;
    irq_en_next     = irq_en;
    irq_status_next = irq_status;
    logk_next       = logk;
    rlen_next       = rlen;
    key_base_next   = key_base;
    seed_base_next  = seed_base;
    w0_base_next    = w0_base;
    w1_base_next    = w1_base;
    s_base_next     = s_base;
    out_base_next   = out_base;

    if (accept_start) begin
      done_flag_next = 1'b0;
      aborted_next   = 1'b0;
      axi_error_next = 1'b0;
    end
    if (done_event) begin
      done_flag_next = 1'b1;
      axi_error_next = held_axi_error;
      cycles_next    = held_cycles;
    end
    if (abort_event) begin
      aborted_next = 1'b1;
    end

    if (write_commit) begin
      case (write_index)
        IRQ_EN_INDEX:     irq_en_next = ahb_hwdata[1:0];
        IRQ_STATUS_INDEX: irq_status_next = irq_status & ~ahb_hwdata[1:0];
        LOGK_INDEX:       logk_next = ahb_hwdata[3:0];
        RLEN_INDEX:       rlen_next = ahb_hwdata[11:0];
        KEY_LO_INDEX:     key_base_next[31:5] = ahb_hwdata[31:5];
        KEY_HI_INDEX:     key_base_next[39:32] = ahb_hwdata[7:0];
        SEED_LO_INDEX:    seed_base_next[31:5] = ahb_hwdata[31:5];
        SEED_HI_INDEX:    seed_base_next[39:32] = ahb_hwdata[7:0];
        W0_LO_INDEX:      w0_base_next[31:5] = ahb_hwdata[31:5];
        W0_HI_INDEX:      w0_base_next[39:32] = ahb_hwdata[7:0];
        W1_LO_INDEX:      w1_base_next[31:5] = ahb_hwdata[31:5];
        W1_HI_INDEX:      w1_base_next[39:32] = ahb_hwdata[7:0];
        S_LO_INDEX:       s_base_next[31:5] = ahb_hwdata[31:5];
        S_HI_INDEX:       s_base_next[39:32] = ahb_hwdata[7:0];
        OUT_LO_INDEX:     out_base_next[31:5] = ahb_hwdata[31:5];
        OUT_HI_INDEX:     out_base_next[39:32] = ahb_hwdata[7:0];
        default:          ;
      endcase
    end

    // Let a new event win over a clear written in the same cycle
    irq_status_next[0] = irq_status_next[0] || done_event;
    irq_status_next[1] = irq_status_next[1] || abort_event;
  end

  // Check the configuration that a start would capture
  always_comb begin
    case (logk_next)
      4'd6:    config_legal = rlen_next[11:4] == '0;
      4'd7:    config_legal = rlen_next[11:6] == '0;
      4'd8:    config_legal = rlen_next[11:8] == '0;
      4'd9:    config_legal = rlen_next[11:10] == '0;
      4'd10:   config_legal = 1'b1;
      default: config_legal = 1'b0;
    endcase
    config_legal = config_legal && rlen_next != '0;
  end

  // Decode the transfer being answered
  // A write to CTRL is refused whatever its data, because the response is registered
  // before the write data arrive.
  assign mapped    = decide_addr[11:7] == '0 && decide_addr[1:0] == 2'b00 &&
                     decide_index <= CYCLES_INDEX && decide_index != 5'd7;
  assign read_only = decide_index == ID_INDEX || decide_index == STATUS_INDEX ||
                     decide_index == CYCLES_INDEX;
  assign is_ctrl   = decide_index == CTRL_INDEX;
  assign is_config = decide_index == LOGK_INDEX || decide_index == RLEN_INDEX ||
                     (decide_index >= KEY_LO_INDEX && decide_index <= OUT_HI_INDEX);
  assign error     = !decide_size_ok || !mapped ||
                     (decide_write && read_only) ||
                     (decide_write && is_ctrl && (busy_next || core_reset_sync || !config_legal)) ||
                     (decide_write && is_config && busy_next);

  // Select the read data after this edge
  always_comb begin
    case (decide_index)
      ID_INDEX:         read_value = ID_VALUE;
      STATUS_INDEX:     read_value = {27'd0, axi_error_next, aborted_next, core_reset_sync,
                                      done_flag_next, busy_next};
      IRQ_EN_INDEX:     read_value = {30'd0, irq_en_next};
      IRQ_STATUS_INDEX: read_value = {30'd0, irq_status_next};
      LOGK_INDEX:       read_value = {28'd0, logk_next};
      RLEN_INDEX:       read_value = {20'd0, rlen_next};
      KEY_LO_INDEX:     read_value = {key_base_next[31:5], 5'd0};
      KEY_HI_INDEX:     read_value = {24'd0, key_base_next[39:32]};
      SEED_LO_INDEX:    read_value = {seed_base_next[31:5], 5'd0};
      SEED_HI_INDEX:    read_value = {24'd0, seed_base_next[39:32]};
      W0_LO_INDEX:      read_value = {w0_base_next[31:5], 5'd0};
      W0_HI_INDEX:      read_value = {24'd0, w0_base_next[39:32]};
      W1_LO_INDEX:      read_value = {w1_base_next[31:5], 5'd0};
      W1_HI_INDEX:      read_value = {24'd0, w1_base_next[39:32]};
      S_LO_INDEX:       read_value = {s_base_next[31:5], 5'd0};
      S_HI_INDEX:       read_value = {24'd0, s_base_next[39:32]};
      OUT_LO_INDEX:     read_value = {out_base_next[31:5], 5'd0};
      OUT_HI_INDEX:     read_value = {24'd0, out_base_next[39:32]};
      CYCLES_INDEX:     read_value = cycles_next;
      default:          read_value = '0;
    endcase
  end

  // Drive the response
  // In reset the data phase of a transfer taken in the last reset cycles is held waiting,
  // and it is answered at the first edge after the reset.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_hreadyout <= !(take || take_history != 3'b000);
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
      data_write    <= 1'b0;
    end else if (decide) begin
      ahb_hreadyout <= !error;
      ahb_hresp     <= error;
      ahb_hrdata    <= (error || decide_write) ? '0 : read_value;
      data_write    <= !error && decide_write;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= ahb_hresp && !ahb_hreadyout;
      ahb_hrdata    <= '0;
      data_write    <= 1'b0;
    end
  end

  // Update the status and interrupt registers
  always_ff @(posedge hclk) begin
    if (hrst) begin
      running    <= 1'b0;
      orphan     <= 1'b1;
      done_flag  <= 1'b0;
      aborted    <= 1'b0;
      axi_error  <= 1'b0;
      cycles     <= '0;
      irq_en     <= '0;
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      running    <= running_next;
      orphan     <= orphan_next;
      done_flag  <= done_flag_next;
      aborted    <= aborted_next;
      axi_error  <= axi_error_next;
      cycles     <= cycles_next;
      irq_en     <= irq_en_next;
      irq_status <= irq_status_next;
      irq        <= (irq_status_next & irq_en_next) != 2'b00;
    end
  end

  // Update the configuration
  // The clear waits one edge behind the fabric reset flag.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      if (fabric_in_reset) begin
        logk      <= '0;
        rlen      <= '0;
        key_base  <= '0;
        seed_base <= '0;
        w0_base   <= '0;
        w1_base   <= '0;
        s_base    <= '0;
        out_base  <= '0;
      end
    end else begin
      logk      <= logk_next;
      rlen      <= rlen_next;
      key_base  <= key_base_next;
      seed_base <= seed_base_next;
      w0_base   <= w0_base_next;
      w1_base   <= w1_base_next;
      s_base    <= s_base_next;
      out_base  <= out_base_next;
    end
  end

  assign held_logk      = logk;
  assign held_rlen      = rlen;
  assign held_key_base  = key_base;
  assign held_seed_base = seed_base;
  assign held_w0_base   = w0_base;
  assign held_w1_base   = w1_base;
  assign held_s_base    = s_base;
  assign held_out_base  = out_base;

  // Flip the request toggle on an accepted start
  always_ff @(posedge hclk) begin
    if (hrst) begin
      if (reset_settled) begin
        req_toggle <= 1'b0;
      end
    end else if (accept_start) begin
      req_toggle <= !req_toggle;
    end
  end

endmodule
