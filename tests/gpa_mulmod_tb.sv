// Modular multiplier testbench
module gpa_mulmod_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gpa_pkg::P;
  import gpa_pkg::MUL_LATENCY;

  localparam int MAX_VECTORS = 8192;
  localparam int RANDOM_VECTORS = 20000;

  logic        clk = 1'b0;
  logic [22:0] a = '0;
  logic [22:0] b = '0;
  logic [22:0] product;

  gpa_mulmod dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  real period_ns = 0.943;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Vectors from the model, three words a line, with unused entries left all ones
  logic [23:0] table_words [0:3*MAX_VECTORS-1];

  logic [22:0] stimulus_a[$];
  logic [22:0] stimulus_b[$];
  logic [22:0] expected[$];
  int          from_file = 0;
  int          errors = 0;
  int          checked = 0;

  function automatic logic [22:0] reference(logic [22:0] x, logic [22:0] y);
    return 23'((64'(x) * 64'(y)) % 64'(P));
  endfunction

  function automatic logic [22:0] random_residue();
    case ($urandom_range(3, 0))
      0:       return P - 23'($urandom_range(3, 1));
      1:       return 23'($urandom_range(3, 0));
      default: return 23'($urandom % P);
    endcase
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (table_words[i]) table_words[i] = 24'hFF_FFFF;
    $readmemh("tests/cases/mulmod_vectors.hex", table_words);

    // Take the model's vectors, checking them against the reference as they are read
    for (int i = 0; i < MAX_VECTORS; i++) begin
      if (table_words[3 * i] === 24'hFF_FFFF) break;
      if (reference(table_words[3 * i][22:0], table_words[3 * i + 1][22:0]) !== table_words[3 * i + 2][22:0]) begin
        $display("ERROR vector %0d of the file disagrees with a*b mod p: %06h %06h %06h", i,
                 table_words[3 * i], table_words[3 * i + 1], table_words[3 * i + 2]);
        errors++;
      end
      stimulus_a.push_back(table_words[3 * i][22:0]);
      stimulus_b.push_back(table_words[3 * i + 1][22:0]);
      expected.push_back(table_words[3 * i + 2][22:0]);
      from_file++;
    end
    if (from_file == 0) begin
      $display("ERROR no vectors read from tests/cases/mulmod_vectors.hex");
      errors++;
    end
    $display("%0d vectors from the model", from_file);

    // Add random vectors, weighted towards the ends of the field
    for (int i = 0; i < RANDOM_VECTORS; i++) begin
      logic [22:0] x;
      logic [22:0] y;
      x = random_residue();
      y = random_residue();
      stimulus_a.push_back(x);
      stimulus_b.push_back(y);
      expected.push_back(reference(x, y));
    end

    // Apply one vector every cycle on the falling edge and check each product MUL_LATENCY cycles later
    for (int t = 0; t < stimulus_a.size() + MUL_LATENCY; t++) begin
      @(negedge clk);
      if (t >= MUL_LATENCY) begin
        int index;
        index = t - MUL_LATENCY;
        if (product !== expected[index]) begin
          if (errors < 20) begin
            $display("ERROR vector %0d: %06h * %06h gave %06h, expected %06h", index, stimulus_a[index],
                     stimulus_b[index], product, expected[index]);
          end
          errors++;
        end
        checked++;
      end
      if (t < stimulus_a.size()) begin
        a = stimulus_a[t];
        b = stimulus_b[t];
      end
      if (t % 8000 == 0) $display("cycle %0d, %0d products checked", t, checked);
    end

    $display("%0d products checked, %0d errors", checked, errors);
    if (errors == 0 && checked == stimulus_a.size()) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
