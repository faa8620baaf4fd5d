// Link slice: crossbar, queues, framers and encoders of LINKS_PER_SLICE links.
module link_slice
  import roc_pkg::*;
(
  input  logic                                             core_clk,
  input  logic                                             core_rst_n,
  input  logic [REGIONS*WORD_BITS-1:0]                     bcast_data,
  input  logic [REGIONS-1:0]                               bcast_valid,
  input  logic [REGIONS-1:0]                               bcast_last,
  input  logic [LINKS_PER_SLICE-1:0]                       alloc_start,
  input  logic [LINKS_PER_SLICE*REGION_BITS-1:0]           alloc_region,
  output logic [LINKS_PER_SLICE*QUEUE_COUNT_BITS-1:0]      queue_words,
  output logic [LINKS_PER_SLICE-1:0]                       link_locked,
  output logic [LINKS_PER_SLICE-1:0]                       link_event_sent,
  output logic [LINKS_PER_SLICE-1:0]                       link_event_lost,
  output logic [LINKS_PER_SLICE-1:0]                       link_event_lock_loss,
  output logic [LINKS_PER_SLICE*10-1:0]                    link_symbol,
  input  logic [LINKS_PER_SLICE-1:0]                       link_lock,
  input  logic                                             scan_en,
  input  logic                                             test_mode,
  input  logic [SLICE_CHAINS-1:0]                          scan_in,
  output logic [SLICE_CHAINS-1:0]                          scan_out
);

  localparam int L = LINKS_PER_SLICE;

  // K28.5 for positive disparity, the encoder's reset code
  localparam logic [9:0] IDLE_CODE = 10'b110000_0101;

  // INPUT REGISTERS BY THE NORTH PINS
  logic [REGIONS*WORD_BITS-1:0] bcast_data_q;
  logic [REGIONS-1:0]           bcast_valid_q;
  logic [REGIONS-1:0]           bcast_last_q;
  logic [L-1:0]                 alloc_start_q;
  logic [L*REGION_BITS-1:0]     alloc_region_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bcast_valid_q <= '0;
      bcast_last_q <= '0;
      alloc_start_q <= '0;
      alloc_region_q <= '0;
    end else begin
      bcast_valid_q <= bcast_valid;
      bcast_last_q <= bcast_last;
      alloc_start_q <= alloc_start;
      alloc_region_q <= alloc_region;
    end
  end

  always_ff @(posedge core_clk) begin
    bcast_data_q <= bcast_data;
  end

  // LOCK REGISTERS BY THE SOUTH PINS
  logic [L-1:0] lock_q;
  logic [L-1:0] lock_previous;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lock_q <= '0;
      lock_previous <= '0;
    end else begin
      lock_q <= link_lock;
      lock_previous <= lock_q;
    end
  end

  assign link_locked = lock_q;

  // LINKS
  logic [L-1:0] end_on_link;      // end character on link_symbol

  for (genvar l = 0; l < L; l++) begin : g_link
    logic                   write_clk;
    logic                   select_open;
    logic                   select_valid;
    logic                   select_last;
    logic [REGION_BITS-1:0] select_region;
    logic [WORD_BITS-1:0]   select_data;
    logic                   select_busy;
    logic                   write_busy;
    logic                   read_request;
    logic                   frame_pop;
    logic                   head_ready;
    logic                   head_closed;
    logic [REGION_BITS-1:0] head_region;
    logic [WORD_BITS-1:0]   read_word;
    logic [7:0]             symbol_data;
    logic                   symbol_control;
    logic                   frame_end;
    logic [9:0]             code;

    // Write path clock, running while the link is bound, its pipeline drains
    // or the reset is low, so that the reset also acts at a clock edge
    clock_gate u_write_gate (
      .clk(core_clk),
      .enable(select_busy | write_busy | !core_rst_n),
      .test_enable(test_mode),
      .gated_clk(write_clk)
    );

    link_select u_select (
      .clk(write_clk),
      .rst_n(core_rst_n),
      .bcast_data(bcast_data_q),
      .bcast_valid(bcast_valid_q),
      .bcast_last(bcast_last_q),
      .alloc_start(alloc_start_q[l]),
      .alloc_region(alloc_region_q[l*REGION_BITS +: REGION_BITS]),
      .select_open(select_open),
      .select_valid(select_valid),
      .select_last(select_last),
      .select_region(select_region),
      .select_data(select_data),
      .select_busy(select_busy)
    );

    link_queue u_queue (
      .clk(core_clk),
      .write_clk(write_clk),
      .rst_n(core_rst_n),
      .select_open(select_open),
      .select_valid(select_valid),
      .select_last(select_last),
      .select_region(select_region),
      .select_data(select_data),
      .write_busy(write_busy),
      .read_request(read_request),
      .frame_pop(frame_pop),
      .head_ready(head_ready),
      .head_closed(head_closed),
      .head_region(head_region),
      .read_word(read_word),
      .queue_words(queue_words[l*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS])
    );

    framer u_framer (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .head_ready(head_ready),
      .head_closed(head_closed),
      .head_region(head_region),
      .read_word(read_word),
      .read_request(read_request),
      .frame_pop(frame_pop),
      .symbol_data(symbol_data),
      .symbol_control(symbol_control),
      .frame_end(frame_end)
    );

    encoder_8b10b u_encoder (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .data(symbol_data),
      .control(symbol_control),
      .code(code)
    );

    // OUTPUT REGISTER BY THE SOUTH PINS
    logic [9:0] symbol_q;
    logic       end_at_encoder;
    logic       end_at_output;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        symbol_q <= IDLE_CODE;
        end_at_encoder <= 1'b0;
        end_at_output <= 1'b0;
      end else begin
        symbol_q <= code;
        end_at_encoder <= frame_end;
        end_at_output <= end_at_encoder;
      end
    end

    assign link_symbol[l*10 +: 10] = symbol_q;
    assign end_on_link[l] = end_at_output;
  end

  // COUNTER EVENTS
  // Each pulse follows the cycle it reports by one, so the lock input is
  // only ever used from its pin register.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_event_sent <= '0;
      link_event_lost <= '0;
      link_event_lock_loss <= '0;
    end else begin
      link_event_sent <= end_on_link;
      link_event_lost <= end_on_link & ~lock_q;
      link_event_lock_loss <= lock_previous & ~lock_q;
    end
  end

  // SCAN
  // Chains are stitched in the layout.
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

endmodule
