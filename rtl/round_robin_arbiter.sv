// Round-robin arbiter

module round_robin_arbiter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] chosen;
  logic [WIDTH-1:0] below;

  // prefer requests above the last grant
  assign masked = request & above;
  assign chosen = (|masked) ? masked : request;

  // grant the lowest, rotate past it
  assign below[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_below
    assign below[i] = |chosen[i-1:0];
  end

  assign grant = chosen & ~below;

  always_ff @(posedge clk) begin
    if (!rst_n)
      above <= '0;
    else if (advance)
      above <= below;
  end

endmodule
