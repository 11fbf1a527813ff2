// AXI4-Lite register port

module control_regs (
  input  logic        ctrl_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        core_active,
  output logic        control_active,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic        request_strobe_ok,
  input  logic        response_toggle,
  input  logic [31:0] response_data,
  input  logic [1:0]  response_code
);

  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_RESPOND = 2'd2;
  localparam logic [1:0] STATE_OFFER = 2'd3;

  logic [1:0] state;
  logic response_seen;
  logic request_sent;
  logic write_ready;
  logic read_ready;
  logic bus_response_valid;
  logic [31:0] bus_response_data;
  logic [1:0] bus_response_code;
  logic write_offered;
  logic read_offered;
  logic offer_write;
  logic last_write;
  logic take_write;
  logic take_read;
  logic response_taken;

  // Raise ready in the cycle after the valids are seen and take the request at the
  // handshake. A read and a write offered together are taken in turn.
  assign write_offered = s_axil_awvalid && s_axil_wvalid;
  assign read_offered = s_axil_arvalid;
  assign offer_write = write_offered && !(read_offered && last_write);
  assign take_write = (state == STATE_OFFER) && write_ready && write_offered;
  assign take_read = (state == STATE_OFFER) && read_ready && read_offered;
  assign response_taken = request_write ? (s_axil_bvalid && s_axil_bready) : (s_axil_rvalid && s_axil_rready);

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      control_active <= 1'b0;
      state <= STATE_IDLE;
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
      request_write <= 1'b0;
      request_sent <= 1'b0;
      last_write <= 1'b0;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      bus_response_valid <= 1'b0;
    end else begin
      control_active <= 1'b1;
      write_ready <= 1'b0;
      read_ready <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (write_offered || read_offered) begin
            write_ready <= offer_write;
            read_ready <= !offer_write;
            state <= STATE_OFFER;
          end
        end
        STATE_OFFER: begin
          // valids withdrawn without a handshake, as a master does in reset
          state <= STATE_IDLE;
          if (take_write || take_read) begin
            request_write <= take_write;
            last_write <= take_write;
            request_sent <= core_active;
            state <= STATE_WAIT;
            if (core_active) begin
              request_toggle <= !request_toggle;
            end
          end
        end
        STATE_WAIT: begin
          // answer with SLVERR while the core is in reset
          if (!core_active || !request_sent) begin
            state <= STATE_RESPOND;
            bus_response_valid <= 1'b1;
          end else if (response_toggle != response_seen) begin
            response_seen <= response_toggle;
            state <= STATE_RESPOND;
            bus_response_valid <= 1'b1;
          end
        end
        default: begin
          if (response_taken) begin
            state <= STATE_IDLE;
            bus_response_valid <= 1'b0;
          end
        end
      endcase

      // Hold both toggles at 0 while the core is in reset, as the core side does with
      // its copies, so the two sides agree again when it leaves reset.
      if (!core_active) begin
        request_toggle <= 1'b0;
        response_seen <= 1'b0;
      end
    end
  end

  // request register
  logic request_clk;
  logic answer_load;
  logic answer_clk;

  clock_gate u_request_gate (
    .clk       (ctrl_clk),
    .enable    (take_write || take_read),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= take_write ? s_axil_awaddr : s_axil_araddr;
    request_data <= s_axil_wdata;
    request_strobe_ok <= s_axil_wstrb == 4'hf;
  end

  // response register
  assign answer_load = state == STATE_WAIT;

  clock_gate u_response_gate (
    .clk       (ctrl_clk),
    .enable    (answer_load),
    .test_mode (test_mode),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!core_active || !request_sent) begin
      bus_response_data <= 32'd0;
      bus_response_code <= SLVERR;
    end else begin
      bus_response_data <= response_data;
      bus_response_code <= response_code;
    end
  end

  // handshake outputs, low in reset
  assign s_axil_awready = write_ready && rst_n;
  assign s_axil_wready = write_ready && rst_n;
  assign s_axil_arready = read_ready && rst_n;
  assign s_axil_bvalid = bus_response_valid && request_write && rst_n;
  assign s_axil_rvalid = bus_response_valid && !request_write && rst_n;
  assign s_axil_bresp = bus_response_code;
  assign s_axil_rresp = bus_response_code;
  assign s_axil_rdata = bus_response_data;

endmodule
