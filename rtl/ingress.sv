// Payload ingress

module ingress import firefinch_pkg::*; #(
  localparam int DESCRIPTOR_W = FLOW_W + GROUP_W + 1 + LINE_W + LENGTH_W + SEQ_W,
  localparam int DESCRIPTOR_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic [255:0]            s_axis_tdata,
  input  logic [31:0]             s_axis_tkeep,
  input  logic                    s_axis_tlast,
  input  logic [16:0]             s_axis_tuser,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  input  logic                    sweep_active,

  input  logic [1:0]              line_count,
  input  logic [LINE_W-1:0]       line_head,
  output logic                    line_take,

  output logic                    write_valid,
  output logic [LINE_W-1:0]       write_line,
  output logic [255:0]            write_data,

  output logic                    link_valid,
  output logic [LINE_W-1:0]       link_line,
  output logic [LINE_W-1:0]       link_next,

  output logic                    descriptor_valid,
  output logic [DESCRIPTOR_W-1:0] descriptor_data,
  input  logic                    descriptor_take,

  output logic                    oversize_pulse,
  output logic                    malformed_pulse
);

  localparam int MAX_BEATS = MAX_PACKET_BYTES / 32;

  logic ready;
  logic accept;

  logic beat_valid;
  logic [255:0] beat_data;
  logic [31:0] beat_keep;
  logic beat_last;
  logic [16:0] beat_user;
  logic beat_clk;

  logic in_packet;
  logic [LINE_W-1:0] line;
  logic [6:0] beat_count;
  logic [FLOW_W-1:0] packet_flow;
  logic [GROUP_W-1:0] packet_group;
  logic packet_start;
  logic [LINE_W-1:0] first_line;
  logic packet_malformed;
  logic packet_oversize;
  logic [SEQ_W-1:0] sequence_number;

  logic first;
  logic [6:0] beat_index;
  logic beyond_limit;
  logic keep_empty;
  logic keep_full;
  logic keep_holes;
  logic carries_bytes;
  logic writes_line;
  logic [4:0] top_byte;
  logic [LENGTH_W-1:0] length_less_one;
  logic packet_empty;
  logic push_descriptor;
  logic beat_malformed;
  logic beat_oversize;
  logic [FLOW_W-1:0] flow;
  logic [GROUP_W-1:0] group;
  logic flow_start;
  logic [LINE_W-1:0] start_line;

  logic [$clog2(DESCRIPTOR_DEPTH+1)-1:0] descriptor_count;
  logic [2:0] descriptor_free;
  logic [1:0] lines_after;

  // input register
  assign accept = s_axis_tvalid && s_axis_tready;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
    beat_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // classify the registered beat
  assign first = !in_packet;
  assign beat_index = first ? 7'd0 : beat_count;
  assign beyond_limit = beat_index >= 7'(MAX_BEATS);
  assign keep_empty = beat_keep == 32'd0;
  assign keep_full = &beat_keep;
  assign keep_holes = (beat_keep & (beat_keep + 32'd1)) != 32'd0;
  assign carries_bytes = !beat_last || !keep_empty;
  assign writes_line = beat_valid && !beyond_limit && carries_bytes;

  always_comb begin
    top_byte = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (beat_keep[i]) begin
        top_byte = 5'(i);
      end
    end
  end

  assign beat_oversize = beyond_limit && carries_bytes;
  assign beat_malformed = beat_last ? (keep_empty || keep_holes) : !keep_full;

  assign flow = first ? beat_user[16:5] : packet_flow;
  assign group = first ? beat_user[4:1] : packet_group;
  assign flow_start = first ? beat_user[0] : packet_start;
  assign start_line = first ? line_head : first_line;

  // length of the finished packet, less one
  always_comb begin
    if (beyond_limit) begin
      length_less_one = LENGTH_W'(MAX_PACKET_BYTES - 1);
    end else if (keep_empty) begin
      length_less_one = {beat_index[5:0] - 6'd1, 5'h1f};
    end else begin
      length_less_one = {beat_index[5:0], top_byte};
    end
  end

  assign packet_empty = first && keep_empty;
  assign push_descriptor = beat_valid && beat_last && !packet_empty;

  // buffer and link writes
  assign line_take = writes_line;
  assign write_valid = writes_line;
  assign write_line = line_head;
  assign write_data = beat_data;
  assign link_valid = writes_line && !first;
  assign link_line = line;
  assign link_next = line_head;

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      line <= '0;
      beat_count <= '0;
      packet_flow <= '0;
      packet_group <= '0;
      packet_start <= 1'b0;
      first_line <= '0;
      packet_malformed <= 1'b0;
      packet_oversize <= 1'b0;
      sequence_number <= '0;
      oversize_pulse <= 1'b0;
      malformed_pulse <= 1'b0;
    end else begin
      oversize_pulse <= 1'b0;
      malformed_pulse <= 1'b0;
      if (beat_valid) begin
        in_packet <= !beat_last;
        if (first) begin
          packet_flow <= beat_user[16:5];
          packet_group <= beat_user[4:1];
          packet_start <= beat_user[0];
          first_line <= line_head;
        end
        if (writes_line) begin
          line <= line_head;
        end
        if (!beyond_limit) begin
          beat_count <= beat_index + 7'd1;
        end
        packet_malformed <= !beat_last && ((!first && packet_malformed) || beat_malformed);
        packet_oversize <= !beat_last && ((!first && packet_oversize) || beat_oversize);
        if (beat_last) begin
          oversize_pulse <= (!first && packet_oversize) || beat_oversize;
          malformed_pulse <= (!first && packet_malformed) || beat_malformed;
        end
        if (push_descriptor) begin
          sequence_number <= sequence_number + 1'b1;
        end
      end
    end
  end

  // descriptor queue
  small_fifo #(
    .WIDTH (DESCRIPTOR_W),
    .DEPTH (DESCRIPTOR_DEPTH)
  ) u_descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (push_descriptor),
    .push_data ({flow, group, flow_start, start_line, length_less_one, sequence_number}),
    .pop       (descriptor_take),
    .head_data (descriptor_data),
    .count     (descriptor_count)
  );

  assign descriptor_valid = descriptor_count != '0;

  // Raise ready only with room for two more beats, the one in the input register and
  // the one that the port may still deliver, because ready is registered.
  assign descriptor_free = 3'(DESCRIPTOR_DEPTH) - 3'(descriptor_count) - 3'(push_descriptor);
  assign lines_after = line_count - 2'(line_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= !sweep_active && (descriptor_free >= 3'd2) && (lines_after >= 2'd2);
    end
  end

  assign s_axis_tready = ready && rst_n;

endmodule
