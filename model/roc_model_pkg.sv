package roc_model_pkg;

  // SIZES
  localparam int REGIONS = 16;
  localparam int LINKS = 16;
  localparam int COUNTER_MAX = 32'h0000_FFFF;
  localparam int FRAME_LENGTH_RESET = 32'h0000_0400;

  // CHARACTERS
  localparam logic [7:0] IDLE_CHAR = 8'hBC;   // K28.5
  localparam logic [7:0] START_CHAR = 8'hFB;  // K27.7
  localparam logic [7:0] END_CHAR = 8'hFD;    // K29.7
  localparam logic [7:0] FILL_CHAR = 8'h1C;   // K28.0

  // CRC-16
  function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] value);
    crc = crc ^ {value, 8'h00};
    for (int step = 0; step < 8; step++) begin
      if (crc[15])
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else
        crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [15:0] frame_crc(logic [3:0] region, logic [31:0] words[$]);
    logic [15:0] crc = 16'hFFFF;
    crc = crc16_update(crc, {4'h0, region});
    foreach (words[index]) begin
      crc = crc16_update(crc, words[index][31:24]);
      crc = crc16_update(crc, words[index][23:16]);
      crc = crc16_update(crc, words[index][15:8]);
      crc = crc16_update(crc, words[index][7:0]);
    end
    return crc;
  endfunction

  function automatic int saturating_increment(int value);
    return (value < COUNTER_MAX) ? value + 1 : value;
  endfunction

  // 8B/10B CODE GROUPS
  // Tables hold the code for a negative running disparity, abcdei and fghj with a
  // and f as the most significant bits. The positive forms are derived in new().
  class line_code;
    bit [5:0] six_negative [32];
    bit [5:0] six_positive [32];
    bit [3:0] four_data_negative [8];
    bit [3:0] four_data_positive [8];
    bit [3:0] four_control_negative [8];
    bit [3:0] four_control_positive [8];

    bit valid_at [2][1024];        // [running disparity][code group]
    bit rd_after [2][1024];
    bit [7:0] value_of [1024];
    bit control_of [1024];

    // Members are set in full because a simulator may start them at random values
    function new();
      for (int group = 0; group < 1024; group++) begin
        valid_at[0][group] = 0;
        valid_at[1][group] = 0;
        rd_after[0][group] = 0;
        rd_after[1][group] = 0;
        value_of[group] = 0;
        control_of[group] = 0;
      end
      six_negative = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
                       6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
                       6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                       6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
      four_data_negative = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
      four_control_negative = '{4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
      for (int x = 0; x < 32; x++)
        six_positive[x] = ($countones(six_negative[x]) != 3 || six_negative[x] == 6'b111000)
                          ? ~six_negative[x] : six_negative[x];
      for (int y = 0; y < 8; y++) begin
        four_data_positive[y] = ($countones(four_data_negative[y]) != 2 || four_data_negative[y] == 4'b1100)
                                ? ~four_data_negative[y] : four_data_negative[y];
        four_control_positive[y] = ~four_control_negative[y];
      end
      build_decoder();
    endfunction

    function bit is_control(bit [7:0] value);
      return value[4:0] == 5'd28 || value == 8'hF7 || value == 8'hFB || value == 8'hFD || value == 8'hFE;
    endfunction

    function bit [9:0] encode(bit [7:0] value, bit control, bit rd, output bit rd_next);
      bit [4:0] x = value[4:0];
      bit [2:0] y = value[7:5];
      bit [5:0] six;
      bit [3:0] four;
      bit rd_middle;
      bit alternate;

      if (control && x == 5'd28)
        six = rd ? 6'b110000 : 6'b001111;
      else
        six = rd ? six_positive[x] : six_negative[x];
      rd_middle = ($countones(six) > 3) ? 1'b1 : ($countones(six) < 3) ? 1'b0 : rd;

      // D.x.A7 avoids a run of five equal bits across the sub-blocks
      alternate = !rd_middle && (x == 17 || x == 18 || x == 20) || rd_middle && (x == 11 || x == 13 || x == 14);
      if (control)
        four = rd_middle ? four_control_positive[y] : four_control_negative[y];
      else if (y == 3'd7 && alternate)
        four = rd_middle ? 4'b1000 : 4'b0111;
      else
        four = rd_middle ? four_data_positive[y] : four_data_negative[y];
      rd_next = ($countones(four) > 2) ? 1'b1 : ($countones(four) < 2) ? 1'b0 : rd_middle;
      return {six, four};
    endfunction

    function void build_decoder();
      bit [9:0] code;
      bit next;
      for (int rd = 0; rd < 2; rd++) begin
        for (int symbol = 0; symbol < 512; symbol++) begin
          bit control = symbol[8];
          bit [7:0] value = symbol[7:0];
          if (control && !is_control(value))
            continue;
          code = encode(value, control, rd[0], next);
          if ((valid_at[0][code] || valid_at[1][code]) && (value_of[code] != value || control_of[code] != control))
            $fatal(1, "8b/10b table: code group %b stands for two symbols", code);
          valid_at[rd][code] = 1'b1;
          rd_after[rd][code] = next;
          value_of[code] = value;
          control_of[code] = control;
        end
      end
    endfunction

    // Returns 0 for a code group that is not valid at this running disparity
    function bit decode(bit [9:0] code, bit rd, output bit [7:0] value, output bit control, output bit rd_next);
      value = value_of[code];
      control = control_of[code];
      rd_next = rd_after[rd][code];
      return valid_at[rd][code];
    endfunction

    function bit valid_anywhere(bit [9:0] code);
      return valid_at[0][code] || valid_at[1][code];
    endfunction
  endclass

  // LINK STREAM CHECK
  typedef enum int {LINK_SYNC, LINK_IDLE, LINK_HEADER, LINK_BODY} link_state_e;

  class link_checker;
    line_code code;
    link_state_e state;
    bit rd;
    bit sync_seen;
    longint sync_deadline;
    logic [3:0] region;
    logic [7:0] bytes[$];
    longint start_edge;
    int fills;
    int window_bytes;
    bit [1:0] recent_window;

    // Set by step() when an end character completes a frame
    logic [31:0] words[$];
    longint window_symbols;
    longint window_payload_bytes;

    function new(line_code code);
      this.code = code;
      rd = 0;
      region = 0;
      start_edge = 0;
      fills = 0;
      window_bytes = 0;
      recent_window = 0;
      window_symbols = 0;
      window_payload_bytes = 0;
      reset();
    endfunction

    // After a reset the first idle character may repeat, since the output
    // register can hold it through reset; checking starts behind that run.
    function void reset();
      state = LINK_SYNC;
      sync_seen = 0;
      sync_deadline = 64'h3FFF_FFFF_FFFF_FFFF;
      bytes.delete();
    endfunction

    function bit in_frame();
      return state == LINK_HEADER || state == LINK_BODY;
    endfunction

    // One symbol as sampled at edge_index, so put there by the edge before
    function string step(logic [9:0] symbol, longint edge_index, bit in_window, output bit frame_done);
      logic [7:0] value;
      bit control;
      bit rd_next;
      bit frame_symbol = 0;
      frame_done = 0;

      if ($isunknown(symbol))
        return $sformatf("symbol %b is unknown", symbol);

      if (state == LINK_SYNC) begin
        if (symbol == 10'b0011111010) begin
          sync_seen = 1;
          return "";
        end
        if (!sync_seen) begin
          if (edge_index > sync_deadline)
            return $sformatf("no idle character after reset (symbol %b)", symbol);
          return "";
        end
        state = LINK_IDLE;
        rd = 1'b1;
      end

      if (!code.decode(symbol, rd, value, control, rd_next)) begin
        if (code.valid_anywhere(symbol))
          return $sformatf("symbol %b has the wrong running disparity", symbol);
        return $sformatf("symbol %b is no valid code group", symbol);
      end
      rd = rd_next;

      case (state)
        LINK_IDLE: begin
          if (control && value == IDLE_CHAR) begin
          end else if (control && value == START_CHAR) begin
            state = LINK_HEADER;
            start_edge = edge_index - 1;
            bytes.delete();
            fills = 0;
            window_bytes = 0;
            recent_window = 0;
            frame_symbol = 1;
          end else begin
            return $sformatf("%s %h between frames", control ? "control character" : "data byte", value);
          end
        end
        LINK_HEADER: begin
          if (control || value[7:4] != 4'h0)
            return $sformatf("header %s %h", control ? "control character" : "byte", value);
          region = value[3:0];
          state = LINK_BODY;
          frame_symbol = 1;
        end
        LINK_BODY: begin
          if (!control) begin
            bytes.push_back(value);
            recent_window = {recent_window[0], in_window};
            if (in_window)
              window_bytes++;
            frame_symbol = 1;
          end else if (value == FILL_CHAR) begin
            if (bytes.size() % 4 != 0)
              return "fill character inside a word or the CRC";
            fills++;
          end else if (value == END_CHAR) begin
            logic [15:0] crc_received;
            logic [15:0] crc_expected;
            int count = bytes.size();
            frame_symbol = 1;
            state = LINK_IDLE;
            if (count < 6 || (count - 2) % 4 != 0)
              return $sformatf("frame of region %0d carries %0d data bytes, not 4n+2", region, count);
            words.delete();
            for (int index = 0; index + 2 < count; index += 4)
              words.push_back({bytes[index], bytes[index + 1], bytes[index + 2], bytes[index + 3]});
            crc_received = {bytes[count - 2], bytes[count - 1]};
            crc_expected = frame_crc(region, words);
            if (crc_received !== crc_expected)
              return $sformatf("CRC %h on a frame of region %0d, %h expected", crc_received, region, crc_expected);
            window_payload_bytes += window_bytes - recent_window[0] - recent_window[1];
            frame_done = 1;
          end else begin
            return $sformatf("control character %h inside a frame", value);
          end
        end
        default: ;
      endcase
      if (in_window && frame_symbol)
        window_symbols++;
      return "";
    endfunction
  endclass

  // EXPECTED FRAME
  class roc_frame;
    int region;
    int unsigned number;          // order among the frames of its region
    logic [31:0] words[$];
    bit closed;
    bit truncated;
    bit wordless_close;
    longint accept_edge;          // edge that took the start word
    longint last_take_edge;
    bit full_rate;                // every word taken on the edge after the one before
    bit at_boundary;              // taken with the port side at a boundary, so under a reservation
    int limit_low;
    int limit_high;
    int short_length;             // the other possible length of a truncated frame

    function new(int region, int unsigned number, longint accept_edge);
      this.region = region;
      this.number = number;
      this.accept_edge = accept_edge;
      last_take_edge = accept_edge;
      full_rate = 1;
      closed = 0;
      at_boundary = 0;
      truncated = 0;
      wordless_close = 0;
      limit_low = 0;
      limit_high = 0;
      short_length = 0;
    endfunction
  endclass

  typedef enum int {BOUNDARY, OPEN, DROP} intake_state_e;

  // REGION INTAKE
  class region_intake;
    int region;
    intake_state_e state;
    bit drop_counts_stray;        // DROP entered from a stray word
    bit port_boundary;            // last word taken had the end flag
    int count;
    bit id_known;
    logic [15:0] last_id;
    int unsigned next_number;
    roc_frame open_frame;
    roc_frame pending[$];
    string problem;

    int frames;
    int id_errors;
    int length_errors;
    int stray_words;
    int excused;

    function new(int region);
      this.region = region;
      next_number = 0;
      excused = 0;
      last_id = 0;
      problem = "";
      reset();
    endfunction

    function void clear_counters();
      frames = 0;
      id_errors = 0;
      length_errors = 0;
      stray_words = 0;
    endfunction

    // Everything inside the core is lost: open and queued frames are excused
    function void reset();
      state = BOUNDARY;
      drop_counts_stray = 0;
      port_boundary = 1;
      count = 0;
      id_known = 0;
      open_frame = null;
      excused += pending.size();
      pending.delete();
      clear_counters();
    endfunction

    function void close_frame();
      open_frame.closed = 1;
      open_frame = null;
      state = BOUNDARY;
    endfunction

    // While a new limit crosses to the core either value may hold. A frame that
    // passes both is truncated at one of them, so it may end at either length.
    function void check_length(bit eof);
      if (eof) begin
        if (open_frame.short_length != 0)
          problem = $sformatf("region %0d: frame %0d ends between the two possible limits %0d and %0d", region,
                              open_frame.number, open_frame.limit_low, open_frame.limit_high);
        close_frame();
        return;
      end
      if (count >= open_frame.limit_low && count < open_frame.limit_high && open_frame.short_length == 0)
        open_frame.short_length = count;
      if (count >= open_frame.limit_high) begin
        open_frame.truncated = 1;
        length_errors = saturating_increment(length_errors);
        open_frame.closed = 1;
        open_frame = null;
        state = DROP;
        drop_counts_stray = 0;
      end
    endfunction

    function void start_frame(logic [31:0] data, bit eof, longint edge_index, int limit_low, int limit_high,
                              bit at_boundary);
      frames = saturating_increment(frames);
      if (id_known && data[15:0] != last_id + 16'd1)
        id_errors = saturating_increment(id_errors);
      last_id = data[15:0];
      id_known = 1;
      open_frame = new(region, next_number++, edge_index);
      open_frame.at_boundary = at_boundary;
      open_frame.limit_low = (limit_low == 0) ? 1 : limit_low;
      open_frame.limit_high = (limit_high == 0) ? 1 : limit_high;
      open_frame.words.push_back(data);
      pending.push_back(open_frame);
      count = 1;
      state = OPEN;
      check_length(eof);
    endfunction

    function void accept(logic [31:0] data, bit sof, bit eof, longint edge_index, int limit_low, int limit_high);
      bit boundary_before = port_boundary;
      port_boundary = eof;
      case (state)
        BOUNDARY: begin
          if (sof) begin
            start_frame(data, eof, edge_index, limit_low, limit_high, boundary_before);
          end else begin
            stray_words = saturating_increment(stray_words);
            if (!eof) begin
              state = DROP;
              drop_counts_stray = 1;
            end
          end
        end
        OPEN: begin
          if (sof) begin
            if (open_frame.short_length != 0)
              problem = $sformatf("region %0d: frame %0d closes between the two possible limits", region, open_frame.number);
            open_frame.wordless_close = 1;
            length_errors = saturating_increment(length_errors);
            close_frame();
            start_frame(data, eof, edge_index, limit_low, limit_high, boundary_before);
          end else begin
            open_frame.words.push_back(data);
            if (edge_index != open_frame.last_take_edge + 1)
              open_frame.full_rate = 0;
            open_frame.last_take_edge = edge_index;
            count++;
            check_length(eof);
          end
        end
        DROP: begin
          if (sof) begin
            start_frame(data, eof, edge_index, limit_low, limit_high, boundary_before);
          end else begin
            if (drop_counts_stray)
              stray_words = saturating_increment(stray_words);
            if (eof)
              state = BOUNDARY;
          end
        end
      endcase
    endfunction

    // The pending frame that a link delivered, or null and the reason
    function roc_frame match(logic [31:0] words[$], output string reason);
      roc_frame found;
      int position = -1;
      reason = "";
      foreach (pending[index]) begin
        if (pending[index].words[0] === words[0]) begin
          position = index;
          break;
        end
      end
      if (position < 0) begin
        reason = $sformatf("no expected frame of region %0d starts with %h", region, words[0]);
        return null;
      end
      found = pending[position];
      if (!found.closed) begin
        reason = $sformatf("frame %0d of region %0d ended on its link after %0d words, before its last word was taken",
                           found.number, region, words.size());
        return null;
      end
      if (found.words.size() != words.size() && (found.short_length == 0 || words.size() != found.short_length)) begin
        reason = $sformatf("frame %0d of region %0d has %0d words on its link, %0d expected%s",
                           found.number, region, words.size(), found.words.size(), found.truncated ? " (truncated)" : "");
        return null;
      end
      foreach (words[index]) begin
        if (words[index] !== found.words[index]) begin
          reason = $sformatf("frame %0d of region %0d word %0d is %h, %h expected",
                             found.number, region, index, words[index], found.words[index]);
          return null;
        end
      end
      pending.delete(position);
      return found;
    endfunction

    function int outstanding();
      return pending.size();
    endfunction
  endclass

  // WHOLE CORE
  class roc_model;
    region_intake regions [REGIONS];
    int limit_low;
    int limit_high;

    int link_sent [LINKS];
    int link_lost_low [LINKS];
    int link_lost_high [LINKS];
    int link_lock_losses [LINKS];
    bit has_problem;

    // LINK LOCK
    logic [3:0] lock_pins [LINKS];     // pin of the last four cycles, newest in bit 0
    bit lock_counted [LINKS];          // last sample high and counted

    function new();
      has_problem = 0;
      for (int r = 0; r < REGIONS; r++)
        regions[r] = new(r);
      limit_low = FRAME_LENGTH_RESET;
      limit_high = FRAME_LENGTH_RESET;
      clear_link_counters();
      for (int l = 0; l < LINKS; l++) begin
        lock_pins[l] = '1;
        lock_counted[l] = 0;
      end
    endfunction

    function void clear_link_counters();
      for (int l = 0; l < LINKS; l++) begin
        link_sent[l] = 0;
        link_lost_low[l] = 0;
        link_lost_high[l] = 0;
        link_lock_losses[l] = 0;
      end
    endfunction

    function void clear_counters();
      foreach (regions[r])
        regions[r].clear_counters();
      clear_link_counters();
    endfunction

    function void core_reset();
      foreach (regions[r])
        regions[r].reset();
      clear_link_counters();
    endfunction

    // While a new limit crosses to the core both values stay possible
    function void limit_changing(int next_limit);
      if (next_limit < limit_low)
        limit_low = next_limit;
      if (next_limit > limit_high)
        limit_high = next_limit;
    endfunction

    function void limit_settled(int limit);
      limit_low = limit;
      limit_high = limit;
    endfunction

    function void accept(int region, logic [31:0] data, bit sof, bit eof, longint edge_index);
      regions[region].accept(data, sof, eof, edge_index, limit_low, limit_high);
      if (regions[region].problem != "")
        has_problem = 1;
    endfunction

    // lost: 0 not lost, 1 lost, 2 either
    function void frame_sent(int link, int lost);
      link_sent[link] = saturating_increment(link_sent[link]);
      if (lost == 1)
        link_lost_low[link] = saturating_increment(link_lost_low[link]);
      if (lost != 0)
        link_lost_high[link] = saturating_increment(link_lost_high[link]);
    endfunction

    function void lock_lost(int link);
      link_lock_losses[link] = saturating_increment(link_lock_losses[link]);
    endfunction

    // One sample of link_lock per core edge, the pin of the cycle that ends
    // there. Every fall counts while the core is out of reset, a one-cycle
    // low included.
    function void lock_sample(int link, bit pin, bit counting);
      if (counting && lock_counted[link] && !pin)
        lock_lost(link);
      lock_counted[link] = counting && pin;
      lock_pins[link] = {lock_pins[link][2:0], pin};
    endfunction

    // Lock term of the live-link rule two cycles after the last sample. A link
    // is live in cycle t only if the pin was high in cycle t-2 or t-3
    // (Revision B), so a single low sample never takes it out.
    function bit lock_live(int link);
      return lock_pins[link][0] || lock_pins[link][1];
    endfunction

    // The same term for the cycle of the last sample
    function bit lock_live_now(int link);
      return lock_pins[link][2] || lock_pins[link][3];
    endfunction

    function int outstanding();
      int total = 0;
      foreach (regions[r])
        total += regions[r].outstanding();
      return total;
    endfunction

    function string problem();
      foreach (regions[r])
        if (regions[r].problem != "")
          return regions[r].problem;
      return "";
    endfunction
  endclass

  // GRANT ORDER
  // The allocator's grant pool and its ranking under Revision C. A word taken
  // at port edge e is on the broadcast in cycle e+3, and a start taken under a
  // reservation at edge e is granted in cycle e+2.
  localparam int LEAVE_CYCLES = 4;
  localparam int HOLDOFF_CYCLES = 2;
  localparam int BOUNDARY_DEPTH = 8;
  localparam int FRAME_ROOM_WORDS = 224;
  localparam int RANK_MARGIN = 8;       // committed words that surely order two links
  localparam longint NOT_YET = 64'h3FFF_FFFF_FFFF_FFFF;

  class grant_reference;
    longint cycle;
    bit live [LINKS];
    bit live_before [LINKS];
    int window_left [LINKS];            // cycles of the window still to run, this one included
    longint receiving_until [LINKS];
    longint holdoff_until [LINKS];
    int fifo_frames [LINKS];            // granted and still counted in the boundary FIFO
    longint fifo_leave [LINKS][$];      // first cycle without each sent frame
    bit left_receiving [LINKS];         // liveness fell while the link was receiving

    function new();
      cycle = 0;
      for (int l = 0; l < LINKS; l++) begin
        live[l] = 0;
        live_before[l] = 0;
        window_left[l] = 0;
        receiving_until[l] = -1;
        holdoff_until[l] = -1;
        fifo_frames[l] = 0;
        left_receiving[l] = 0;
      end
    endfunction

    // Liveness of each core cycle in turn. A link that stops being live while
    // not receiving stays in the pool for this cycle and the next three.
    function void step(longint cycle, bit live_now [LINKS]);
      this.cycle = cycle;
      for (int l = 0; l < LINKS; l++) begin
        while (fifo_leave[l].size() > 0 && fifo_leave[l][0] <= cycle) begin
          void'(fifo_leave[l].pop_front());
          fifo_frames[l]--;
        end
        if (window_left[l] > 0)
          window_left[l]--;
        if (live_before[l] && !live_now[l]) begin
          left_receiving[l] = cycle <= receiving_until[l];
          if (!left_receiving[l])
            window_left[l] = LEAVE_CYCLES;
        end
        live_before[l] = live_now[l];
        live[l] = live_now[l];
      end
    endfunction

    // Frame room is left to the caller
    function bit eligible(int link);
      return cycle > receiving_until[link] && cycle > holdoff_until[link] && fifo_frames[link] < BOUNDARY_DEPTH;
    endfunction

    function bit in_holdoff(int link);
      return cycle > receiving_until[link] && cycle <= holdoff_until[link];
    endfunction

    function bit fifo_full(int link);
      return fifo_frames[link] >= BOUNDARY_DEPTH;
    endfunction

    function bit countable(int link);
      return eligible(link) && live[link];
    endfunction

    function bit in_window(int link);
      return eligible(link) && !live[link] && window_left[link] > 0;
    endfunction

    // 1 to 4 for a link in its window, else 0
    function int window_cycle(int link);
      return in_window(link) ? LEAVE_CYCLES - window_left[link] + 1 : 0;
    endfunction

    // Countable links first, then window links, each by committed words and index
    function void ranked(int committed [LINKS], ref int order[$]);
      order.delete();
      for (int kind = 0; kind < 2; kind++) begin
        int first = order.size();
        for (int l = 0; l < LINKS; l++) begin
          if (kind == 0 ? countable(l) : in_window(l)) begin
            int position = order.size();
            order.push_back(l);
            while (position > first && committed[order[position - 1]] > committed[l]) begin
              order[position] = order[position - 1];
              position--;
            end
            order[position] = l;
          end
        end
      end
    endfunction

    // Links of the starts granted in this cycle, given in rotating order.
    // Returns why the reference cannot tell, or an empty string.
    function string grant(int regions[$], int committed [LINKS], ref int links[$], output int window_grants);
      int order[$];
      links.delete();
      window_grants = 0;
      ranked(committed, order);
      foreach (order[index]) begin
        if (committed[order[index]] > FRAME_ROOM_WORDS - RANK_MARGIN)
          return $sformatf("link %0d holds about %0d committed words, near the frame room limit", order[index],
                           committed[order[index]]);
        for (int other = 0; other < index; other++) begin
          int difference = committed[order[index]] - committed[order[other]];
          if (difference != 0 && difference < RANK_MARGIN && countable(order[index]) == countable(order[other]))
            return $sformatf("links %0d and %0d hold about %0d and %0d committed words", order[other], order[index],
                             committed[order[other]], committed[order[index]]);
        end
      end
      if (regions.size() > order.size())
        return $sformatf("%0d starts granted with %0d links in the pool", regions.size(), order.size());
      foreach (regions[index]) begin
        int link = order[index];
        if (in_window(link))
          window_grants++;
        links.push_back(link);
        fifo_frames[link]++;
        receiving_until[link] = NOT_YET;
        holdoff_until[link] = NOT_YET;
      end
      return "";
    endfunction

    // The frame at the head of the link's boundary FIFO leaves it in the given cycle
    function void frame_left(int link, longint leave_cycle);
      fifo_leave[link].push_back(leave_cycle);
    endfunction

    // The last word of a granted link's frame was taken at this port edge
    function void frame_closed(int link, longint take_edge);
      receiving_until[link] = take_edge + 3;
      holdoff_until[link] = take_edge + 3 + HOLDOFF_CYCLES;
    endfunction
  endclass

endpackage
