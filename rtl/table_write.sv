// Table access sequencer

module table_write
  import firefinch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [CFG_ADDR_W-1:0]               cfg_addr,
  input  logic [ENTRY_W-1:0]                  cfg_wdata,
  output logic                                cfg_ack,
  output logic [ENTRY_W-1:0]                  cfg_rdata,

  output logic                                bucket_valid,
  output logic                                bucket_write,
  output logic                                bucket_way,
  output logic                                bucket_bank,
  output logic [ROW_W-1:0]                    bucket_row,
  output logic [BUCKET_W-1:0]                 bucket_wdata,
  input  logic [4*BUCKET_W-1:0]               bank_rdata,

  output logic                                root_valid,
  output logic                                root_write,
  output logic [7:0]                          root_addr,
  output logic [ENTRY_W-1:0]                  root_wdata,
  input  logic [ENTRY_W-1:0]                  root_rdata,

  output logic                                stash_write,
  output logic [$clog2(STASH_ENTRIES)-1:0]    stash_index,
  output logic [ENTRY_W-1:0]                  stash_wdata,
  output logic [$clog2(STASH_ENTRIES)-1:0]    stash_read_index,
  input  logic [ENTRY_W-1:0]                  stash_rdata,

  output logic [HASH0_W*KEY_W-1:0]            mask0,
  output logic [HASH1_W*KEY_W-1:0]            mask1
);

  localparam int STASH_INDEX_W = $clog2(STASH_ENTRIES);

  logic                  is_bucket;
  logic                  is_stage;
  logic                  is_stash;
  logic                  is_mask0;
  logic                  is_mask1;
  logic                  is_root;
  logic [4:0]            mask_row;
  logic [1:0]            stage_index;
  logic                  bucket_read_wait;
  logic                  root_read_wait;
  logic [ENTRY_W-1:0]    stage [SLOTS];
  logic [KEY_W-1:0]      row0 [HASH0_W];
  logic [KEY_W-1:0]      row1 [HASH1_W];
  logic [BUCKET_W-1:0]   read_bucket;
  logic [ENTRY_W-1:0]    register_rdata;

  // decode the partition address map
  assign is_bucket = cfg_addr[CFG_ADDR_W-1:10] == '0;
  assign is_stage = cfg_addr[CFG_ADDR_W-1:2] == 10'h100;
  assign is_stash = cfg_addr[CFG_ADDR_W-1:3] == 9'h082;
  assign is_mask0 = cfg_addr[CFG_ADDR_W-1:5] == 7'h21 && cfg_addr[4:0] < 5'(HASH0_W);
  assign is_mask1 = cfg_addr[CFG_ADDR_W-1:5] == 7'h22 && cfg_addr[4:0] < 5'(HASH1_W);
  assign is_root = cfg_addr[CFG_ADDR_W-1:8] == 4'h5;
  assign mask_row = cfg_addr[4:0];
  assign stage_index = cfg_addr[1:0];
  assign stash_read_index = cfg_addr[STASH_INDEX_W-1:0];

  // hold a pick cycle for bucket, root and stash
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_valid <= 1'b0;
      root_valid <= 1'b0;
      stash_write <= 1'b0;
      bucket_read_wait <= 1'b0;
      root_read_wait <= 1'b0;
    end else begin
      bucket_valid <= cfg_valid && is_bucket;
      root_valid <= cfg_valid && is_root;
      stash_write <= cfg_valid && cfg_write && is_stash;
      bucket_read_wait <= bucket_valid && !bucket_write;
      root_read_wait <= root_valid && !root_write;
    end
  end

  // keep the access for the pick cycle
  logic               access_write;
  logic [7:0]         access_row;
  logic [ENTRY_W-1:0] access_data;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      bucket_way <= cfg_addr[9];
      bucket_bank <= cfg_addr[8];
      access_row <= cfg_addr[7:0];
      access_data <= cfg_wdata;
    end
  end

  assign bucket_write = access_write;
  assign bucket_row = access_row;
  assign root_write = access_write;
  assign root_addr = access_row;
  assign root_wdata = access_data;
  assign stash_index = access_row[STASH_INDEX_W-1:0];
  assign stash_wdata = access_data;

  assign read_bucket = bank_rdata[{bucket_way, bucket_bank}*BUCKET_W +: BUCKET_W];

  // load the staging registers
  for (genvar s = 0; s < SLOTS; s++) begin : g_stage

    logic               gated_clk;
    logic               load_write;
    logic [ENTRY_W-1:0] stage_q;

    assign load_write = cfg_valid && cfg_write && is_stage && stage_index == s;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load_write || bucket_read_wait),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stage_q <= bucket_read_wait ? read_bucket[s*ENTRY_W +: ENTRY_W] : cfg_wdata;
    end

    assign stage[s] = stage_q;
    assign bucket_wdata[s*ENTRY_W +: ENTRY_W] = stage_q;

  end

  // load the mask rows
  for (genvar j = 0; j < HASH0_W; j++) begin : g_mask0

    logic             gated_clk;
    logic             load;
    logic [KEY_W-1:0] row_q;

    assign load = cfg_valid && cfg_write && is_mask0 && mask_row == j;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_q <= cfg_wdata[KEY_W-1:0];
    end

    assign row0[j] = row_q;
    assign mask0[j*KEY_W +: KEY_W] = row_q;

  end

  for (genvar j = 0; j < HASH1_W; j++) begin : g_mask1

    logic             gated_clk;
    logic             load;
    logic [KEY_W-1:0] row_q;

    assign load = cfg_valid && cfg_write && is_mask1 && mask_row == j;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      row_q <= cfg_wdata[KEY_W-1:0];
    end

    assign row1[j] = row_q;
    assign mask1[j*KEY_W +: KEY_W] = row_q;

  end

  // read the flop registers
  always_comb begin
    register_rdata = '0;
    if (is_stage)
      register_rdata = stage[stage_index];
    if (is_stash)
      register_rdata = stash_rdata;
    if (is_mask0)
      register_rdata = ENTRY_W'(row0[mask_row[3:0]]);
    if (is_mask1)
      register_rdata = ENTRY_W'(row1[mask_row[2:0]]);
  end

  // acknowledge once the access has taken effect
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= (cfg_valid && !is_bucket && !is_root && !(cfg_write && is_stash)) ||
                 (bucket_valid && bucket_write) || (root_valid && root_write) || stash_write ||
                 bucket_read_wait || root_read_wait;
  end

  always_ff @(posedge clk) begin
    if (bucket_read_wait)
      cfg_rdata <= read_bucket[ENTRY_W-1:0];
    else if (root_read_wait)
      cfg_rdata <= root_rdata;
    else if (cfg_valid)
      cfg_rdata <= cfg_write ? '0 : register_rdata;
  end

endmodule
