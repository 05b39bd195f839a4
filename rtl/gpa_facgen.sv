// Twiddle factor generator
module gpa_facgen (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic [3:0]  cfg_logk,
  input  logic [22:0] scale_value,

  // Setup and run commands
  input  logic        setup,
  input  logic        context_select,
  input  logic        scale,
  input  logic        run,
  input  logic        run_context,

  // Context writes from the shared power unit
  input  logic [1:0]  context_write,
  input  logic [22:0] write_value,

  output logic [22:0] value
);

  // Recurrences in flight, one per cycle of the multiplier loop
  localparam int STRIDE = 6;

  logic [1:0]        context_clock;
  logic [STRIDE-1:0][22:0] context_word [2];
  logic [1:0]        context_scale;

  logic              start;
  logic              start_context;
  logic              active;
  logic              tail;
  logic              current_context;
  logic [9:0]        index;
  logic [9:0]        last_index;

  logic              run_clock;
  logic [22:0]       term;
  logic [22:0]       step;
  logic [22:0]       product;
  logic [22:0]       first_term;
  logic [22:0]       next_term;
  logic              next_context;

  // Keep the scale of each context
  always_ff @(posedge clk) begin
    if (setup) begin
      context_scale[context_select] <= scale;
    end
  end

  // Shift each context in on its own gated clock
  // The power unit writes the step g^6 first and then s*g .. s*g^5, so the step ends in word 5
  // and s*g^m in word 5-m.
  for (genvar c = 0; c < 2; c++) begin : g_context
    gpa_clkgate u_gate (
      .clk       (clk),
      .enable    (context_write[c]),
      .scan_mode (scan_mode),
      .gclk      (context_clock[c])
    );

    logic [STRIDE-1:0][22:0] word;

    always_ff @(posedge context_clock[c]) begin
      word <= {word[STRIDE-2:0], write_value};
    end

    assign context_word[c] = word;
  end

  // Capture the run command
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= run;
    end
  end

  always_ff @(posedge clk) begin
    start_context <= run_context;
  end

  // Count the terms of the run
  assign last_index = 10'((11'd1 << cfg_logk) - 11'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      tail <= 1'b0;
    end else begin
      tail <= active && (index == last_index);
      if (start) begin
        active <= 1'b1;
      end else if (index == last_index) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index <= 10'd1;
      current_context <= start_context;
    end else if (active) begin
      index <= index + 10'd1;
    end
  end

  // Stop the run datapath between runs
  gpa_clkgate u_run_gate (
    .clk       (clk),
    .enable    (start | active | tail),
    .scan_mode (scan_mode),
    .gclk      (run_clock)
  );

  // Select the next term: the scale, a stored start term, or the product of the term six back
  assign next_context = start ? start_context : current_context;
  assign first_term = context_scale[next_context] ? scale_value : 23'd1;

  always_comb begin
    if (start) begin
      next_term = first_term;
    end else begin
      case (index)
        10'd1:   next_term = context_word[current_context][4];
        10'd2:   next_term = context_word[current_context][3];
        10'd3:   next_term = context_word[current_context][2];
        10'd4:   next_term = context_word[current_context][1];
        10'd5:   next_term = context_word[current_context][0];
        default: next_term = product;
      endcase
    end
  end

  always_ff @(posedge run_clock) begin
    term <= next_term;
    step <= context_word[next_context][STRIDE - 1];
    value <= term;
  end

  gpa_mulmod u_mul (
    .clk     (run_clock),
    .a       (term),
    .b       (step),
    .product (product)
  );

endmodule
