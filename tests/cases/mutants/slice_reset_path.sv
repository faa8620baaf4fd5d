// One link slice behind the core reset synchronizer, as the top connects it.
module slice_reset_path
  import roc_pkg::*;
(
  input  logic                                        core_clk,
  input  logic                                        core_rst_n,
  input  logic [REGIONS*WORD_BITS-1:0]                bcast_data,
  input  logic [REGIONS-1:0]                          bcast_valid,
  input  logic [REGIONS-1:0]                          bcast_last,
  input  logic [LINKS_PER_SLICE-1:0]                  alloc_start,
  input  logic [LINKS_PER_SLICE*REGION_BITS-1:0]      alloc_region,
  output logic [LINKS_PER_SLICE*QUEUE_COUNT_BITS-1:0] queue_words,
  output logic [LINKS_PER_SLICE-1:0]                  link_locked,
  output logic [LINKS_PER_SLICE-1:0]                  link_event_sent,
  output logic [LINKS_PER_SLICE-1:0]                  link_event_lost,
  output logic [LINKS_PER_SLICE-1:0]                  link_event_lock_loss,
  output logic [LINKS_PER_SLICE*10-1:0]               link_symbol,
  input  logic [LINKS_PER_SLICE-1:0]                  link_lock
);

  logic core_reset_n;
  logic [SLICE_CHAINS-1:0] unused_scan;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(core_reset_n)
  );

  link_slice u_slice (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(unused_scan),
    .*
  );

endmodule
