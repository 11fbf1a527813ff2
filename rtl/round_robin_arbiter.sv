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

  // first request above the last grant, else the lowest
  assign masked = request & above;
  assign grant = (|masked) ? masked & (~masked + WIDTH'(1)) : request & (~request + WIDTH'(1));

  always_ff @(posedge clk) begin
    if (!rst_n)
      above <= '0;
    else if (advance)
      above <= ~((grant << 1) - WIDTH'(1));
  end

endmodule
