// H3 hash pair

module h3_hash
  import firefinch_pkg::*;
(
  input  logic [KEY_W-1:0]         key,
  input  logic [HASH0_W*KEY_W-1:0] mask0,
  input  logic [HASH1_W*KEY_W-1:0] mask1,
  output logic [HASH0_W-1:0]       hash0,
  output logic [HASH1_W-1:0]       hash1
);

  // take the parity of each masked key
  for (genvar j = 0; j < HASH0_W; j++) begin : g_hash0
    assign hash0[j] = ^(key & mask0[j*KEY_W +: KEY_W]);
  end

  for (genvar j = 0; j < HASH1_W; j++) begin : g_hash1
    assign hash1[j] = ^(key & mask1[j*KEY_W +: KEY_W]);
  end

endmodule
