// AXI write channels
module gpa_axi_write (
  input  logic         clk,
  input  logic         rst,

  // Address requests
  input  logic         aw_load,
  input  logic [39:0]  aw_addr,
  input  logic [7:0]   aw_len,
  output logic         aw_free,

  // Data beats
  input  logic         w_push,
  input  logic [255:0] w_data,
  input  logic [31:0]  w_strb,
  input  logic         w_last,
  output logic [1:0]   w_space,
  output logic         w_empty,

  // Responses
  output logic         b_valid,
  output logic         b_error,

  // AXI4 write address, data and response
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  localparam int BEAT = 256 + 32 + 1;

  logic             awvalid_q;
  logic [39:0]      awaddr_q;
  logic [7:0]       awlen_q;
  logic [2:0]       wvalid_q;
  logic [32:0]      head_control_q;
  logic [255:0]     head_data_q;
  logic [2:1][BEAT-1:0] wbeat_q;
  logic [BEAT-1:0]  push_beat;
  logic             pop;
  logic             bready_q;
  logic             bvalid_q;
  logic [1:0]       bresp_q;

  // Hold the address until the slave takes it
  assign aw_free = ~awvalid_q | axi_awready;

  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid_q <= 1'b0;
      awaddr_q  <= '0;
      awlen_q   <= '0;
    end else if (aw_free) begin
      awvalid_q <= aw_load;
      if (aw_load) begin
        awaddr_q <= {aw_addr[39:5], 5'd0};
        awlen_q  <= aw_len;
      end
    end
  end

  // Queue three beats, the head being the port register
  assign push_beat = {w_last, w_strb, w_data};
  assign pop       = wvalid_q[0] & axi_wready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid_q <= '0;
    end else if (pop) begin
      wvalid_q[0] <= wvalid_q[1] | (w_push & wvalid_q[0]);
      wvalid_q[1] <= wvalid_q[2] | (w_push & wvalid_q[1]);
      wvalid_q[2] <= w_push & wvalid_q[2];
    end else begin
      wvalid_q[0] <= wvalid_q[0] | w_push;
      wvalid_q[1] <= wvalid_q[1] | (w_push & wvalid_q[0]);
      wvalid_q[2] <= wvalid_q[2] | (w_push & wvalid_q[1]);
    end
  end

  // Load the head's strobes and last flag only with real beats, so that they are never unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      head_control_q <= '0;
    end else if (pop & wvalid_q[1]) begin
      head_control_q <= wbeat_q[1][BEAT-1:256];
    end else if ((pop | ~wvalid_q[0]) & w_push) begin
      head_control_q <= push_beat[BEAT-1:256];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data_q <= wvalid_q[1] ? wbeat_q[1][255:0] : push_beat[255:0];
      wbeat_q[1]        <= wvalid_q[2] ? wbeat_q[2] : push_beat;
      wbeat_q[2]        <= push_beat;
    end else begin
      if (~wvalid_q[0]) begin
        head_data_q <= push_beat[255:0];
      end
      if (~wvalid_q[1]) begin
        wbeat_q[1] <= push_beat;
      end
      if (~wvalid_q[2]) begin
        wbeat_q[2] <= push_beat;
      end
    end
  end

  assign w_space = {1'b0, ~wvalid_q[0]} + {1'b0, ~wvalid_q[1]} + {1'b0, ~wvalid_q[2]};
  assign w_empty = ~wvalid_q[0];

  // Keep BREADY high and capture every response at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      bvalid_q <= axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge clk) begin
    bresp_q <= axi_bresp;
  end

  assign axi_awaddr  = awaddr_q;
  assign axi_awlen   = awlen_q;
  assign axi_awvalid = awvalid_q;
  assign axi_wdata   = head_data_q;
  assign axi_wstrb   = head_control_q[31:0];
  assign axi_wlast   = head_control_q[32];
  assign axi_wvalid  = wvalid_q[0];
  assign axi_bready  = bready_q;
  assign b_valid     = bvalid_q;
  assign b_error     = bvalid_q & (bresp_q != 2'b00);

  // Never push into a full queue
  property p_no_overflow;
    @(posedge clk) disable iff (rst) w_push |-> (~wvalid_q[2] | pop);
  endproperty
  assert property (p_no_overflow);

endmodule
