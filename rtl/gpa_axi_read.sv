// AXI read channels
module gpa_axi_read (
  input  logic         clk,
  input  logic         rst,

  // Address requests
  input  logic         ar_load,
  input  logic [39:0]  ar_addr,
  output logic         ar_free,

  // Received beats
  output logic         r_valid,
  output logic [255:0] r_data,
  output logic         r_error,

  // AXI4 read address and data
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready
);

  logic         arvalid_q;
  logic [39:0]  araddr_q;
  logic         rready_q;
  logic         rvalid_q;
  logic [255:0] rdata_q;
  logic [1:0]   rresp_q;

  // Hold the request until the slave takes it
  assign ar_free = ~arvalid_q | axi_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid_q <= 1'b0;
      araddr_q  <= '0;
    end else if (ar_free) begin
      arvalid_q <= ar_load;
      if (ar_load) begin
        araddr_q <= {ar_addr[39:5], 5'd0};
      end
    end
  end

  // Keep RREADY high, because every read was issued against free space
  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      rvalid_q <= axi_rvalid & rready_q;
    end
  end

  // Capture the beat at the port
  always_ff @(posedge clk) begin
    rdata_q <= axi_rdata;
    rresp_q <= axi_rresp;
  end

  assign axi_araddr  = araddr_q;
  assign axi_arlen   = 8'd0;
  assign axi_arvalid = arvalid_q;
  assign axi_rready  = rready_q;
  assign r_valid     = rvalid_q;
  assign r_data      = rdata_q;
  assign r_error     = rvalid_q & (rresp_q != 2'b00);

  // Every read is a single beat
  property p_single_beat;
    @(posedge clk) disable iff (rst) (axi_rvalid & rready_q) |-> axi_rlast;
  endproperty
  assert property (p_single_beat);

endmodule
