// Shared arithmetic constants
package gpa_pkg;

  // Field
  localparam int RESIDUE_WIDTH = 23;
  localparam logic [22:0] P = 23'd7340033;

  // Pipeline latencies in core clock cycles
  localparam int MUL_LATENCY = 5;
  localparam int TW_LATENCY = 3;
  localparam int FAC_LATENCY = 3;
  localparam int FAC_SETUP_CYCLES = 128;

  // Legal block sizes as log2 k
  localparam int LOGK_MIN = 6;
  localparam int LOGK_MAX = 10;

  // Return w_n for n = 4^logk
  function automatic logic [22:0] root_forward(input logic [3:0] logk);
    case (logk)
      4'd6:    return 23'd6111633;
      4'd7:    return 23'd46542;
      4'd8:    return 23'd2375989;
      4'd9:    return 23'd1503366;
      4'd10:   return 23'd2187;
      default: return 23'd1;
    endcase
  endfunction

  // Return w_n^-1 for n = 4^logk
  function automatic logic [22:0] root_inverse(input logic [3:0] logk);
    case (logk)
      4'd6:    return 23'd4395995;
      4'd7:    return 23'd6484784;
      4'd8:    return 23'd5868226;
      4'd9:    return 23'd775574;
      4'd10:   return 23'd4665133;
      default: return 23'd1;
    endcase
  endfunction

  // Return n^-1 for n = 4^logk
  function automatic logic [22:0] size_inverse(input logic [3:0] logk);
    case (logk)
      4'd6:    return 23'd7338241;
      4'd7:    return 23'd7339585;
      4'd8:    return 23'd7339921;
      4'd9:    return 23'd7340005;
      4'd10:   return 23'd7340026;
      default: return 23'd1;
    endcase
  endfunction

endpackage
