// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;
  logic released_n;
  logic pipe1_n;
  logic pipe2_n;

  // assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // bypass the synchroniser in test mode
  assign released_n = test_mode ? rst_n : stage2_n;

  // Two plain flops re-time the assertion too, so every synchronous reset and port
  // gate in the domain sees the reset on the same clock edge.
  always_ff @(posedge clk) begin
    pipe1_n <= released_n;
    pipe2_n <= pipe1_n;
  end

  assign rst_sync_n = pipe2_n;

endmodule
