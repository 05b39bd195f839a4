// Output parity packer
module gpa_packer (
  input  logic              clk,

  // Parities from the strip banks
  input  logic              in_valid,
  input  logic              in_slot,
  input  logic [1:0]        in_vector,
  input  logic [1:0][255:0] in_data,

  // Output byte
  input  logic              out_slot,
  input  logic [2:0]        out_pos,
  input  logic [7:0]        key,
  output logic [7:0]        out_byte
);

  logic [1:0][7:0][7:0] parity_q;

  // Keep bit 0 of every residue, vectors u and u + 4 at once
  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int i = 0; i < 8; i++) begin
        parity_q[in_slot][{1'b0, in_vector}][i] <= in_data[0][32*i];
        parity_q[in_slot][{1'b1, in_vector}][i] <= in_data[1][32*i];
      end
    end
  end

  // Gather position out_pos of all eight vectors and add the key byte
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      out_byte[v] = parity_q[out_slot][v][out_pos] ^ key[v];
    end
  end

endmodule
