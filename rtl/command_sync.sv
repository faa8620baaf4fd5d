// Snapshot and clear commands carried from APB to core_clk by a toggle handshake.
module command_sync (
  input  logic       apb_clk,
  input  logic       apb_rst_n,
  input  logic       apb_write,
  input  logic [1:0] apb_command,    // bit 0 snapshot, bit 1 clear
  output logic       apb_busy,
  input  logic       core_clk,
  input  logic       core_rst_n,       // APB reset synchronized to core_clk
  input  logic       counters_running, // counters out of reset, changing at core_clk edges
  output logic       snapshot,
  output logic       clear
);

  logic acknowledge_q;

  // APB SIDE
  logic [1:0] pending_q;
  logic [1:0] held_command_q;
  logic       held_tag_q;
  logic       request_q;
  logic [1:0] settled_q;
  logic       acknowledge_sync;
  logic       idle;
  logic       load;

  sync_2ff u_acknowledge_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d(acknowledge_q),
    .q(acknowledge_sync)
  );

  assign idle = settled_q[1] && request_q == acknowledge_sync;
  assign load = idle && pending_q != '0;
  assign apb_busy = !idle || pending_q != '0;

  // The held command has no reset and carries the toggle value that sent it,
  // so a toggle made by an APB reset arrives with a stale tag and does not
  // repeat the last command. Clearing waits for the acknowledge, when the
  // core has taken it.
  always_ff @(posedge apb_clk) begin
    if (load) begin
      held_command_q <= pending_q;
      held_tag_q <= !request_q;
    end else if (idle) begin
      held_command_q <= '0;
    end
  end

  // A write during a transfer waits in pending_q and follows it, merged with
  // any other write that arrives before.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending_q <= '0;
      request_q <= 1'b0;
      settled_q <= '0;
    end else begin
      pending_q <= (load ? 2'b00 : pending_q) | (apb_write ? apb_command : 2'b00);
      request_q <= request_q ^ load;
      settled_q <= {settled_q[0], 1'b1};
    end
  end

  // CORE SIDE
  // The core side follows the APB reset, so a core reset leaves the
  // handshake as it is and puts no command in flight. A command waits
  // while the counters are in reset and is applied after it.
  logic request_sync;
  logic take;
  logic apply;
  logic snapshot_q;
  logic clear_q;

  sync_2ff u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request_q),
    .q(request_sync)
  );

  assign take = request_sync != acknowledge_q && counters_running;
  assign apply = take && held_tag_q == request_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_q <= 1'b0;
      snapshot_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      acknowledge_q <= take ? request_sync : acknowledge_q;
      snapshot_q <= apply & held_command_q[0];
      clear_q <= apply & held_command_q[1];
    end
  end

  assign snapshot = snapshot_q;
  assign clear = clear_q;

endmodule
