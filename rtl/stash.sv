// Stash entries and lookup compare

module stash
  import firefinch_pkg::*;
(
  input  logic                          clk,
  input  logic                          test_mode,

  input  logic                          write_valid,
  input  logic [$clog2(STASH_ENTRIES)-1:0] write_index,
  input  logic [ENTRY_W-1:0]            write_data,
  input  logic [$clog2(STASH_ENTRIES)-1:0] read_index,
  output logic [ENTRY_W-1:0]            read_data,

  input  logic [1:0]                    lookup_valid,
  input  logic [2*KEY_W-1:0]            lookup_key,
  output logic [1:0]                    hit,
  output logic [2*(STATE_W+1)-1:0]      result
);

  localparam int RESULT_W = STATE_W + 1;

  logic [ENTRY_W-1:0] entry [STASH_ENTRIES];

  // store the entries
  for (genvar e = 0; e < STASH_ENTRIES; e++) begin : g_entry

    logic               gated_clk;
    logic               load;
    logic [ENTRY_W-1:0] entry_q;

    assign load = write_valid && write_index == e;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= write_data;
    end

    assign entry[e] = entry_q;

  end

  assign read_data = entry[read_index];

  // compare each lane's key, lowest entry wins
  logic [STASH_ENTRIES*RESULT_W-1:0] entry_result;

  for (genvar e = 0; e < STASH_ENTRIES; e++) begin : g_result
    assign entry_result[e*RESULT_W +: RESULT_W] = entry[e][ENTRY_NEXT_LSB+STATE_W-1:ENTRY_ACCEPT_BIT];
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic [KEY_W-1:0]         key;
    logic [STASH_ENTRIES-1:0] match;
    logic [STASH_ENTRIES-1:0] first;
    logic [RESULT_W-1:0]      chosen;

    assign key = lookup_key[lane*KEY_W +: KEY_W];

    for (genvar e = 0; e < STASH_ENTRIES; e++) begin : g_match
      assign match[e] = entry[e][ENTRY_VALID_BIT] && entry[e][ENTRY_W-1:ENTRY_TAG_LSB] == key;
    end

    first_one #(
      .WIDTH (STASH_ENTRIES)
    ) u_first (
      .request (match),
      .select  (first)
    );

    select_mux #(
      .ENTRIES (STASH_ENTRIES),
      .WIDTH   (RESULT_W)
    ) u_result (
      .select (first),
      .data   (entry_result),
      .result (chosen)
    );

    always_ff @(posedge clk) begin
      hit[lane] <= lookup_valid[lane] && |match;
      result[lane*RESULT_W +: RESULT_W] <= chosen;
    end

  end

endmodule
