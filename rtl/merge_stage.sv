// Hit merge and next byte select

module merge_stage
  import firefinch_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         in_valid,
  input  logic                         in_prime,
  input  logic [CONTEXT_W-1:0]         in_context,
  input  logic [STATE_W-1:0]           in_state,
  input  logic [2:0]                   in_byte_select,
  input  logic                         in_half_valid,
  input  logic                         in_last,
  input  logic [SLOTS-1:0]             way0_hit,
  input  logic [SLOTS*(STATE_W+1)-1:0] way0_result,
  input  logic [SLOTS-1:0]             way1_hit,
  input  logic [SLOTS*(STATE_W+1)-1:0] way1_result,
  input  logic                         stash_hit,
  input  logic [STATE_W:0]             stash_result,
  input  logic [STATE_W:0]             root_result,
  input  logic [63:0]                  window_word,

  output logic                         out_valid,
  output logic                         out_prime,
  output logic [CONTEXT_W-1:0]         out_context,
  output logic [STATE_W-1:0]           out_state,
  output logic                         out_accept,
  output logic [7:0]                   out_byte,
  output logic                         out_byte_valid,
  output logic                         out_last
);

  localparam int RESULT_W = STATE_W + 1;

  logic [RESULT_W-1:0] chosen;
  logic [RESULT_W-1:0] way0_chosen;
  logic [RESULT_W-1:0] way1_chosen;
  logic [SLOTS-1:0]    way0_first;
  logic [SLOTS-1:0]    way1_first;
  logic [7:0]          next_byte;

  // find the lowest hit slot
  first_one #(
    .WIDTH (SLOTS)
  ) u_way0_first (
    .request (way0_hit),
    .select  (way0_first)
  );

  first_one #(
    .WIDTH (SLOTS)
  ) u_way1_first (
    .request (way1_hit),
    .select  (way1_first)
  );

  select_mux #(
    .ENTRIES (SLOTS),
    .WIDTH   (RESULT_W)
  ) u_way0_select (
    .select (way0_first),
    .data   (way0_result),
    .result (way0_chosen)
  );

  select_mux #(
    .ENTRIES (SLOTS),
    .WIDTH   (RESULT_W)
  ) u_way1_select (
    .select (way1_first),
    .data   (way1_result),
    .result (way1_chosen)
  );

  // merge way 0, way 1, stash and root
  assign chosen = |way0_hit ? way0_chosen :
                  |way1_hit ? way1_chosen :
                  stash_hit ? stash_result :
                              root_result;

  assign next_byte = window_word[in_byte_select*8 +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // keep the state on a prime pass
  always_ff @(posedge clk) begin
    out_prime <= in_prime;
    out_context <= in_context;
    out_state <= in_prime ? in_state : chosen[RESULT_W-1:1];
    out_accept <= !in_prime && chosen[0];
    out_byte <= next_byte;
    out_byte_valid <= in_prime || (in_half_valid && !in_last);
    out_last <= !in_prime && in_last;
  end

endmodule
