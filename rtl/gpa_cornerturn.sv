// Corner-turn row buffers
module gpa_cornerturn (
  input  logic                clk,

  // Write port
  input  logic                wr_en,
  input  logic [1:0]          wr_mode,
  input  logic [2:0]          wr_pos,
  input  logic [2:0]          wr_rot,
  input  logic [2:0]          wr_vector,
  input  logic [7:0]          wr_vmask,
  input  logic [4:0]          wr_slot,
  input  logic [6:0]          wr_entry,
  input  logic [2:0]          wr_buffer,
  input  logic [255:0]        wr_lanes,
  input  logic [1:0][255:0]   wr_pair,

  // Read port
  input  logic                rd_en,
  input  logic [6:0]          rd_entry,
  input  logic [1:0]          rd_rot,
  output logic [255:0]        rd_word0,
  output logic [255:0]        rd_word1,
  output logic [7:0][63:0]    rd_raw
);

  localparam logic [1:0] MODE_TURN   = 2'd0;
  localparam logic [1:0] MODE_DIRECT = 2'd1;
  localparam logic [1:0] MODE_PAIR   = 2'd2;
  localparam logic [1:0] MODE_BYTE   = 2'd3;

  logic [7:0][31:0] lanes_in;
  logic [7:0][31:0] rot1;
  logic [7:0][31:0] rot2;
  logic [7:0][31:0] rot4;
  logic [7:0][2:0]  buf_vector;
  logic [7:0]       buf_wen;
  logic [7:0][6:0]  buf_waddr;
  logic [7:0][63:0] buf_wdata;
  logic [7:0][63:0] buf_wmask;
  logic [1:0]       rd_rot_q;
  logic [7:0][31:0] half0;
  logic [7:0][31:0] half1;
  logic [7:0][31:0] half0_rot1;
  logic [7:0][31:0] half1_rot1;
  logic [7:0][31:0] half0_rot2;
  logic [7:0][31:0] half1_rot2;

  // Rotate the lanes so that buffer m gets lane (m - wr_rot) mod 8
  assign lanes_in = wr_lanes;
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      rot1[m] = wr_rot[0] ? lanes_in[(m + 7) % 8] : lanes_in[m];
    end
    for (int m = 0; m < 8; m++) begin
      rot2[m] = wr_rot[1] ? rot1[(m + 6) % 8] : rot1[m];
    end
    for (int m = 0; m < 8; m++) begin
      rot4[m] = wr_rot[2] ? rot2[(m + 4) % 8] : rot2[m];
    end
  end

  // Form address, mask and data for each buffer
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      buf_vector[m] = (wr_mode == MODE_DIRECT) ? wr_vector : 3'(m - wr_pos);
      buf_wen[m]    = 1'b0;
      buf_waddr[m]  = wr_entry;
      buf_wdata[m]  = {rot4[m], rot4[m]};
      buf_wmask[m]  = '0;
      case (wr_mode)
        MODE_TURN, MODE_DIRECT: begin
          buf_wen[m]   = wr_en & wr_vmask[buf_vector[m]];
          buf_waddr[m] = {wr_slot, buf_vector[m][1:0]};
          buf_wmask[m] = buf_vector[m][2] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end
        MODE_PAIR: begin
          buf_wen[m]   = wr_en;
          buf_wdata[m] = {wr_pair[1][32*m +: 32], wr_pair[0][32*m +: 32]};
          buf_wmask[m] = '1;
        end
        MODE_BYTE: begin
          buf_wen[m]   = wr_en & (wr_buffer == 3'(m));
          buf_wmask[m] = 64'hff;
        end
      endcase
    end
  end

  // Place the eight row buffers
  for (genvar m = 0; m < 8; m++) begin : g_buffer
    gpa_rowbuf u_rowbuf (
      .clk   (clk),
      .wen   (buf_wen[m]),
      .waddr (buf_waddr[m]),
      .wdata (buf_wdata[m]),
      .wmask (buf_wmask[m]),
      .ren   (rd_en),
      .raddr (rd_entry),
      .rdata (rd_raw[m])
    );
  end

  // Hold the read rotation for the data cycle
  always_ff @(posedge clk) begin
    rd_rot_q <= rd_rot;
  end

  // Rotate both halves back into bank words
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      half0[i] = rd_raw[i][31:0];
      half1[i] = rd_raw[i][63:32];
    end
    for (int i = 0; i < 8; i++) begin
      half0_rot1[i] = rd_rot_q[0] ? half0[(i + 1) % 8] : half0[i];
      half1_rot1[i] = rd_rot_q[0] ? half1[(i + 5) % 8] : half1[(i + 4) % 8];
    end
    for (int i = 0; i < 8; i++) begin
      half0_rot2[i] = rd_rot_q[1] ? half0_rot1[(i + 2) % 8] : half0_rot1[i];
      half1_rot2[i] = rd_rot_q[1] ? half1_rot1[(i + 2) % 8] : half1_rot1[i];
    end
  end

  assign rd_word0 = half0_rot2;
  assign rd_word1 = half1_rot2;

endmodule
