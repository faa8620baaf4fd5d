module slice_input_check
  import roc_pkg::*;
(
  input logic                       core_clk,
  input logic                       core_rst_n,
  input logic [LINKS_PER_SLICE-1:0] alloc_start,
  input logic [LINKS_PER_SLICE-1:0] link_event_sent
);

  // FRAMES GRANTED AND NOT YET SENT
  // A sent frame leaves the count two cycles after its link_event_sent pulse,
  // because the top sees the pulse through its return register and its frame
  // count.
  logic [LINKS_PER_SLICE-1:0] sent_early;
  logic [LINKS_PER_SLICE-1:0] sent_late;
  int                         outstanding [LINKS_PER_SLICE];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sent_early <= '0;
      sent_late <= '0;
      for (int l = 0; l < LINKS_PER_SLICE; l++)
        outstanding[l] <= 0;
    end else begin
      for (int l = 0; l < LINKS_PER_SLICE; l++) begin
        if (alloc_start[l] === 1'b1 && outstanding[l] >= BOUNDARY_DEPTH)
          $error("slice input rule: %m link %0d granted with %0d frames granted and not yet sent", l, outstanding[l]);
        outstanding[l] <= outstanding[l] + int'(alloc_start[l] === 1'b1) - int'(sent_late[l] === 1'b1);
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
  .alloc_start(alloc_start),
  .link_event_sent(link_event_sent)
);
