// Strip memory
module gpa_strip #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,

  // Slot frame
  output logic [2:0]              frame_phase,

  // Lane requests
  input  logic [LANES-1:0]        lane_req_valid,
  input  logic [LANES-1:0]        lane_req_write,
  input  logic [LANES-1:0][2:0]   lane_req_bank,
  input  logic [LANES-1:0][7:0]   lane_req_addr,
  input  logic [LANES-1:0][183:0] lane_wdata,
  output logic [LANES-1:0][183:0] lane_rdata,

  // Stream port
  output logic                    st_slot_rd,
  output logic                    st_slot_wr,
  input  logic [1:0]              st_req_valid,
  input  logic [1:0]              st_req_write,
  input  logic [1:0][2:0]         st_req_bank,
  input  logic [1:0][7:0]         st_req_addr,
  input  logic [1:0][255:0]       st_req_wdata,
  output logic [1:0]              st_rd_valid,
  output logic [1:0][255:0]       st_rd_data
);

  localparam int BANKS = 8;
  localparam int SOURCES = LANES + 2;
  localparam int WORD = 184;

  // Frame counter
  logic [2:0] phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 3'd1;
    end
  end

  assign frame_phase = phase_q;

  // Give the stream the SRAM edges 4 to 7 of the frame; the lanes own edges 0 to 3
  always_comb begin
    st_slot_rd = (phase_q >= 3'd2) && (phase_q <= 3'd5);
    st_slot_wr = (phase_q >= 3'd1) && (phase_q <= 3'd4);
  end

  // Merge lane and stream requests
  logic [SOURCES-1:0]           src_valid;
  logic [SOURCES-1:0]           src_write;
  logic [SOURCES-1:0][2:0]      src_bank;
  logic [SOURCES-1:0][7:0]      src_addr;
  logic [SOURCES-1:0][WORD-1:0] src_wdata;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      src_valid[l] = lane_req_valid[l];
      src_write[l] = lane_req_write[l];
      src_bank[l]  = lane_req_bank[l];
      src_addr[l]  = lane_req_addr[l];
      src_wdata[l] = lane_wdata[l];
    end
    for (int c = 0; c < 2; c++) begin
      src_valid[LANES+c] = st_req_valid[c];
      src_write[LANES+c] = st_req_write[c];
      src_bank[LANES+c]  = st_req_bank[c];
      src_addr[LANES+c]  = st_req_addr[c];
      for (int i = 0; i < 8; i++) begin
        src_wdata[LANES+c][23*i +: 23] = st_req_wdata[c][32*i +: 23];
      end
    end
  end

  // Decode request banks
  logic [BANKS-1:0][SOURCES-1:0] read_hit;
  logic [BANKS-1:0][SOURCES-1:0] write_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SOURCES; s++) begin
        read_hit[b][s]  = src_valid[s] && !src_write[s] && (src_bank[s] == 3'(b));
        write_hit[b][s] = src_valid[s] && src_write[s] && (src_bank[s] == 3'(b));
      end
    end
  end

  // Write crossbar at the lane cluster (write cycle 1)
  logic [BANKS-1:0]  xbar_wr_valid_q;
  logic [7:0]        xbar_wr_addr_q [BANKS];
  logic [WORD-1:0]   xbar_wr_data_q [BANKS];
  logic [7:0]        wr_addr_mux [BANKS];
  logic [WORD-1:0]   wr_data_mux [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wr_addr_mux[b] = '0;
      wr_data_mux[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        wr_addr_mux[b] = wr_addr_mux[b] | ({8{write_hit[b][s]}} & src_addr[s]);
        wr_data_mux[b] = wr_data_mux[b] | ({WORD{write_hit[b][s]}} & src_wdata[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        xbar_wr_valid_q[b] <= 1'b0;
      end else begin
        xbar_wr_valid_q[b] <= |write_hit[b];
      end
      xbar_wr_addr_q[b] <= wr_addr_mux[b];
      xbar_wr_data_q[b] <= wr_data_mux[b];
    end
  end

  // Bank-side address and data stations (read cycle 1, write cycle 2)
  logic [BANKS-1:0]  bank_ce_q;
  logic [BANKS-1:0]  bank_we_q;
  logic [7:0]        bank_addr_q [BANKS];
  logic [WORD-1:0]   bank_wdata_q [BANKS];
  logic [7:0]        rd_addr_mux [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd_addr_mux[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        rd_addr_mux[b] = rd_addr_mux[b] | ({8{read_hit[b][s]}} & src_addr[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        bank_ce_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
      end else begin
        bank_ce_q[b] <= xbar_wr_valid_q[b] || (|read_hit[b]);
        bank_we_q[b] <= xbar_wr_valid_q[b];
      end
      bank_addr_q[b]  <= xbar_wr_valid_q[b] ? xbar_wr_addr_q[b] : rd_addr_mux[b];
      bank_wdata_q[b] <= xbar_wr_data_q[b];
    end
  end

  // Check that no bank edge carries two accesses
  // The check waits for the first reset, because the request registers hold
  // power-up values until then and a random start would fire it.
`ifndef SYNTHESIS
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && !rst) begin
      for (int b = 0; b < BANKS; b++) begin
        assert ($countones(write_hit[b]) <= 1)
          else $error("gpa_strip: two writes requested to bank %0d in one cycle (sources %b)", b, write_hit[b]);
        assert ($countones({read_hit[b], xbar_wr_valid_q[b]}) <= 1)
          else $error("gpa_strip: two accesses meet bank %0d on one edge (reads %b, write %b)", b, read_hit[b], xbar_wr_valid_q[b]);
      end
    end
  end
`endif

  // Banks and their output stations (read cycles 2 and 3)
  logic [255:0]    bank_rdata [BANKS];
  logic [WORD-1:0] bank_out_q [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [255:0] wdata_wide;

    always_comb begin
      wdata_wide = '0;
      for (int i = 0; i < 8; i++) begin
        wdata_wide[32*i +: 23] = bank_wdata_q[b][23*i +: 23];
      end
    end

    gpa_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce_q[b]),
      .we    (bank_we_q[b]),
      .addr  (bank_addr_q[b]),
      .wdata (wdata_wide),
      .rdata (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 8; i++) begin
        bank_out_q[b][23*i +: 23] <= bank_rdata[b][32*i +: 23];
      end
    end
  end

  // Crossbar input stations at the lane cluster (read cycle 4)
  logic [WORD-1:0] xbar_in_q [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      xbar_in_q[b] <= bank_out_q[b];
    end
  end

  // Carry each destination's bank select to the crossbar
  logic [SOURCES-1:0][2:0]       tag_bank_q [4];
  logic [SOURCES-1:0]            tag_valid_q [4];
  logic [SOURCES-1:0][BANKS-1:0] xbar_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < 4; d++) begin
        tag_valid_q[d] <= '0;
      end
    end else begin
      tag_valid_q[0] <= src_valid & ~src_write;
      for (int d = 1; d < 4; d++) begin
        tag_valid_q[d] <= tag_valid_q[d-1];
      end
    end
    tag_bank_q[0] <= src_bank;
    for (int d = 1; d < 4; d++) begin
      tag_bank_q[d] <= tag_bank_q[d-1];
    end
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        xbar_select[s][b] = tag_valid_q[3][s] && (tag_bank_q[3][s] == 3'(b));
      end
    end
  end

  // Crossbar output stations (read cycle 5)
  logic [WORD-1:0] xbar_out_q [SOURCES];
  logic [WORD-1:0] xbar_mux [SOURCES];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      xbar_mux[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        xbar_mux[s] = xbar_mux[s] | ({WORD{xbar_select[s][b]}} & xbar_in_q[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SOURCES; s++) begin
      xbar_out_q[s] <= xbar_mux[s];
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_rdata[l] = xbar_out_q[l];
    end
  end

  // Stream read stations (read cycle 6)
  logic [1:0]      stream_valid_q [2];
  logic [WORD-1:0] stream_rd_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_valid_q[0] <= '0;
      stream_valid_q[1] <= '0;
    end else begin
      stream_valid_q[0] <= tag_valid_q[3][LANES +: 2];
      stream_valid_q[1] <= stream_valid_q[0];
    end
    for (int c = 0; c < 2; c++) begin
      stream_rd_q[c] <= xbar_out_q[LANES+c];
    end
  end

  always_comb begin
    st_rd_valid = stream_valid_q[1];
    st_rd_data  = '0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 8; i++) begin
        st_rd_data[c][32*i +: 23] = stream_rd_q[c][23*i +: 23];
      end
    end
  end

endmodule
