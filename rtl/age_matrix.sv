// Ready-order matrix of one lane

module age_matrix #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               update_valid,
  input  logic [ENTRIES-1:0] update_select,
  input  logic [ENTRIES-1:0] candidates_a,
  input  logic [ENTRIES-1:0] candidates_b,
  output logic [ENTRIES-1:0] oldest_a,
  output logic [ENTRIES-1:0] oldest_b,
  output logic               a_first
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // order[pair(i, j)] is set when i became ready before j, for i < j
  logic [PAIRS-1:0]           order;
  logic [ENTRIES*ENTRIES-1:0] older;
  logic [ENTRIES-1:0]         oldest_any;

  function automatic int pair(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // move the updated entry behind every other
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) begin
          if (!rst_n)
            order[pair(i, j)] <= 1'b1;
          else if (update_valid && update_select[i])
            order[pair(i, j)] <= 1'b0;
          else if (update_valid && update_select[j])
            order[pair(i, j)] <= 1'b1;
        end
      end
    end
  end

  // expand to the full relation, older[i*ENTRIES + j] when j is older than i
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (j < i) begin : g_below
        assign older[i*ENTRIES + j] = order[pair(j, i)];
      end else if (j > i) begin : g_above
        assign older[i*ENTRIES + j] = !order[pair(i, j)];
      end else begin : g_self
        assign older[i*ENTRIES + j] = 1'b0;
      end
    end
  end

  // find the oldest candidates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_oldest

    logic [ENTRIES-1:0] older_column;

    assign older_column = older[i*ENTRIES +: ENTRIES];
    assign oldest_a[i] = candidates_a[i] && !(|(candidates_a & older_column));
    assign oldest_b[i] = candidates_b[i] && !(|(candidates_b & older_column));
    assign oldest_any[i] = (candidates_a[i] || candidates_b[i]) && !(|((candidates_a | candidates_b) & older_column));

  end

  assign a_first = |(oldest_any & candidates_a);

endmodule
