// Bucket tag compare of one way

module bucket_compare
  import firefinch_pkg::*;
(
  input  logic                            clk,
  input  logic [BUCKET_W-1:0]             bank0_data,
  input  logic [BUCKET_W-1:0]             bank1_data,
  input  logic [1:0]                      lookup_valid,
  input  logic [1:0]                      lookup_bank,
  input  logic [2*KEY_W-1:0]              lookup_key,
  output logic [2*SLOTS-1:0]              hit,
  output logic [2*SLOTS*(STATE_W+1)-1:0]  result
);

  localparam int RESULT_W = STATE_W + 1;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic [BUCKET_W-1:0] bucket;
    logic [KEY_W-1:0]    key;

    // select the lane's bank
    assign bucket = lookup_bank[lane] ? bank1_data : bank0_data;
    assign key = lookup_key[lane*KEY_W +: KEY_W];

    // compare the slot tags
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

      logic [ENTRY_W-1:0] entry;
      logic               match;

      assign entry = bucket[slot*ENTRY_W +: ENTRY_W];
      assign match = lookup_valid[lane] && entry[ENTRY_VALID_BIT] && entry[ENTRY_W-1:ENTRY_TAG_LSB] == key;

      always_ff @(posedge clk) begin
        hit[lane*SLOTS + slot] <= match;
        result[(lane*SLOTS + slot)*RESULT_W +: RESULT_W] <= entry[ENTRY_NEXT_LSB+STATE_W-1:ENTRY_ACCEPT_BIT];
      end

    end

  end

endmodule
