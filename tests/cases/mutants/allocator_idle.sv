// Two allocators in the same state and with the same inputs, but for the
// committed counts and what the counts rank, while the settings are not valid
// and no link is receiving.
module allocator_idle
  import roc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              settings_valid,
  input  logic [LINKS-1:0]                  link_mask,
  input  logic [LINKS-1:0]                  link_locked,
  input  logic [LINKS-1:0]                  frame_sent,
  input  logic [REGIONS-1:0]                request_start,
  input  logic [REGIONS-1:0]                below_pointer,
  input  logic [REGIONS-1:0]                bcast_valid,
  input  logic [REGIONS-1:0]                bcast_last,
  input  logic [LINKS*QUEUE_COUNT_BITS-1:0] committed,
  input  logic [LINKS*LINKS-1:0]            ahead,
  input  logic [LINKS-1:0]                  frame_room,
  input  logic [LINKS-1:0]                  word_room,
  input  logic [LINKS*QUEUE_COUNT_BITS-1:0] other_committed,
  input  logic [LINKS*LINKS-1:0]            other_ahead,
  input  logic [LINKS-1:0]                  other_frame_room,
  input  logic [LINKS-1:0]                  other_word_room
);

  logic [LINKS-1:0]             alloc_start;
  logic [LINKS*REGION_BITS-1:0] alloc_region;
  logic [LINKS-1:0]             countable;
  logic [LINKS-1:0]             word_sent;
  logic [REGIONS-1:0]           region_full;
  logic [LINKS-1:0]             other_alloc_start;
  logic [LINKS*REGION_BITS-1:0] other_alloc_region;
  logic [LINKS-1:0]             other_countable;
  logic [LINKS-1:0]             other_word_sent;
  logic [REGIONS-1:0]           other_region_full;

  allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .settings_valid(settings_valid),
    .link_mask(link_mask),
    .link_locked(link_locked),
    .frame_sent(frame_sent),
    .request_start(request_start),
    .below_pointer(below_pointer),
    .bcast_valid(bcast_valid),
    .bcast_last(bcast_last),
    .committed(committed),
    .ahead(ahead),
    .frame_room(frame_room),
    .word_room(word_room),
    .alloc_start(alloc_start),
    .alloc_region(alloc_region),
    .countable(countable),
    .word_sent(word_sent),
    .region_full(region_full)
  );

  allocator u_other_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .settings_valid(settings_valid),
    .link_mask(link_mask),
    .link_locked(link_locked),
    .frame_sent(frame_sent),
    .request_start(request_start),
    .below_pointer(below_pointer),
    .bcast_valid(bcast_valid),
    .bcast_last(bcast_last),
    .committed(other_committed),
    .ahead(other_ahead),
    .frame_room(other_frame_room),
    .word_room(other_word_room),
    .alloc_start(other_alloc_start),
    .alloc_region(other_alloc_region),
    .countable(other_countable),
    .word_sent(other_word_sent),
    .region_full(other_region_full)
  );

  // ONE EDGE FROM ANY STATE
  // Both start in the same state, which is otherwise free. After one edge
  // every register must still agree.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic state_alike;

  always_comb begin
    state_alike = u_other_allocator.alloc_start_q == u_allocator.alloc_start_q
                  && u_other_allocator.receiving_q == u_allocator.receiving_q
                  && u_other_allocator.live_q == u_allocator.live_q;
    for (int l = 0; l < LINKS; l++) begin
      state_alike = state_alike
                    && u_other_allocator.region_q[l] == u_allocator.region_q[l]
                    && u_other_allocator.holdoff_q[l] == u_allocator.holdoff_q[l]
                    && u_other_allocator.frames_q[l] == u_allocator.frames_q[l]
                    && u_other_allocator.leave_q[l] == u_allocator.leave_q[l];
    end
    if (first) begin
      assume (state_alike);
      assume (!settings_valid && u_allocator.receiving_q == '0);
      assert (other_alloc_start == alloc_start);
      assert (other_alloc_region == alloc_region);
      assert (other_countable == countable);
      assert (other_word_sent == word_sent);
      assert (other_region_full == region_full);
    end else begin
      assert (state_alike);
    end
  end

endmodule
