// Stream unit
module gpa_stream (
  input  logic                clk,
  input  logic                rst,

  // Block configuration
  input  logic [3:0]          cfg_logk,
  input  logic [11:0]         cfg_rlen,
  input  logic [39:0]         cfg_key_base,
  input  logic [39:0]         cfg_seed_base,
  input  logic [39:0]         cfg_w0_base,
  input  logic [39:0]         cfg_w1_base,
  input  logic [39:0]         cfg_s_base,
  input  logic [39:0]         cfg_out_base,
  input  logic                block_start,
  output logic                axi_error,

  // Strip commands
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic                cmd_store,
  input  logic [2:0]          cmd_pass,
  input  logic [9:0]          cmd_strip,
  input  logic                cmd_half,
  output logic                cmd_done,

  // Stream port of the strip memory
  input  logic                st_slot_rd,
  input  logic                st_slot_wr,
  output logic [1:0]          st_req_valid,
  output logic [1:0]          st_req_write,
  output logic [1:0][2:0]     st_req_bank,
  output logic [1:0][7:0]     st_req_addr,
  output logic [1:0][255:0]   st_req_wdata,
  input  logic [1:0]          st_rd_valid,
  input  logic [1:0][255:0]   st_rd_data,

  // AXI4 master
  output logic [39:0]         axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [255:0]        axi_wdata,
  output logic [31:0]         axi_wstrb,
  output logic                axi_wlast,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  input  logic [1:0]          axi_bresp,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  input  logic [255:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,
  input  logic                axi_rvalid,
  output logic                axi_rready
);

  localparam logic [1:0] MODE_TURN   = 2'd0;
  localparam logic [1:0] MODE_DIRECT = 2'd1;
  localparam logic [1:0] MODE_PAIR   = 2'd2;
  localparam logic [1:0] MODE_BYTE   = 2'd3;

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_SETUP = 2'd1;
  localparam logic [1:0] PHASE_LOAD  = 2'd2;
  localparam logic [1:0] PHASE_RUN   = 2'd3;

  localparam logic [1:0] AW_SEGMENT  = 2'd0;
  localparam logic [1:0] AW_LENGTH   = 2'd1;
  localparam logic [1:0] AW_ISSUE    = 2'd2;

  // Reverse the low L-3 bits of a word index
  function automatic logic [6:0] reverse_word(input logic [6:0] index, input logic [3:0] logk);
    logic [6:0] reversed;
    for (int b = 0; b < 7; b++) begin
      reversed[b] = index[6 - b];
    end
    return reversed >> (4'd10 - logk);
  endfunction

  // Reverse a position inside a bank word
  function automatic logic [2:0] reverse_position(input logic [2:0] index);
    return {index[0], index[1], index[2]};
  endfunction

  // Command and mode
  logic [1:0]   phase_q;
  logic         ready_q;
  logic         done_q;
  logic [2:0]   pass_q;
  logic [9:0]   strip_q;
  logic         half_q;
  logic         bits_q;
  logic         turn_q;
  logic         four_q;
  logic         direct_q;
  logic         pack_q;
  logic         error_q;

  // Sizes, strides and starting offsets
  logic [22:0]  k4_q;
  logic [7:0]   group_count_q;
  logic [4:0]   chunk_count_q;
  logic [2:0]   vshift_q;
  logic [16:0]  rbytes_q;
  logic [2:0]   vector_last_q;
  logic [39:0]  base_a_q;
  logic [39:0]  base_b_q;
  logic [39:0]  base_w_q;
  logic [22:0]  init_a_q;
  logic [22:0]  init_b_q;
  logic [22:0]  init_w_q;
  logic [22:0]  inner_a_q;
  logic [22:0]  outer_a_q;
  logic [22:0]  inner_w_q;
  logic [22:0]  outer_w_q;
  logic         setup_q;
  logic         gen_load_q;
  logic         gen_load;

  // Slot history
  logic [7:0]   slot_rd_history_q;
  logic [7:0]   slot_wr_history_q;
  logic [3:0]   history_count_q;
  logic         history_ok;
  logic         slot_rd_next;
  logic         slot_wr_after_next;

  // Read address side
  logic         ar_run_q;
  logic [3:0]   ar_t_q;
  logic [7:0]   ar_g_q;
  logic         ar_seed_b;
  logic         ar_group_end;
  logic         ar_credit;
  logic         ar_load;
  logic         ar_free;
  logic [39:0]  ar_addr;
  logic [22:0]  offset_a;
  logic [22:0]  offset_b;

  // Read data side
  logic         r_valid;
  logic [255:0] r_data;
  logic         r_error;
  logic [3:0]   rx_t_q;
  logic [7:0]   rx_g_q;
  logic         rx_group_end;
  logic [16:0]  rx_offset;
  logic         rx_zero;
  logic [18:0]  rx_meta;
  logic         bx_valid;
  logic [7:0]   bx_byte;
  logic [18:0]  bx_meta;
  logic [255:0] bx_lanes;
  logic         bx_group_end;
  logic [4:0]   bx_slot;
  logic [2:0]   bx_pos;
  logic [9:0]   bx_index;
  logic [7:0]   rx_groups_q;
  logic [10:0]  key_count_q;

  // Corner turn ports
  logic               ct_wr_en;
  logic [1:0]         ct_wr_mode;
  logic [2:0]         ct_wr_pos;
  logic [2:0]         ct_wr_rot;
  logic [2:0]         ct_wr_vector;
  logic [7:0]         ct_wr_vmask;
  logic [4:0]         ct_wr_slot;
  logic [6:0]         ct_wr_entry;
  logic [2:0]         ct_wr_buffer;
  logic [255:0]       ct_wr_lanes;
  logic               ct_rd_en;
  logic [6:0]         ct_rd_entry;
  logic [255:0]       ct_word0;
  logic [255:0]       ct_word1;
  logic [7:0][63:0]   ct_raw;

  // Bank writes of a load
  logic         dr_run_q;
  logic [7:0]   dr_g_q;
  logic [1:0]   dr_u_q;
  logic         dr_issue;
  logic [6:0]   dr_word;
  logic         dm_valid_q;
  logic         dm_last_q;
  logic [1:0][2:0] dm_bank_q;
  logic [1:0][7:0] dm_addr_q;
  logic         req_last_q;
  logic [1:0]   tail_q;

  // Bank reads of a store
  logic         sr_run_q;
  logic [7:0]   sr_x_q;
  logic [1:0]   sr_u_q;
  logic         sr_credit;
  logic         sr_issue;
  logic [6:0]   sr_word;
  logic [6:0]   sm_valid_q;
  logic [6:0][6:0] sm_entry_q;
  logic [6:0]   sm_last_q;
  logic [4:0]   chunks_ready_q;
  logic [4:0]   chunks_sent_q;
  logic [7:0]   parity_ready_q;
  logic [7:0]   parity_used_q;

  // Write data side
  logic         ws_run_q;
  logic [7:0]   ws_outer_q;
  logic [2:0]   ws_vector_q;
  logic [2:0]   ws_inner_q;
  logic         ws_ready;
  logic         ws_credit;
  logic         ws_issue;
  logic         ws_segment_end;
  logic [22:0]  ws_offset;
  logic [6:0]   ws_beat_addr;
  logic         wm_valid_q;
  logic         wm_half_q;
  logic         wm_last_q;
  logic [2:0]   wm_buffer_q;
  logic [2:0]   wm_pos_q;
  logic         wm_slot_q;
  logic         wm_inside_q;
  logic [4:0]   wm_lane_q;
  logic [7:0]   key_byte;
  logic [7:0]   out_byte;
  logic         w_push;
  logic [255:0] w_data;
  logic [31:0]  w_strb;
  logic         w_last;
  logic [1:0]   w_space;
  logic         w_empty;

  // Write address side
  logic         aw_run_q;
  logic [1:0]   aw_state_q;
  logic [7:0]   aw_outer_q;
  logic [2:0]   aw_vector_q;
  logic [3:0]   aw_beat_q;
  logic [39:0]  aw_cursor_q;
  logic [7:0]   aw_len_q;
  logic [22:0]  aw_offset;
  logic         aw_free;
  logic         aw_load;
  logic [39:0]  aw_addr;
  logic [7:0]   aw_len;
  logic         aw_step;
  logic         aw_segment_end;
  logic [7:0]   aw_to_boundary;
  logic [3:0]   aw_remaining;
  logic         aw_pack_inside;
  logic [10:0]  aw_count_q;
  logic [10:0]  b_count_q;
  logic         b_valid;
  logic         b_error;
  logic         store_finished;

  // Accept a command
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q    <= PHASE_IDLE;
      setup_q    <= 1'b0;
      gen_load_q <= 1'b0;
      ready_q    <= 1'b0;
      done_q   <= 1'b0;
      pass_q   <= '0;
      strip_q  <= '0;
      half_q   <= 1'b0;
      bits_q   <= 1'b0;
      turn_q   <= 1'b0;
      four_q   <= 1'b0;
      direct_q <= 1'b0;
      pack_q   <= 1'b0;
    end else begin
      done_q     <= 1'b0;
      setup_q    <= 1'b0;
      gen_load_q <= 1'b0;
      case (phase_q)
        PHASE_IDLE: begin
          ready_q <= 1'b1;
          if (cmd_valid & ready_q) begin
            ready_q  <= 1'b0;
            setup_q  <= 1'b1;
            phase_q  <= PHASE_SETUP;
            pass_q   <= cmd_pass;
            strip_q  <= cmd_strip;
            half_q   <= cmd_half;
            bits_q   <= ~cmd_store & ((cmd_pass == 3'd1) | (cmd_pass == 3'd3));
            turn_q   <= ~cmd_store & ((cmd_pass == 3'd2) | (cmd_pass == 3'd5));
            four_q   <= ~cmd_store & (cmd_pass == 3'd4);
            direct_q <= cmd_store & (cmd_pass != 3'd5);
            pack_q   <= cmd_store & (cmd_pass == 3'd5);
          end
        end
        PHASE_SETUP: begin
          gen_load_q <= 1'b1;
          phase_q    <= PHASE_LOAD;
        end
        PHASE_LOAD: begin
          phase_q <= PHASE_RUN;
        end
        default: begin
          if ((tail_q[1] & ~direct_q & ~pack_q) | store_finished) begin
            done_q  <= 1'b1;
            phase_q <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign cmd_ready = ready_q;
  assign cmd_done  = done_q;
  assign gen_load  = gen_load_q;

  // Derive sizes and starting offsets from the command
  always_ff @(posedge clk) begin
    if (setup_q) begin
      k4_q          <= 23'd1 << (cfg_logk + 4'd2);
      group_count_q <= 8'd1 << (cfg_logk - 4'd3);
      chunk_count_q <= 5'd1 << (cfg_logk - 4'd6);
      vshift_q      <= 3'(cfg_logk - 4'd6);
      rbytes_q      <= {cfg_rlen, 5'd0};
      vector_last_q <= (pass_q == 3'd4) ? 3'd3 : 3'd7;
      base_b_q      <= cfg_s_base;
      init_b_q      <= 23'(strip_q) << (cfg_logk + 4'd4);
      case (pass_q)
        3'd1: begin
          base_a_q <= cfg_seed_base;
          base_w_q <= cfg_w0_base;
        end
        3'd2: begin
          base_a_q <= cfg_w0_base;
          base_w_q <= cfg_s_base;
        end
        3'd3: begin
          base_a_q <= cfg_key_base;
          base_w_q <= cfg_w0_base;
        end
        3'd4: begin
          base_a_q <= cfg_w0_base;
          base_w_q <= cfg_w1_base;
        end
        default: begin
          base_a_q <= pack_q ? cfg_key_base : cfg_w1_base;
          base_w_q <= cfg_out_base;
        end
      endcase
      if (bits_q | pack_q) begin
        init_a_q  <= 23'(strip_q);
        inner_a_q <= 23'd1 << ({cfg_logk, 1'b0} - 5'd6);
        outer_a_q <= 23'd1 << (cfg_logk - 4'd3);
      end else if (four_q) begin
        init_a_q  <= 23'(strip_q[9:1]) << 5;
        inner_a_q <= 23'd1 << (cfg_logk + 4'd2);
        outer_a_q <= 23'd1 << (cfg_logk + 4'd5);
      end else begin
        init_a_q  <= 23'(strip_q) << 5;
        inner_a_q <= 23'd1 << (cfg_logk + 4'd2);
        outer_a_q <= 23'd1 << (cfg_logk + 4'd5);
      end
      if (pack_q) begin
        init_w_q  <= 23'(strip_q);
        inner_w_q <= 23'd1 << ({cfg_logk, 1'b0} - 5'd6);
        outer_w_q <= 23'd1 << (cfg_logk - 4'd3);
      end else begin
        init_w_q  <= 23'(strip_q) << (cfg_logk + ((pass_q == 3'd4) ? 4'd4 : 4'd5));
        inner_w_q <= 23'd1 << (cfg_logk + 4'd2);
        outer_w_q <= 23'd256;
      end
    end
  end

  // Record the slot pattern of the last eight cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_rd_history_q <= '0;
      slot_wr_history_q <= '0;
      history_count_q   <= '0;
    end else begin
      slot_rd_history_q <= {slot_rd_history_q[6:0], st_slot_rd};
      slot_wr_history_q <= {slot_wr_history_q[6:0], st_slot_wr};
      if (~history_count_q[3]) begin
        history_count_q <= history_count_q + 4'd1;
      end
    end
  end

  // Predict each slot from the one eight cycles earlier. A request leaves from a register,
  // so it is chosen a cycle or two ahead, and the strip's frame repeats every eight cycles.
  assign history_ok         = history_count_q[3];
  assign slot_rd_next       = history_ok & slot_rd_history_q[6];
  assign slot_wr_after_next = history_ok & slot_wr_history_q[5];

  // Issue read addresses
  assign ar_seed_b    = four_q & ar_t_q[3];
  assign ar_group_end = four_q ? (ar_t_q == 4'd11) : (ar_t_q == 4'd7);
  assign ar_credit    = pack_q | ({1'b0, ar_g_q} < ({1'b0, dr_g_q} + 9'd32));
  assign ar_load      = ar_run_q & ar_credit & ar_free;
  assign ar_addr      = (ar_seed_b ? base_b_q : base_a_q) + {17'd0, ar_seed_b ? offset_b : offset_a};

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_run_q <= 1'b0;
      ar_t_q   <= '0;
      ar_g_q   <= '0;
    end else if (gen_load) begin
      ar_run_q <= ~direct_q;
      ar_t_q   <= '0;
      ar_g_q   <= '0;
    end else if (ar_load) begin
      if (ar_group_end) begin
        ar_t_q <= '0;
        ar_g_q <= ar_g_q + 8'd1;
        if (ar_g_q == group_count_q - 8'd1) begin
          ar_run_q <= 1'b0;
        end
      end else begin
        ar_t_q <= ar_t_q + 4'd1;
      end
    end
  end

  gpa_addrgen #(.WIDTH(23)) u_ar_main (
    .clk          (clk),
    .load         (gen_load),
    .init         (init_a_q),
    .step         (ar_load & ~ar_seed_b),
    .wrap         (ar_t_q[2:0] == 3'd7),
    .inner_stride (inner_a_q),
    .outer_stride (outer_a_q),
    .offset       (offset_a)
  );

  gpa_addrgen #(.WIDTH(23)) u_ar_s (
    .clk          (clk),
    .load         (gen_load),
    .init         (init_b_q),
    .step         (ar_load & ar_seed_b),
    .wrap         (ar_t_q == 4'd11),
    .inner_stride (k4_q),
    .outer_stride (23'd32),
    .offset       (offset_b)
  );

  gpa_axi_read u_axi_read (
    .clk         (clk),
    .rst         (rst),
    .ar_load     (ar_load),
    .ar_addr     (ar_addr),
    .ar_free     (ar_free),
    .r_valid     (r_valid),
    .r_data      (r_data),
    .r_error     (r_error),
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

  // Follow the fetch order on the returning beats
  assign rx_group_end = four_q ? (rx_t_q == 4'd11) : (rx_t_q == 4'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_t_q <= '0;
      rx_g_q <= '0;
    end else if (gen_load) begin
      rx_t_q <= '0;
      rx_g_q <= '0;
    end else if (r_valid) begin
      if (rx_group_end) begin
        rx_t_q <= '0;
        rx_g_q <= rx_g_q + 8'd1;
      end else begin
        rx_t_q <= rx_t_q + 4'd1;
      end
    end
  end

  gpa_addrgen #(.WIDTH(17)) u_rx_offset (
    .clk          (clk),
    .load         (gen_load),
    .init         (init_a_q[16:0]),
    .step         (r_valid),
    .wrap         (rx_t_q[2:0] == 3'd7),
    .inner_stride (inner_a_q[16:0]),
    .outer_stride (outer_a_q[16:0]),
    .offset       (rx_offset)
  );

  // Take one byte of every key or seed beat
  assign rx_zero = (pass_q == 3'd3) & (rx_offset < rbytes_q);
  assign rx_meta = {rx_group_end, rx_g_q[4:0], reverse_position(rx_t_q[2:0]), rx_g_q[6:0], rx_t_q[2:0]};

  gpa_bitexpand #(.META(19)) u_bitexpand (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (r_valid & (bits_q | pack_q)),
    .in_data   (r_data),
    .in_lane   (rx_offset[4:0]),
    .in_zero   (rx_zero),
    .in_meta   (rx_meta),
    .out_valid (bx_valid),
    .out_byte  (bx_byte),
    .out_meta  (bx_meta),
    .out_lanes (bx_lanes)
  );

  assign bx_group_end = bx_meta[18];
  assign bx_slot      = bx_meta[17:13];
  assign bx_pos       = bx_meta[12:10];
  assign bx_index     = bx_meta[9:0];

  // Count complete groups and key bytes in the row buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_groups_q <= '0;
      key_count_q <= '0;
    end else if (gen_load) begin
      rx_groups_q <= '0;
      key_count_q <= '0;
    end else begin
      if (((turn_q | four_q) & r_valid & rx_group_end) | (bits_q & bx_valid & bx_group_end)) begin
        rx_groups_q <= rx_groups_q + 8'd1;
      end
      if (pack_q & bx_valid) begin
        key_count_q <= key_count_q + 11'd1;
      end
    end
  end

  // Steer the row buffer write port
  always_comb begin
    ct_wr_en     = 1'b0;
    ct_wr_mode   = MODE_TURN;
    ct_wr_pos    = rx_t_q[2:0];
    ct_wr_rot    = rx_t_q[2:0];
    ct_wr_vector = {1'b1, rx_t_q[1:0]};
    ct_wr_vmask  = 8'hff;
    ct_wr_slot   = rx_g_q[4:0];
    ct_wr_entry  = sm_entry_q[6];
    ct_wr_buffer = bx_index[2:0];
    ct_wr_lanes  = r_data;
    if (direct_q) begin
      ct_wr_en   = sm_valid_q[6];
      ct_wr_mode = MODE_PAIR;
    end else if (pack_q) begin
      ct_wr_en    = bx_valid;
      ct_wr_mode  = MODE_BYTE;
      ct_wr_entry = bx_index[9:3];
      ct_wr_lanes = {8{24'd0, bx_byte}};
    end else if (bits_q) begin
      ct_wr_en    = bx_valid;
      ct_wr_pos   = bx_pos;
      ct_wr_rot   = bx_pos;
      ct_wr_slot  = bx_slot;
      ct_wr_lanes = bx_lanes;
    end else begin
      ct_wr_en = r_valid;
      if (four_q & rx_t_q[3]) begin
        ct_wr_mode = MODE_DIRECT;
        ct_wr_rot  = {1'b1, rx_t_q[1:0]};
      end else if (four_q) begin
        ct_wr_rot   = rx_t_q[2:0] ^ {strip_q[0], 2'b00};
        ct_wr_vmask = 8'h0f;
      end
    end
  end

  assign ct_rd_en    = dr_issue | ws_issue;
  assign ct_rd_entry = direct_q ? {ws_outer_q[1:0], ws_inner_q, ws_vector_q[1:0]} :
                       pack_q   ? ws_outer_q[6:0] :
                                  {dr_g_q[4:0], dr_u_q};

  gpa_cornerturn u_cornerturn (
    .clk       (clk),
    .wr_en     (ct_wr_en),
    .wr_mode   (ct_wr_mode),
    .wr_pos    (ct_wr_pos),
    .wr_rot    (ct_wr_rot),
    .wr_vector (ct_wr_vector),
    .wr_vmask  (ct_wr_vmask),
    .wr_slot   (ct_wr_slot),
    .wr_entry  (ct_wr_entry),
    .wr_buffer (ct_wr_buffer),
    .wr_lanes  (ct_wr_lanes),
    .wr_pair   (st_rd_data),
    .rd_en     (ct_rd_en),
    .rd_entry  (ct_rd_entry),
    .rd_rot    (dr_u_q),
    .rd_word0  (ct_word0),
    .rd_word1  (ct_word1),
    .rd_raw    (ct_raw)
  );

  // Drain complete groups into the strip banks, two words a slot
  assign dr_word  = bits_q ? reverse_word(dr_g_q[6:0], cfg_logk) : dr_g_q[6:0];
  assign dr_issue = dr_run_q & (dr_g_q < rx_groups_q) & slot_wr_after_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_run_q <= 1'b0;
      dr_g_q   <= '0;
      dr_u_q   <= '0;
    end else if (gen_load) begin
      dr_run_q <= bits_q | turn_q | four_q;
      dr_g_q   <= '0;
      dr_u_q   <= '0;
    end else if (dr_issue) begin
      dr_u_q <= dr_u_q + 2'd1;
      if (dr_u_q == 2'd3) begin
        dr_g_q <= dr_g_q + 8'd1;
        if (dr_g_q == group_count_q - 8'd1) begin
          dr_run_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dm_valid_q <= 1'b0;
      dm_last_q  <= 1'b0;
    end else begin
      dm_valid_q <= dr_issue;
      dm_last_q  <= dr_issue & (dr_u_q == 2'd3) & (dr_g_q == group_count_q - 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (dr_issue) begin
      dm_bank_q[0] <= 3'({1'b0, dr_u_q}) + dr_word[2:0];
      dm_bank_q[1] <= 3'({1'b1, dr_u_q}) + dr_word[2:0];
      dm_addr_q[0] <= {half_q, ({4'd0, 1'b0, dr_u_q} << vshift_q) | {3'd0, dr_word[6:3]}};
      dm_addr_q[1] <= {half_q, ({4'd0, 1'b1, dr_u_q} << vshift_q) | {3'd0, dr_word[6:3]}};
    end
  end

  // Read stored words from the strip banks, vectors u and u + 4 together
  assign sr_word   = pack_q ? reverse_word(sr_x_q[6:0], cfg_logk) : sr_x_q[6:0];
  assign sr_credit = pack_q ? (sr_x_q < (parity_used_q + 8'd2)) : ({1'b0, sr_x_q[7:3]} < ({1'b0, chunks_sent_q} + 6'd4));
  assign sr_issue  = sr_run_q & sr_credit & slot_rd_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      sr_run_q <= 1'b0;
      sr_x_q   <= '0;
      sr_u_q   <= '0;
    end else if (gen_load) begin
      sr_run_q <= direct_q | pack_q;
      sr_x_q   <= '0;
      sr_u_q   <= '0;
    end else if (sr_issue) begin
      sr_u_q <= sr_u_q + 2'd1;
      if (sr_u_q == 2'd3) begin
        sr_x_q <= sr_x_q + 8'd1;
        if (sr_x_q == group_count_q - 8'd1) begin
          sr_run_q <= 1'b0;
        end
      end
    end
  end

  // Present bank requests from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      st_req_valid <= '0;
      st_req_write <= '0;
      st_req_bank  <= '0;
      st_req_addr  <= '0;
      req_last_q   <= 1'b0;
      tail_q       <= '0;
    end else begin
      req_last_q <= dm_last_q;
      tail_q     <= {tail_q[0], req_last_q};
      if (dm_valid_q) begin
        st_req_valid <= 2'b11;
        st_req_write <= 2'b11;
        st_req_bank  <= dm_bank_q;
        st_req_addr  <= dm_addr_q;
      end else if (sr_issue) begin
        st_req_valid   <= 2'b11;
        st_req_write   <= 2'b00;
        st_req_bank[0] <= 3'({1'b0, sr_u_q}) + sr_word[2:0];
        st_req_bank[1] <= 3'({1'b1, sr_u_q}) + sr_word[2:0];
        st_req_addr[0] <= {half_q, ({4'd0, 1'b0, sr_u_q} << vshift_q) | {3'd0, sr_word[6:3]}};
        st_req_addr[1] <= {half_q, ({4'd0, 1'b1, sr_u_q} << vshift_q) | {3'd0, sr_word[6:3]}};
      end else begin
        st_req_valid <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dm_valid_q) begin
      st_req_wdata[0] <= ct_word0;
      st_req_wdata[1] <= ct_word1;
    end
  end

  // Track store reads until their data returns six cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      sm_valid_q <= '0;
      sm_last_q  <= '0;
    end else begin
      sm_valid_q <= {sm_valid_q[5:0], sr_issue};
      sm_last_q  <= {sm_last_q[5:0], sr_issue & (pack_q | (sr_x_q[2:0] == 3'd7)) & (sr_u_q == 2'd3)};
    end
  end

  always_ff @(posedge clk) begin
    sm_entry_q <= {sm_entry_q[5:0], {sr_x_q[4:0], sr_u_q}};
  end

  gpa_packer u_packer (
    .clk       (clk),
    .in_valid  (pack_q & sm_valid_q[6]),
    .in_slot   (sm_entry_q[6][2]),
    .in_vector (sm_entry_q[6][1:0]),
    .in_data   (st_rd_data),
    .out_slot  (wm_slot_q),
    .out_pos   (wm_pos_q),
    .key       (key_byte),
    .out_byte  (out_byte)
  );

  // Count stored units that are ready and that were sent
  always_ff @(posedge clk) begin
    if (rst) begin
      chunks_ready_q <= '0;
      parity_ready_q <= '0;
    end else if (gen_load) begin
      chunks_ready_q <= '0;
      parity_ready_q <= '0;
    end else if (sm_valid_q[6] & sm_last_q[6]) begin
      if (pack_q) begin
        parity_ready_q <= parity_ready_q + 8'd1;
      end else begin
        chunks_ready_q <= chunks_ready_q + 5'd1;
      end
    end
  end

  // Read beats for the write channel in address order
  assign ws_segment_end = direct_q ? (ws_inner_q == 3'd7) : 1'b1;
  assign ws_ready  = direct_q ? (ws_outer_q[4:0] < chunks_ready_q) :
                     ((ws_outer_q < parity_ready_q) & ({1'b0, ws_outer_q[6:0], ws_inner_q} < key_count_q));
  assign ws_credit = (w_space > {1'b0, wm_valid_q});
  assign ws_issue  = ws_run_q & ws_ready & ws_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ws_run_q      <= 1'b0;
      ws_outer_q    <= '0;
      ws_vector_q   <= '0;
      ws_inner_q    <= '0;
      chunks_sent_q <= '0;
      parity_used_q <= '0;
    end else if (gen_load) begin
      ws_run_q      <= direct_q | pack_q;
      ws_outer_q    <= '0;
      ws_vector_q   <= '0;
      ws_inner_q    <= '0;
      chunks_sent_q <= '0;
      parity_used_q <= '0;
    end else if (ws_issue) begin
      ws_inner_q <= ws_inner_q + 3'd1;
      if (pack_q & (ws_inner_q == 3'd7)) begin
        ws_outer_q    <= ws_outer_q + 8'd1;
        parity_used_q <= parity_used_q + 8'd1;
        if (ws_outer_q == group_count_q - 8'd1) begin
          ws_run_q <= 1'b0;
        end
      end
      if (direct_q & (ws_inner_q == 3'd7)) begin
        ws_vector_q <= ws_vector_q + 3'd1;
        if (ws_vector_q == vector_last_q) begin
          ws_vector_q   <= '0;
          ws_outer_q    <= ws_outer_q + 8'd1;
          chunks_sent_q <= chunks_sent_q + 5'd1;
          if (ws_outer_q[4:0] == chunk_count_q - 5'd1) begin
            ws_run_q <= 1'b0;
          end
        end
      end
    end
  end

  gpa_addrgen #(.WIDTH(23)) u_ws_offset (
    .clk          (clk),
    .load         (gen_load),
    .init         (init_w_q),
    .step         (ws_issue & ws_segment_end),
    .wrap         (direct_q ? (ws_vector_q == vector_last_q) : (ws_inner_q == 3'd7)),
    .inner_stride (inner_w_q),
    .outer_stride (outer_w_q),
    .offset       (ws_offset)
  );

  assign ws_beat_addr = base_w_q[11:5] + ws_offset[11:5] + {4'd0, ws_inner_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      wm_valid_q <= 1'b0;
    end else begin
      wm_valid_q <= ws_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (ws_issue) begin
      wm_half_q   <= ws_vector_q[2];
      wm_last_q   <= ~direct_q | (ws_inner_q == 3'd7) | (ws_beat_addr == 7'h7f);
      wm_buffer_q <= ws_inner_q;
      wm_pos_q    <= reverse_position(ws_inner_q);
      wm_slot_q   <= ws_outer_q[0];
      wm_inside_q <= ws_offset < 23'(rbytes_q);
      wm_lane_q   <= ws_offset[4:0];
    end
  end

  // Form the write beat
  assign key_byte = ct_raw[wm_buffer_q][7:0];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      w_data[32*m +: 32] = wm_half_q ? ct_raw[m][63:32] : ct_raw[m][31:0];
    end
    w_strb = '1;
    w_last = wm_last_q;
    w_push = wm_valid_q;
    if (pack_q) begin
      w_data = {32{out_byte}};
      w_strb = 32'd1 << wm_lane_q;
      w_push = wm_valid_q & wm_inside_q;
    end
  end

  // Issue write addresses, one burst per segment and boundary
  gpa_addrgen #(.WIDTH(23)) u_aw_offset (
    .clk          (clk),
    .load         (gen_load),
    .init         (init_w_q),
    .step         (aw_step),
    .wrap         (direct_q ? (aw_vector_q == vector_last_q) : (aw_beat_q[2:0] == 3'd7)),
    .inner_stride (inner_w_q),
    .outer_stride (outer_w_q),
    .offset       (aw_offset)
  );

  assign aw_pack_inside = aw_offset < 23'(rbytes_q);
  assign aw_to_boundary = 8'd128 - {1'b0, aw_cursor_q[11:5]};
  assign aw_remaining   = 4'd8 - aw_beat_q;
  assign aw_segment_end = (aw_beat_q + 4'(aw_len_q) + 4'd1) == 4'd8;

  always_comb begin
    aw_load = 1'b0;
    aw_addr = aw_cursor_q;
    aw_len  = aw_len_q;
    aw_step = 1'b0;
    if (aw_run_q & pack_q) begin
      aw_addr = base_w_q + 40'(aw_offset);
      aw_len  = 8'd0;
      aw_load = aw_pack_inside & aw_free;
      aw_step = ~aw_pack_inside | aw_free;
    end else if (aw_run_q & (aw_state_q == AW_ISSUE)) begin
      aw_load = aw_free;
      aw_step = aw_free & aw_segment_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_run_q    <= 1'b0;
      aw_state_q  <= AW_SEGMENT;
      aw_outer_q  <= '0;
      aw_vector_q <= '0;
      aw_beat_q   <= '0;
      aw_len_q    <= '0;
    end else if (gen_load) begin
      aw_run_q    <= direct_q | pack_q;
      aw_state_q  <= AW_SEGMENT;
      aw_outer_q  <= '0;
      aw_vector_q <= '0;
      aw_beat_q   <= '0;
    end else if (aw_run_q & pack_q) begin
      if (aw_step) begin
        aw_beat_q <= aw_beat_q + 4'd1;
        if (aw_beat_q[2:0] == 3'd7) begin
          aw_beat_q  <= '0;
          aw_outer_q <= aw_outer_q + 8'd1;
          if (aw_outer_q == group_count_q - 8'd1) begin
            aw_run_q <= 1'b0;
          end
        end
      end
    end else if (aw_run_q) begin
      case (aw_state_q)
        AW_SEGMENT: begin
          aw_beat_q  <= '0;
          aw_state_q <= AW_LENGTH;
        end
        AW_LENGTH: begin
          aw_len_q   <= (aw_to_boundary < 8'(aw_remaining)) ? (aw_to_boundary - 8'd1) : 8'(aw_remaining - 4'd1);
          aw_state_q <= AW_ISSUE;
        end
        default: begin
          if (aw_free) begin
            aw_beat_q  <= aw_beat_q + 4'(aw_len_q) + 4'd1;
            aw_state_q <= AW_LENGTH;
            if (aw_segment_end) begin
              aw_state_q  <= AW_SEGMENT;
              aw_vector_q <= aw_vector_q + 3'd1;
              if (aw_vector_q == vector_last_q) begin
                aw_vector_q <= '0;
                aw_outer_q  <= aw_outer_q + 8'd1;
                if (aw_outer_q[4:0] == chunk_count_q - 5'd1) begin
                  aw_run_q <= 1'b0;
                end
              end
            end
          end
        end
      endcase
    end
  end

  // Move the burst cursor inside a segment
  always_ff @(posedge clk) begin
    if (aw_state_q == AW_SEGMENT) begin
      aw_cursor_q <= base_w_q + 40'(aw_offset);
    end else if ((aw_state_q == AW_ISSUE) & aw_free) begin
      aw_cursor_q <= aw_cursor_q + {27'd0, aw_len_q + 8'd1, 5'd0};
    end
  end

  gpa_axi_write u_axi_write (
    .clk         (clk),
    .rst         (rst),
    .aw_load     (aw_load),
    .aw_addr     (aw_addr),
    .aw_len      (aw_len),
    .aw_free     (aw_free),
    .w_push      (w_push),
    .w_data      (w_data),
    .w_strb      (w_strb),
    .w_last      (w_last),
    .w_space     (w_space),
    .w_empty     (w_empty),
    .b_valid     (b_valid),
    .b_error     (b_error),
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
    .axi_bready  (axi_bready)
  );

  // Count bursts against their responses
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_count_q <= '0;
      b_count_q  <= '0;
    end else if (gen_load) begin
      aw_count_q <= '0;
      b_count_q  <= '0;
    end else begin
      if (aw_load) begin
        aw_count_q <= aw_count_q + 11'd1;
      end
      if (b_valid) begin
        b_count_q <= b_count_q + 11'd1;
      end
    end
  end

  assign store_finished = (direct_q | pack_q) & (phase_q == PHASE_RUN) & ~aw_run_q & ~ws_run_q & ~wm_valid_q &
                          w_empty & (aw_count_q == b_count_q) & ~done_q;

  // Hold the error flag for the block
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else if (block_start) begin
      error_q <= 1'b0;
    end else if (r_error | b_error) begin
      error_q <= 1'b1;
    end
  end

  assign axi_error = error_q;

  // Use slots only where the strip grants them, and two banks at once
  property p_write_slot;
    @(posedge clk) disable iff (rst) (|(st_req_valid & st_req_write)) |-> st_slot_wr;
  endproperty
  assert property (p_write_slot);

  property p_read_slot;
    @(posedge clk) disable iff (rst) (|(st_req_valid & ~st_req_write)) |-> st_slot_rd;
  endproperty
  assert property (p_read_slot);

  property p_two_banks;
    @(posedge clk) disable iff (rst) (&st_req_valid) |-> (st_req_bank[0] != st_req_bank[1]);
  endproperty
  assert property (p_two_banks);

  property p_read_return;
    @(posedge clk) disable iff (rst) sm_valid_q[6] |-> (&st_rd_valid);
  endproperty
  assert property (p_read_return);

endmodule
