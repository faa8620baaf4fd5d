// Link state, grant pool and the one-cycle grant of every admitted start.
module allocator
  import roc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              settings_valid,
  input  logic [LINKS-1:0]                  link_mask,
  input  logic [LINKS-1:0]                  link_locked,     // registered in the top
  input  logic [LINKS-1:0]                  frame_sent,      // registered in the top
  input  logic [REGIONS-1:0]                request_start,
  input  logic [REGIONS-1:0]                below_pointer,   // thermometer code of the round-robin pointer
  input  logic [REGIONS-1:0]                bcast_valid,
  input  logic [REGIONS-1:0]                bcast_last,
  input  logic [LINKS*QUEUE_COUNT_BITS-1:0] committed,       // ranking counts of the previous cycle
  input  logic [LINKS*LINKS-1:0]            ahead,
  input  logic [LINKS-1:0]                  frame_room,
  input  logic [LINKS-1:0]                  word_room,
  output logic [LINKS-1:0]                  alloc_start,
  output logic [LINKS*REGION_BITS-1:0]      alloc_region,
  output logic [LINKS-1:0]                  countable,
  output logic [LINKS-1:0]                  word_sent,
  output logic [REGIONS-1:0]                region_full
);

  localparam int COUNT_BITS = $clog2(REGIONS + 1);
  localparam int FIFO_BITS = $clog2(BOUNDARY_DEPTH + 1);

  // LINK STATE
  logic [LINKS-1:0]          alloc_start_q;
  logic [REGION_BITS-1:0]    region_q [LINKS];     // region of the current or last grant
  logic [LINKS-1:0]          receiving_q;          // from alloc_start to the frame's last cycle
  logic [HOLDOFF_CYCLES-1:0] holdoff_q [LINKS];
  logic [FIFO_BITS-1:0]      frames_q [LINKS];     // granted and not yet sent
  logic [LINKS-1:0]          live_q;
  logic [LEAVE_CYCLES-2:0]   leave_q [LINKS];

  assign alloc_start = alloc_start_q;

  for (genvar l = 0; l < LINKS; l++) begin : g_alloc_region
    assign alloc_region[l*REGION_BITS +: REGION_BITS] = region_q[l];
  end

  // FRAME END AND WORDS SENT
  logic [LINKS-1:0] frame_last;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      frame_last[l] = receiving_q[l] & bcast_last[region_q[l]];
      word_sent[l] = receiving_q[l] & bcast_valid[region_q[l]];
    end
  end

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_full[r] = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        if (receiving_q[l] && !word_room[l] && region_q[l] == REGION_BITS'(r)) begin
          region_full[r] = 1'b1;
        end
      end
    end
  end

  // GRANT POOL
  logic [LINKS-1:0] live;
  logic [LINKS-1:0] stopped;
  logic [LINKS-1:0] leaving;
  logic [LINKS-1:0] eligible;
  logic [LINKS-1:0] pool;

  assign live = {LINKS{settings_valid}} & ~link_mask & link_locked;
  assign stopped = live_q & ~live & ~receiving_q;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      leaving[l] = stopped[l] | (leave_q[l] != '0);
      eligible[l] = settings_valid
                    && !receiving_q[l]
                    && holdoff_q[l] == '0
                    && frames_q[l] < FIFO_BITS'(BOUNDARY_DEPTH)
                    && frame_room[l];
    end
  end

  assign countable = eligible & live;
  assign pool = eligible & (live | leaving);

  // ORDER OF THE ADMITTED STARTS
  logic [REGIONS-1:0]    start_before [REGIONS];
  logic [COUNT_BITS-1:0] start_order [REGIONS];
  logic [COUNT_BITS-1:0] request_count;

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      for (int j = 0; j < REGIONS; j++) begin
        start_before[r][j] = (j != r) && ((j < r) ^ below_pointer[j] ^ below_pointer[r]);
      end
    end
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_order
    ones_count #(.WIDTH(REGIONS)) u_order (
      .bits(request_start & start_before[r]),
      .count(start_order[r])
    );
  end

  ones_count #(.WIDTH(REGIONS)) u_request_count (
    .bits(request_start),
    .count(request_count)
  );

  // RANK IN THE POOL
  // A link in the pool only through its leave window ranks after every
  // countable link, so it takes a start only when no countable link is free.
  // Links of the same kind keep the order of their committed words.
  logic [LINKS-1:0]      ranked_ahead [LINKS];   // ranked_ahead[l][m]: link m ranks before link l
  logic [COUNT_BITS-1:0] pool_rank [LINKS];

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      for (int m = 0; m < LINKS; m++) begin
        if (live[l]) begin
          ranked_ahead[l][m] = live[m] & ahead[LINKS*m + l];
        end else begin
          ranked_ahead[l][m] = live[m] | ahead[LINKS*m + l];
        end
      end
    end
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_rank
    ones_count #(.WIDTH(LINKS)) u_rank (
      .bits(pool & ranked_ahead[l]),
      .count(pool_rank[l])
    );
  end

  // GRANT
  // The k-th admitted start in rotating order takes the k-th pool link in rank
  // order. The start orders are exactly 0 to request_count - 1, so a pool link
  // is granted when its rank is below request_count. The match only picks the
  // region number.
  logic [REGIONS-1:0]     match [LINKS];
  logic [LINKS-1:0]       grant;
  logic [REGION_BITS-1:0] grant_region [LINKS];

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      grant_region[l] = '0;
      for (int r = 0; r < REGIONS; r++) begin
        match[l][r] = pool[l] & request_start[r] & (pool_rank[l] == start_order[r]);
        if (match[l][r]) begin
          grant_region[l] = grant_region[l] | REGION_BITS'(r);
        end
      end
      grant[l] = pool[l] && pool_rank[l] < request_count;
    end
  end

  // Both frame counts are ready before the grant selects one
  logic [FIFO_BITS-1:0] frames_kept [LINKS];
  logic [FIFO_BITS-1:0] frames_added [LINKS];

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      frames_kept[l] = frames_q[l] - FIFO_BITS'(frame_sent[l]);
      frames_added[l] = frames_q[l] + FIFO_BITS'(!frame_sent[l]);
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_start_q <= '0;
      receiving_q <= '0;
      live_q <= '0;
      for (int l = 0; l < LINKS; l++) begin
        region_q[l] <= '0;
        holdoff_q[l] <= '0;
        frames_q[l] <= '0;
        leave_q[l] <= '0;
      end
    end else begin
      alloc_start_q <= grant;
      receiving_q <= grant | (receiving_q & ~frame_last);
      live_q <= live;
      for (int l = 0; l < LINKS; l++) begin
        if (grant[l]) begin
          region_q[l] <= grant_region[l];
        end
        holdoff_q[l] <= {holdoff_q[l][HOLDOFF_CYCLES-2:0], frame_last[l]};
        frames_q[l] <= grant[l] ? frames_added[l] : frames_kept[l];
        leave_q[l] <= {leave_q[l][LEAVE_CYCLES-3:0], stopped[l]};
      end
    end
  end

  // CHECKS
  logic [LINKS-1:0] granted_to [REGIONS];

  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      for (int l = 0; l < LINKS; l++) begin
        granted_to[r][l] = match[l][r];
      end
    end
  end

  // The linter takes the hold-off in reset for a synchronous use of rst_n
  // verilator lint_off SYNCASYNCNET
  for (genvar r = 0; r < REGIONS; r++) begin : g_check_region
    start_granted_once: assert property (@(posedge clk) disable iff (!rst_n)
      !request_start[r] || (granted_to[r] != '0 && (granted_to[r] & (granted_to[r] - 1'b1)) == '0));
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_check_link
    grant_from_pool: assert property (@(posedge clk) disable iff (!rst_n)
      grant[l] == (match[l] != '0) && (match[l] & (match[l] - 1'b1)) == '0);
    grant_not_receiving: assert property (@(posedge clk) disable iff (!rst_n)
      !(grant[l] && receiving_q[l]));
    frames_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
      !(frame_sent[l] && frames_q[l] == '0));
    for (genvar m = 0; m < LINKS; m++) begin : g_other
      if (m != l) begin : g_pair
        grant_fewest_words: assert property (@(posedge clk) disable iff (!rst_n)
          !(grant[l] && countable[m] && !grant[m])
          || committed[l*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] <= committed[m*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS]);
        countable_before_leaving: assert property (@(posedge clk) disable iff (!rst_n)
          !(grant[l] && !live[l] && countable[m] && !grant[m]));
      end
    end
  end
  // verilator lint_on SYNCASYNCNET

endmodule
