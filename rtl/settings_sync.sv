// Settings carried from their APB copy to core_clk by a toggle handshake with held data.
module settings_sync
  import roc_pkg::*;
(
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic [LINKS-1:0] apb_link_mask,
  input  logic [15:0]      apb_frame_length,
  input  logic             apb_written,
  output logic             apb_busy,
  output logic             apb_settings_valid,
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic [LINKS-1:0] link_mask,
  output logic [15:0]      frame_length,
  output logic             settings_valid
);

  logic acknowledge_q;
  logic settings_valid_q;

  // APB SIDE
  logic [LINKS-1:0] held_mask_q;
  logic [15:0]      held_length_q;
  logic             request_q;
  logic             changed_q;
  logic [1:0]       settled_q;
  logic             acknowledge_sync;
  logic             valid_sync;
  logic             idle;
  logic             load;

  sync_2ff u_acknowledge_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_sync)
  );

  sync_2ff u_valid_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(settings_valid_q),
    .q(valid_sync)
  );

  // After an APB reset the synchronizers restart from zero, so no transfer
  // starts until they show the core's acknowledge again.
  assign idle = settled_q[1] && request_q == acknowledge_sync;
  assign load = idle && (changed_q || !valid_sync);
  assign apb_busy = !idle;
  assign apb_settings_valid = valid_sync;

  // The held copy has no reset, so an APB reset never changes it under a core capture
  always_ff @(posedge apb_clk) begin
    if (load) begin
      held_mask_q <= apb_link_mask;
      held_length_q <= apb_frame_length;
    end
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_q <= 1'b0;
      changed_q <= 1'b1;
      settled_q <= '0;
    end else begin
      request_q <= request_q ^ load;
      changed_q <= apb_written | (changed_q & !load);
      settled_q <= {settled_q[0], 1'b1};
    end
  end

  // CORE SIDE
  logic             request_sync;
  logic [LINKS-1:0] link_mask_q;
  logic [15:0]      frame_length_q;

  sync_2ff u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request_q),
    .q(request_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_q <= 1'b0;
      settings_valid_q <= 1'b0;
      link_mask_q <= '0;
      frame_length_q <= FRAME_LENGTH_RESET;
    end else if (request_sync != acknowledge_q) begin
      acknowledge_q <= request_sync;
      settings_valid_q <= 1'b1;
      link_mask_q <= held_mask_q;
      frame_length_q <= held_length_q;
    end
  end

  assign link_mask = link_mask_q;
  assign frame_length = frame_length_q;
  assign settings_valid = settings_valid_q;

endmodule
