// Issue picker of both lanes

module issue_picker
  import firefinch_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [2*CONTEXTS_PER_LANE-1:0] lookup_ready,
  input  logic [2*CONTEXTS_PER_LANE-1:0] bank,
  input  logic [2*CONTEXTS_PER_LANE-1:0] prime_ready,
  input  logic [1:0]                     prime_any,
  input  logic [1:0]                     class_hold,

  input  logic [1:0]                     ready_valid,
  input  logic [2*CONTEXT_W-1:0]         ready_context,

  output logic [1:0]                     issue,
  output logic [1:0]                     issue_prime,
  output logic [1:0]                     issue_class,
  output logic [2*CONTEXTS_PER_LANE-1:0] class0_oldest,
  output logic [2*CONTEXTS_PER_LANE-1:0] class1_oldest,
  output logic [2*CONTEXTS_PER_LANE-1:0] prime_select
);

  localparam int N = CONTEXTS_PER_LANE;

  logic       priority_lane;
  logic [1:0] any_class0;
  logic [1:0] any_class1;
  logic [1:0] any_lookup;
  logic [1:0] any_prime;
  logic [1:0] first_class;
  logic [1:0] class0_first;

  // alternate lane priority every cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_lane <= 1'b0;
    else
      priority_lane <= !priority_lane;
  end

  // find each class's oldest
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic [N-1:0] ready;
    logic [N-1:0] high_bank;
    logic [N-1:0] class0;
    logic [N-1:0] class1;
    logic [N-1:0] prime;

    assign ready = lookup_ready[lane*N +: N];
    assign high_bank = bank[lane*N +: N];
    assign class0 = ready & ~high_bank;
    assign class1 = ready & high_bank;
    assign prime = prime_ready[lane*N +: N];

    age_matrix #(
      .ENTRIES (N)
    ) u_age (
      .clk           (clk),
      .rst_n         (rst_n),
      .update_valid  (ready_valid[lane]),
      .update_select (N'(1) << ready_context[lane*CONTEXT_W +: CONTEXT_W]),
      .candidates_a  (class0),
      .candidates_b  (class1),
      .oldest_a      (class0_oldest[lane*N +: N]),
      .oldest_b      (class1_oldest[lane*N +: N]),
      .a_first       (class0_first[lane])
    );

    // A held class still has its oldest found, so the hold stays off the age compare.
    assign any_class0[lane] = |class0 && !class_hold[0];
    assign any_class1[lane] = |class1 && !class_hold[1];
    assign any_lookup[lane] = any_class0[lane] || any_class1[lane];
    assign any_prime[lane] = prime_any[lane];
    assign first_class[lane] = !(any_class0[lane] && (!any_class1[lane] || class0_first[lane]));

    // take the lowest prime pass
    first_one #(
      .WIDTH (N)
    ) u_prime (
      .request (prime),
      .select  (prime_select[lane*N +: N])
    );

  end

  // pair the lanes on opposite classes, else the priority lane goes alone
  always_comb begin
    logic       p;
    logic       q;
    logic [1:0] pair_fits;
    logic       pair_class;

    p = priority_lane;
    q = !priority_lane;
    pair_fits[0] = any_class0[p] && any_class1[q];
    pair_fits[1] = any_class1[p] && any_class0[q];
    pair_class = (&pair_fits) ? first_class[p] : pair_fits[1];

    issue = 2'b00;
    issue_prime = 2'b00;
    issue_class = 2'b00;

    if (any_prime[p]) begin
      issue[p] = 1'b1;
      issue_prime[p] = 1'b1;
    end else if (any_lookup[p]) begin
      issue[p] = 1'b1;
      issue_class[p] = (!any_prime[q] && |pair_fits) ? pair_class : first_class[p];
    end

    if (any_prime[q]) begin
      issue[q] = 1'b1;
      issue_prime[q] = 1'b1;
    end else if (any_prime[p] || !any_lookup[p]) begin
      issue[q] = any_lookup[q];
      issue_class[q] = first_class[q];
    end else if (|pair_fits) begin
      issue[q] = 1'b1;
      issue_class[q] = !pair_class;
    end
  end

endmodule
