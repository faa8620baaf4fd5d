// Admission of frame starts against the countable links, and the ready decisions.
module admission
  import roc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LINKS-1:0]       countable,
  input  logic [REGIONS-1:0]     at_boundary,
  input  logic [REGIONS-1:0]     reserved,
  input  logic [REGIONS-1:0]     held_start,
  input  logic [REGIONS-1:0]     head_start,
  input  logic [REGIONS-1:0]     reserved_start,
  input  logic [REGIONS-1:0]     request_start,
  input  logic [REGIONS-1:0]     waiting_start,
  input  logic [REGIONS-1:0]     waiting_stray,
  input  logic [REGIONS-1:0]     start_presented, // valid with the start flag at the port
  input  logic [REGIONS-1:0]     region_full,     // open frame's link at the payload limit
  output logic [REGIONS-1:0]     admit,
  output logic [REGIONS-1:0]     released,        // reservation released at the last edge
  output logic [REGIONS-1:0]     reserve,
  output logic [REGIONS-1:0]     stray_ready,
  output logic [REGIONS-1:0]     payload_ready,
  output logic [REGIONS-1:0]     below_pointer    // bit r: region r is below the round-robin pointer
);

  localparam int COUNT_BITS = $clog2(REGIONS + 1);
  localparam int BUDGET_BITS = COUNT_BITS + 3;

  // The pointer is kept as a thermometer code, so the rotating order below
  // needs no comparator behind the register.
  logic [REGIONS-1:0] below_pointer_q;

  assign below_pointer = below_pointer_q;

  // ROTATING ORDER
  // preceding[r][j]: region j comes before region r, counting from the pointer
  logic [REGIONS-1:0] preceding [REGIONS];
  logic [REGIONS-1:0] following [REGIONS];

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      for (int j = 0; j < REGIONS; j++) begin
        preceding[r][j] = (j != r) && ((j < r) ^ below_pointer_q[j] ^ below_pointer_q[r]);
        following[r][j] = (j != r) && !((j < r) ^ below_pointer_q[j] ^ below_pointer_q[r]);
      end
    end
  end

  // CLAIMS AND DEMAND
  logic [REGIONS-1:0] reserved_region;
  logic [REGIONS-1:0] taking;         // reserved and taking a start at this edge
  logic [REGIONS-1:0] releasable;     // reserved and taking no start at this edge
  logic [REGIONS-1:0] unreserved;     // at a boundary, free for a new reservation
  logic [REGIONS-1:0] candidate;      // waiting start that a reservation would take
  logic [REGIONS-1:0] demand;

  assign reserved_region = at_boundary & reserved;
  // A reserved region's ready is high, so a start presented there is taken.
  assign taking = reserved_region & start_presented;
  assign releasable = reserved_region & ~start_presented;
  assign unreserved = at_boundary & ~reserved & ~held_start;
  assign candidate = unreserved & waiting_start;
  assign demand = head_start | candidate;

  // AVAILABLE LINKS
  // A(t) = countable - admitted pending starts - reserved regions, in the
  // range -48 to 16.
  localparam int CLAIM_BITS = $clog2(3 * REGIONS + 1);

  logic [COUNT_BITS-1:0] countable_count;
  logic [CLAIM_BITS-1:0] claim_count;
  logic [COUNT_BITS-1:0] unreserved_count;
  logic [COUNT_BITS-1:0] head_count;
  logic [COUNT_BITS-1:0] demand_count;

  ones_count #(.WIDTH(LINKS)) u_countable_count (
    .bits(countable),
    .count(countable_count)
  );

  // Admitted pending starts and reserved regions in one balanced tree
  ones_count #(.WIDTH(3 * REGIONS)) u_claim_count (
    .bits({request_start, reserved_start, reserved_region}),
    .count(claim_count)
  );

  ones_count #(.WIDTH(REGIONS)) u_unreserved_count (
    .bits(unreserved),
    .count(unreserved_count)
  );

  ones_count #(.WIDTH(REGIONS)) u_head_count (
    .bits(head_start),
    .count(head_count)
  );

  ones_count #(.WIDTH(REGIONS)) u_demand_count (
    .bits(demand),
    .count(demand_count)
  );

  logic signed [BUDGET_BITS-1:0] available;
  logic signed [BUDGET_BITS-1:0] available_less_one;
  logic signed [BUDGET_BITS-1:0] demand_all;
  logic signed [BUDGET_BITS-1:0] shortfall;     // demand - A
  logic                          cover_all;
  logic                          any_selected;

  assign available = $signed(BUDGET_BITS'(countable_count)) - $signed(BUDGET_BITS'(claim_count));
  assign available_less_one = $signed(BUDGET_BITS'(countable_count)) - $signed(BUDGET_BITS'(claim_count))
                              - $signed(BUDGET_BITS'(1));
  assign demand_all = $signed(BUDGET_BITS'(unreserved_count)) + $signed(BUDGET_BITS'(head_count));
  assign shortfall = $signed(BUDGET_BITS'(demand_count)) - available;
  assign cover_all = available >= demand_all;
  assign any_selected = demand != '0 && available > 0;

  // DECISIONS PER REGION
  logic [REGIONS-1:0] selected;
  logic [REGIONS-1:0] release_reservation;
  logic [REGIONS-1:0] last_selected;

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic [COUNT_BITS-1:0] demand_position;
    logic [COUNT_BITS-1:0] reserved_behind;     // reserved regions after r in rotating order
    logic [REGIONS-1:0]    taking_sorted;       // those of them taking a start, as a threshold code
    logic signed [BUDGET_BITS-1:0] release_need; // takers behind r that leave r among the last S
    logic                  release_always;      // need of none
    logic [REGIONS-1:0]    release_at;          // bit k: need of k + 1, one-hot from registers
    logic                  last_demand;
    logic                  next_selected;    // the next demand in rotating order is selected too

    ones_count #(.WIDTH(REGIONS)) u_demand_position (
      .bits(demand & preceding[r]),
      .count(demand_position)
    );

    ones_count #(.WIDTH(REGIONS)) u_reserved_behind (
      .bits(reserved_region & following[r]),
      .count(reserved_behind)
    );

    // The port's start flags arrive late in the cycle, so they enter only
    // this network; the rest of the release decision comes from registers.
    ones_sorted #(.WIDTH(REGIONS)) u_taking_behind (
      .bits(taking & following[r]),
      .sorted(taking_sorted)
    );

    // Reservations are released from the end of the rotating order until A
    // is 0 and covers every waiting start. Without the second part an idle
    // region would keep its link for ever while other regions wait. A region
    // taking a start uses its reservation up, so a release never falls on it:
    // r is released when fewer than S releasable regions come after it:
    // reserved_behind - (takers behind r) < S, that is, at least
    // reserved_behind - S + 1 of the reserved regions behind r take a start.
    assign selected[r] = demand[r] && $signed(BUDGET_BITS'(demand_position)) < available;
    assign release_need = $signed(BUDGET_BITS'(reserved_behind)) - shortfall + $signed(BUDGET_BITS'(1));
    assign release_always = release_need <= 0;
    for (genvar k = 0; k < REGIONS; k++) begin : g_need
      assign release_at[k] = release_need == $signed(BUDGET_BITS'(k + 1));
    end
    assign release_reservation[r] = releasable[r] && (release_always || (release_at & taking_sorted) != '0);

    assign last_demand = demand_position == demand_count - 1'b1;
    assign next_selected = $signed(BUDGET_BITS'(demand_position)) < available_less_one;
    assign last_selected[r] = selected[r] && (last_demand || !next_selected);
  end

  assign admit = head_start & selected;
  assign reserve = unreserved & (cover_all ? '1 : (candidate & selected));
  // RELEASES
  // A release takes effect through this register: the intake reads its ready
  // and reservation low in the next cycle. It is cleared through its data
  // input, so region_ready never changes between edges.
  logic [REGIONS-1:0] released_q;

  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    released_q <= rst_n ? release_reservation : '0;
  end
  // verilator lint_on SYNCASYNCNET

  assign released = released_q;
  assign stray_ready = unreserved & waiting_stray;
  assign payload_ready = ~region_full | request_start | reserved_start;

  // ROUND-ROBIN POINTER
  // One past the last region that was admitted or reserved in rotating order.
  // Region 15 as the last one wraps the pointer to 0, which clears every bit.
  logic [REGIONS-1:0] below_pointer_next;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      below_pointer_next[r] = 1'b0;
      for (int k = r; k < REGIONS - 1; k++) begin
        below_pointer_next[r] = below_pointer_next[r] | last_selected[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below_pointer_q <= '0;
    end else if (any_selected) begin
      below_pointer_q <= below_pointer_next;
    end
  end

  // CHECKS
  logic [COUNT_BITS-1:0] admit_count;
  logic [COUNT_BITS-1:0] reserve_count;

  ones_count #(.WIDTH(REGIONS)) u_admit_count (
    .bits(admit),
    .count(admit_count)
  );

  ones_count #(.WIDTH(REGIONS)) u_reserve_count (
    .bits(reserve),
    .count(reserve_count)
  );

  // The linter takes the hold-off in reset for a synchronous use of rst_n
  // verilator lint_off SYNCASYNCNET
  within_budget: assert property (@(posedge clk) disable iff (!rst_n)
    (admit == '0 && reserve == '0)
    || $signed(BUDGET_BITS'(admit_count)) + $signed(BUDGET_BITS'(reserve_count)) <= available);
  one_last_selected: assert property (@(posedge clk) disable iff (!rst_n)
    (last_selected & (last_selected - 1'b1)) == '0);
  pointer_moves_on_selection: assert property (@(posedge clk) disable iff (!rst_n)
    any_selected == (selected != '0));
  release_frees_a_link: assert property (@(posedge clk) disable iff (!rst_n)
    (release_reservation & taking) == '0);

  for (genvar r = 0; r < REGIONS; r++) begin : g_check_region
    last_selected_in_order: assert property (@(posedge clk) disable iff (!rst_n)
      last_selected[r] == (selected[r] && (demand & following[r] & selected) == '0));
  end
  // verilator lint_on SYNCASYNCNET

endmodule
