`timescale 1ns/1ps

module slice_grants_tb;

  import roc_pkg::*;

  logic                                core_clk = 1'b0;
  logic                                core_rst_n = 1'b0;
  logic [REGIONS*WORD_BITS-1:0]        bcast_data = '0;
  logic [REGIONS-1:0]                  bcast_valid = '0;
  logic [REGIONS-1:0]                  bcast_last = '0;
  logic [LINKS_PER_SLICE-1:0]          alloc_start = '0;
  logic [LINKS_PER_SLICE*REGION_BITS-1:0] alloc_region = '0;
  logic [LINKS_PER_SLICE*QUEUE_COUNT_BITS-1:0] queue_words;
  logic [LINKS_PER_SLICE-1:0]          link_locked;
  logic [LINKS_PER_SLICE-1:0]          link_event_sent;
  logic [LINKS_PER_SLICE-1:0]          link_event_lost;
  logic [LINKS_PER_SLICE-1:0]          link_event_lock_loss;
  logic [LINKS_PER_SLICE*10-1:0]       link_symbol;
  logic [SLICE_CHAINS-1:0]             scan_out;
  int                                  grants = 9;
  bit                                  unfinished = 0;      // the first frame has no last word

  link_slice dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bcast_data(bcast_data),
    .bcast_valid(bcast_valid),
    .bcast_last(bcast_last),
    .alloc_start(alloc_start),
    .alloc_region(alloc_region),
    .queue_words(queue_words),
    .link_locked(link_locked),
    .link_event_sent(link_event_sent),
    .link_event_lost(link_event_lost),
    .link_event_lock_loss(link_event_lock_loss),
    .link_symbol(link_symbol),
    .link_lock('1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #3.571 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("grants=%d", grants));
    unfinished = $test$plusargs("unfinished");
    repeat (4) @(posedge core_clk);
    #1.0 core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    // ONE-WORD FRAMES TO LINK 0
    // One grant a cycle and none sent in between, so the ninth breaks the rule,
    // and so does the second if the first frame is still open.
    for (int frame = 0; frame < grants; frame++) begin
      #1.0;
      alloc_start = 4'b0001;
      alloc_region = '0;
      alloc_region[3:0] = 4'(frame);
      bcast_valid = '0;
      bcast_last = '0;
      bcast_valid[frame] = 1'b1;
      bcast_last[frame] = !(unfinished && frame == 0);
      bcast_data[frame*WORD_BITS +: WORD_BITS] = 32'hC0DE_0000 + frame;
      @(posedge core_clk);
    end
    #1.0;
    alloc_start = '0;
    bcast_valid = '0;
    bcast_last = '0;

    repeat (2) @(posedge core_clk);
    $display("slice_grants_tb: %0d frames granted", grants);
    $finish;
  end

endmodule
