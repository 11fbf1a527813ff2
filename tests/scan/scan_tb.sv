// Scan shift testbench

`timescale 1ps/1ps

module scan_tb;

  parameter int CHAINS = 1;
  parameter int CYCLES = 1;
  parameter int PERIOD = 10000;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  string stimulus_file;
  string response_file;
  integer response;
  integer cycle;

  scan_dut u_dut (
    .clock     (clock),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_tb: +stimulus= and +response= are required");
      $fatal(1);
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");

    // Record scan_out half a period after each rising edge, then drive the next bit
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(PERIOD / 2);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
      if (cycle % 500 == 0)
        $display("scan_tb: cycle %0d of %0d", cycle, CYCLES);
    end
    $fclose(response);
    $finish;
  end

endmodule
