module slice_input_check
  import roc_pkg::*;
(
  input logic                                   core_clk,
  input logic                                   core_rst_n,
  input logic [REGIONS-1:0]                     bcast_last,
  input logic [LINKS_PER_SLICE-1:0]             alloc_start,
  input logic [LINKS_PER_SLICE*REGION_BITS-1:0] alloc_region,
  input logic [LINKS_PER_SLICE-1:0]             link_event_sent
);

  // LINKS TAKING A FRAME
  // From the grant up to the broadcast cycle with the frame's last flag.
  logic [LINKS_PER_SLICE-1:0] taking;
  logic [REGION_BITS-1:0]     taking_region [LINKS_PER_SLICE];

  // FRAMES GRANTED AND NOT YET SENT
  // A sent frame leaves the count in the third cycle after its
  // link_event_sent pulse, as the top sees the pulse through its return
  // register and its frame count.
  logic [LINKS_PER_SLICE-1:0] sent_early;
  logic [LINKS_PER_SLICE-1:0] sent_late;
  int                         outstanding [LINKS_PER_SLICE];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taking <= '0;
      sent_early <= '0;
      sent_late <= '0;
      for (int l = 0; l < LINKS_PER_SLICE; l++) begin
        taking_region[l] <= '0;
        outstanding[l] <= 0;
      end
    end else begin
      for (int l = 0; l < LINKS_PER_SLICE; l++) begin
        logic                   granted;
        logic [REGION_BITS-1:0] region;
        granted = alloc_start[l] === 1'b1;
        region = granted ? alloc_region[l*REGION_BITS +: REGION_BITS] : taking_region[l];
        if (granted && taking[l])
          $error("slice input rule: %m link %0d granted while it takes a frame of region %0d", l, taking_region[l]);
        if (granted && outstanding[l] >= BOUNDARY_DEPTH)
          $error("slice input rule: %m link %0d granted with %0d frames granted and not yet sent", l, outstanding[l]);
        taking[l] <= (granted || taking[l]) && bcast_last[region] !== 1'b1;
        taking_region[l] <= region;
        outstanding[l] <= outstanding[l] + int'(granted) - int'(sent_late[l] === 1'b1);
      end
      sent_early <= link_event_sent;
      sent_late <= sent_early;
    end
  end

endmodule

// Every slice instance, at the top or alone
bind link_slice slice_input_check u_input_check (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .bcast_last(bcast_last),
  .alloc_start(alloc_start),
  .alloc_region(alloc_region),
  .link_event_sent(link_event_sent)
);
