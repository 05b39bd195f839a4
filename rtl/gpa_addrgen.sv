// Two-level offset counter
module gpa_addrgen #(
  parameter int WIDTH = 23
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] init,
  input  logic             step,
  input  logic             wrap,
  input  logic [WIDTH-1:0] inner_stride,
  input  logic [WIDTH-1:0] outer_stride,
  output logic [WIDTH-1:0] offset
);

  logic [WIDTH-1:0] outer_q;
  logic [WIDTH-1:0] inner_q;
  logic [WIDTH-1:0] sum;

  // Share one adder between the inner and the outer step
  assign sum = (wrap ? outer_q : inner_q) + (wrap ? outer_stride : inner_stride);

  always_ff @(posedge clk) begin
    if (load) begin
      outer_q <= init;
      inner_q <= init;
    end else if (step) begin
      inner_q <= sum;
      if (wrap) begin
        outer_q <= sum;
      end
    end
  end

  assign offset = inner_q;

endmodule
