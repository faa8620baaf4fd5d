// The allocator and its committed counts behind both reset synchronizers,
// with the settings handshake that gates every grant, as the top connects them.
module allocation_reset_path
  import roc_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              apb_clk,
  input  logic                              apb_rst_n,
  input  logic [LINKS-1:0]                  apb_link_mask,
  input  logic [15:0]                       apb_frame_length,
  input  logic                              apb_written,
  output logic                              apb_busy,
  output logic                              apb_settings_valid,
  output logic [15:0]                       frame_length,
  input  logic [LINKS-1:0]                  link_locked,
  input  logic [LINKS-1:0]                  frame_sent,
  input  logic [REGIONS-1:0]                request_start,
  input  logic [REGIONS-1:0]                below_pointer,
  input  logic [REGIONS-1:0]                bcast_valid,
  input  logic [REGIONS-1:0]                bcast_last,
  input  logic [LINKS*QUEUE_COUNT_BITS-1:0] queue_words,
  output logic [LINKS-1:0]                  alloc_start,
  output logic [LINKS*REGION_BITS-1:0]      alloc_region,
  output logic [LINKS-1:0]                  countable,
  output logic [REGIONS-1:0]                region_full
);

  logic core_reset_n;
  logic apb_reset_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(core_reset_n)
  );

  reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(apb_reset_n)
  );

  // SETTINGS
  logic             settings_valid;
  logic [LINKS-1:0] link_mask;

  settings_sync u_settings_sync (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_reset_n),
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
  logic [LINKS-1:0]                  word_sent;

  allocator u_allocator (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .*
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

endmodule
