// The allocator with the settings handshake, its committed counts and beside
// them the mutant's counts, which take the same words sent.
module sent_line_counts
  import roc_pkg::*;
#(
  parameter bit HOLD_RESET = 1'b1,    // 0: a reset of one edge, which the top never gives
  parameter bit LEMMAS = 1'b1         // 0: the counts alone
)
(
  input  logic                              core_clk,
  input  logic                              reset_request,
  input  logic                              apb_clk,
  input  logic                              apb_rst_n,
  input  logic [LINKS-1:0]                  apb_link_mask,
  input  logic [15:0]                       apb_frame_length,
  input  logic                              apb_written,
  input  logic [LINKS-1:0]                  link_locked,
  input  logic [LINKS-1:0]                  frame_sent,
  input  logic [REGIONS-1:0]                request_start,
  input  logic [REGIONS-1:0]                below_pointer,
  input  logic [REGIONS-1:0]                bcast_valid,
  input  logic [REGIONS-1:0]                bcast_last,
  input  logic [LINKS*QUEUE_COUNT_BITS-1:0] queue_words
);

  // CORE RESET
  // The top's synchronizer holds the core reset low for at least two edges of
  // core_clk, and releases it just after an edge. A request holds it low for
  // its own cycle and the next, so every low run covers two edges or more.
  logic reset_hold;
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    reset_hold <= reset_request;
  end

  assign core_reset_n = !(reset_request || HOLD_RESET && reset_hold);

  // The run starts in reset
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset_request);
    end
  end

  // SETTINGS
  // The proof cuts the APB side free (request toggle and held data).
  logic             settings_valid;
  logic [LINKS-1:0] link_mask;
  logic [15:0]      frame_length;
  logic             apb_busy;
  logic             apb_settings_valid;

  settings_sync u_settings_sync (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_link_mask(apb_link_mask),
    .apb_frame_length(apb_frame_length),
    .apb_written(apb_written),
    .apb_busy(apb_busy),
    .apb_settings_valid(apb_settings_valid),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .link_mask(link_mask),
    .frame_length(frame_length),
    .settings_valid(settings_valid)
  );

  // ALLOCATION
  logic [LINKS*QUEUE_COUNT_BITS-1:0] committed;
  logic [LINKS*LINKS-1:0]            ahead;
  logic [LINKS-1:0]                  frame_room;
  logic [LINKS-1:0]                  word_room;
  logic [LINKS-1:0]                  alloc_start;
  logic [LINKS*REGION_BITS-1:0]      alloc_region;
  logic [LINKS-1:0]                  countable;
  logic [LINKS-1:0]                  word_sent;
  logic [REGIONS-1:0]                region_full;

  allocator u_allocator (
    .clk(core_clk),
    .rst_n(core_reset_n),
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

  committed_words u_original_committed (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .queue_words(queue_words),
    .word_sent(word_sent),
    .committed_q(committed),
    .ahead_q(ahead),
    .frame_room_q(frame_room),
    .word_room_q(word_room)
  );

  logic [LINKS*QUEUE_COUNT_BITS-1:0] mutant_committed;
  logic [LINKS*LINKS-1:0]            mutant_ahead;
  logic [LINKS-1:0]                  mutant_frame_room;
  logic [LINKS-1:0]                  mutant_word_room;

  committed_words_mutant u_mutant_committed (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .queue_words(queue_words),
    .word_sent(word_sent),
    .committed_q(mutant_committed),
    .ahead_q(mutant_ahead),
    .frame_room_q(mutant_frame_room),
    .word_room_q(mutant_word_room)
  );

  // COUNTS APART ONLY WHILE NOTHING READS THEM
  // The mutant's delay line keeps what it held when a reset began and shifts
  // in zeros through the reset, so two edges in reset leave at most its two
  // upper bits apart from the original's. They are gone before the
  // handshake's synchronizer can show a request, so the counts that differ
  // meet no valid settings and no receiving link.
  localparam int SENT_STAGES = 4;

  logic [SENT_STAGES-1:0] line_apart [LINKS];
  logic                   counts_apart;

  always_comb begin
    counts_apart = mutant_committed != committed || mutant_ahead != ahead
                   || mutant_frame_room != frame_room || mutant_word_room != word_room;
    for (int l = 0; l < LINKS; l++) begin
      line_apart[l] = u_mutant_committed.sent_line[l] ^ u_original_committed.sent_line[l];
    end
    if (core_reset_n) begin
      assert (!counts_apart || !settings_valid && u_allocator.receiving_q == '0);
      for (int l = 0; l < LINKS && LEMMAS; l++) begin
        assert (line_apart[l][1:0] == '0);
        if (line_apart[l][2]) begin
          assert (!u_settings_sync.u_request_sync.meta);
        end
        if (line_apart[l] != '0) begin
          assert (!u_settings_sync.u_request_sync.q && !u_settings_sync.acknowledge_q && !settings_valid);
        end
      end
      if (!settings_valid && LEMMAS) begin
        assert (u_allocator.receiving_q == '0 && u_allocator.alloc_start_q == '0);
      end
    end
  end

endmodule
