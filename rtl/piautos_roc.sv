// Readout concentrator top: region intakes, allocator, counters, APB, backbone and four link slices.
module piautos_roc
  import roc_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [REGIONS*WORD_BITS-1:0] region_data,
  input  logic [REGIONS-1:0]           region_valid,
  input  logic [REGIONS-1:0]           region_sof,
  input  logic [REGIONS-1:0]           region_eof,
  output logic [REGIONS-1:0]           region_ready,
  output logic [LINKS*10-1:0]          link_symbol,
  input  logic [LINKS-1:0]             link_lock,
  input  logic [BACKBONE_BITS-1:0]     backbone_in,
  output logic [BACKBONE_BITS-1:0]     backbone_out,
  input  logic                         apb_clk,
  input  logic                         apb_rst_n,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int L = LINKS_PER_SLICE;

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_core_reset_n;   // APB reset in core_clk: snapshot bank, command handshake's core side
  logic counter_reset_n;    // core reset of the counters, asserting at a core_clk edge

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_reset_n)
  );

  reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(apb_reset_n)
  );

  reset_sync u_apb_core_reset (
    .clk(core_clk),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(apb_core_reset_n)
  );

  counter_reset u_counter_reset (
    .clk(core_clk),
    .sync_rst_n(core_reset_n),
    .rst_pin_n(core_rst_n),
    .test_mode(test_mode),
    .counter_rst_n(counter_reset_n)
  );

  // BACKBONE
  backbone u_backbone (
    .clk(core_clk),
    .backbone_in(backbone_in),
    .backbone_out(backbone_out)
  );

  // SETTINGS IN THE CORE
  logic [LINKS-1:0] link_mask;
  logic [15:0]      frame_length;
  logic             settings_valid;

  // REGION INTAKES
  logic [REGIONS-1:0]           at_boundary;
  logic [REGIONS-1:0]           reserved;
  logic [REGIONS-1:0]           held_start;
  logic [REGIONS-1:0]           head_start;
  logic [REGIONS-1:0]           reserved_start;
  logic [REGIONS-1:0]           request_start;
  logic [REGIONS-1:0]           waiting_start;
  logic [REGIONS-1:0]           waiting_stray;
  logic [REGIONS-1:0]           start_presented;
  logic [REGIONS-1:0]           admit;
  logic [REGIONS-1:0]           released;
  logic [REGIONS-1:0]           reserve;
  logic [REGIONS-1:0]           stray_ready;
  logic [REGIONS-1:0]           payload_ready;
  logic [REGIONS*WORD_BITS-1:0] bcast_data;
  logic [REGIONS-1:0]           bcast_valid;
  logic [REGIONS-1:0]           bcast_last;
  logic [REGIONS-1:0]           region_frame;
  logic [REGIONS-1:0]           region_id_error;
  logic [REGIONS-1:0]           region_length_error;
  logic [REGIONS-1:0]           region_stray;

  for (genvar r = 0; r < REGIONS; r++) begin : g_intake
    region_intake u_intake (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .test_mode(test_mode),
      .port_data(region_data[r*WORD_BITS +: WORD_BITS]),
      .port_valid(region_valid[r]),
      .port_sof(region_sof[r]),
      .port_eof(region_eof[r]),
      .port_ready(region_ready[r]),
      .frame_length(frame_length),
      .at_boundary(at_boundary[r]),
      .reserved(reserved[r]),
      .held_start(held_start[r]),
      .head_start(head_start[r]),
      .reserved_start(reserved_start[r]),
      .request_start(request_start[r]),
      .waiting_start(waiting_start[r]),
      .waiting_stray(waiting_stray[r]),
      .start_presented(start_presented[r]),
      .admit(admit[r]),
      .released(released[r]),
      .reserve(reserve[r]),
      .stray_ready(stray_ready[r]),
      .payload_ready(payload_ready[r]),
      .bcast_data(bcast_data[r*WORD_BITS +: WORD_BITS]),
      .bcast_valid(bcast_valid[r]),
      .bcast_last(bcast_last[r]),
      .event_frame(region_frame[r]),
      .event_id_error(region_id_error[r]),
      .event_length_error(region_length_error[r]),
      .event_stray(region_stray[r])
    );
  end

  // SLICE RETURN REGISTERS
  // Lock and counter pulses come from the south edge of each slice, so they
  // are registered once before any decision uses them. The allocator sees a
  // lock as high while either of its last two samples is, so that a single
  // low sample, such as a serializer's phase adjustment, leaves the link live.
  logic [LINKS*QUEUE_COUNT_BITS-1:0] queue_words;
  logic [LINKS-1:0]                  link_locked;
  logic [LINKS-1:0]                  link_event_sent;
  logic [LINKS-1:0]                  link_event_lost;
  logic [LINKS-1:0]                  link_event_lock_loss;
  logic [LINKS-1:0]                  link_locked_q;
  logic [LINKS-1:0]                  link_locked_filtered_q;   // low after two low samples
  logic [LINKS-1:0]                  link_sent_q;
  logic [LINKS-1:0]                  link_lost_q;
  logic [LINKS-1:0]                  link_lock_loss_q;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      link_locked_q <= '0;
      link_locked_filtered_q <= '0;
      link_sent_q <= '0;
      link_lost_q <= '0;
      link_lock_loss_q <= '0;
    end else begin
      link_locked_q <= link_locked;
      link_locked_filtered_q <= link_locked | link_locked_q;
      link_sent_q <= link_event_sent;
      link_lost_q <= link_event_lost;
      link_lock_loss_q <= link_event_lock_loss;
    end
  end

  // ADMISSION AND ALLOCATION
  logic [REGIONS-1:0]                below_pointer;
  logic [LINKS-1:0]                  countable;
  logic [LINKS-1:0]                  word_sent;
  logic [REGIONS-1:0]                region_full;
  logic [LINKS*QUEUE_COUNT_BITS-1:0] committed;
  logic [LINKS*LINKS-1:0]            ahead;
  logic [LINKS-1:0]                  frame_room;
  logic [LINKS-1:0]                  word_room;
  logic [LINKS-1:0]                  alloc_start;
  logic [LINKS*REGION_BITS-1:0]      alloc_region;

  admission u_admission (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .countable(countable),
    .at_boundary(at_boundary),
    .reserved(reserved),
    .held_start(held_start),
    .head_start(head_start),
    .reserved_start(reserved_start),
    .request_start(request_start),
    .waiting_start(waiting_start),
    .waiting_stray(waiting_stray),
    .start_presented(start_presented),
    .region_full(region_full),
    .admit(admit),
    .released(released),
    .reserve(reserve),
    .stray_ready(stray_ready),
    .payload_ready(payload_ready),
    .below_pointer(below_pointer)
  );

  allocator u_allocator (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .settings_valid(settings_valid),
    .link_mask(link_mask),
    .link_locked(link_locked_filtered_q),
    .frame_sent(link_sent_q),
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

  committed_words u_committed_words (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .queue_words(queue_words),
    .word_sent(word_sent),
    .committed_q(committed),
    .ahead_q(ahead),
    .frame_room_q(frame_room),
    .word_room_q(word_room)
  );

  // LINK SLICES
  link_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .bcast_data(bcast_data),
    .bcast_valid(bcast_valid),
    .bcast_last(bcast_last),
    .alloc_start(alloc_start[0*L +: L]),
    .alloc_region(alloc_region[0*L*REGION_BITS +: L*REGION_BITS]),
    .queue_words(queue_words[0*L*QUEUE_COUNT_BITS +: L*QUEUE_COUNT_BITS]),
    .link_locked(link_locked[0*L +: L]),
    .link_event_sent(link_event_sent[0*L +: L]),
    .link_event_lost(link_event_lost[0*L +: L]),
    .link_event_lock_loss(link_event_lock_loss[0*L +: L]),
    .link_symbol(link_symbol[0*L*10 +: L*10]),
    .link_lock(link_lock[0*L +: L]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  link_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .bcast_data(bcast_data),
    .bcast_valid(bcast_valid),
    .bcast_last(bcast_last),
    .alloc_start(alloc_start[1*L +: L]),
    .alloc_region(alloc_region[1*L*REGION_BITS +: L*REGION_BITS]),
    .queue_words(queue_words[1*L*QUEUE_COUNT_BITS +: L*QUEUE_COUNT_BITS]),
    .link_locked(link_locked[1*L +: L]),
    .link_event_sent(link_event_sent[1*L +: L]),
    .link_event_lost(link_event_lost[1*L +: L]),
    .link_event_lock_loss(link_event_lock_loss[1*L +: L]),
    .link_symbol(link_symbol[1*L*10 +: L*10]),
    .link_lock(link_lock[1*L +: L]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  link_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .bcast_data(bcast_data),
    .bcast_valid(bcast_valid),
    .bcast_last(bcast_last),
    .alloc_start(alloc_start[2*L +: L]),
    .alloc_region(alloc_region[2*L*REGION_BITS +: L*REGION_BITS]),
    .queue_words(queue_words[2*L*QUEUE_COUNT_BITS +: L*QUEUE_COUNT_BITS]),
    .link_locked(link_locked[2*L +: L]),
    .link_event_sent(link_event_sent[2*L +: L]),
    .link_event_lost(link_event_lost[2*L +: L]),
    .link_event_lock_loss(link_event_lock_loss[2*L +: L]),
    .link_symbol(link_symbol[2*L*10 +: L*10]),
    .link_lock(link_lock[2*L +: L]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  link_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .bcast_data(bcast_data),
    .bcast_valid(bcast_valid),
    .bcast_last(bcast_last),
    .alloc_start(alloc_start[3*L +: L]),
    .alloc_region(alloc_region[3*L*REGION_BITS +: L*REGION_BITS]),
    .queue_words(queue_words[3*L*QUEUE_COUNT_BITS +: L*QUEUE_COUNT_BITS]),
    .link_locked(link_locked[3*L +: L]),
    .link_event_sent(link_event_sent[3*L +: L]),
    .link_event_lost(link_event_lost[3*L +: L]),
    .link_event_lock_loss(link_event_lock_loss[3*L +: L]),
    .link_symbol(link_symbol[3*L*10 +: L*10]),
    .link_lock(link_lock[3*L +: L]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(scan_out[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS])
  );
  // The top's own chains are stitched in the layout
  logic unused_scan;

  assign unused_scan = ^scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // COUNTERS
  logic                    snapshot;
  logic                    clear;
  logic [16*4*REGIONS-1:0] region_snapshot;
  logic [16*3*LINKS-1:0]   link_snapshot;

  status_counters u_counters (
    .clk(core_clk),
    .rst_n(counter_reset_n),
    .bank_rst_n(apb_core_reset_n),
    .test_mode(test_mode),
    .region_frame(region_frame),
    .region_id_error(region_id_error),
    .region_length_error(region_length_error),
    .region_stray(region_stray),
    .link_sent(link_sent_q),
    .link_lost(link_lost_q),
    .link_lock_loss(link_lock_loss_q),
    .snapshot(snapshot),
    .clear(clear),
    .region_snapshot(region_snapshot),
    .link_snapshot(link_snapshot)
  );

  // APB AND CROSSINGS
  logic [LINKS-1:0] apb_link_mask;
  logic [15:0]      apb_frame_length;
  logic             settings_written;
  logic             command_write;
  logic [1:0]       command;
  logic             settings_busy;
  logic             command_busy;
  logic             apb_settings_valid;

  apb_slave u_apb (
    .clk(apb_clk),
    .rst_n(apb_reset_n),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .link_mask(apb_link_mask),
    .frame_length(apb_frame_length),
    .settings_written(settings_written),
    .command_write(command_write),
    .command(command),
    .settings_busy(settings_busy),
    .command_busy(command_busy),
    .settings_valid(apb_settings_valid),
    .region_snapshot(region_snapshot),
    .link_snapshot(link_snapshot)
  );

  settings_sync u_settings_sync (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_reset_n),
    .apb_link_mask(apb_link_mask),
    .apb_frame_length(apb_frame_length),
    .apb_written(settings_written),
    .apb_busy(settings_busy),
    .apb_settings_valid(apb_settings_valid),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .link_mask(link_mask),
    .frame_length(frame_length),
    .settings_valid(settings_valid)
  );

  command_sync u_command_sync (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_reset_n),
    .apb_write(command_write),
    .apb_command(command),
    .apb_busy(command_busy),
    .core_clk(core_clk),
    .core_rst_n(apb_core_reset_n),
    .counters_running(counter_reset_n),
    .snapshot(snapshot),
    .clear(clear)
  );

endmodule
