// Status counters per region and per link, with the snapshot bank read over APB.
module status_counters
  import roc_pkg::*;
#(
  localparam int REGION_COUNTERS = 4,
  localparam int LINK_COUNTERS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  bank_rst_n,
  input  logic                                  test_mode,
  input  logic [REGIONS-1:0]                    region_frame,
  input  logic [REGIONS-1:0]                    region_id_error,
  input  logic [REGIONS-1:0]                    region_length_error,
  input  logic [REGIONS-1:0]                    region_stray,
  input  logic [LINKS-1:0]                      link_sent,
  input  logic [LINKS-1:0]                      link_lost,
  input  logic [LINKS-1:0]                      link_lock_loss,
  input  logic                                  snapshot,
  input  logic                                  clear,
  output logic [16*REGION_COUNTERS*REGIONS-1:0] region_snapshot,   // region r, counter k at 16*(4r+k)
  output logic [16*LINK_COUNTERS*LINKS-1:0]     link_snapshot      // link l, counter k at 16*(3l+k)
);

  // REGION GROUPS
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    counter_group #(.COUNTERS(REGION_COUNTERS)) u_group (
      .clk(clk),
      .rst_n(rst_n),
      .bank_rst_n(bank_rst_n),
      .test_mode(test_mode),
      .events({region_stray[r], region_length_error[r], region_id_error[r], region_frame[r]}),
      .snapshot(snapshot),
      .clear(clear),
      .snapshot_values(region_snapshot[16*REGION_COUNTERS*r +: 16*REGION_COUNTERS])
    );
  end

  // LINK GROUPS
  for (genvar l = 0; l < LINKS; l++) begin : g_link
    counter_group #(.COUNTERS(LINK_COUNTERS)) u_group (
      .clk(clk),
      .rst_n(rst_n),
      .bank_rst_n(bank_rst_n),
      .test_mode(test_mode),
      .events({link_lock_loss[l], link_lost[l], link_sent[l]}),
      .snapshot(snapshot),
      .clear(clear),
      .snapshot_values(link_snapshot[16*LINK_COUNTERS*l +: 16*LINK_COUNTERS])
    );
  end

endmodule
