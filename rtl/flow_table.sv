// Flow state table

module flow_table import firefinch_pkg::*; (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic               update_valid,
  input  logic               update_complete,
  input  logic [FLOW_W-1:0]  update_flow,
  input  logic [STATE_W-1:0] update_state,

  output logic               result_valid,
  output logic [STATE_W-1:0] result_state,
  output logic               result_busy,

  output logic               sweep_active
);

  localparam int MACROS = 4;
  localparam int RECORDS = 4;

  logic [7:0] sweep_row;
  logic read_pending;
  logic write_pending;
  logic [63:0] write_word;
  logic [63:0] read_word [MACROS];
  logic [63:0] old_word;
  logic [STATE_W-1:0] old_state;
  logic [15:0] new_record;
  logic [63:0] new_word;
  logic old_busy;
  logic set_busy;
  logic word_clk;

  // Each update is read, modify, write over three cycles. The dispatcher holds the
  // update fields until the result and starts the next update after the write, so a
  // dispatch and a completion never overlap.
  logic [1:0] macro;
  logic [1:0] record;
  logic [7:0] row;

  assign macro = update_flow[1:0];
  assign record = update_flow[3:2];
  assign row = update_flow[11:4];

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic selected;

    assign selected = macro == 2'(m);

    sram_256x64 u_sram (
      .clk    (clk),
      .enable (sweep_active || (update_valid && selected) || (write_pending && selected)),
      .write  (sweep_active || write_pending),
      .addr   (sweep_active ? sweep_row : row),
      .wdata  (sweep_active ? 64'd0 : write_word),
      .rdata  (read_word[m])
    );
  end

  // modify the record
  assign old_word = read_word[macro];
  assign old_state = old_word[16*record + 5 +: STATE_W];
  assign old_busy = old_word[16*record + 4];
  assign set_busy = !update_complete && !old_busy;
  assign new_record = update_complete ? {update_state, 1'b0, 4'd0} : {old_state, 1'b1, 4'd0};

  // Write each record slot at a fixed offset. A variable offset becomes a shift
  // with a negative base in Yosys, which Verilator reads as zero.
  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      new_word[16*r +: 16] = (record == 2'(r)) ? new_record : old_word[16*r +: 16];
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_pending),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_word <= new_word;
    result_state <= old_state;
    result_busy <= old_busy;
  end

  // sequencing and sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
      read_pending <= 1'b0;
      write_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_row <= sweep_row + 1'b1;
        if (sweep_row == 8'hff) begin
          sweep_active <= 1'b0;
        end
      end
      read_pending <= update_valid && !sweep_active;
      write_pending <= read_pending && (update_complete || set_busy);
      result_valid <= read_pending;
    end
  end

endmodule
