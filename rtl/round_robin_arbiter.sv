// Round-robin arbiter

module round_robin_arbiter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;
  logic [WIDTH-1:0] above_next;

  // first request above the last grant, else the lowest
  assign masked = request & above;

  first_one #(
    .WIDTH (WIDTH)
  ) u_masked (
    .request (masked),
    .select  (masked_first)
  );

  first_one #(
    .WIDTH (WIDTH)
  ) u_any (
    .request (request),
    .select  (request_first)
  );

  assign grant = (|masked) ? masked_first : request_first;

  // bits above the grant get priority next
  assign above_next[0] = 1'b0;

  for (genvar i = 1; i < WIDTH; i++) begin : g_above
    assign above_next[i] = |grant[i-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      above <= '0;
    else if (advance)
      above <= above_next;
  end

endmodule
