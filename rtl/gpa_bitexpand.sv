// Key and seed byte expansion
module gpa_bitexpand #(
  parameter int META = 16
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            in_valid,
  input  logic [255:0]    in_data,
  input  logic [4:0]      in_lane,
  input  logic            in_zero,
  input  logic [META-1:0] in_meta,
  output logic            out_valid,
  output logic [7:0]      out_byte,
  output logic [META-1:0] out_meta,
  output logic [255:0]    out_lanes
);

  logic [7:0]      byte_q;
  logic            valid_q;
  logic [META-1:0] meta_q;

  // Pick the byte of the beat, forced to zero below r
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      byte_q <= in_zero ? 8'd0 : in_data[8*in_lane +: 8];
      meta_q <= in_meta;
    end
  end

  // Spread bit v of the byte into residue v
  always_comb begin
    out_lanes = '0;
    for (int v = 0; v < 8; v++) begin
      out_lanes[32*v] = byte_q[v];
    end
  end

  assign out_valid = valid_q;
  assign out_byte  = byte_q;
  assign out_meta  = meta_q;

endmodule
