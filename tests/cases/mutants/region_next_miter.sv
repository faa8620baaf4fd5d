// A link slice beside its mutant, on shared inputs that keep the slice input
// rule on link 1, the mutated link.
`define ORIGINAL u_original.g_link[1]
`define MUTANT u_mutant.g_link[1]
`define ORIGINAL_LINK u_original.g_link[l]
`define MUTANT_LINK u_mutant.g_link[l]

module region_next_miter
  import roc_pkg::*;
(
  input  logic                                   core_rst_n,
  input  logic [REGIONS*WORD_BITS-1:0]           bcast_data,
  input  logic [REGIONS-1:0]                     bcast_valid,
  input  logic [REGIONS-1:0]                     bcast_last,
  input  logic [LINKS_PER_SLICE-1:0]             alloc_start,
  input  logic [LINKS_PER_SLICE*REGION_BITS-1:0] alloc_region,
  input  logic [LINKS_PER_SLICE-1:0]             link_lock
);

  localparam int L = LINKS_PER_SLICE;

  logic core_clk;

  clock_source u_clock_source (
    .clk(core_clk)
  );

  // SLICES
  logic [L*QUEUE_COUNT_BITS-1:0] original_queue_words;
  logic [L-1:0]                  original_link_locked;
  logic [L-1:0]                  original_sent;
  logic [L-1:0]                  original_lost;
  logic [L-1:0]                  original_lock_loss;
  logic [L*10-1:0]               original_symbol;
  logic [SLICE_CHAINS-1:0]       original_scan_out;
  logic [L*QUEUE_COUNT_BITS-1:0] mutant_queue_words;
  logic [L-1:0]                  mutant_link_locked;
  logic [L-1:0]                  mutant_sent;
  logic [L-1:0]                  mutant_lost;
  logic [L-1:0]                  mutant_lock_loss;
  logic [L*10-1:0]               mutant_symbol;
  logic [SLICE_CHAINS-1:0]       mutant_scan_out;

  link_slice u_original (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bcast_data(bcast_data),
    .bcast_valid(bcast_valid),
    .bcast_last(bcast_last),
    .alloc_start(alloc_start),
    .alloc_region(alloc_region),
    .queue_words(original_queue_words),
    .link_locked(original_link_locked),
    .link_event_sent(original_sent),
    .link_event_lost(original_lost),
    .link_event_lock_loss(original_lock_loss),
    .link_symbol(original_symbol),
    .link_lock(link_lock),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(original_scan_out)
  );

  link_slice_mutant u_mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bcast_data(bcast_data),
    .bcast_valid(bcast_valid),
    .bcast_last(bcast_last),
    .alloc_start(alloc_start),
    .alloc_region(alloc_region),
    .queue_words(mutant_queue_words),
    .link_locked(mutant_link_locked),
    .link_event_sent(mutant_sent),
    .link_event_lost(mutant_lost),
    .link_event_lock_loss(mutant_lock_loss),
    .link_symbol(mutant_symbol),
    .link_lock(link_lock),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(mutant_scan_out)
  );

  // START
  // The run starts in reset, and registers without a reset power up alike in
  // both slices, as the two stand for one chip.
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
      assume (u_mutant.bcast_data_q == u_original.bcast_data_q);
    end
  end

  for (genvar l = 0; l < L; l++) begin : g_start
    always_comb begin
      if (!started) begin
        assume (`MUTANT_LINK.u_select.select_data == `ORIGINAL_LINK.u_select.select_data);
        assume (`MUTANT_LINK.u_queue.write_data == `ORIGINAL_LINK.u_queue.write_data);
        assume (`MUTANT_LINK.u_queue.read_word == `ORIGINAL_LINK.u_queue.read_word);
        assume (`MUTANT_LINK.u_framer.word_rest == `ORIGINAL_LINK.u_framer.word_rest);
        assume (`MUTANT_LINK.u_framer.crc == `ORIGINAL_LINK.u_framer.crc);
        assume (`MUTANT_LINK.u_write_gate.u_gate.enable_latched == `ORIGINAL_LINK.u_write_gate.u_gate.enable_latched);
      end
    end
  end

  // SLICE INPUT RULE ON LINK 1
  // A grant never meets a link that still takes a frame, nor one with 8
  // frames granted and not yet counted as sent (from the third cycle after
  // link_event_sent).
  logic                   port_bound;
  logic [REGION_BITS-1:0] port_region;
  logic                   port_bound_q;
  logic [REGION_BITS-1:0] port_region_q;
  logic [REGION_BITS-1:0] region_now;
  logic [3:0]             outstanding;
  logic                   sent_early;
  logic                   sent_late;

  assign region_now = alloc_start[1] ? alloc_region[REGION_BITS +: REGION_BITS] : port_region;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_bound <= 1'b0;
      port_region <= '0;
      port_bound_q <= 1'b0;
      port_region_q <= '0;
      outstanding <= '0;
      sent_early <= 1'b0;
      sent_late <= 1'b0;
    end else begin
      port_bound <= (alloc_start[1] | port_bound) & ~bcast_last[region_now];
      port_region <= region_now;
      port_bound_q <= port_bound;
      port_region_q <= port_region;
      outstanding <= outstanding + 4'(alloc_start[1]) - 4'(sent_late);
      sent_early <= original_sent[1];
      sent_late <= sent_early;
    end
  end

  always_comb begin
    assume (!(alloc_start[1] && port_bound));
    assume (!(alloc_start[1] && outstanding >= 4'(BOUNDARY_DEPTH)));
  end

  // SLICE OUTPUTS
  always_comb begin
    assert (mutant_queue_words == original_queue_words);
    assert (mutant_symbol == original_symbol);
    assert (mutant_sent == original_sent);
    assert (mutant_lost == original_lost);
    assert (mutant_link_locked == original_link_locked);
    assert (mutant_lock_loss == original_lock_loss);
    assert (mutant_scan_out == original_scan_out);
  end

  // REGISTERS THAT STAY EQUAL
  always_comb begin
    assert (u_mutant.bcast_valid_q == u_original.bcast_valid_q);
    assert (u_mutant.bcast_last_q == u_original.bcast_last_q);
    assert (u_mutant.bcast_data_q == u_original.bcast_data_q);
    assert (u_mutant.alloc_start_q == u_original.alloc_start_q);
    assert (u_mutant.alloc_region_q == u_original.alloc_region_q);
    assert (u_mutant.lock_q == u_original.lock_q);
    assert (u_mutant.lock_previous == u_original.lock_previous);
  end

  for (genvar l = 0; l < L; l++) begin : g_alike
    // SRAMs as boxes, where equal pins give equal read data
    always_comb begin
      assume (`MUTANT_LINK.u_queue.ram_read_data == `ORIGINAL_LINK.u_queue.ram_read_data);
      assert (`MUTANT_LINK.u_queue.write_valid == `ORIGINAL_LINK.u_queue.write_valid);
      assert (`MUTANT_LINK.u_queue.write_pointer == `ORIGINAL_LINK.u_queue.write_pointer);
      assert (`MUTANT_LINK.u_queue.write_data == `ORIGINAL_LINK.u_queue.write_data);
      assert (`MUTANT_LINK.read_request == `ORIGINAL_LINK.read_request);
      assert (`MUTANT_LINK.u_queue.read_pointer == `ORIGINAL_LINK.u_queue.read_pointer);
    end

    always_comb begin
      assert (`MUTANT_LINK.u_write_gate.u_gate.enable_latched == `ORIGINAL_LINK.u_write_gate.u_gate.enable_latched);
      assert (`MUTANT_LINK.u_select.bound == `ORIGINAL_LINK.u_select.bound);
      assert (`MUTANT_LINK.u_select.bound_region == `ORIGINAL_LINK.u_select.bound_region);
      assert (`MUTANT_LINK.u_select.select_open == `ORIGINAL_LINK.u_select.select_open);
      assert (`MUTANT_LINK.u_select.select_valid == `ORIGINAL_LINK.u_select.select_valid);
      assert (`MUTANT_LINK.u_select.select_last == `ORIGINAL_LINK.u_select.select_last);
      assert (`MUTANT_LINK.u_select.select_region == `ORIGINAL_LINK.u_select.select_region);
      assert (`MUTANT_LINK.u_select.select_data == `ORIGINAL_LINK.u_select.select_data);
      assert (`MUTANT_LINK.u_queue.write_open == `ORIGINAL_LINK.u_queue.write_open);
      assert (`MUTANT_LINK.u_queue.write_last == `ORIGINAL_LINK.u_queue.write_last);
      assert (`MUTANT_LINK.u_queue.write_region == `ORIGINAL_LINK.u_queue.write_region);
      assert (`MUTANT_LINK.u_queue.queue_words == `ORIGINAL_LINK.u_queue.queue_words);
      assert (`MUTANT_LINK.u_queue.entry_closed == `ORIGINAL_LINK.u_queue.entry_closed);
      assert (`MUTANT_LINK.u_queue.head_index == `ORIGINAL_LINK.u_queue.head_index);
      assert (`MUTANT_LINK.u_queue.tail_index == `ORIGINAL_LINK.u_queue.tail_index);
      assert (`MUTANT_LINK.u_queue.entry_count == `ORIGINAL_LINK.u_queue.entry_count);
      assert (`MUTANT_LINK.u_queue.head_valid == `ORIGINAL_LINK.u_queue.head_valid);
      assert (`MUTANT_LINK.u_queue.head_entry_closed == `ORIGINAL_LINK.u_queue.head_entry_closed);
      assert (`MUTANT_LINK.u_queue.head_end == `ORIGINAL_LINK.u_queue.head_end);
      assert (`MUTANT_LINK.u_queue.read_word == `ORIGINAL_LINK.u_queue.read_word);
      for (int i = 0; i < BOUNDARY_DEPTH; i++) begin
        assert (`MUTANT_LINK.u_queue.entry_end[i] == `ORIGINAL_LINK.u_queue.entry_end[i]);
      end
      assert (`MUTANT_LINK.u_framer.state == `ORIGINAL_LINK.u_framer.state);
      assert (`MUTANT_LINK.u_framer.symbol_data == `ORIGINAL_LINK.u_framer.symbol_data);
      assert (`MUTANT_LINK.u_framer.symbol_control == `ORIGINAL_LINK.u_framer.symbol_control);
      assert (`MUTANT_LINK.u_framer.read_wait == `ORIGINAL_LINK.u_framer.read_wait);
      assert (`MUTANT_LINK.u_framer.read_pipe == `ORIGINAL_LINK.u_framer.read_pipe);
      assert (`MUTANT_LINK.u_framer.word_rest == `ORIGINAL_LINK.u_framer.word_rest);
      assert (`MUTANT_LINK.u_framer.crc == `ORIGINAL_LINK.u_framer.crc);
      assert (`MUTANT_LINK.u_encoder.code == `ORIGINAL_LINK.u_encoder.code);
      assert (`MUTANT_LINK.u_encoder.disparity == `ORIGINAL_LINK.u_encoder.disparity);
      assert (`MUTANT_LINK.symbol_q == `ORIGINAL_LINK.symbol_q);
      assert (`MUTANT_LINK.end_at_encoder == `ORIGINAL_LINK.end_at_encoder);
      assert (`MUTANT_LINK.end_at_output == `ORIGINAL_LINK.end_at_output);
      if (l != 1) begin
        assert (`MUTANT_LINK.u_queue.head_region == `ORIGINAL_LINK.u_queue.head_region);
        for (int i = 0; i < BOUNDARY_DEPTH; i++) begin
          assert (`MUTANT_LINK.u_queue.entry_region[i] == `ORIGINAL_LINK.u_queue.entry_region[i]);
        end
      end
    end
  end

  // BOUNDARY FIFO REGIONS
  // The mutant rewrites the region of the entry at the tail, which is in use
  // only while the FIFO holds 8 frames. It then holds the head frame, whose
  // start character and region byte are already out, so the regions of the
  // two slices may differ in that entry only. Eight frames in the FIFO never
  // meet an idle framer or its end character, because the rule leaves no room
  // for a ninth frame until the third cycle after the head's link_event_sent.
  typedef enum logic [3:0] {
    IDLE,
    START,
    HEADER,
    PAYLOAD0,
    PAYLOAD1,
    PAYLOAD2,
    PAYLOAD3,
    FILL,
    CRC_HIGH,
    CRC_LOW,
    FINISH
  } state_t;

  logic [3:0]                           state;
  logic [$clog2(BOUNDARY_DEPTH):0]      entry_count;
  logic [$clog2(BOUNDARY_DEPTH)-1:0]    head_index;
  logic [$clog2(BOUNDARY_DEPTH)-1:0]    last_index;
  logic [BOUNDARY_DEPTH-1:0]            in_use;
  logic                                 head_started;
  logic [5:0]                           in_flight;

  always_comb begin
    state = `ORIGINAL.u_framer.state;
    entry_count = `ORIGINAL.u_queue.entry_count;
    head_index = `ORIGINAL.u_queue.head_index;
    last_index = `ORIGINAL.u_queue.tail_index - 1'b1;
    head_started = state != IDLE && state != FINISH && state != START;
    for (int i = 0; i < BOUNDARY_DEPTH; i++) begin
      in_use[i] = 4'(3'(i - head_index)) < entry_count;
    end
    in_flight = 6'(entry_count) + 6'(u_original.alloc_start_q[1]) + 6'(`ORIGINAL.u_select.select_open)
                + 6'(`ORIGINAL.u_queue.write_open) + 6'(state == FINISH) + 6'(`ORIGINAL.end_at_encoder)
                + 6'(`ORIGINAL.end_at_output) + 6'(original_sent[1]) + 6'(sent_early) + 6'(sent_late);

    if (core_rst_n) begin
      for (int i = 0; i < BOUNDARY_DEPTH; i++) begin
        if (in_use[i] && !(3'(i) == head_index && head_started)) begin
          assert (`MUTANT.u_queue.entry_region[i] == `ORIGINAL.u_queue.entry_region[i]);
        end
      end
      if (`ORIGINAL.u_queue.head_valid && !head_started) begin
        assert (`MUTANT.u_queue.head_region == `ORIGINAL.u_queue.head_region);
      end

      // Frames of link 1 as the rule counts them
      assert (6'(outstanding) == in_flight);
      assert (outstanding <= 4'(BOUNDARY_DEPTH));
      assert (!(entry_count == 4'(BOUNDARY_DEPTH) && (state == IDLE || state == FINISH)));
      assert (state != IDLE || entry_count <= 1);
      assert (!(head_started || state == START) || entry_count != 0);
      assert (`ORIGINAL.u_queue.head_valid == (entry_count != 0));
      assert (3'(head_index + 3'(entry_count)) == `ORIGINAL.u_queue.tail_index);
      assert (`ORIGINAL.u_queue.head_entry_closed == `ORIGINAL.u_queue.entry_closed[head_index]);
      assert (`ORIGINAL.u_select.bound == port_bound_q);
      assert (!port_bound_q || `ORIGINAL.u_select.bound_region == port_region_q);
      for (int i = 0; i < BOUNDARY_DEPTH; i++) begin
        if (in_use[i] && 3'(i) != last_index) begin
          assert (`ORIGINAL.u_queue.entry_closed[i]);
        end
      end
      if (`ORIGINAL.u_queue.write_open && entry_count != 0) begin
        assert (`ORIGINAL.u_queue.entry_closed[last_index]);
      end
      assert (!(u_original.alloc_start_q[1] && `ORIGINAL.u_select.bound));
      if (`ORIGINAL.u_select.select_open && `ORIGINAL.u_queue.write_open) begin
        assert (`ORIGINAL.u_queue.write_last);
      end
      if (`ORIGINAL.u_select.select_open && !`ORIGINAL.u_queue.write_open && entry_count != 0) begin
        assert (`ORIGINAL.u_queue.entry_closed[last_index] || `ORIGINAL.u_queue.write_last);
      end
      if (entry_count != 0 && !`ORIGINAL.u_queue.write_open && !`ORIGINAL.u_queue.entry_closed[last_index]) begin
        assert (`ORIGINAL.u_select.bound || `ORIGINAL.u_select.select_last || `ORIGINAL.u_queue.write_last);
      end
    end
  end

endmodule
