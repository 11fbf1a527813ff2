// One-hot select of a field

module select_mux #(
  parameter int ENTRIES = 16,
  parameter int WIDTH = 8
) (
  input  logic [ENTRIES-1:0]       select,
  input  logic [ENTRIES*WIDTH-1:0] data,
  output logic [WIDTH-1:0]         result
);

  // OR each selected column in one wide gate
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit

    logic [ENTRIES-1:0] column;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign column[e] = data[e*WIDTH + b];
    end

    assign result[b] = |(select & column);

  end

endmodule
