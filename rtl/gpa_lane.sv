// Butterfly lane
module gpa_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  // Frame command from the sequencer
  input  logic         clock_enable,
  input  logic         frame_valid,
  input  logic [1:0]   frame_op,
  input  logic [1:0]   frame_span,

  // Strip words, eight 23-bit residues
  input  logic [183:0] rdata,
  output logic [183:0] wdata,

  // Twiddle unit
  input  logic [22:0]  tw_value,
  input  logic [22:0]  fac_value
);

  import gpa_pkg::P;

  localparam logic [1:0] OP_DIT = 2'd0;
  localparam logic [1:0] OP_DIF = 2'd1;
  localparam logic [1:0] OP_FACTOR = 2'd2;
  localparam logic [1:0] OP_POINTWISE = 2'd3;

  localparam logic [1:0] SPAN_WORDS = 2'd0;

  // Return a + b mod p
  // Both candidates are formed at once, so the correction adds no second carry chain.
  function automatic logic [22:0] add_mod(input logic [22:0] a, input logic [22:0] b);
    logic [23:0] sum;
    logic [24:0] over;
    sum = {1'b0, a} + {1'b0, b};
    over = {2'b0, a} + {2'b0, b} + 25'((1 << 24) - P);
    return over[24] ? over[22:0] : sum[22:0];
  endfunction

  // Return a - b mod p
  function automatic logic [22:0] sub_mod(input logic [22:0] a, input logic [22:0] b);
    logic [23:0] difference;
    logic [23:0] wrapped;
    difference = {1'b0, a} - {1'b0, b};
    wrapped = {1'b0, a} + {1'b0, ~b} + 24'(P + 1);
    return difference[23] ? wrapped[22:0] : difference[22:0];
  endfunction

  // Return the lower position of butterfly m inside one word
  function automatic logic [2:0] low_position(input logic [1:0] span, input logic [1:0] m);
    case (span)
      2'd1:    return {1'b0, m};
      2'd2:    return {m[1], 1'b0, m[0]};
      default: return {m, 1'b0};
    endcase
  endfunction

  // Return the distance between the two positions of an in-word butterfly
  function automatic logic [2:0] span_distance(input logic [1:0] span);
    case (span)
      2'd1:    return 3'd4;
      2'd2:    return 3'd2;
      default: return 3'd1;
    endcase
  endfunction

  // Gate the datapath clock while the engine is idle
  logic gclk;

  gpa_clkgate u_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_mode (scan_mode),
    .gclk      (gclk)
  );

  // Delay the frame command to the arrival of word A
  logic [5:0]      cmd_valid_q;
  logic [1:0]      cmd_op_q [6];
  logic [1:0]      cmd_span_q [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid_q <= '0;
    end else begin
      cmd_valid_q <= {cmd_valid_q[4:0], frame_valid};
    end
    cmd_op_q[0] <= frame_op;
    cmd_span_q[0] <= frame_span;
    for (int i = 1; i < 6; i++) begin
      cmd_op_q[i] <= cmd_op_q[i-1];
      cmd_span_q[i] <= cmd_span_q[i-1];
    end
  end

  logic       load_a;
  logic [1:0] load_op;
  logic [1:0] load_span;
  logic       load_words;

  assign load_a = cmd_valid_q[5];
  assign load_op = cmd_op_q[5];
  assign load_span = cmd_span_q[5];
  assign load_words = (load_span == SPAN_WORDS) || load_op[1];

  // Count the eight operand cycles of a frame
  logic       operand_valid;
  logic [1:0] operand_op;
  logic [1:0] operand_span;
  logic       operand_words;
  logic [2:0] operand_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_count <= '0;
    end else if (load_a) begin
      operand_valid <= 1'b1;
      operand_count <= '0;
    end else if (operand_count == 3'd7) begin
      operand_valid <= 1'b0;
    end else begin
      operand_count <= operand_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_a) begin
      operand_op <= load_op;
      operand_span <= load_span;
    end
  end

  assign operand_words = (operand_span == SPAN_WORDS) || operand_op[1];

  // Count the eight result cycles, six cycles behind
  logic       result_valid;
  logic [1:0] result_op;
  logic [1:0] result_span;
  logic [2:0] result_count;
  logic       word_a_done;
  logic       word_b_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_count <= '0;
      word_a_done <= 1'b0;
      word_b_done <= 1'b0;
    end else begin
      if (operand_valid && operand_count == 3'd5) begin
        result_valid <= 1'b1;
        result_count <= '0;
      end else if (result_count == 3'd7) begin
        result_valid <= 1'b0;
      end else begin
        result_count <= result_count + 3'd1;
      end
      word_a_done <= result_valid && result_count == 3'd7;
      word_b_done <= word_a_done;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid && operand_count == 3'd5) begin
      result_op <= operand_op;
      result_span <= operand_span;
    end
  end

  // Lane operand station (read cycle 6)
  logic [22:0] operand_q [8];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      operand_q[i] <= rdata[23*i +: 23];
    end
  end

  // Stage the two words as operand shift registers
  // A word-distance frame feeds x from word A and y from word B; an in-word frame feeds the lower
  // and upper positions of each butterfly, word A first and word B three shifts later. The first y
  // of a word-distance frame is taken from the crossbar output beside the operand station, so that
  // operand cycle 7 needs no bypass.
  logic [22:0] x_word [8];
  logic [22:0] y_word [7];


  // Words of the four in-word butterflies, lower and upper position, chosen by span with
  // constant indices (span 1: m and m+4; span 2: {m[1],0,m[0]} and {m[1],1,m[0]}; else 2m and 2m+1)
  logic [22:0] load_low [4];
  logic [22:0] load_high [4];
  logic [22:0] operand_low [4];
  logic [22:0] operand_high [4];

  function automatic logic [22:0] low_word(input logic [22:0] words [8], input logic [1:0] span,
                                           input int m);
    case (span)
      2'd1:    return words[m];
      2'd2:    return words[(m / 2) * 4 + (m % 2)];
      default: return words[2 * m];
    endcase
  endfunction

  function automatic logic [22:0] high_word(input logic [22:0] words [8], input logic [1:0] span,
                                            input int m);
    case (span)
      2'd1:    return words[m + 4];
      2'd2:    return words[(m / 2) * 4 + (m % 2) + 2];
      default: return words[2 * m + 1];
    endcase
  endfunction

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      load_low[m] = low_word(operand_q, load_span, m);
      load_high[m] = high_word(operand_q, load_span, m);
      operand_low[m] = low_word(operand_q, operand_span, m);
      operand_high[m] = high_word(operand_q, operand_span, m);
    end
  end

  always_ff @(posedge gclk) begin
    if (load_a) begin
      if (load_words) begin
        for (int i = 0; i < 8; i++) begin
          x_word[i] <= operand_q[i];
        end
        y_word[0] <= rdata[22:0];
      end else begin
        for (int m = 0; m < 4; m++) begin
          x_word[m] <= load_low[m];
          y_word[m] <= load_high[m];
        end
      end
    end else if (operand_valid && operand_count == 3'd0 && !operand_words) begin
      for (int i = 0; i < 3; i++) begin
        x_word[i] <= x_word[i+1];
        y_word[i] <= y_word[i+1];
      end
      for (int m = 0; m < 4; m++) begin
        x_word[3+m] <= operand_low[m];
        y_word[3+m] <= operand_high[m];
      end
    end else if (operand_valid && operand_count == 3'd0) begin
      for (int i = 0; i < 7; i++) begin
        x_word[i] <= x_word[i+1];
        y_word[i] <= operand_q[i+1];
      end
    end else begin
      for (int i = 0; i < 7; i++) begin
        x_word[i] <= x_word[i+1];
      end
      for (int i = 0; i < 6; i++) begin
        y_word[i] <= y_word[i+1];
      end
    end
  end

  // Select the operands (cycle 7 + c)
  logic [22:0] x_operand;
  logic [22:0] y_operand;

  assign x_operand = x_word[0];
  assign y_operand = y_word[0];

  // Form the multiplier inputs
  logic [22:0] mul_a_q;
  logic [22:0] mul_b_q;
  logic [22:0] pass_q;

  always_ff @(posedge gclk) begin
    case (operand_op)
      OP_DIT: begin
        mul_a_q <= y_operand;
        mul_b_q <= tw_value;
        pass_q <= x_operand;
      end
      OP_DIF: begin
        mul_a_q <= sub_mod(x_operand, y_operand);
        mul_b_q <= tw_value;
        pass_q <= add_mod(x_operand, y_operand);
      end
      OP_FACTOR: begin
        mul_a_q <= x_operand;
        mul_b_q <= fac_value;
        pass_q <= x_operand;
      end
      OP_POINTWISE: begin
        mul_a_q <= x_operand;
        mul_b_q <= y_operand;
        pass_q <= x_operand;
      end
    endcase
  end

  // Multiply, with the other operand alongside
  logic [22:0] product;
  logic [22:0] pass_delay_q [5];

  gpa_mulmod u_mul (
    .clk     (gclk),
    .a       (mul_a_q),
    .b       (mul_b_q),
    .product (product)
  );

  always_ff @(posedge gclk) begin
    pass_delay_q[0] <= pass_q;
    for (int i = 1; i < 5; i++) begin
      pass_delay_q[i] <= pass_delay_q[i-1];
    end
  end

  // Finish the butterfly (cycle 13 + c)
  logic [22:0] x_result;
  logic [22:0] y_result;
  logic [22:0] upper;

  assign upper = pass_delay_q[4];

  always_comb begin
    case (result_op)
      OP_DIT: begin
        x_result = add_mod(upper, product);
        y_result = sub_mod(upper, product);
      end
      OP_DIF: begin
        x_result = upper;
        y_result = product;
      end
      default: begin
        x_result = product;
        y_result = product;
      end
    endcase
  end

  // Place the results in the output words
  logic [22:0] out_a [8];
  logic [22:0] out_b [8];
  logic [22:0] hold_b [8];
  logic [2:0]  result_low;
  logic [2:0]  result_high;
  logic        result_words;
  logic        result_second;

  assign result_words = (result_span == SPAN_WORDS) || result_op[1];
  assign result_second = result_count[2];
  assign result_low = low_position(result_span, result_count[1:0]);
  assign result_high = result_low + span_distance(result_span);

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 8; i++) begin
      if (result_valid && result_words && result_count == 3'(i)) begin
        out_a[i] <= x_result;
        out_b[i] <= y_result;
      end else if (result_valid && !result_words && !result_second && result_low == 3'(i)) begin
        out_a[i] <= x_result;
      end else if (result_valid && !result_words && !result_second && result_high == 3'(i)) begin
        out_a[i] <= y_result;
      end else if (result_valid && !result_words && result_second && result_low == 3'(i)) begin
        out_b[i] <= x_result;
      end else if (result_valid && !result_words && result_second && result_high == 3'(i)) begin
        out_b[i] <= y_result;
      end
    end
  end

  // Hold word B while the next frame's results arrive
  always_ff @(posedge gclk) begin
    if (word_a_done) begin
      hold_b <= out_b;
    end
  end

  // Present A' in write cycle 21 and B' in cycle 22
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      wdata[23*i +: 23] = word_b_done ? hold_b[i] : out_a[i];
    end
  end

endmodule
