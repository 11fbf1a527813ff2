// Register and table access bridge

module config_bridge import firefinch_pkg::*; #(
  localparam int PARTITIONS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_rst_n,
  input  logic                          test_mode,

  input  logic                          control_active,
  input  logic                          request_toggle,
  input  logic                          request_write,
  input  logic [15:0]                   request_address,
  input  logic [31:0]                   request_data,
  input  logic                          request_strobe_ok,
  output logic                          core_active,
  output logic                          response_toggle,
  output logic [31:0]                   response_data,
  output logic [1:0]                    response_code,

  output logic                          cfg_valid,
  output logic                          cfg_write,
  output logic [CFG_ADDR_W-1:0]         cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic [PARTITIONS-1:0]         cfg_ack,
  input  logic [PARTITIONS*32-1:0]      cfg_rdata,

  input  logic [PARTITIONS*2-1:0]       stat_bytes,
  input  logic [PARTITIONS-1:0]         packets_done,
  input  logic                          record_sent,
  input  logic                          oversize_pulse,
  input  logic                          malformed_pulse,
  input  logic                          idle,
  input  logic                          sweep_active,

  output logic                          enable,
  output logic [GROUPS*STATE_W-1:0]     start_states
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // partition inputs
  logic [PARTITIONS-1:0] ack_in;
  logic [31:0] rdata_in [PARTITIONS];
  logic [1:0] bytes_in [PARTITIONS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_in <= '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        bytes_in[p] <= 2'd0;
      end
    end else begin
      ack_in <= cfg_ack;
      for (int p = 0; p < PARTITIONS; p++) begin
        bytes_in[p] <= stat_bytes[2*p +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      rdata_in[p] <= cfg_rdata[32*p +: 32];
    end
  end

  // event counters
  logic [31:0] bytes_count [PARTITIONS];
  logic [31:0] packets_count;
  logic [31:0] matches_count;
  logic [31:0] oversize_count;
  logic [31:0] malformed_count;
  logic [2:0] packets_now;

  always_comb begin
    packets_now = 3'd0;
    for (int p = 0; p < PARTITIONS; p++) begin
      packets_now = packets_now + 3'(packets_done[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        bytes_count[p] <= '0;
      end
      packets_count <= '0;
      matches_count <= '0;
      oversize_count <= '0;
      malformed_count <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        bytes_count[p] <= bytes_count[p] + 32'(bytes_in[p]);
      end
      packets_count <= packets_count + 32'(packets_now);
      matches_count <= matches_count + 32'(record_sent);
      oversize_count <= oversize_count + 32'(oversize_pulse);
      malformed_count <= malformed_count + 32'(malformed_pulse);
    end
  end

  // decode the request
  logic request;
  logic aligned;
  logic [11:0] word;
  logic table_space;
  logic table_mapped;
  logic mask_row;
  logic register_space;
  logic register_mapped;
  logic register_writable;
  logic [31:0] register_value;
  logic [1:0] access_code;
  logic write_ctrl;
  logic write_select;
  logic write_start;
  logic [1:0] read_select;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ISSUE = 2'd1;
  localparam logic [1:0] STATE_TABLE = 2'd2;

  logic [1:0] state;
  logic request_seen;
  logic response_owed;
  logic [PARTITIONS-1:0] acked;
  logic [31:0] table_data;

  // Take and issue nothing once the core reset has begun. This bridge enters reset
  // eight cycles later, after the partitions, so that an access issued before the core
  // reset is still answered.
  assign request = rst_n && core_rst_n && (state == STATE_IDLE) && (request_toggle != request_seen) && control_active;
  assign aligned = request_address[1:0] == 2'd0;
  assign word = request_address[13:2];

  assign table_space = aligned && (request_address[15:14] == 2'b01);
  assign mask_row = ((word >= 12'h420) && (word <= 12'h432)) || ((word >= 12'h440) && (word <= 12'h452));
  assign table_mapped = (word <= 12'h403) || ((word >= 12'h410) && (word <= 12'h417)) || mask_row
                        || ((word >= 12'h500) && (word <= 12'h5ff));

  assign register_space = aligned && (request_address[15:7] == 9'd0);

  always_comb begin
    register_mapped = 1'b1;
    register_writable = 1'b0;
    register_value = 32'd0;
    case (request_address[6:2])
      5'h00: begin
        register_writable = 1'b1;
        register_value = {31'd0, enable};
      end
      5'h01: register_value = {30'd0, sweep_active, idle};
      5'h02: begin
        register_writable = 1'b1;
        register_value = {30'd0, read_select};
      end
      5'h04, 5'h05, 5'h06, 5'h07: register_value = bytes_count[request_address[3:2]];
      5'h08: register_value = packets_count;
      5'h09: register_value = matches_count;
      5'h0a: register_value = oversize_count;
      5'h0b: register_value = malformed_count;
      default: begin
        register_mapped = request_address[6];
        register_writable = request_address[6];
        register_value = {21'd0, start_states[request_address[5:2]*STATE_W +: STATE_W]};
      end
    endcase
  end

  always_comb begin
    if (!(register_space && register_mapped) && !(table_space && table_mapped)) begin
      access_code = DECERR;
    end else if (request_write && !request_strobe_ok) begin
      access_code = SLVERR;
    end else if (request_write && register_space && !register_writable) begin
      access_code = SLVERR;
    end else if (request_write && table_space && mask_row && !(idle && !enable)) begin
      access_code = SLVERR;
    end else begin
      access_code = OKAY;
    end
  end

  assign write_ctrl = request && request_write && register_space && (access_code == OKAY) && (request_address[6:2] == 5'h00);
  assign write_select = request && request_write && register_space && (access_code == OKAY) && (request_address[6:2] == 5'h02);
  assign write_start = request && request_write && register_space && (access_code == OKAY) && request_address[6];

  // global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      read_select <= 2'd0;
    end else begin
      if (write_ctrl) begin
        enable <= request_data[0];
      end
      if (write_select) begin
        read_select <= request_data[1:0];
      end
    end
  end

  // start states, kept through a core reset
  for (genvar g = 0; g < GROUPS; g++) begin : g_start
    logic start_clk;
    logic [STATE_W-1:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_start && (request_address[5:2] == 4'(g))),
      .test_mode (test_mode),
      .gated_clk (start_clk)
    );

    always_ff @(posedge start_clk) begin
      value <= request_data[STATE_W-1:0];
    end

    assign start_states[g*STATE_W +: STATE_W] = value;
  end

  // Hold both toggle copies at 0 while either side is in reset, as the control side
  // does with its own, so the two sides agree again after either reset.
  logic table_done;
  logic [31:0] table_value;

  assign table_done = (state == STATE_TABLE) && (&(acked | ack_in));
  assign table_value = ack_in[read_select] ? rdata_in[read_select] : table_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !control_active) begin
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      if (request) begin
        request_seen <= !request_seen;
      end
      if ((request && !(table_space && (access_code == OKAY))) || (table_done && response_owed)) begin
        response_toggle <= !response_toggle;
      end
    end
  end

  // response held until the next request
  always_ff @(posedge clk) begin
    if (request && !(table_space && (access_code == OKAY))) begin
      response_data <= (request_write || (access_code != OKAY)) ? 32'd0 : register_value;
      response_code <= access_code;
    end else if (table_done) begin
      response_data <= request_write ? 32'd0 : table_value;
      response_code <= OKAY;
    end
  end

  // table access sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_active <= 1'b0;
      state <= STATE_IDLE;
      response_owed <= 1'b0;
      cfg_valid <= 1'b0;
      acked <= '0;
    end else begin
      core_active <= 1'b1;
      cfg_valid <= 1'b0;
      if (request && table_space && (access_code == OKAY)) begin
        state <= STATE_ISSUE;
        response_owed <= 1'b1;
      end
      if (state == STATE_ISSUE) begin
        if (core_rst_n) begin
          cfg_valid <= 1'b1;
          acked <= '0;
          state <= STATE_TABLE;
        end else begin
          state <= STATE_IDLE;
          response_owed <= 1'b0;
        end
      end
      if (state == STATE_TABLE) begin
        acked <= acked | ack_in;
      end
      if (table_done) begin
        state <= STATE_IDLE;
        response_owed <= 1'b0;
      end
      if (!control_active) begin
        response_owed <= 1'b0;
      end
    end
  end

  logic cfg_clk;
  logic table_clk;

  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (state == STATE_ISSUE),
    .test_mode (test_mode),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= request_write;
    cfg_addr <= word;
    cfg_wdata <= request_data;
  end

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    ((state == STATE_TABLE) && ack_in[read_select]),
    .test_mode (test_mode),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_data <= rdata_in[read_select];
  end

endmodule
