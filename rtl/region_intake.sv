// One region's intake: port registers, skid buffer, frame checks and broadcast stages.
module region_intake
  import roc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [WORD_BITS-1:0] port_data,
  input  logic                 port_valid,
  input  logic                 port_sof,
  input  logic                 port_eof,
  output logic                 port_ready,
  input  logic [15:0]          frame_length,
  output logic                 at_boundary,     // last word taken had the end flag
  output logic                 reserved,        // port_ready is a reservation
  output logic                 held_start,      // start in the skid without admission
  output logic                 head_start,      // held start at the head, ready for admission
  output logic                 reserved_start,  // start at the head taken on a reservation
  output logic                 request_start,   // admitted start, granted at this edge
  output logic                 waiting_start,   // start waiting at the port with ready low
  output logic                 waiting_stray,   // word without start waiting with ready low
  output logic                 start_presented, // valid with the start flag at the port
  input  logic                 admit,
  input  logic                 released,        // reservation released at the last edge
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

  typedef enum logic [1:0] {
    BOUNDARY,
    OPEN,
    DROP_STRAY,   // every dropped word counts
    DROP_LIMIT    // after a length-limit close, dropped words do not count
  } frame_state_t;

  logic intake_clk;
  logic take;

  assign take = port_valid & port_ready;

  // START FLAG TO THE ADMISSION
  // One kit cell, so that the layout finds this net by name and carries it
  // to the admission logic on the top metal.
  sg13g2_and2_1 u_start_flag (
    .A(port_valid),
    .B(port_sof),
    .X(start_presented)
  );

  // SKID BUFFER
  logic [WORD_BITS-1:0] entry_data [2];
  logic [1:0]           entry_valid;
  logic [1:0]           entry_sof;
  logic [1:0]           entry_eof;
  logic [1:0]           entry_reserved;
  logic                 write_pointer;
  logic                 read_pointer;
  logic                 pop;
  logic                 take_reserved;

  assign take_reserved = at_boundary & reserved;

  // An empty entry loads the port in every cycle, and entry_valid alone marks
  // a word in it. A take always lands in an empty entry, so the port meets
  // only the enable mux of the entry registers.
  always_ff @(posedge intake_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!entry_valid[i]) begin
        entry_data[i] <= port_data;
      end
    end
  end

  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_sof <= '0;
      entry_eof <= '0;
      entry_reserved <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (!entry_valid[i]) begin
          entry_sof[i] <= port_sof;
          entry_eof[i] <= port_eof;
          entry_reserved[i] <= take_reserved;
        end
      end
    end
  end

  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      if (take) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
    end
  end

  // HEAD OF THE SKID
  logic [WORD_BITS-1:0] head_data;
  logic                 head_valid;
  logic                 head_sof;
  logic                 head_eof;
  logic                 head_reserved;

  assign head_data = entry_data[read_pointer];
  assign head_valid = entry_valid[read_pointer];
  assign head_sof = head_valid & entry_sof[read_pointer];
  assign head_eof = entry_eof[read_pointer];
  assign head_reserved = entry_reserved[read_pointer];

  // FRAME STATE
  frame_state_t state_q;
  logic [15:0]  words_left_q;    // limit less the words forwarded
  logic [15:0]  last_id_q;
  logic         id_seen_q;

  logic close_frame;    // start inside an open frame
  logic take_start;
  logic forward;
  logic drop;
  logic start_limit;
  logic limit_hit;
  logic id_error;

  assign close_frame = head_sof && state_q == OPEN;
  assign take_start = head_sof && state_q != OPEN && (head_reserved || admit);
  assign forward = head_valid && !head_sof && state_q == OPEN;
  assign drop = head_valid && !head_sof && state_q != OPEN;
  assign pop = take_start | forward | drop;

  // A limit of 0 acts as 1, so a start alone reaches it
  assign start_limit = frame_length <= 16'd1;
  assign limit_hit = words_left_q == 16'd1;
  // The increment works on the stored ID, in parallel with the skid read mux
  assign id_error = id_seen_q && head_data[15:0] != last_id_q + 16'd1;

  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= BOUNDARY;
      words_left_q <= '0;
      last_id_q <= '0;
      id_seen_q <= 1'b0;
    end else begin
      if (close_frame) begin
        state_q <= BOUNDARY;
      end else if (take_start) begin
        words_left_q <= start_limit ? 16'd0 : frame_length - 16'd1;
        last_id_q <= head_data[15:0];
        id_seen_q <= 1'b1;
        if (head_eof) begin
          state_q <= BOUNDARY;
        end else if (start_limit) begin
          state_q <= DROP_LIMIT;
        end else begin
          state_q <= OPEN;
        end
      end else if (forward) begin
        words_left_q <= words_left_q - 16'd1;
        if (head_eof) begin
          state_q <= BOUNDARY;
        end else if (limit_hit) begin
          state_q <= DROP_LIMIT;
        end
      end else if (drop) begin
        if (head_eof) begin
          state_q <= BOUNDARY;
        end else if (state_q == BOUNDARY) begin
          state_q <= DROP_STRAY;
        end
      end
    end
  end

  // REQUEST AND BROADCAST STAGES
  logic [WORD_BITS-1:0] request_data_q;
  logic                 request_valid_q;
  logic                 request_last_q;
  logic                 request_start_q;
  logic                 bcast_valid_q;
  logic                 bcast_last_q;
  logic [WORD_BITS-1:0] bcast_data_q;

  always_ff @(posedge intake_clk) begin
    request_data_q <= head_data;
    bcast_data_q <= request_data_q;
  end

  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_last_q <= 1'b0;
      request_start_q <= 1'b0;
      bcast_valid_q <= 1'b0;
      bcast_last_q <= 1'b0;
    end else begin
      request_valid_q <= take_start | forward;
      request_last_q <= close_frame
                        | (take_start & (head_eof | start_limit))
                        | (forward & (head_eof | limit_hit));
      request_start_q <= take_start;
      bcast_valid_q <= request_valid_q;
      bcast_last_q <= request_last_q;
    end
  end

  assign request_start = request_start_q;
  assign bcast_data = bcast_data_q;
  assign bcast_valid = bcast_valid_q;
  assign bcast_last = bcast_last_q;

  // COUNTER EVENTS
  logic event_id_error_q;
  logic event_length_error_q;
  logic event_stray_q;

  always_ff @(posedge intake_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_id_error_q <= 1'b0;
      event_length_error_q <= 1'b0;
      event_stray_q <= 1'b0;
    end else begin
      event_id_error_q <= take_start & id_error;
      event_length_error_q <= close_frame
                              | (take_start & !head_eof & start_limit)
                              | (forward & !head_eof & limit_hit);
      event_stray_q <= drop && state_q != DROP_LIMIT;
    end
  end

  assign event_frame = request_start_q;
  assign event_id_error = event_id_error_q;
  assign event_length_error = event_length_error_q;
  assign event_stray = event_stray_q;

  // CLOCK GATE
  // Every flag above clears itself on the gated clock, so the gate stays open
  // until the stages have drained.
  logic intake_busy;

  assign intake_busy = port_valid
                       | (entry_valid != '0)
                       | request_valid_q | request_last_q | request_start_q
                       | bcast_valid_q | bcast_last_q
                       | event_id_error_q | event_length_error_q | event_stray_q;

  // The gate also opens in reset, so the reset acts at a clock edge too. A
  // simulation that starts with the synchronized reset already low sees no
  // falling edge and would leave these registers at their power-up values.
  clock_gate u_gate (
    .clk(clk),
    .enable(intake_busy | !rst_n),
    .test_enable(test_mode),
    .gated_clk(intake_clk)
  );

  // PORT SIDE
  // A release of rule 3 comes from the admission's register, so the port's
  // late start flags reach no register of the intake through it: ready and
  // the reservation of the cycle are these registers with the release taken
  // off. region_ready is the AND of two registers of one edge.
  logic ready_q;
  logic reserved_q;
  logic ready_live;
  logic reserved_live;
  logic boundary_q;
  logic waiting_q;
  logic waiting_sof_q;

  assign ready_live = ready_q & !released;
  assign reserved_live = reserved_q & !released;
  assign port_ready = ready_live;
  assign at_boundary = boundary_q;
  assign reserved = reserved_live;
  assign waiting_start = waiting_q & waiting_sof_q & !ready_live;
  assign waiting_stray = waiting_q & !waiting_sof_q & !ready_live;

  assign held_start = |(entry_valid & entry_sof & ~entry_reserved);
  assign head_start = head_sof && !head_reserved && state_q != OPEN;
  assign reserved_start = head_sof & head_reserved;

  // The skid must hold one word at most after this edge. A held start leaves
  // the count out, as ready stays low while one waits.
  logic [1:0] words_kept;
  logic       room;
  logic       known_pop;

  assign known_pop = forward | drop | (head_sof & head_reserved);
  assign words_kept = 2'(entry_valid[0]) + 2'(entry_valid[1]) - 2'(known_pop);
  assign room = take ? words_kept == 2'd0 : words_kept <= 2'd1;

  // READY RULES
  // A start taken under a reservation uses it up and keeps ready only for its
  // payload. A word without start leaves the reservation in place.
  logic start_taken;
  logic end_taken;
  logic ready_next;
  logic reserved_next;

  assign start_taken = take & port_sof;
  assign end_taken = take & port_eof;

  always_comb begin
    if (!boundary_q) begin
      ready_next = room & !held_start & payload_ready & !end_taken;
      reserved_next = 1'b0;
    end else if (reserved_live) begin
      ready_next = room & (!start_taken | !port_eof);
      reserved_next = room & !start_taken & !(take & !port_eof);
    end else begin
      ready_next = room & (reserve | stray_ready) & !take;
      reserved_next = room & reserve & !take;
    end
  end

  // The ready flop is cleared through its data input, so region_ready falls
  // on the first edge of a reset and never between edges.
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk) begin
    ready_q <= rst_n & ready_next;
  end
  // verilator lint_on SYNCASYNCNET

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= 1'b0;
      boundary_q <= 1'b1;
      waiting_q <= 1'b0;
      waiting_sof_q <= 1'b0;
    end else begin
      reserved_q <= reserved_next;
      if (take) begin
        boundary_q <= port_eof;
      end
      waiting_q <= port_valid & !ready_live;
      waiting_sof_q <= port_sof;
    end
  end

  // CHECKS
  // The linter takes the hold-off in reset for a synchronous use of rst_n
  // verilator lint_off SYNCASYNCNET
  skid_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(take && entry_valid == 2'b11));
  reserved_start_at_boundary: assert property (@(posedge clk) disable iff (!rst_n)
    !(head_sof && head_reserved) || state_q != OPEN);
  reserved_start_reaches_head: assert property (@(posedge clk) disable iff (!rst_n)
    !(take && take_reserved) || words_kept == 2'd0);
  reservation_has_ready: assert property (@(posedge clk) disable iff (!rst_n)
    !reserved_live || (ready_live && boundary_q));
  // verilator lint_on SYNCASYNCNET

endmodule
