// Four-state check of the control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  import firefinch_pkg::*;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;
  logic checking = 1'b0;
  int errors = 0;
  int cycles = 0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 1'b0;
  logic [16:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = 4'hf;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  wire [TOP_SCAN_CHAINS-1:0] scan_out;

  firefinch_dfa dut (
    .clk            (clk),
    .ctrl_clk       (ctrl_clk),
    .rst_n          (rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks with aligned rising edges
  always #0.5555 clk = ~clk;
  always #1.111 ctrl_clk = ~ctrl_clk;

  // check every control output on each clk edge
  always @(posedge clk) begin
    if (checking) begin
      cycles = cycles + 1;
      // Icarus 13 reports every concatenation unknown in $isunknown, so reduce with XOR
      if ((^{s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
             s_axil_arready, s_axil_rvalid}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("xcheck: unknown control output at %0t: tready=%b tvalid=%b awready=%b wready=%b bvalid=%b arready=%b rvalid=%b",
                   $time, s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                   s_axil_arready, s_axil_rvalid);
      end
    end
  end

  initial begin
    $display("xcheck: both resets asserted");
    repeat (12) @(posedge ctrl_clk);
    checking = 1'b1;
    $display("xcheck: checking control outputs during reset");
    repeat (8) @(posedge ctrl_clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    $display("xcheck: resets released, running the flow sweep");
    repeat (400) @(posedge clk);
    $display("xcheck: %0d cycles checked, %0d with an unknown control output", cycles, errors);
    if (errors == 0 && cycles > 400)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
