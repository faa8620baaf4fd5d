// One region intake behind the core reset synchronizer, as the top connects it.
module intake_reset_path
  import roc_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [WORD_BITS-1:0] port_data,
  input  logic                 port_valid,
  input  logic                 port_sof,
  input  logic                 port_eof,
  output logic                 port_ready,
  input  logic [15:0]          frame_length,
  output logic                 at_boundary,
  output logic                 reserved,
  output logic                 held_start,
  output logic                 head_start,
  output logic                 reserved_start,
  output logic                 request_start,
  output logic                 waiting_start,
  output logic                 waiting_stray,
  output logic                 start_presented,
  input  logic                 admit,
  input  logic                 released,
  input  logic                 reserve,
  input  logic                 stray_ready,
  input  logic                 payload_ready,
  output logic [WORD_BITS-1:0] bcast_data,
  output logic                 bcast_valid,
  output logic                 bcast_last,
  output logic                 event_frame,
  output logic                 event_id_error,
  output logic                 event_length_error,
  output logic                 event_stray
);

  logic core_reset_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .sync_rst_n(core_reset_n)
  );

  region_intake u_intake (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(1'b0),
    .*
  );

endmodule
