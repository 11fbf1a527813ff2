// Lowest set bit

module first_one #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] select
);

  // gate each bit by one wide OR of those below
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    if (i == 0) begin : g_lowest
      assign select[i] = request[i];
    end else begin : g_upper
      assign select[i] = request[i] && !(|request[i-1:0]);
    end
  end

endmodule
