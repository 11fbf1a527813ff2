// Match record merge

module match_merge import firefinch_pkg::*; #(
  localparam int PARTITIONS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic [PARTITIONS-1:0]         match_valid,
  input  logic [PARTITIONS*MATCH_W-1:0] match_data,
  output logic [PARTITIONS-1:0]         match_credit,

  output logic [MATCH_W-1:0]            m_axis_tdata,
  output logic                          m_axis_tvalid,
  input  logic                          m_axis_tready,

  output logic                          record_sent
);

  localparam int FIFO_DEPTH = 128;
  localparam int SKID_COUNT_W = $clog2(MATCH_CREDITS + 1);

  // partition inputs
  logic [PARTITIONS-1:0] record_in;
  logic [MATCH_W-1:0] record_in_data [PARTITIONS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_in <= '0;
    end else begin
      record_in <= match_valid;
    end
  end

  // A partition drives the partition field and the reserved bits as constants, and its
  // timing model has no arc for them, so only the other fields are registered here.
  localparam logic [MATCH_W-1:0] PARTITION_FIELDS = ~(MATCH_W'(32'h037f_0000));

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      record_in_data[p] <= match_data[p*MATCH_W +: MATCH_W] & PARTITION_FIELDS;
    end
  end

  // skid buffers, one per partition
  logic [MATCH_W-1:0] skid_head [PARTITIONS];
  logic [SKID_COUNT_W-1:0] skid_count [PARTITIONS];
  logic [PARTITIONS-1:0] skid_ready;
  logic [PARTITIONS-1:0] skid_pop;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_skid
    logic [MATCH_W-1:0] numbered;

    // insert the partition number
    always_comb begin
      numbered = record_in_data[p];
      numbered[MATCH_PARTITION_LSB +: 2] = 2'(p);
    end

    small_fifo #(
      .WIDTH (MATCH_W),
      .DEPTH (MATCH_CREDITS)
    ) u_skid (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .push      (record_in[p]),
      .push_data (numbered),
      .pop       (skid_pop[p]),
      .head_data (skid_head[p]),
      .count     (skid_count[p])
    );

    assign skid_ready[p] = skid_count[p] != '0;
  end

  // round-robin into the staging register
  logic [1:0] rotate;
  logic [1:0] choice;
  logic stage_valid;
  logic [MATCH_W-1:0] stage_data;
  logic stage_load;
  logic stage_clk;
  logic write_phase;
  logic fifo_write;
  logic fifo_read;

  always_comb begin
    choice = 2'd0;
    for (int k = PARTITIONS - 1; k >= 0; k--) begin
      if (skid_ready[2'(rotate + 2'(k))]) begin
        choice = 2'(rotate + 2'(k));
      end
    end
  end

  assign stage_load = (|skid_ready) && (!stage_valid || fifo_write);

  always_comb begin
    skid_pop = '0;
    skid_pop[choice] = stage_load;
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= skid_head[choice];
  end

  // The FIFO macro is single-port, so writes and reads take alternate cycles.
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [7:0] fifo_count;
  logic [MATCH_W-1:0] read_data;
  logic read_held;
  logic out_valid;
  logic out_load;
  logic out_clk;
  logic pop;

  assign fifo_write = write_phase && stage_valid && (fifo_count != 8'(FIFO_DEPTH));
  assign fifo_read = !write_phase && (fifo_count != 8'd0) && !read_held;

  sram_128x64 u_fifo (
    .clk    (clk),
    .enable (fifo_write || fifo_read),
    .write  (fifo_write),
    .addr   (fifo_write ? write_pointer : read_pointer),
    .wdata  (stage_data),
    .rdata  (read_data)
  );

  // output register, loaded from the held read data
  assign pop = m_axis_tvalid && m_axis_tready;
  assign out_load = read_held && (!out_valid || pop);

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    m_axis_tdata <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate <= 2'd0;
      stage_valid <= 1'b0;
      write_phase <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      read_held <= 1'b0;
      out_valid <= 1'b0;
      match_credit <= '0;
      record_sent <= 1'b0;
    end else begin
      match_credit <= skid_pop;
      record_sent <= pop;
      write_phase <= !write_phase;
      if (stage_load) begin
        rotate <= choice + 2'd1;
      end
      stage_valid <= stage_load || (stage_valid && !fifo_write);
      if (fifo_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (fifo_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + 8'(fifo_write) - 8'(fifo_read);
      read_held <= fifo_read || (read_held && !out_load);
      out_valid <= out_load || (out_valid && !pop);
    end
  end

  assign m_axis_tvalid = out_valid && rst_n;

endmodule
