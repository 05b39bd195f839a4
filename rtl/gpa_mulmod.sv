// Modular multiplier
module gpa_mulmod (
  input  logic        clk,
  input  logic [22:0] a,
  input  logic [22:0] b,
  output logic [22:0] product
);

  import gpa_pkg::P;

  // Barrett constant floor(2^46 / p)
  localparam logic [23:0] BARRETT = 24'd9586979;

  logic [30:0] part_low;
  logic [30:0] part_middle;
  logic [29:0] part_high;
  logic [45:0] full;
  logic [23:0] full_low;
  logic [22:0] quotient;
  logic [23:0] remainder;

  logic [25:0] full_top;
  logic [49:0] estimate;
  logic [3:0]  septuple;
  logic [23:0] difference;
  logic [24:0] reduced;

  // Form three partial products from 8, 8 and 7 bits of b
  always_ff @(posedge clk) begin
    part_low <= a * b[7:0];
    part_middle <= a * b[15:8];
    part_high <= a * b[22:16];
  end

  // Add the partial products
  always_ff @(posedge clk) begin
    full <= {15'd0, part_low} + {7'd0, part_middle, 8'd0} + {part_high, 16'd0};
  end

  // Estimate the quotient from bits 45:20 of the product
  // With Y = full >> 20 <= 49 * 2^20, Y * BARRETT / 2^26 falls short of full / p by less than
  // 2^20 / p + Y / 2^26 < 1/7 + 49/64, so the quotient is low by at most one and the remainder
  // stays below 2p.
  assign full_top = full[45:20];
  assign estimate = full_top * BARRETT;

  always_ff @(posedge clk) begin
    quotient <= estimate[48:26];
    full_low <= full[23:0];
  end

  // Subtract quotient * p modulo 2^24
  // Since p = 7 * 2^20 + 1, only bits 3:0 of 7 * quotient reach the 24-bit window above bit 19.
  assign septuple = {quotient[2:0], 1'b0} + {quotient[1:0], 2'b0} + quotient[3:0];
  assign difference = full_low - {1'b0, quotient} - {septuple, 20'd0};

  always_ff @(posedge clk) begin
    remainder <= difference;
  end

  // Subtract p once if needed
  assign reduced = {1'b0, remainder} - {2'b0, P};

  always_ff @(posedge clk) begin
    if (reduced[24]) begin
      product <= remainder[22:0];
    end else begin
      product <= reduced[22:0];
    end
  end

endmodule
