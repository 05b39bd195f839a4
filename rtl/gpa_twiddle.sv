// Twiddle unit
module gpa_twiddle #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_mode,
  input  logic [3:0]             cfg_logk,
  output logic                   ready,

  // Butterfly twiddles
  input  logic                   tw_req,
  input  logic                   tw_inverse,
  input  logic [8:0]             tw_exponent,
  output logic [22:0]            tw_value,

  // Factor generators
  input  logic [LANES-1:0]       fac_setup,
  input  logic [LANES-1:0]       fac_context,
  input  logic [LANES-1:0][19:0] fac_exponent,
  input  logic [LANES-1:0]       fac_inverse,
  input  logic [LANES-1:0]       fac_scale,
  input  logic [LANES-1:0]       fac_run,
  input  logic [LANES-1:0]       fac_run_context,
  output logic [LANES-1:0][22:0] fac_value
);

  import gpa_pkg::size_inverse;

  logic [22:0]            scale_value;

  logic [LANES-1:0][1:0]  context_write;
  logic [22:0]            write_value;
  logic                   table_write;
  logic                   table_inverse;
  logic [5:0]             table_address;
  logic [255:0]           table_data;

  logic                   read_pending;
  logic                   read_valid;
  logic                   read_inverse;
  logic                   word_inverse;
  logic [5:0]             read_address;
  logic [2:0]             read_position;
  logic [2:0]             word_position;

  logic                   forward_ce;
  logic                   forward_we;
  logic [5:0]             forward_address;
  logic [255:0]           forward_word;
  logic                   inverse_ce;
  logic                   inverse_we;
  logic [5:0]             inverse_address;
  logic [255:0]           inverse_word;
  logic [255:0]           selected_word;

  // Look up n^-1 for the block size
  always_ff @(posedge clk) begin
    scale_value <= size_inverse(cfg_logk);
  end

  // Fill the tables and set up the generator contexts
  gpa_powers #(
    .LANES (LANES)
  ) u_powers (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .cfg_logk       (cfg_logk),
    .scale_value    (scale_value),
    .setup          (fac_setup),
    .context_select (fac_context),
    .exponent       (fac_exponent),
    .inverse        (fac_inverse),
    .scale          (fac_scale),
    .context_write  (context_write),
    .write_value    (write_value),
    .table_write    (table_write),
    .table_inverse  (table_inverse),
    .table_address  (table_address),
    .table_data     (table_data),
    .ready          (ready)
  );

  // Register the twiddle request
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= tw_req;
      read_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_inverse <= tw_inverse;
    read_address <= tw_exponent[8:3];
    read_position <= tw_exponent[2:0];
    word_inverse <= read_inverse;
    word_position <= read_position;
  end

  // Share each table between the fill and the read
  assign forward_we = table_write & ~table_inverse;
  assign forward_ce = forward_we | (read_pending & ~read_inverse);
  assign forward_address = table_write ? table_address : read_address;
  assign inverse_we = table_write & table_inverse;
  assign inverse_ce = inverse_we | (read_pending & read_inverse);
  assign inverse_address = table_write ? table_address : read_address;

  gpa_twtable u_forward (
    .clk   (clk),
    .ce    (forward_ce),
    .we    (forward_we),
    .addr  (forward_address),
    .wdata (table_data),
    .rdata (forward_word)
  );

  gpa_twtable u_inverse (
    .clk   (clk),
    .ce    (inverse_ce),
    .we    (inverse_we),
    .addr  (inverse_address),
    .wdata (table_data),
    .rdata (inverse_word)
  );

  // Pick the residue from the word read
  assign selected_word = word_inverse ? inverse_word : forward_word;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      tw_value <= selected_word[32 * word_position +: 23];
    end
  end

  // Run one generator per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gpa_facgen u_facgen (
      .clk            (clk),
      .rst            (rst),
      .scan_mode      (scan_mode),
      .cfg_logk       (cfg_logk),
      .scale_value    (scale_value),
      .setup          (fac_setup[l]),
      .context_select (fac_context[l]),
      .scale          (fac_scale[l]),
      .run            (fac_run[l]),
      .run_context    (fac_run_context[l]),
      .context_write  (context_write[l]),
      .write_value    (write_value),
      .value          (fac_value[l])
    );
  end

endmodule
