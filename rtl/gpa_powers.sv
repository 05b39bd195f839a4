// Shared power unit of the twiddle generators
module gpa_powers #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_mode,
  input  logic [3:0]             cfg_logk,
  input  logic [22:0]            scale_value,

  // Setup requests of the generators
  input  logic [LANES-1:0]       setup,
  input  logic [LANES-1:0]       context_select,
  input  logic [LANES-1:0][19:0] exponent,
  input  logic [LANES-1:0]       inverse,
  input  logic [LANES-1:0]       scale,

  // Context writes to the generators
  output logic [LANES-1:0][1:0]  context_write,
  output logic [22:0]            write_value,

  // Table fill
  output logic                   table_write,
  output logic                   table_inverse,
  output logic [5:0]             table_address,
  output logic [255:0]           table_data,
  output logic                   ready
);

  // One thread per generator context, served in turn by the multiplier loop
  localparam int THREADS = 8;
  localparam int LOOP = 8;
  localparam int LAST_ROUND = 10;

  // Step from one table word to the next
  localparam logic [22:0] STEP_FORWARD = 23'd7301085;
  localparam logic [22:0] STEP_INVERSE = 23'd1298282;

  // Return 2187^(value * 32^chunk), the powers of the 2^20-th root by exponent chunk
  function automatic logic [22:0] root_power(input logic [6:0] index);
    case (index)
      7'd0: return 23'd1;
      7'd1: return 23'd2187;
      7'd2: return 23'd4782969;
      7'd3: return 23'd806178;
      7'd4: return 23'd1503366;
      7'd5: return 23'd6866691;
      7'd6: return 23'd7085732;
      7'd7: return 23'd1686221;
      7'd8: return 23'd3068761;
      7'd9: return 23'd2590145;
      7'd10: return 23'd5481672;
      7'd11: return 23'd2142775;
      7'd12: return 23'd3307871;
      7'd13: return 23'd4381372;
      7'd14: return 23'd3317499;
      7'd15: return 23'd3417709;
      7'd16: return 23'd2375989;
      7'd17: return 23'd6884612;
      7'd18: return 23'd2238761;
      7'd19: return 23'd368296;
      7'd20: return 23'd5399755;
      7'd21: return 23'd6491121;
      7'd22: return 23'd457805;
      7'd23: return 23'd2975047;
      7'd24: return 23'd3158551;
      7'd25: return 23'd779984;
      7'd26: return 23'd2937352;
      7'd27: return 23'd1459949;
      7'd28: return 23'd7334141;
      7'd29: return 23'd1794262;
      7'd30: return 23'd4473372;
      7'd31: return 23'd6340608;
      7'd32: return 23'd1;
      7'd33: return 23'd1587359;
      7'd34: return 23'd46542;
      7'd35: return 23'd1430433;
      7'd36: return 23'd848029;
      7'd37: return 23'd1113376;
      7'd38: return 23'd1608277;
      7'd39: return 23'd5452845;
      7'd40: return 23'd6111633;
      7'd41: return 23'd4671015;
      7'd42: return 23'd6664270;
      7'd43: return 23'd1282736;
      7'd44: return 23'd679859;
      7'd45: return 23'd4610523;
      7'd46: return 23'd6455348;
      7'd47: return 23'd4436744;
      7'd48: return 23'd2575860;
      7'd49: return 23'd5130892;
      7'd50: return 23'd917131;
      7'd51: return 23'd1341842;
      7'd52: return 23'd2819107;
      7'd53: return 23'd3009600;
      7'd54: return 23'd3788119;
      7'd55: return 23'd2953461;
      7'd56: return 23'd6381871;
      7'd57: return 23'd3183871;
      7'd58: return 23'd3264704;
      7'd59: return 23'd3137878;
      7'd60: return 23'd7170468;
      7'd61: return 23'd5821308;
      7'd62: return 23'd5981278;
      7'd63: return 23'd18840;
      7'd64: return 23'd1;
      7'd65: return 23'd2549118;
      7'd66: return 23'd3483618;
      7'd67: return 23'd5264732;
      7'd68: return 23'd2189605;
      7'd69: return 23'd2244299;
      7'd70: return 23'd7117389;
      7'd71: return 23'd203634;
      7'd72: return 23'd7301085;
      7'd73: return 23'd5578527;
      7'd74: return 23'd556141;
      7'd75: return 23'd379952;
      7'd76: return 23'd3107887;
      7'd77: return 23'd1495545;
      7'd78: return 23'd2959539;
      7'd79: return 23'd3438641;
      7'd80: return 23'd4899906;
      7'd81: return 23'd7187270;
      7'd82: return 23'd7197748;
      7'd83: return 23'd6476065;
      7'd84: return 23'd5841360;
      7'd85: return 23'd2015228;
      7'd86: return 23'd7093293;
      7'd87: return 23'd5392483;
      7'd88: return 23'd6659145;
      7'd89: return 23'd4386594;
      7'd90: return 23'd7331298;
      7'd91: return 23'd3114392;
      7'd92: return 23'd2373588;
      7'd93: return 23'd5212758;
      7'd94: return 23'd1926323;
      7'd95: return 23'd1276378;
      7'd96: return 23'd1;
      7'd97: return 23'd7026628;
      7'd98: return 23'd5712452;
      7'd99: return 23'd3770003;
      7'd100: return 23'd2001861;
      7'd101: return 23'd3414003;
      7'd102: return 23'd5680261;
      7'd103: return 23'd44983;
      7'd104: return 23'd2306278;
      7'd105: return 23'd3353052;
      7'd106: return 23'd1922517;
      7'd107: return 23'd2188519;
      7'd108: return 23'd3926523;
      7'd109: return 23'd1291800;
      7'd110: return 23'd4961214;
      7'd111: return 23'd6616885;
      7'd112: return 23'd7340032;
      7'd113: return 23'd313405;
      7'd114: return 23'd1627581;
      7'd115: return 23'd3570030;
      7'd116: return 23'd5338172;
      7'd117: return 23'd3926030;
      7'd118: return 23'd1659772;
      7'd119: return 23'd7295050;
      7'd120: return 23'd5033755;
      7'd121: return 23'd3986981;
      7'd122: return 23'd5417516;
      7'd123: return 23'd5151514;
      7'd124: return 23'd3413510;
      7'd125: return 23'd6048233;
      7'd126: return 23'd2378819;
      7'd127: return 23'd723148;
      default: return 23'd1;
    endcase
  endfunction

  // Return w_1024^j or w_1024^-j for the first word of a table
  function automatic logic [22:0] fill_start(input logic backward, input logic [2:0] position);
    case ({backward, position})
      4'd0: return 23'd1;
      4'd1: return 23'd2549118;
      4'd2: return 23'd3483618;
      4'd3: return 23'd5264732;
      4'd4: return 23'd2189605;
      4'd5: return 23'd2244299;
      4'd6: return 23'd7117389;
      4'd7: return 23'd203634;
      4'd8: return 23'd1;
      4'd9: return 23'd1048194;
      4'd10: return 23'd3141965;
      4'd11: return 23'd4134506;
      4'd12: return 23'd3378040;
      4'd13: return 23'd2000527;
      4'd14: return 23'd3070633;
      4'd15: return 23'd7276269;
      default: return 23'd1;
    endcase
  endfunction

  // Request capture
  logic [LANES-1:0]       request_valid;
  logic [LANES-1:0]       request_context;
  logic [LANES-1:0][19:0] request_exponent;
  logic [LANES-1:0]       request_inverse;
  logic [LANES-1:0]       request_scale;
  logic [LANES-1:0][19:0] root_exponent;
  logic [3:0]             request_logk;

  // Thread state
  logic [THREADS-1:0]       busy;
  logic [3:0]               round [THREADS];
  logic [19:0]              thread_exponent [THREADS];
  logic [THREADS-1:0]       thread_scale;
  logic [22:0]              root [THREADS];

  // Loop control
  logic [2:0]  slot;
  logic        filling;
  logic [6:0]  fill_round;

  // Fetch, issue and result stages
  logic        fetch_valid;
  logic        fetch_fill;
  logic [2:0]  fetch_thread;
  logic [6:0]  fetch_round;
  logic [4:0]  fetch_low_chunk;
  logic [6:0]  fetch_table_index;
  logic        fetch_scale;
  logic [22:0] fetch_root;

  logic        operand_valid;
  logic        operand_fill;
  logic [2:0]  operand_thread;
  logic [6:0]  operand_round;
  logic [22:0] operand_a;
  logic [22:0] operand_b;
  logic        a_from_product;
  logic        b_from_product;

  logic [22:0] multiplier_a;
  logic [22:0] multiplier_b;
  logic [22:0] product;
  logic [22:0] product_delayed;
  logic [22:0] product_recirculated;

  logic [LOOP-3:0]       tag_valid;
  logic [LOOP-3:0]       tag_fill;
  logic [2:0]            tag_thread [LOOP-2];
  logic [6:0]            tag_round [LOOP-2];

  logic        result_valid;
  logic        result_fill;
  logic [2:0]  result_thread;
  logic [6:0]  result_round;

  logic        engine_clock;
  logic        buffer_clock;
  logic        last_write;
  logic [7:0][22:0] table_values;

  logic [THREADS-1:0] context_strobe;

  // Capture the requests of every lane
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= '0;
    end else begin
      request_valid <= setup;
    end
  end

  always_ff @(posedge clk) begin
    request_logk <= cfg_logk;
    request_context <= context_select;
    request_exponent <= exponent;
    request_inverse <= inverse;
    request_scale <= scale;
  end

  // Scale each exponent to the 2^20-th root and negate it for an inverse
  for (genvar l = 0; l < LANES; l++) begin : g_exponent
    logic [19:0] scaled;

    always_comb begin
      case (request_logk)
        4'd6:    scaled = {request_exponent[l][11:0], 8'd0};
        4'd7:    scaled = {request_exponent[l][13:0], 6'd0};
        4'd8:    scaled = {request_exponent[l][15:0], 4'd0};
        4'd9:    scaled = {request_exponent[l][17:0], 2'd0};
        default: scaled = request_exponent[l];
      endcase
    end

    assign root_exponent[l] = request_inverse[l] ? 20'd0 - scaled : scaled;
  end

  // Step the slot and the fill round
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
      filling <= 1'b1;
      fill_round <= 7'd0;
    end else begin
      slot <= slot + 3'd1;
      if (filling && slot == 3'(LOOP - 1)) begin
        fill_round <= fill_round + 7'd1;
        if (fill_round == 7'd127) begin
          filling <= 1'b0;
        end
      end
    end
  end

  // Start a thread on its request and advance it in its slot
  // A request replaces whatever its thread was doing, because its rounds restart from the table values.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        if (!filling && busy[t] && slot == 3'(t) && round[t] == 4'(LAST_ROUND)) begin
          busy[t] <= 1'b0;
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (request_valid[l]) begin
          busy[2 * l + 32'(request_context[l])] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < THREADS; t++) begin
      if (!filling && slot == 3'(t)) begin
        round[t] <= round[t] + 4'd1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (request_valid[l]) begin
        round[2 * l + 32'(request_context[l])] <= 4'd0;
        thread_exponent[2 * l + 32'(request_context[l])] <= root_exponent[l];
        thread_scale[2 * l + 32'(request_context[l])] <= request_scale[l];
      end
    end

    // Tie off the threads that have no lane, so that their idle slots read no unknown state
    for (int t = 2 * LANES; t < THREADS; t++) begin
      round[t] <= 4'd0;
      thread_exponent[t] <= 20'd0;
      thread_scale[t] <= 1'b0;
    end
  end

  // Gate the loop while it has nothing to do
  gpa_clkgate u_engine_gate (
    .clk       (clk),
    .enable    (filling | (|busy) | fetch_valid | operand_valid | (|tag_valid)),
    .scan_mode (scan_mode),
    .gclk      (engine_clock)
  );

  // Fetch the state of the thread in this slot
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= filling | busy[slot];
    end
  end

  always_ff @(posedge clk) begin
    fetch_fill <= filling;
    fetch_thread <= slot;
    fetch_round <= filling ? fill_round : {3'd0, round[slot]};
    fetch_low_chunk <= thread_exponent[slot][4:0];
    fetch_scale <= thread_scale[slot];
    case (round[slot])
      4'd0:    fetch_table_index <= {2'd1, thread_exponent[slot][9:5]};
      4'd1:    fetch_table_index <= {2'd2, thread_exponent[slot][14:10]};
      default: fetch_table_index <= {2'd3, thread_exponent[slot][19:15]};
    endcase
  end

  always_ff @(posedge engine_clock) begin
    fetch_root <= root[slot];
  end

  // Choose the operands of the round
  // Setup rounds: 0-2 form g from four table values, 3-5 form g^6, 6-10 form s*g .. s*g^5.
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_fill <= fetch_fill;
    operand_thread <= fetch_thread;
    operand_round <= fetch_round;
  end

  always_ff @(posedge engine_clock) begin
    if (fetch_fill) begin
      a_from_product <= fetch_round[5:0] != 6'd0;
      b_from_product <= 1'b0;
      operand_a <= fill_start(fetch_round[6], fetch_thread);
      if (fetch_round[5:0] == 6'd0) begin
        operand_b <= 23'd1;
      end else if (fetch_round[6]) begin
        operand_b <= STEP_INVERSE;
      end else begin
        operand_b <= STEP_FORWARD;
      end
    end else begin
      a_from_product <= fetch_round != 7'd0 && fetch_round != 7'd6;
      b_from_product <= fetch_round == 7'd3 || fetch_round == 7'd5;
      if (fetch_round == 7'd0) begin
        operand_a <= root_power({2'd0, fetch_low_chunk});
      end else if (fetch_scale) begin
        operand_a <= scale_value;
      end else begin
        operand_a <= 23'd1;
      end
      if (fetch_round < 7'd3) begin
        operand_b <= root_power(fetch_table_index);
      end else begin
        operand_b <= fetch_root;
      end
    end
  end

  // Load the multiplier, taking the thread's last product where the round asks for it
  always_ff @(posedge engine_clock) begin
    multiplier_a <= a_from_product ? product_recirculated : operand_a;
    multiplier_b <= b_from_product ? product_recirculated : operand_b;
  end

  gpa_mulmod u_mul (
    .clk     (engine_clock),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // Delay the product by one loop for the next round of its thread
  always_ff @(posedge engine_clock) begin
    product_delayed <= product;
    product_recirculated <= product_delayed;
  end

  // Carry each issue's thread and round to the product
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LOOP-4:0], operand_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_fill <= {tag_fill[LOOP-4:0], operand_fill};
    tag_thread[0] <= operand_thread;
    tag_round[0] <= operand_round;
    for (int i = 1; i < LOOP - 2; i++) begin
      tag_thread[i] <= tag_thread[i-1];
      tag_round[i] <= tag_round[i-1];
    end
  end

  assign result_valid = tag_valid[LOOP-3];
  assign result_fill = tag_fill[LOOP-3];
  assign result_thread = tag_thread[LOOP-3];
  assign result_round = tag_round[LOOP-3];

  // Keep g for the later rounds
  always_ff @(posedge engine_clock) begin
    if (result_valid && !result_fill && result_round == 7'd2) begin
      root[result_thread] <= product;
    end
  end

  // Write g^6 and s*g .. s*g^5 into the generator's context
  always_ff @(posedge clk) begin
    if (rst) begin
      context_strobe <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        context_strobe[t] <= result_valid && !result_fill && result_thread == 3'(t) && result_round >= 7'd5;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_value <= product;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_write
    assign context_write[l] = context_strobe[2 * l + 1 -: 2];
  end

  // Collect a table word, one residue per thread
  gpa_clkgate u_buffer_gate (
    .clk       (clk),
    .enable    (~ready),
    .scan_mode (scan_mode),
    .gclk      (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    table_values <= {product, table_values[7:1]};
  end

  for (genvar j = 0; j < 8; j++) begin : g_table_data
    assign table_data[32 * j +: 32] = {9'd0, table_values[j]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_write <= 1'b0;
      last_write <= 1'b0;
      ready <= 1'b0;
    end else begin
      table_write <= result_valid && result_fill && result_thread == 3'(THREADS - 1);
      last_write <= result_valid && result_fill && result_thread == 3'(THREADS - 1) && result_round == 7'd127;
      if (last_write) begin
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    table_inverse <= result_round[6];
    table_address <= result_round[5:0];
  end

endmodule
