`timescale 1ns/1ps

module roc_tb;
  import roc_model_pkg::*;

  // CLOCKS AND RESETS
  localparam real APB_PERIOD = 50.0;
  realtime core_period = 7.142;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;

  // DESIGN PORTS
  logic [511:0] region_data;
  logic [15:0] region_valid;
  logic [15:0] region_sof;
  logic [15:0] region_eof;
  logic [15:0] region_ready;
  logic [159:0] link_symbol;
  logic [15:0] link_lock;
  logic [127:0] backbone_in;
  logic [127:0] backbone_out;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  piautos_roc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .region_data(region_data),
    .region_valid(region_valid),
    .region_sof(region_sof),
    .region_eof(region_eof),
    .region_ready(region_ready),
    .link_symbol(link_symbol),
    .link_lock(link_lock),
    .backbone_in(backbone_in),
    .backbone_out(backbone_out),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] LINK_MASK_ADDRESS = 12'h004;
  localparam logic [11:0] FRAME_LENGTH_ADDRESS = 12'h008;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [31:0] BLOCK_ID = 32'h524F_4301;

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  longint watchdog_edges = 200000;
  int stall_limit = 6000;

  // STATE SHARED WITH THE TESTS
  roc_model model;
  line_code code;
  longint edge_count = 0;
  realtime core_edge_time = 0;
  bit failed = 0;
  bit [2:0] reset_history = 3'b000;   // core_rst_n at this edge and the two before

  // RANDOM NUMBERS
  // Own generators so that both simulators see the same stimulus.
  int unsigned drive_state = 32'h1234_5678;
  int unsigned test_state = 32'h8765_4321;

  function automatic int unsigned drive_random();
    drive_state ^= drive_state << 13;
    drive_state ^= drive_state >> 17;
    drive_state ^= drive_state << 5;
    return drive_state;
  endfunction

  function automatic int unsigned test_random();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 17;
    test_state ^= test_state << 5;
    return test_state;
  endfunction

  function automatic int test_range(int low, int high);
    return low + int'(test_random() % (high - low + 1));
  endfunction

  function automatic int drive_range(int low, int high);
    return low + int'(drive_random() % (high - low + 1));
  endfunction

  // FAILURE
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, edge %0d, %0t)", message, test_name, edge_count, $realtime);
      $error("%s", message);
      $finish;
    end
  endfunction

  bit verbose = 0;

  function automatic void note(string text);
    if (verbose)
      $display("INFO edge %0d: %s", edge_count, text);
  endfunction

  // CLOCK GENERATION
  initial begin
    realtime apb_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    drive_state ^= seed * 32'h9E37_79B9;
    test_state ^= seed * 32'h85EB_CA6B;
    if (drive_state == 0)
      drive_state = 1;
    if (test_state == 0)
      test_state = 1;
    apb_phase = 3.0 + (seed % 40);

    // Both resets fall before the first clock edge, so asynchronous resets act at once
    #0.001;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(apb_phase);
        forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
      end
    join_none
  end

  // REGION STIMULUS
  typedef struct packed {
    logic [31:0] data;
    logic sof;
    logic eof;
    logic [15:0] gap;
  } region_item_t;

  region_item_t region_items [REGIONS][$];
  bit presenting [REGIONS];
  region_item_t offered_word [REGIONS];
  longint presenting_since [REGIONS];
  bit hold_starts = 0;
  bit no_settings = 0;                 // the core can hold no valid settings
  longint last_start_taken = 0;
  logic [15:0] next_id [REGIONS];
  logic [15:0] next_tag [REGIONS];

  int stray_left [REGIONS];            // words of a long run outside any frame
  bit generate_on [REGIONS];
  int generate_length_min [REGIONS];
  int generate_length_max [REGIONS];
  int generate_word_gap [REGIONS];
  int generate_frame_gap [REGIONS];
  int generate_error_rate [REGIONS];   // per 1000 frames, each kind

  function automatic void push_word(int region, logic [31:0] data, bit sof, bit eof, int gap);
    region_item_t item;
    item.data = data;
    item.sof = sof;
    item.eof = eof;
    item.gap = 16'(gap);
    region_items[region].push_back(item);
  endfunction

  function automatic void push_frame_with_id(int region, int length, logic [15:0] id, int frame_gap = 0, int word_gap = 0,
                                            bit close = 1);
    for (int index = 0; index < length; index++) begin
      logic [31:0] data = (index == 0) ? {next_tag[region], id} : drive_random();
      int gap = (index == 0) ? frame_gap : (word_gap > 0 ? drive_range(0, word_gap) : 0);
      push_word(region, data, index == 0, close && index == length - 1, gap);
    end
    next_tag[region]++;
    next_id[region] = id + 16'd1;
  endfunction

  function automatic void push_frame(int region, int length, int frame_gap = 0, int word_gap = 0, bit close = 1);
    push_frame_with_id(region, length, next_id[region], frame_gap, word_gap, close);
  endfunction

  function automatic void push_stray(int region, int length, bit close, int gap = 0);
    for (int index = 0; index < length; index++)
      push_word(region, drive_random(), 1'b0, close && index == length - 1, gap);
  endfunction

  // Random frames with the errors that a region stream can carry
  function automatic void generate_frame(int region);
    int rate = generate_error_rate[region];
    int roll = drive_range(0, 999);
    int length = drive_range(generate_length_min[region], generate_length_max[region]);
    int gap = drive_range(0, generate_frame_gap[region]);
    if (roll < rate) begin
      push_stray(region, drive_range(1, 3), drive_random() % 2 == 0, gap);
      gap = 0;
    end else if (roll < 2 * rate) begin
      next_id[region] += 16'(drive_range(1, 7));
    end else if (roll < 3 * rate) begin
      push_stray(region, 1, 1'b1, gap);
      gap = 0;
    end
    roll = drive_range(0, 999);
    push_frame(region, length, gap, generate_word_gap[region], roll >= rate);
  endfunction

  // LINK LOCK
  logic [15:0] lock_next = 16'hFFFF;
  longint lock_change_edge [LINKS];
  bit lock_change_value [LINKS];
  longint lock_low_edge [LINKS];       // a low of lock_low_cycles starts at this edge
  int lock_low_cycles [LINKS];
  int glitch_rate = 0;                 // random lows per 1000 edges, none on a link already low
  int glitch_longest = 1;

  // BACKBONE
  logic [127:0] backbone_history [4];
  int backbone_lag = -1;

  // LINK MONITORS
  typedef struct {
    longint from_edge;
    longint to_edge;
  } bar_t;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  link_checker checkers [LINKS];
  longint link_last_end_edge [LINKS];
  int region_count = REGIONS;
  int link_count = LINKS;
  logic [7:0] lock_history [LINKS];
  bar_t mask_bars [LINKS][$];
  bar_t lock_bars [LINKS][$];
  int last_number [REGIONS][LINKS];
  logic [15:0] links_used = 0;
  int link_frame_count [LINKS];
  longint latest_accept [LINKS];       // latest start edge among the frames a link has sent
  int expected_link [REGIONS];         // link each region's next frame must take, or -1
  int region_link [REGIONS];           // link of each region's last frame
  int region_latency [REGIONS];        // first-symbol latency of that frame
  bit lost_exact = 0;                  // lost frames from the end character's own cycle

  // DELIVERY COUNTS
  int words_cut = 0;                   // taken on the edge where a core reset began
  int frames_delivered = 0;
  longint payload_delivered = 0;

  // THROUGHPUT AND LATENCY
  bit in_window = 0;
  longint window_edges = 0;
  bit latency_checked = 0;
  bit latency_recorded = 0;
  int latency_largest = 0;
  int latency_clean_largest = 0;
  int latency_late_largest = 0;

  // SETTINGS AS THE CORE HOLDS THEM
  logic [15:0] mask_current = 16'h0000;
  int limit_current = FRAME_LENGTH_RESET;

  // SNAPSHOT BANK AS EXPECTED
  int snap_frames [REGIONS];
  int snap_id_errors [REGIONS];
  int snap_length_errors [REGIONS];
  int snap_stray_words [REGIONS];
  int snap_sent [LINKS];
  int snap_lost_low [LINKS];
  int snap_lost_high [LINKS];
  int snap_lock_losses [LINKS];

  function automatic void clear_snapshot();
    for (int r = 0; r < region_count; r++) begin
      snap_frames[r] = 0;
      snap_id_errors[r] = 0;
      snap_length_errors[r] = 0;
      snap_stray_words[r] = 0;
    end
    for (int l = 0; l < link_count; l++) begin
      snap_sent[l] = 0;
      snap_lost_low[l] = 0;
      snap_lost_high[l] = 0;
      snap_lock_losses[l] = 0;
    end
  endfunction

  function automatic void take_snapshot();
    for (int r = 0; r < region_count; r++) begin
      snap_frames[r] = model.regions[r].frames;
      snap_id_errors[r] = model.regions[r].id_errors;
      snap_length_errors[r] = model.regions[r].length_errors;
      snap_stray_words[r] = model.regions[r].stray_words;
    end
    for (int l = 0; l < link_count; l++) begin
      snap_sent[l] = model.link_sent[l];
      snap_lost_low[l] = model.link_lost_low[l];
      snap_lost_high[l] = model.link_lost_high[l];
      snap_lock_losses[l] = model.link_lock_losses[l];
    end
  endfunction

  // BARRED LINKS
  function automatic void open_bar(input bit by_lock, input int link, input longint from_edge);
    bar_t bar;
    int last = by_lock ? lock_bars[link].size() - 1 : mask_bars[link].size() - 1;
    if (last >= 0) begin
      bar = by_lock ? lock_bars[link][last] : mask_bars[link][last];
      if (bar.to_edge == NEVER)
        return;
    end
    bar.from_edge = from_edge;
    bar.to_edge = NEVER;
    if (by_lock)
      lock_bars[link].push_back(bar);
    else
      mask_bars[link].push_back(bar);
  endfunction

  function automatic void close_bar(input bit by_lock, input int link, input longint to_edge);
    bar_t bar;
    int last = by_lock ? lock_bars[link].size() - 1 : mask_bars[link].size() - 1;
    if (last < 0)
      return;
    bar = by_lock ? lock_bars[link][last] : mask_bars[link][last];
    if (bar.to_edge != NEVER)
      return;
    bar.to_edge = to_edge;
    if (by_lock)
      lock_bars[link][last] = bar;
    else
      mask_bars[link][last] = bar;
  endfunction

  // A grant lies at least two edges after acceptance and seven before the start character
  function automatic bit granted_while_barred(input bit by_lock, input int link, input longint accept_edge,
                                              input longint start_edge);
    int count = by_lock ? lock_bars[link].size() : mask_bars[link].size();
    for (int index = 0; index < count; index++) begin
      bar_t bar = by_lock ? lock_bars[link][index] : mask_bars[link][index];
      if (accept_edge + 2 >= bar.from_edge && start_edge - 6 < bar.to_edge)
        return 1;
    end
    return 0;
  endfunction

  // GRANT ORDER
  // A start taken under a reservation is granted two edges later. The
  // reference ranks the pool of that cycle from the model's lock term, the
  // mask as the core holds it and the committed words, and names the link of
  // every start. The starts of these cases are all taken under reservations,
  // so the round-robin pointer stays at 0 from reset.
  typedef struct {
    int region;
    int number;                  // the frame's order in its region
    longint taken;               // edge that took the start word
  } start_t;

  grant_reference ranking;
  bit rank_check = 0;
  bit rank_defer = 0;                  // compare after the case, once the mask's arrival is confirmed
  logic [15:0] rank_mask = 16'h0000;   // link mask as the core holds it
  logic [15:0] rank_mask_next = 16'h0000;
  longint rank_mask_edge = NEVER;      // first cycle of rank_mask_next
  int rank_pointer = 0;
  start_t rank_starts[$];
  int frame_link [REGIONS];            // link of the region's latest frame, -1 before its grant
  int frame_words [REGIONS];           // its words taken before the grant
  longint frame_close_edge [REGIONS];  // its last word taken at this edge, or -1
  int ranked_links [REGIONS][int];     // the reference's link of each frame by its number, until compared
  int sent_links [REGIONS][int];       // the link that sent each frame while the comparison waits
  int delivered_links [REGIONS][int];  // the link that sent each frame, by its number
  int words_in [LINKS];
  int words_sent [LINKS];
  int rank_grants = 0;
  int rank_window_grants = 0;
  int case_window_cycle = 0;           // cycle of the window that the latest grant fell in, 1 to 4
  int case_window_grants = 0;
  logic [15:0] case_fifo_full = '0;    // links with a full boundary FIFO at the latest grant
  logic [15:0] case_holdoff = '0;      // links in their hold-off then
  logic [15:0] case_left_receiving = '0;  // links whose liveness fell while they were receiving

  function automatic void rank_word(int region, bit sof, bit eof);
    int link = frame_link[region];
    if (sof) begin
      start_t start;
      start.region = region;
      start.number = model.regions[region].next_number - 1;
      start.taken = edge_count;
      rank_starts.push_back(start);
      frame_link[region] = -1;
      frame_words[region] = 1;
      frame_close_edge[region] = eof ? edge_count : -1;
    end else if (link >= 0) begin
      words_in[link]++;
      if (eof)
        ranking.frame_closed(link, edge_count);
    end else begin
      frame_words[region]++;
      if (eof)
        frame_close_edge[region] = edge_count;
    end
  endfunction

  function automatic void rank_cycle();
    bit live [LINKS];
    int committed [LINKS];
    start_t starts[$];
    int regions[$];
    int links[$];
    int window_grants;
    string reason;

    if (edge_count >= rank_mask_edge) begin
      rank_mask = rank_mask_next;
      rank_mask_edge = NEVER;
    end
    for (int l = 0; l < link_count; l++) begin
      live[l] = !rank_mask[l] && model.lock_live_now(l);
      committed[l] = words_in[l] - words_sent[l] - (checkers[l].in_frame() ? checkers[l].bytes.size() / 4 : 0);
    end
    ranking.step(edge_count, live);

    // Starts of this cycle in rotating order from the pointer
    while (rank_starts.size() > 0 && rank_starts[0].taken <= edge_count - 2) begin
      start_t start = rank_starts.pop_front();
      int position = starts.size();
      starts.push_back(start);
      while (position > 0 && (starts[position - 1].region - rank_pointer + REGIONS) % REGIONS
                             > (start.region - rank_pointer + REGIONS) % REGIONS) begin
        starts[position] = starts[position - 1];
        position--;
      end
      starts[position] = start;
    end
    if (starts.size() == 0)
      return;
    foreach (starts[index])
      regions.push_back(starts[index].region);

    case_window_cycle = 0;
    for (int l = 0; l < link_count; l++)
      if (ranking.in_window(l))
        case_window_cycle = ranking.window_cycle(l);
    for (int l = 0; l < link_count; l++) begin
      case_fifo_full[l] = ranking.fifo_full(l);
      case_holdoff[l] = ranking.in_holdoff(l);
      case_left_receiving[l] = ranking.left_receiving[l];
    end
    reason = ranking.grant(regions, committed, links, window_grants);
    if (reason != "") begin
      fail({"grant reference cannot rank the pool: ", reason});
      return;
    end
    rank_grants += regions.size();
    rank_window_grants += window_grants;
    case_window_grants += window_grants;
    foreach (regions[index]) begin
      int region = regions[index];
      int link = links[index];
      note($sformatf("region %0d granted link %0d in the reference", region, link));
      ranked_links[region][starts[index].number] = link;
      frame_link[region] = link;
      words_in[link] += frame_words[region];
      if (frame_close_edge[region] >= 0)
        ranking.frame_closed(link, frame_close_edge[region]);
    end
  endfunction

  // INITIAL STATE
  initial begin
    model = new();
    code = new();
    ranking = new();
    clear_snapshot();
    region_data = '0;
    region_valid = '0;
    region_sof = '0;
    region_eof = '0;
    link_lock = 16'hFFFF;
    backbone_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int r = 0; r < region_count; r++) begin
      presenting[r] = 0;
      next_id[r] = 16'(r * 16'h1000);
      next_tag[r] = 16'h0000;
      generate_on[r] = 0;
      stray_left[r] = 0;
      generate_length_min[r] = 1;
      generate_length_max[r] = 64;
      generate_word_gap[r] = 0;
      generate_frame_gap[r] = 0;
      generate_error_rate[r] = 0;
      for (int l = 0; l < link_count; l++)
        last_number[r][l] = -1;
    end
    for (int l = 0; l < link_count; l++) begin
      checkers[l] = new(code);
      link_last_end_edge[l] = 0;
      lock_history[l] = '1;
      lock_change_edge[l] = -1;
      lock_low_edge[l] = -1;
      lock_low_cycles[l] = 0;
      link_frame_count[l] = 0;
      latest_accept[l] = 0;
    end
    for (int r = 0; r < region_count; r++) begin
      expected_link[r] = -1;
      region_link[r] = -1;
      region_latency[r] = -1;
      frame_link[r] = -1;
      frame_words[r] = 0;
      frame_close_edge[r] = -1;
    end
    for (int l = 0; l < link_count; l++) begin
      words_in[l] = 0;
      words_sent[l] = 0;
    end
  end

  // CORE RESET EVENTS
  always @(negedge core_rst_n) begin
    if (model != null)
      model.core_reset();
    for (int l = 0; l < link_count; l++) begin
      if (checkers[l] != null)
        checkers[l].reset();
      latest_accept[l] = 0;
    end
  end

  always @(posedge core_rst_n) begin
    for (int l = 0; l < link_count; l++)
      if (checkers[l] != null)
        checkers[l].sync_deadline = edge_count + 10;
  end

  // Outputs move only with the clock, apart from a reset that clears them
  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(region_ready) begin
    if ($realtime != core_edge_time && $realtime > 0)
      fail($sformatf("region_ready changed to %h between core_clk edges", region_ready));
  end

  always @(backbone_out) begin
    if ($realtime != core_edge_time && $realtime > 0)
      fail("backbone_out changed between core_clk edges");
  end

  // LINK FRAME CHECK
  function automatic int lost_state(int link);
    logic [5:0] window = lock_history[link][6:1];
    if (window == 6'b111111)
      return 0;
    if (window == 6'b000000)
      return 1;
    return 2;
  endfunction

  // The end character seen at this edge went out in the cycle before, while
  // link_locked held the pin of the cycle before that.
  function automatic int lost_exactly(int link);
    return lock_history[link][1] ? 0 : 1;
  endfunction

  function automatic void finish_link_frame(int link);
    link_checker stream = checkers[link];
    roc_frame frame;
    string reason;
    int latency;
    bit clean;
    longint earliest_start;
    int region = stream.region;

    frame = model.regions[region].match(stream.words, reason);
    if (frame == null) begin
      fail($sformatf("link %0d: %s", link, reason));
      return;
    end
    if (int'(frame.number) <= last_number[region][link]) begin
      fail($sformatf("link %0d: frame %0d of region %0d after its frame %0d", link, frame.number, region,
                     last_number[region][link]));
      return;
    end
    last_number[region][link] = frame.number;

    if (granted_while_barred(0, link, frame.accept_edge, stream.start_edge))
      fail($sformatf("link %0d: frame %0d of region %0d, taken at edge %0d and started at edge %0d, granted while masked",
                     link, frame.number, region, frame.accept_edge, stream.start_edge));
    if (granted_while_barred(1, link, frame.accept_edge, stream.start_edge))
      fail($sformatf("link %0d: frame %0d of region %0d, taken at edge %0d and started at edge %0d, granted while unlocked",
                     link, frame.number, region, frame.accept_edge, stream.start_edge));

    // A start taken at a boundary holds a reservation, so it is granted two edges
    // later and no start taken after it can go ahead of it on the same link.
    if (frame.at_boundary && latest_accept[link] > frame.accept_edge)
      fail($sformatf("link %0d: frame %0d of region %0d, taken at a boundary at edge %0d, follows a frame taken at edge %0d",
                     link, frame.number, region, frame.accept_edge, latest_accept[link]));
    if (frame.accept_edge > latest_accept[link])
      latest_accept[link] = frame.accept_edge;
    if (expected_link[region] >= 0) begin
      if (expected_link[region] != link)
        fail($sformatf("frame %0d of region %0d went to link %0d, link %0d expected from the rotating order",
                       frame.number, region, link, expected_link[region]));
      expected_link[region] = -1;
    end
    if (rank_defer)
      sent_links[region][frame.number] = link;
    if (ranked_links[region].exists(frame.number) && !rank_defer) begin
      if (ranked_links[region][frame.number] != link)
        fail($sformatf("frame %0d of region %0d went to link %0d, link %0d in the grant order", frame.number, region,
                       link, ranked_links[region][frame.number]));
      ranked_links[region].delete(frame.number);
    end

    // Latency counts from the accepting edge to the edge that shows the start character
    latency = int'(stream.start_edge - frame.accept_edge);
    clean = link_last_end_edge[link] <= frame.accept_edge + 2;
    if (latency_recorded && latency > latency_largest)
      latency_largest = latency;
    if (clean && latency > latency_clean_largest)
      latency_clean_largest = latency;
    if (!clean && latency > latency_late_largest)
      latency_late_largest = latency;
    if (latency_checked && clean && latency > 12)
      fail($sformatf("link %0d: frame %0d of region %0d starts %0d cycles after its first word, on an empty link",
                     link, frame.number, region, latency));

    // A start is granted two edges after it is taken at the earliest, and exactly
    // then under a reservation. Its start character follows 9 cycles after the
    // accepting edge on an idle link, or right behind the previous end character.
    earliest_start = frame.accept_edge + 9;
    if (link_last_end_edge[link] + 1 > earliest_start)
      earliest_start = link_last_end_edge[link] + 1;
    if (stream.start_edge < earliest_start || frame.at_boundary && stream.start_edge != earliest_start)
      fail($sformatf("link %0d: frame %0d of region %0d, taken at edge %0d%s, starts at edge %0d, edge %0d expected",
                     link, frame.number, region, frame.accept_edge, frame.at_boundary ? " at a boundary" : "",
                     stream.start_edge, earliest_start));

    // Words taken one per cycle reach the queue faster than the framer sends them,
    // so the queue never runs dry and the frame carries no fill character.
    if (frame.full_rate && !frame.wordless_close && stream.fills != 0)
      fail($sformatf("link %0d: frame %0d of region %0d, taken at one word per cycle, carries %0d fill characters",
                     link, frame.number, region, stream.fills));

    model.frame_sent(link, lost_exact ? lost_exactly(link) : lost_state(link));
    if (rank_check) begin
      ranking.frame_left(link, edge_count + 3);
      delivered_links[region][frame.number] = link;
    end
    link_last_end_edge[link] = edge_count - 1;
    links_used[link] = 1'b1;
    region_link[region] = link;
    region_latency[region] = latency;
    link_frame_count[link]++;
    words_sent[link] += stream.words.size();
    frames_delivered++;
    payload_delivered += stream.words.size();
  endfunction

  // ROTATING ORDER ON ONE LIVE LINK
  bit turn_check = 0;
  int turn_takes = 0;
  int turn_last = 0;
  int in_flight_largest = 0;
  longint start_taken_edge [REGIONS];
  longint start_wait [REGIONS];        // edges from offering a start to taking it

  // With one live link every reservation goes to the next waiting start after the
  // last one served. The first two starts may use reservations held from before.
  // A start counts as waiting once it has been on the port for three edges, since
  // the port is registered before the decision and ready is registered after it.
  function automatic void check_turn(int region, int starts_at_edge);
    int expected = -1;
    turn_takes++;
    if (turn_takes > 2) begin
      if (starts_at_edge > 1)
        fail($sformatf("%0d starts taken in one cycle with one live link", starts_at_edge));
      for (int step = 1; step <= REGIONS && expected < 0; step++) begin
        int other = (turn_last + step) % REGIONS;
        if (other == region || presenting[other] && offered_word[other].sof && presenting_since[other] <= edge_count - 3)
          expected = other;
      end
      if (expected != region)
        fail($sformatf("start of region %0d taken after region %0d, region %0d was next in rotating order", region,
                       turn_last, expected));
    end
    turn_last = region;
  endfunction

  // RESERVATIONS OF IDLE REGIONS
  // With every region idle at a boundary and every link idle, a region is
  // ready exactly while it holds a reservation. In cycle t the reservations
  // shrink to the countable links when these are fewer, and grow to all 16
  // regions when A(t) covers them, that is when every link is countable.
  bit ready_watch = 0;
  int ready_expected = -1;
  int countable_line [3];              // countable links of cycles e+1, e and e-1 at edge e

  function automatic void check_reservations(logic [15:0] ready_now);
    int countable = 0;
    int ready_count = $countones(ready_now);
    for (int l = 0; l < link_count; l++)
      if (model.lock_live(l) && !mask_current[l])
        countable++;
    countable_line[2] = countable_line[1];
    countable_line[1] = countable_line[0];
    countable_line[0] = countable;
    if (!ready_watch) begin
      ready_expected = -1;
      return;
    end
    if (ready_expected >= 0 && ready_count != ready_expected)
      fail($sformatf("region_ready %h: %0d idle regions ready, %0d expected from the countable links", ready_now,
                     ready_count, ready_expected));
    if (countable_line[2] < ready_count)
      ready_expected = countable_line[2];
    else if (countable_line[2] >= LINKS)
      ready_expected = REGIONS;
    else
      ready_expected = ready_count;
  endfunction

  // CORE CLOCK EDGE
  always @(posedge core_clk) begin
    logic [15:0] ready_now;
    logic [15:0] valid_now;
    logic [159:0] symbols_now;
    logic [127:0] backbone_now;
    logic [15:0] lock_now;
    string problem;
    bit functional;
    bit frame_done;
    logic [511:0] data_next;
    logic [15:0] valid_next;
    logic [15:0] sof_next;
    logic [15:0] eof_next;
    int starts_now;
    bit live_before;
    int glitch_link;

    ready_now = region_ready;
    valid_now = region_valid;
    symbols_now = link_symbol;
    backbone_now = backbone_out;
    lock_now = link_lock;
    edge_count++;
    reset_history = {reset_history[1:0], core_rst_n};
    functional = &reset_history;

    if (edge_count > watchdog_edges)
      fail($sformatf("watchdog: the test ran past %0d core cycles", watchdog_edges));

    // Ready while the core is in reset, once the reset has acted
    // The edge where a reset begins may still take a word, since ready falls on that edge
    if (edge_count > 2 && (reset_history[1:0] == 2'b00 || reset_history[1:0] == 2'b01 || reset_history == 3'b011)) begin
      if (ready_now != 0)
        fail($sformatf("region_ready %h during core reset or its synchronizer cycles", ready_now));
    end else if (edge_count > 4 && $isunknown(ready_now)) begin
      fail("region_ready is unknown");
    end

    // Words taken
    starts_now = 0;
    for (int r = 0; r < region_count; r++) begin
      if (valid_now[r] && ready_now[r]) begin
        if (!presenting[r])
          fail($sformatf("region %0d: word taken while none was offered", r));
        if (no_settings && region_sof[r])
          fail($sformatf("region %0d: start taken while the core has no valid settings", r));
        presenting[r] = 0;
        if (!reset_history[0])
          words_cut++;
        if (functional) begin
          model.accept(r, region_data[32 * r +: 32], region_sof[r], region_eof[r], edge_count);
          if (rank_check)
            rank_word(r, region_sof[r], region_eof[r]);
          if (region_sof[r]) begin
            last_start_taken = edge_count;
            start_taken_edge[r] = edge_count;
            start_wait[r] = edge_count - presenting_since[r];
            starts_now++;
            if (turn_check)
              check_turn(r, starts_now);
          end
        end
      end
    end
    if (model.has_problem)
      fail({"stimulus is ambiguous: ", model.problem()});
    if (turn_check && model.outstanding() > in_flight_largest)
      in_flight_largest = model.outstanding();

    // Link symbols
    // A lock bar opens when the model's lock term falls, at the second low
    // sample in a row, and closes with the first high sample.
    for (int l = 0; l < link_count; l++) begin
      live_before = model.lock_live(l);
      lock_history[l] = {lock_history[l][6:0], lock_now[l]};
      model.lock_sample(l, lock_now[l], functional);
      if (live_before && !model.lock_live(l))
        open_bar(1, l, edge_count + 7);
      if (!live_before && model.lock_live(l))
        close_bar(1, l, edge_count);
      if (reset_history[0]) begin
        problem = checkers[l].step(symbols_now[10 * l +: 10], edge_count, in_window, frame_done);
        if (problem != "")
          fail($sformatf("link %0d: %s", l, problem));
        else if (frame_done)
          finish_link_frame(l);
      end
    end
    if (in_window)
      window_edges++;
    if (rank_check && functional)
      rank_cycle();
    check_reservations(ready_now);

    // Backbone, two edges behind its input
    if (edge_count > 3) begin
      if (backbone_now !== backbone_history[1])
        fail($sformatf("backbone_out %h, %h expected from two edges earlier", backbone_now, backbone_history[1]));
      if (backbone_lag < 0 && edge_count > 16) begin
        for (int lag = 0; lag < 4; lag++)
          if (backbone_now === backbone_history[lag] && backbone_lag < 0)
            backbone_lag = lag + 1;
      end
    end
    backbone_history[3] = backbone_history[2];
    backbone_history[2] = backbone_history[1];
    backbone_history[1] = backbone_history[0];
    backbone_history[0] = backbone_in;
    backbone_in <= {drive_random(), drive_random(), drive_random(), drive_random()};

    // Region words offered for the next cycle
    for (int r = 0; r < region_count; r++) begin
      region_item_t item;
      bit fresh;
      fresh = 0;
      if (!presenting[r]) begin
        if (generate_on[r] && region_items[r].size() < 2)
          generate_frame(r);
        if (stray_left[r] > 0 && region_items[r].size() == 0) begin
          push_word(r, drive_random(), 1'b0, stray_left[r] == 1, 0);
          stray_left[r]--;
        end
        if (region_items[r].size() > 0) begin
          item = region_items[r][0];
          if (item.gap > 0) begin
            item.gap--;
            region_items[r][0] = item;
          end else if (!(hold_starts && item.sof)) begin
            offered_word[r] = region_items[r].pop_front();
            presenting[r] = 1;
            presenting_since[r] = edge_count;
            fresh = 1;
          end
        end
      end
      if (fresh) begin
        data_next[32 * r +: 32] = offered_word[r].data;
        sof_next[r] = offered_word[r].sof;
        eof_next[r] = offered_word[r].eof;
        valid_next[r] = 1'b1;
      end else if (presenting[r]) begin
        data_next[32 * r +: 32] = region_data[32 * r +: 32];
        sof_next[r] = region_sof[r];
        eof_next[r] = region_eof[r];
        valid_next[r] = 1'b1;
        if (edge_count - presenting_since[r] > stall_limit)
          fail($sformatf("region %0d: word not taken for %0d cycles", r, stall_limit));
      end else begin
        data_next[32 * r +: 32] = drive_random();
        sof_next[r] = drive_random() % 2 == 1;
        eof_next[r] = drive_random() % 2 == 1;
        valid_next[r] = 1'b0;
      end
    end
    region_data <= data_next;
    region_valid <= valid_next;
    region_sof <= sof_next;
    region_eof <= eof_next;

    // Lock changes, at a scheduled edge or as the test asks
    for (int l = 0; l < link_count; l++) begin
      if (lock_change_edge[l] == edge_count)
        lock_next[l] = lock_change_value[l];
      if (lock_low_edge[l] == edge_count) begin
        lock_next[l] = 1'b0;
        lock_change_edge[l] = edge_count + lock_low_cycles[l];
        lock_change_value[l] = 1'b1;
      end
    end

    // Random lows, one cycle long in half of them
    if (glitch_rate > 0 && test_range(0, 999) < glitch_rate) begin
      glitch_link = test_range(0, LINKS - 1);
      if (lock_next[glitch_link] && lock_change_edge[glitch_link] < edge_count) begin
        lock_next[glitch_link] = 1'b0;
        lock_change_edge[glitch_link] = edge_count + ((test_random() % 2 == 0) ? 1 : test_range(1, glitch_longest));
        lock_change_value[glitch_link] = 1'b1;
      end
    end
    link_lock <= lock_next;
  end

  // APB MASTER
  // One process drives every transfer, so the transfer code exists once.
  typedef struct packed {
    logic write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  event apb_kick;
  event apb_done;
  realtime apb_idle_edge = -1.0;
  bit apb_start_now = 0;
  bit apb_relaxed = 0;
  int apb_last_waits = 0;

  initial begin : apb_server
    apb_request_t request;
    int waits;
    forever begin
      while (apb_requests.size() == 0)
        @(apb_kick);
      request = apb_requests.pop_front();
      if (apb_start_now)
        apb_start_now = 0;
      else if ($realtime != apb_idle_edge)
        @(posedge apb_clk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= request.write;
      apb_paddr <= request.address;
      apb_pwdata <= request.data;
      @(posedge apb_clk);
      apb_penable <= 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_pready === 1'b1)
          break;
        if (apb_pready !== 1'b0)
          fail($sformatf("APB access to %h: apb_pready is unknown", request.address));
        waits++;
        if (waits > 8) begin
          fail($sformatf("APB access to %h: no apb_pready after %0d cycles", request.address, waits));
          break;
        end
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_idle_edge = $realtime;
      apb_last_waits = waits;
      if (waits == 0)
        fail($sformatf("APB access to %h: apb_pready high in the first access cycle", request.address));
      if (!apb_relaxed && waits != 1)
        fail($sformatf("APB access to %h: %0d wait states, one expected", request.address, waits));
      if (apb_relaxed && waits > 2)
        fail($sformatf("APB access to %h right after reset: %0d wait states", request.address, waits));
      if ($isunknown(apb_result_error) || (!request.write && $isunknown(apb_result_data)))
        fail($sformatf("APB access to %h: unknown response %b %h", request.address, apb_result_error, apb_result_data));
      apb_completed++;
      ->apb_done;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.address = address;
    request.data = wdata;
    apb_requests.push_back(request);
    apb_issued++;
    ticket = apb_issued;
    ->apb_kick;
    while (apb_completed < ticket)
      @(apb_done);
    rdata = apb_result_data;
    slverr = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0);
    logic [31:0] ignored;
    bit slverr;
    apb_transfer(1'b1, address, value, ignored, slverr);
    if (slverr !== expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, %b expected", value, address, slverr, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit slverr);
    apb_transfer(1'b0, address, 32'h0, value, slverr);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 0,
                            input logic [31:0] care = 32'hFFFF_FFFF);
    logic [31:0] value;
    bit slverr;
    apb_read(address, value, slverr);
    if (slverr !== expect_error || (value & care) !== (expected & care))
      fail($sformatf("APB read of %h: %h with pslverr %b, %h with pslverr %b expected", address, value, slverr, expected,
                     expect_error));
  endtask

  // Settings and commands are done once STATUS shows them done after having been busy,
  // or after long enough for a whole handshake if the busy phase was missed.
  task automatic wait_settled(input bit command);
    logic [31:0] status;
    bit slverr;
    bit seen_busy = 0;
    longint started = edge_count;
    int polls = 0;
    forever begin
      apb_read(STATUS_ADDRESS, status, slverr);
      if (slverr || status[31:3] != 0)
        fail($sformatf("STATUS reads %h with pslverr %b", status, slverr));
      if (command ? status[1] : status[0])
        seen_busy = 1;
      else if ((command || status[2]) && (seen_busy || edge_count - started > 120))
        break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("STATUS %h: the %s never completes", status, command ? "counter command" : "settings transfer"));
        break;
      end
    end
  endtask

  // CORE CYCLES
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_starts_quiet();
    longint started = edge_count;
    forever begin
      bit busy = 0;
      @(negedge core_clk);
      for (int r = 0; r < region_count; r++)
        if (presenting[r] && offered_word[r].sof)
          busy = 1;
      if (!busy && edge_count - last_start_taken >= 8)
        break;
      if (edge_count - started > stall_limit) begin
        fail("frame starts still waiting before a settings change");
        break;
      end
    end
  endtask

  // SETTINGS
  // Starts are held while the frame length crosses to the core, so that every
  // frame start sees a known limit. A mask alone changes no frame content.
  task automatic apply_settings(input logic [15:0] mask, input int limit, input logic [1:0] low_bits = 2'b00);
    bit held = hold_starts;
    if (limit != limit_current) begin
      hold_starts = 1;
      wait_starts_quiet();
      model.limit_changing(limit);
    end
    for (int l = 0; l < link_count; l++)
      if (mask_current[l] && !mask[l])
        close_bar(0, l, edge_count);
    if (mask != mask_current)
      apb_write(LINK_MASK_ADDRESS | 12'(low_bits), {16'h0, mask});
    if (limit != limit_current)
      apb_write(FRAME_LENGTH_ADDRESS | 12'(low_bits), limit);
    settings_written(mask, limit);
    hold_starts = held;
  endtask

  task automatic settings_written(input logic [15:0] mask, input int limit);
    wait_settled(0);
    for (int l = 0; l < link_count; l++)
      if (!mask_current[l] && mask[l])
        open_bar(0, l, edge_count + 6);
    mask_current = mask;
    limit_current = limit;
    core_cycles(8);
    model.limit_settled(limit);
  endtask

  // After an APB reset the core may take the reset values at any time. The
  // snapshot bank clears with the APB reset, not with a core reset.
  function automatic void apb_reset_asserted();
    clear_snapshot();
    for (int l = 0; l < link_count; l++)
      close_bar(0, l, edge_count);
    mask_current = 16'h0000;
    model.limit_changing(FRAME_LENGTH_RESET);
    limit_current = FRAME_LENGTH_RESET;
  endfunction

  // RESETS
  realtime reset_phase;

  task automatic assert_core_reset();
    @(posedge core_clk);
    reset_phase = core_period * (0.05 + 0.9 * real'(test_random() % 1000) / 1000.0);
    #(reset_phase);
    core_rst_n = 1'b0;
  endtask

  // Releases at the same phase, so the reset lasts whole core cycles
  task automatic release_core_reset(input int cycles = 8);
    repeat (cycles) @(posedge core_clk);
    #(reset_phase);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int cycles = 8);
    assert_core_reset();
    release_core_reset(cycles);
  endtask

  // Leaves the caller at the falling apb_clk edge where the reset ends
  task automatic pulse_apb_reset(input int cycles = 4);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_reset_asserted();
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  // An APB transfer whose setup phase falls in the given cycle after the reset ends
  task automatic apb_after_reset(input int cycle, input bit write, input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit slverr;
    pulse_apb_reset();
    apb_relaxed = cycle < 2;
    if (cycle == 0) begin
      apb_start_now = 1;
    end else begin
      repeat (cycle) @(posedge apb_clk);
      apb_idle_edge = $realtime;
    end
    apb_transfer(write, address, value, data, slverr);
    apb_relaxed = 0;
    note($sformatf("APB transfer from cycle %0d after reset: %0d wait states", cycle, apb_last_waits));
    if (slverr)
      fail($sformatf("APB access in cycle %0d after reset: pslverr", cycle));
    if (!write && data !== BLOCK_ID)
      fail($sformatf("APB read of ID in cycle %0d after reset: %h", cycle, data));
  endtask

  // DRAIN AND CHECKS
  task automatic report_outstanding();
    int shown = 0;
    for (int r = 0; r < region_count; r++)
      foreach (model.regions[r].pending[index]) begin
        roc_frame frame = model.regions[r].pending[index];
        if (shown < 6)
          $display("pending: region %0d frame %0d, %0d words, %s, taken at edge %0d", r, frame.number, frame.words.size(),
                   frame.closed ? "closed" : "open", frame.accept_edge);
        shown++;
      end
  endtask

  task automatic drain(input int limit = 8000);
    longint started = edge_count;
    note("drain");
    hold_starts = 0;
    for (int r = 0; r < region_count; r++)
      generate_on[r] = 0;
    forever begin
      bit quiet = 1;
      @(negedge core_clk);
      for (int r = 0; r < region_count; r++) begin
        if (region_items[r].size() > 0 || presenting[r] || stray_left[r] > 0) begin
          quiet = 0;
        end else if (model.regions[r].state == OPEN) begin
          push_frame(r, 1);
          quiet = 0;
        end
      end
      for (int l = 0; l < link_count; l++)
        if (checkers[l].state != LINK_IDLE)
          quiet = 0;
      if (quiet && model.outstanding() == 0)
        break;
      if (edge_count - started > limit) begin
        report_outstanding();
        fail($sformatf("%0d frames not delivered after %0d cycles", model.outstanding(), limit));
        break;
      end
    end
    core_cycles(12);
  endtask

  task automatic counter_command(input bit snapshot, input bit clear);
    apb_write(CONTROL_ADDRESS, {30'h0, clear, snapshot});
    if (snapshot)
      take_snapshot();
    if (clear)
      model.clear_counters();
    wait_settled(1);
  endtask

  task automatic expect_counter(input logic [11:0] address, input int low, input int high, input string name);
    logic [31:0] value;
    bit slverr;
    apb_read(address, value, slverr);
    if (slverr || value[31:16] != 0 || int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d (pslverr %b), %0d to %0d expected", name, value, slverr, low, high));
  endtask

  task automatic read_counters();
    for (int r = 0; r < region_count; r++) begin
      expect_counter(12'h100 + 12'(16 * r), snap_frames[r], snap_frames[r], $sformatf("REGION_FRAMES[%0d]", r));
      expect_counter(12'h104 + 12'(16 * r), snap_id_errors[r], snap_id_errors[r],
                     $sformatf("REGION_ID_ERRORS[%0d]", r));
      expect_counter(12'h108 + 12'(16 * r), snap_length_errors[r], snap_length_errors[r],
                     $sformatf("REGION_LENGTH_ERRORS[%0d]", r));
      expect_counter(12'h10C + 12'(16 * r), snap_stray_words[r], snap_stray_words[r],
                     $sformatf("REGION_STRAY_WORDS[%0d]", r));
    end
    for (int l = 0; l < link_count; l++) begin
      expect_counter(12'h200 + 12'(16 * l), snap_sent[l], snap_sent[l], $sformatf("LINK_FRAMES_SENT[%0d]", l));
      expect_counter(12'h204 + 12'(16 * l), snap_lost_low[l], snap_lost_high[l], $sformatf("LINK_FRAMES_LOST[%0d]", l));
      expect_counter(12'h208 + 12'(16 * l), snap_lock_losses[l], snap_lock_losses[l], $sformatf("LINK_LOCK_LOSSES[%0d]", l));
    end
  endtask

  task automatic check_counters();
    counter_command(1, 0);
    read_counters();
  endtask

  // Every live link takes one of 16 simultaneous frames
  task automatic check_pool(input logic [15:0] live);
    drain();
    links_used = 0;
    for (int r = 0; r < region_count; r++)
      push_frame(r, 1);
    drain();
    if (links_used !== live)
      fail($sformatf("links %h took the 16 frames, %h are live", links_used, live));
  endtask

  task automatic finish_test();
    drain();
    check_counters();
    $display("INFO %0d frames, %0d payload words delivered, latency %0d cycles at most on an empty link, %0d behind others",
             frames_delivered, payload_delivered, latency_clean_largest, latency_late_largest);
    if (words_cut > 0)
      $display("INFO %0d words taken on the edge where a core reset began", words_cut);
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic generate_all(input int length_min, input int length_max, input int word_gap, input int frame_gap,
                              input int error_rate);
    for (int r = 0; r < region_count; r++) begin
      generate_length_min[r] = length_min;
      generate_length_max[r] = length_max;
      generate_word_gap[r] = word_gap;
      generate_frame_gap[r] = frame_gap;
      generate_error_rate[r] = error_rate;
      generate_on[r] = 1;
    end
  endtask

  task automatic stop_generators();
    for (int r = 0; r < region_count; r++)
      generate_on[r] = 0;
  endtask

  task automatic wait_links_busy();
    longint started = edge_count;
    while (busy_links() != LINKS) begin
      @(negedge core_clk);
      if (edge_count - started > 2000) begin
        fail("the links never all became busy");
        break;
      end
    end
  endtask

  task automatic wait_region_idle(input int region);
    while (region_items[region].size() > 0 || presenting[region])
      @(negedge core_clk);
  endtask

  // Fifteen live links: fifteen regions inside frames and the last one waiting with its start
  task automatic wait_regions_open();
    longint started = edge_count;
    forever begin
      int open = 0;
      int waiting = 0;
      @(negedge core_clk);
      for (int r = 0; r < region_count; r++) begin
        if (model.regions[r].state == OPEN)
          open++;
        else if (presenting[r] && offered_word[r].sof)
          waiting++;
      end
      if (open == REGIONS || open == REGIONS - 1 && waiting == 1)
        break;
      if (edge_count - started > 2000) begin
        fail($sformatf("only %0d regions inside frames", open));
        break;
      end
    end
  endtask

  function automatic int link_of_region(int region);
    for (int l = 0; l < link_count; l++)
      if (checkers[l].in_frame() && checkers[l].region == region)
        return l;
    return -1;
  endfunction

  function automatic int busy_links();
    int count = 0;
    for (int l = 0; l < link_count; l++)
      if (checkers[l].in_frame())
        count++;
    return count;
  endfunction

  // REFERENCE VALUES
  // Known answers from the specification and the 8b/10b standard guard the model itself
  function automatic void check_model();
    logic [31:0] digits[$];
    logic [15:0] crc = 16'hFFFF;
    bit rd;
    string text = "123456789";
    for (int index = 0; index < 9; index++)
      crc = crc16_update(crc, text[index]);
    if (crc != 16'h29B1 || crc16_update(16'hFFFF, 8'h00) != 16'hE1F0)
      fail("model CRC-16 misses its check values");
    if (code.encode(IDLE_CHAR, 1'b1, 1'b0, rd) != 10'b0011111010 || rd != 1'b1)
      fail("model K28.5 code group is wrong");
    if (code.encode(FILL_CHAR, 1'b1, 1'b1, rd) != 10'b1100001011 || rd != 1'b1)
      fail("model K28.0 code group is wrong");
    if (code.encode(8'h00, 1'b0, 1'b0, rd) != 10'b1001110100 || code.encode(8'hF1, 1'b0, 1'b0, rd) != 10'b1000110111)
      fail("model data code groups are wrong");

    // Revision C's grant order on review finding B1, and on two window links
    // of which the lower one holds more committed words
    begin
      grant_reference reference = new();
      bit live [LINKS];
      int committed [LINKS];
      int links[$];
      int window_grants;
      string reason;
      for (int l = 0; l < LINKS; l++) begin
        live[l] = 1;
        committed[l] = 0;
      end
      reference.step(1, live);
      live[0] = 0;
      reference.step(2, live);
      reason = reference.grant('{5}, committed, links, window_grants);
      if (reason != "" || links.size() != 1 || links[0] != 1 || window_grants != 0)
        fail("grant reference: a start in link 0's window does not go to link 1");
      reference = new();
      for (int l = 0; l < LINKS; l++)
        live[l] = l < 3;
      committed[0] = 30;
      reference.step(1, live);
      live[0] = 0;
      live[1] = 0;
      reference.step(2, live);
      reason = reference.grant('{0, 1, 2}, committed, links, window_grants);
      if (reason != "" || links.size() != 3 || links[0] != 2 || links[1] != 1 || links[2] != 0 || window_grants != 2)
        fail("grant reference: three starts with links 0 and 1 in their window do not go to links 2, 1 and 0");
    end
  endfunction

  // START-UP
  task automatic startup();
    #(8.0 * APB_PERIOD);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    core_cycles(4);
    wait_settled(0);
    apb_expect(ID_ADDRESS, BLOCK_ID);
  endtask

  // WORKLOAD
  task automatic test_throughput(input bit degraded);
    real link_rate;
    real hit_rate;
    longint symbols = 0;
    longint payload_bytes = 0;
    generate_all(64, 64, 0, 0, 0);
    core_cycles(1000);
    in_window = 1;
    core_cycles(10000);
    in_window = 0;
    drain();
    for (int l = 0; l < link_count; l++) begin
      symbols += checkers[l].window_symbols;
      payload_bytes += checkers[l].window_payload_bytes;
    end
    link_rate = real'(symbols) / 4.0 * 1000.0 / real'(window_edges);
    hit_rate = real'(payload_bytes) / 4.0 * 1000.0 / real'(window_edges);
    $display("INFO window of %0d cycles: %0d frame symbols, %0d payload bytes", window_edges, symbols, payload_bytes);
    if (degraded) begin
      $display("FIGURE degraded_link_words_per_kcycle %0.1f", link_rate);
      $display("FIGURE degraded_hit_words_per_kcycle %0.1f", hit_rate);
    end else begin
      $display("FIGURE link_words_per_kcycle %0.1f", link_rate);
      $display("FIGURE hit_words_per_kcycle %0.1f", hit_rate);
    end
  endtask

  // LATENCY
  task automatic test_latency();
    logic [15:0] dead = 16'h4284;

    // One frame on each link in turn, the others masked
    latency_checked = 1;
    latency_recorded = 1;
    for (int l = 0; l < link_count; l++) begin
      int earlier = link_frame_count[l];
      apply_settings(~(16'h0001 << l), limit_current);
      core_cycles(10);
      push_frame((5 * l + 3) % REGIONS, 4);
      drain();
      if (link_frame_count[l] != earlier + 1)
        fail($sformatf("the frame for link %0d went elsewhere", l));
    end
    apply_settings(16'h0000, limit_current);

    // With every queue empty the lowest index wins
    core_cycles(10);
    links_used = 0;
    push_frame(12, 2);
    drain();
    if (links_used != 16'h0001)
      fail($sformatf("a lone frame went to links %h, not link 0", links_used));

    // Sixteen simultaneous starts
    core_cycles(10);
    links_used = 0;
    for (int r = 0; r < region_count; r++)
      push_frame(r, 4);
    drain();
    if (links_used != 16'hFFFF)
      fail($sformatf("16 simultaneous frames used links %h", links_used));
    latency_recorded = 0;
    $display("FIGURE first_symbol_latency_cycles %0d", latency_largest);

    // Two regions with one-word frames a few cycles apart
    for (int gap = 2; gap <= 6; gap++) begin
      push_frame(3, 1);
      push_frame(9, 1, gap);
      drain();
    end

    // One region with eight one-word frames back to back
    for (int index = 0; index < 8; index++)
      push_frame(5, 1);
    drain();

    // Four dead links and sixteen simultaneous starts
    lock_next = ~dead;
    core_cycles(20);
    for (int r = 0; r < region_count; r++)
      push_frame(r, 1);
    drain();
    for (int r = 0; r < region_count; r++)
      push_frame(r, 2, 0, 1);
    drain();
    lock_next = 16'hFFFF;
    core_cycles(20);

    if (backbone_lag != 2)
      fail($sformatf("backbone latency %0d cycles", backbone_lag));
    $display("FIGURE backbone_latency_cycles %0d", backbone_lag);
  endtask

  // ERRORS
  task automatic test_errors();
    int link;

    // Frame IDs, stray words, an end without a start, a missing end flag
    push_frame_with_id(0, 3, 16'h0100);
    push_frame_with_id(0, 2, 16'h0101);
    push_frame_with_id(0, 2, 16'h0103);
    push_frame_with_id(0, 1, 16'h0103);
    push_frame_with_id(0, 2, 16'h0104);
    push_frame_with_id(0, 1, 16'hFFFF);
    push_frame_with_id(0, 1, 16'h0000);
    push_stray(2, 3, 0);
    push_stray(2, 1, 1);
    push_frame(2, 3);
    push_stray(2, 1, 1);
    push_frame(2, 2);
    push_stray(2, 2, 1, 5);
    push_frame(3, 5, 0, 0, 0);
    push_frame(3, 2);
    push_frame(3, 1, 0, 0, 0);
    push_frame(3, 3);
    push_frame(3, 6, 4, 2, 0);
    push_frame(3, 1, 3);
    drain();

    // Length limit reached
    apply_settings(mask_current, 8);
    push_frame(1, 12);
    push_frame(1, 8);
    push_frame(1, 9);
    push_frame(1, 7, 0, 0, 0);
    push_frame(1, 3);
    push_frame(1, 10, 0, 0, 0);
    push_frame(1, 2);
    push_stray(1, 2, 1);
    push_frame(1, 20, 0, 1);
    drain();

    // A limit of zero acts as one
    apply_settings(mask_current, 0);
    push_frame(4, 3);
    push_frame(4, 1);
    push_frame(4, 2, 0, 0, 0);
    push_frame(4, 1);
    drain();

    // Limit lowered below the count of an open frame
    apply_settings(mask_current, 64);
    push_frame(6, 60, 0, 10);
    core_cycles(40);
    apply_settings(mask_current, 4);
    push_frame(6, 30);
    push_frame(6, 4);
    drain();
    apply_settings(mask_current, 1024);

    // A start inside a frame while every link is busy and that frame's link is masked
    for (int r = 0; r < region_count; r++)
      push_frame(r, (r == 5) ? 12 : 160, 0, 4, r != 5);
    wait_links_busy();
    wait_region_idle(5);
    link = link_of_region(5);
    if (link < 0)
      fail("region 5 has no link");
    apply_settings(16'h0001 << link, limit_current);
    if (busy_links() != LINKS)
      fail("the links were not all busy at the start inside a frame");
    push_frame(5, 3);
    drain();

    // The same with every region at once and two of their links masked
    apply_settings(16'h0000, limit_current);
    for (int r = 0; r < region_count; r++)
      push_frame(r, 20, 0, 3, 0);
    wait_links_busy();
    for (int r = 0; r < region_count; r++)
      wait_region_idle(r);
    if (link_of_region(2) < 0 || link_of_region(11) < 0)
      fail("regions 2 and 11 have no links");
    apply_settings((16'h0001 << link_of_region(2)) | (16'h0001 << link_of_region(11)), limit_current);
    for (int r = 0; r < region_count; r++)
      push_frame(r, 3);
    drain();
    apply_settings(16'h0000, limit_current);
    check_pool(16'hFFFF);
    check_counters();

    // Counters saturate, and a snapshot taken while they count lies between the
    // values at the command and at its completion
    counter_command(0, 1);
    for (int r = 0; r < region_count; r++)
      stray_left[r] = 65540;
    core_cycles(30000);
    begin
      int counted_at_write = model.regions[0].stray_words;
      int counted_at_done;
      logic [31:0] value;
      bit slverr;
      apb_write(CONTROL_ADDRESS, 32'h1);
      wait_settled(1);
      counted_at_done = model.regions[0].stray_words;
      apb_read(12'h10C, value, slverr);
      if (slverr || int'(value) < counted_at_write - 4 || int'(value) > counted_at_done)
        fail($sformatf("REGION_STRAY_WORDS[0] snapshot %0d while counting from %0d to %0d", value, counted_at_write,
                       counted_at_done));
    end
    drain(70000);
    check_counters();
    counter_command(0, 1);
    check_counters();
  endtask

  // MASK AND LOCK
  task automatic test_mask_lock();
    // Mask two links in mid-frame
    for (int r = 0; r < region_count; r++)
      push_frame(r, 40, 0, 1);
    wait_links_busy();
    apply_settings(16'h0808, limit_current);
    for (int r = 0; r < region_count; r++) begin
      push_frame(r, 8);
      push_frame(r, 8, 3);
    end
    drain();
    if (link_frame_count[3] != 1 || link_frame_count[11] != 1)
      fail("a masked link took a new frame");
    apply_settings(16'h0000, limit_current);

    // Lock falls in mid-frame
    for (int r = 0; r < region_count; r++)
      push_frame(r, 40, 0, 1);
    core_cycles(40);
    lock_next[6] = 1'b0;
    for (int r = 0; r < region_count; r++) begin
      push_frame(r, 8, 0, 1);
      push_frame(r, 8, 3);
    end
    drain();
    lock_next[6] = 1'b1;
    core_cycles(12);

    // Lock drops of one to three cycles while frames pass, each counted once
    for (int r = 0; r < region_count; r++)
      push_frame(r, 12, 0, 2);
    for (int pulse = 0; pulse < 12; pulse++) begin
      lock_next[5] = 1'b0;
      core_cycles(1 + pulse % 3);
      lock_next[5] = 1'b1;
      core_cycles(1 + pulse % 2);
    end
    drain();

    // Lock falls between the accepting edge and the grant
    for (int delay = -1; delay <= 3; delay++) begin
      drain();
      push_frame(2, 2);
      lock_change_edge[0] = edge_count + 2 + delay;
      lock_change_value[0] = 1'b0;
      core_cycles(40);
      lock_next[0] = 1'b1;
      core_cycles(12);
    end

    // Sixteen simultaneous starts and the lock of link 7 falling with them
    for (int delay = -1; delay <= 2; delay++) begin
      drain();
      for (int r = 0; r < region_count; r++)
        push_frame(r, 4);
      if (delay < 0)
        lock_next[7] = 1'b0;
      else begin
        lock_change_edge[7] = edge_count + 1 + delay;
        lock_change_value[7] = 1'b0;
      end
      core_cycles(60);
      drain();
      lock_next[7] = 1'b1;
      core_cycles(12);
    end

    // Mask changes while short frames keep arriving
    generate_all(1, 12, 1, 6, 0);
    for (int step = 0; step < 12; step++) begin
      logic [15:0] mask = 16'(test_random()) & 16'(test_random());
      apply_settings(mask, limit_current);
      core_cycles(test_range(20, 120));
    end
    stop_generators();
    apply_settings(16'h0000, limit_current);
    check_pool(16'hFFFF);
  endtask

  // BACK-PRESSURE
  int backlog_largest = 0;
  int words_taken [REGIONS];
  bit backlog_probe = 0;

  always @(negedge core_clk) begin
    if (backlog_probe) begin
      for (int l = 0; l < link_count; l++) begin
        if (checkers[l].state == LINK_BODY) begin
          int region;
          int backlog;
          region = checkers[l].region;
          backlog = model.regions[region].open_frame != null
                    ? model.regions[region].open_frame.words.size() - checkers[l].bytes.size() / 4 : 0;
          if (backlog > backlog_largest)
            backlog_largest = backlog;
        end
      end
    end
  end

  // Two one-word frames of the region before k on a single live link leave the
  // round-robin pointer at k, whoever held a reservation before.
  task automatic point_at(input int k);
    push_frame((k + REGIONS - 1) % REGIONS, 1);
    push_frame((k + REGIONS - 1) % REGIONS, 1);
    drain();
  endtask

  task automatic place_pointer(input int k);
    apply_settings(~(16'h0001 << k), limit_current);
    point_at(k);
    apply_settings(16'h0000, limit_current);
  endtask

  task automatic test_backpressure();
    // Every region streams into every link once. With empty queues and the
    // pointer at k, region r takes link r - k. A 400-word frame at one word per
    // cycle would leave about 300 words in a 256-word queue without back-pressure.
    backlog_probe = 1;
    for (int k = 0; k < REGIONS; k++) begin
      place_pointer(k);
      for (int r = 0; r < region_count; r++) begin
        expected_link[r] = (r - k + REGIONS) % REGIONS;
        push_frame(r, 400);
      end
      drain(4000);
    end

    // Long frames fill every queue, then short frames follow at once
    for (int r = 0; r < region_count; r++) begin
      push_frame(r, 300);
      for (int index = 0; index < 4; index++)
        push_frame(r, 4);
    end
    drain(12000);
    backlog_probe = 0;
    $display("INFO largest backlog behind a link %0d words", backlog_largest);
    if (backlog_largest < 230)
      fail($sformatf("the queues never filled (largest backlog %0d words)", backlog_largest));

    // Saturation with frames of 1 to 16 words, so queues hold many frames of other regions
    generate_all(1, 16, 0, 0, 0);
    core_cycles(3000);
    drain();

    // One live link: its boundary FIFO fills behind a long frame
    apply_settings(~16'h0200, limit_current);
    push_frame(0, 200);
    for (int r = 1; r < region_count; r++)
      for (int index = 0; index < 3; index++)
        push_frame(r, 1, (index == 0) ? 10 : 0);
    drain(12000);

    // Only one-word frames on one link
    apply_settings(~16'h0010, limit_current);
    for (int r = 0; r < region_count; r++)
      for (int index = 0; index < 4; index++)
        push_frame(r, 1);
    drain(12000);

    apply_settings(16'h0000, limit_current);
    check_pool(16'hFFFF);
  endtask

  // ROTATING ORDER AND BOUNDARY FIFO
  task automatic test_fairness();
    // One live link at a time and every region waiting with a start. The link's
    // boundary FIFO fills, so exactly 8 frames are taken and not yet sent at the peak.
    for (int index = 0; index < link_count; index++) begin
      int link = (7 * index + 5) % LINKS;
      int earlier = link_frame_count[link];
      apply_settings(~(16'h0001 << link), limit_current);
      turn_check = 1;
      turn_takes = 0;
      in_flight_largest = 0;
      for (int r = 0; r < region_count; r++) begin
        push_frame(r, 1);
        push_frame(r, (index % 2 == 0) ? 1 : test_range(1, 3));
        push_frame(r, 1);
      end
      drain();
      turn_check = 0;
      if (link_frame_count[link] != earlier + 3 * REGIONS)
        fail($sformatf("link %0d sent %0d of the %0d frames", link, link_frame_count[link] - earlier, 3 * REGIONS));
      if (in_flight_largest != 8)
        fail($sformatf("link %0d alone held %0d frames taken and not yet sent, 8 expected", link, in_flight_largest));
    end

    // From every pointer position, starts offered together on every region but
    // the first few in rotating order. The first waiting region is served first,
    // and no later than when it waits alone.
    apply_settings(~16'h1000, limit_current);
    for (int pointer = 0; pointer < REGIONS; pointer++) begin
      for (int skip = 0; skip < 4; skip++) begin
        int first = (pointer + skip) % REGIONS;
        longint alone;
        point_at(pointer);
        push_frame(first, 1);
        drain();
        alone = start_wait[first];
        point_at(pointer);
        for (int step = skip; step < REGIONS; step++)
          push_frame((pointer + step) % REGIONS, 1);
        drain();
        if (start_wait[first] != alone)
          fail($sformatf("pointer at %0d: region %0d waited %0d cycles behind %0d other starts, %0d alone", pointer, first,
                         start_wait[first], REGIONS - skip - 1, alone));
        for (int step = skip + 1; step < REGIONS; step++)
          if (start_taken_edge[(pointer + step) % REGIONS] <= start_taken_edge[first])
            fail($sformatf("pointer at %0d: region %0d was served before region %0d", pointer,
                           (pointer + step) % REGIONS, first));
      end
    end
    apply_settings(16'h0000, limit_current);
    check_pool(16'hFFFF);
  endtask

  // APB
  task automatic test_apb();
    logic [31:0] value;
    bit slverr;
    logic [11:0] unlisted [9] = '{12'h014, 12'h018, 12'h0FC, 12'h0F0, 12'h20C, 12'h2FC, 12'h300, 12'h400, 12'hFFC};

    // Transfers starting in each of the first cycles after an APB reset
    for (int cycle = 0; cycle < 4; cycle++) begin
      apb_after_reset(cycle, 1'b0, ID_ADDRESS, 32'h0);
      apb_after_reset(cycle, 1'b1, LINK_MASK_ADDRESS, {16'h0, 16'h0100 << cycle});
      apb_expect(LINK_MASK_ADDRESS, {16'h0, 16'h0100 << cycle}, 0, 32'h0000_FFFF);
      settings_written(16'h0100 << cycle, FRAME_LENGTH_RESET);
    end
    pulse_apb_reset();

    // Register map and reset values
    apb_expect(ID_ADDRESS, BLOCK_ID);
    apb_expect(12'h001, BLOCK_ID);
    apb_expect(12'h003, BLOCK_ID);
    apb_expect(LINK_MASK_ADDRESS, 32'h0, 0, 32'h0000_FFFF);
    apb_expect(FRAME_LENGTH_ADDRESS, FRAME_LENGTH_RESET, 0, 32'h0000_FFFF);
    apb_expect(CONTROL_ADDRESS, 32'h0);
    settings_written(16'h0000, FRAME_LENGTH_RESET);
    apb_expect(STATUS_ADDRESS, 32'h4);
    apply_settings(16'hA5A5, 16'h1234);
    apb_expect(LINK_MASK_ADDRESS, 32'h0000_A5A5, 0, 32'h0000_FFFF);
    apb_expect(FRAME_LENGTH_ADDRESS, 32'h0000_1234, 0, 32'h0000_FFFF);
    apply_settings(16'h5A5A, 16'h00C8, 2'b10);
    apb_expect(LINK_MASK_ADDRESS, 32'h0000_5A5A, 0, 32'h0000_FFFF);
    apb_expect(12'h00B, 32'h0000_00C8, 0, 32'h0000_FFFF);
    apply_settings(16'h0000, 1024);

    // Unlisted addresses and read-only registers
    foreach (unlisted[index]) begin
      apb_expect(unlisted[index], 32'h0, 1);
      apb_write(unlisted[index], 32'hFFFF_FFFF, 1);
    end
    apb_write(ID_ADDRESS, 32'h0, 1);
    apb_write(STATUS_ADDRESS, 32'h7, 1);
    apb_write(12'h100, 32'h55, 1);
    apb_write(12'h208, 32'h55, 1);
    apb_expect(ID_ADDRESS, BLOCK_ID);
    apb_expect(12'h100, 32'h0);
    apb_expect(12'h208, 32'h0);
    apb_expect(STATUS_ADDRESS, 32'h4);

    // Settings written while the core is held in reset
    apply_settings(16'h0000, 40);
    core_rst_n = 1'b0;
    core_cycles(4);
    apb_write(LINK_MASK_ADDRESS, 32'h0000_00F0);
    apb_write(FRAME_LENGTH_ADDRESS, 32'd12);
    model.limit_changing(12);
    apb_expect(LINK_MASK_ADDRESS, 32'h0000_00F0, 0, 32'h0000_FFFF);
    core_cycles(20);
    apb_read(STATUS_ADDRESS, value, slverr);
    if (value[2])
      fail($sformatf("STATUS %h shows settings valid while the core is in reset", value));

    // A counter command cannot complete while the core is in reset
    apb_write(CONTROL_ADDRESS, 32'h1);
    apb_read(STATUS_ADDRESS, value, slverr);
    if (!value[1])
      fail($sformatf("STATUS %h: no command in flight while the core is in reset", value));
    apb_expect(12'h100, 32'h0, 1);
    apb_expect(12'h204, 32'h0, 1);
    apb_write(CONTROL_ADDRESS, 32'h1);

    // Starts waiting at the release see the settings written in reset, or those
    // before them while the resend that was under way at the reset completes
    links_used = 0;
    for (int r = 0; r < region_count; r++)
      push_frame(r, (r % 3 == 0) ? 50 : 6, r % 4);
    core_cycles(10);
    pulse_release_core();
    wait_settled(1);
    settings_written(16'h00F0, 12);
    drain();

    // Once sent, the settings written in reset hold
    links_used = 0;
    for (int r = 0; r < region_count; r++)
      push_frame(r, (r % 3 == 0) ? 20 : 6, r % 4);
    drain();
    if (links_used & 16'h00F0)
      fail($sformatf("links %h took frames with links 4 to 7 masked", links_used));

    // Snapshot and clear
    check_counters();
    counter_command(0, 1);
    read_counters();
    check_counters();
    for (int r = 0; r < region_count; r += 2) begin
      push_stray(r, 2, 1);
      push_frame(r, 14);
      push_frame_with_id(r, 2, next_id[r] + 16'd3);
    end
    drain();
    counter_command(1, 1);
    read_counters();
    check_counters();

    // A counter read right behind a command either waits for it or reports the error
    apb_write(CONTROL_ADDRESS, 32'h1);
    apb_read(12'h100, value, slverr);
    if (slverr && value !== 32'h0)
      fail($sformatf("counter read during a command: %h with pslverr", value));
    wait_settled(1);
    apply_settings(16'h0000, 1024);
  endtask

  task automatic pulse_release_core();
    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
  endtask

  // CORE RESET
  task automatic test_core_reset();
    apply_settings(16'h0080, 1024);

    // Pulses in mid-traffic, with a word and an APB access in the first cycle after each
    generate_all(1, 80, 2, 8, 0);
    for (int pulse = 0; pulse < 3; pulse++) begin
      core_cycles(test_range(200, 500));
      pulse_core_reset();
      fork
        apb_expect(STATUS_ADDRESS, 32'h0, 0, 32'hFFFF_FFF8);
        push_frame(15, 3);
      join
      wait_settled(0);
    end

    // Every region in mid-frame at the pulse
    note("every region in mid-frame");
    stop_generators();
    drain();
    for (int r = 0; r < region_count; r++)
      push_frame(r, 200, 0, 2);
    wait_regions_open();
    core_cycles(10);
    pulse_core_reset();
    wait_settled(0);
    for (int r = 0; r < region_count; r++) begin
      push_frame_with_id(r, 5, next_id[r] + 16'd100);
      push_frame(r, 2);
    end
    drain();
    check_counters();

    // Pulses at each cycle offset from a burst of starts on fifteen regions. Words
    // not yet offered are dropped at the reset and five regions offer new frames.
    // Every committed count starts from zero, so the frames after the reset take
    // the lowest live links.
    note("reset offsets from a burst of starts");
    for (int offset = 0; offset < 16; offset++) begin
      logic [15:0] lowest = 16'h0000;
      drain();
      for (int r = 0; r < REGIONS - 1; r++)
        push_frame(r, 12 + (5 * r + offset) % 24, 0, (r + offset) % 3);
      core_cycles(offset);
      assert_core_reset();
      for (int r = 0; r < region_count; r++)
        region_items[r].delete();
      for (int index = 0; index < 5; index++)
        push_frame((offset + 3 * index) % REGIONS, 1 + index % 3);
      release_core_reset();
      links_used = 0;
      drain();
      note($sformatf("reset %0d cycles after the burst: the frames after it took links %h", offset, links_used));
      for (int l = 0; l < link_count && $countones(lowest) < $countones(links_used); l++)
        if (l != 7)
          lowest[l] = 1'b1;
      if (links_used != lowest)
        fail($sformatf("the first starts after a reset took links %h, not the lowest live links %h", links_used, lowest));
      links_used = 0;
      push_frame(offset, 2);
      drain();
      if (links_used != 16'h0001)
        fail($sformatf("a lone frame after a reset went to links %h, not link 0", links_used));
    end

    // Pulses at each cycle of a settings transfer, with starts waiting through the reset.
    // The transfer in flight may still carry the settings before the writes, so
    // either set may hold until STATUS shows the last one through.
    note("settings transfer offsets");
    apply_settings(16'h0080, 24);
    for (int offset = 0; offset < 48; offset += 3) begin
      int limit = (offset % 2 == 0) ? 20 : 24;
      logic [15:0] mask = (offset % 2 == 0) ? 16'h0080 : 16'h0088;
      hold_starts = 1;
      wait_starts_quiet();
      model.limit_changing(limit);
      for (int l = 0; l < link_count; l++)
        if (mask_current[l] && !mask[l])
          close_bar(0, l, edge_count);
      apb_write(LINK_MASK_ADDRESS, {16'h0, mask});
      apb_write(FRAME_LENGTH_ADDRESS, limit);
      core_cycles(offset);
      assert_core_reset();
      hold_starts = 0;
      for (int index = 0; index < 4; index++)
        push_frame((offset + 5 * index) % REGIONS, (index == 0) ? 30 : 3);
      release_core_reset();
      settings_written(mask, limit);
      drain();
    end
    apply_settings(16'h0080, limit_current);

    // Pulses during a counter command
    note("counter command offsets");
    for (int offset = 0; offset < 24; offset += 4) begin
      apb_write(CONTROL_ADDRESS, 32'h1);
      core_cycles(offset);
      pulse_core_reset();
      wait_settled(1);
      wait_settled(0);
      apb_expect(12'h100, 32'h0);
      apb_expect(12'h200, 32'h0);
    end

    generate_all(1, 40, 1, 10, 0);
    core_cycles(400);
    stop_generators();
    check_pool(16'hFF7F);
  endtask

  // APB RESET
  task automatic test_apb_reset();
    apply_settings(16'h0000, 48);
    generate_all(1, 40, 2, 12, 10);
    for (int offset = 0; offset < 8; offset++) begin
      logic [15:0] mask = 16'(test_random()) & 16'(test_random()) & 16'(test_random());
      int limit = 44 + 4 * (offset % 2);
      core_cycles(test_range(50, 200));
      hold_starts = 1;
      wait_starts_quiet();
      model.limit_changing(limit);
      for (int l = 0; l < link_count; l++)
        if (mask_current[l] && !mask[l])
          close_bar(0, l, edge_count);
      apb_write(LINK_MASK_ADDRESS, {16'h0, mask});
      apb_write(FRAME_LENGTH_ADDRESS, limit);
      repeat (offset) @(posedge apb_clk);
      apb_after_reset(offset % 4, 1'b0, ID_ADDRESS, 32'h0);
      apb_expect(LINK_MASK_ADDRESS, 32'h0, 0, 32'h0000_FFFF);
      apb_expect(FRAME_LENGTH_ADDRESS, FRAME_LENGTH_RESET, 0, 32'h0000_FFFF);
      settings_written(16'h0000, FRAME_LENGTH_RESET);
      apply_settings(mask, limit);
      hold_starts = 0;
      push_frame(offset, limit + 6, 0, 1);
    end

    // An APB reset while a snapshot crosses
    for (int offset = 0; offset < 4; offset++) begin
      hold_starts = 1;
      wait_starts_quiet();
      apb_write(CONTROL_ADDRESS, 32'h1);
      repeat (offset) @(posedge apb_clk);
      pulse_apb_reset();
      wait_settled(1);
      settings_written(16'h0000, FRAME_LENGTH_RESET);
      apply_settings(16'h0000, 48);
      hold_starts = 0;
    end
    stop_generators();
    check_pool(16'hFFFF);
  endtask

  // BOTH RESETS
  task automatic test_resets_together();
    apply_settings(16'h0000, 64);
    generate_all(1, 50, 2, 10, 10);
    for (int pulse = 0; pulse < 4; pulse++) begin
      realtime phase = core_period * (0.05 + 0.9 * real'(test_random() % 1000) / 1000.0);
      core_cycles(test_range(200, 400));
      @(posedge core_clk);
      #(phase);
      if (pulse % 2 == 0) begin
        core_rst_n = 1'b0;
        apb_rst_n = 1'b0;
        apb_reset_asserted();
        fork
          begin
            repeat (8) @(posedge core_clk);
            #(phase);
            core_rst_n = 1'b1;
          end
          begin
            #(4.0 * APB_PERIOD);
            apb_rst_n = 1'b1;
          end
        join
      end else begin
        realtime asserted = $realtime;
        apb_rst_n = 1'b0;
        apb_reset_asserted();
        #(real'(test_range(0, 140)));
        core_rst_n = 1'b0;
        #(8.0 * core_period);
        core_rst_n = 1'b1;
        if ($realtime - asserted < 4.0 * APB_PERIOD)
          #(4.0 * APB_PERIOD - ($realtime - asserted));
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
      settings_written(16'h0000, FRAME_LENGTH_RESET);
      apply_settings(16'(test_random()) & 16'(test_random()), 64);
    end
    core_cycles(600);
    stop_generators();
    apply_settings(16'h0000, 64);
    core_reset_without_settings();
    check_pool(16'hFFFF);
  endtask

  // A core reset while the APB side is held in reset clears the settings-valid
  // flag, and no resend can start before apb_rst_n rises. No link is live until
  // then, so no reservation is made and no start is taken.
  task automatic core_reset_without_settings();
    drain();
    core_cycles(20);
    if (region_ready !== 16'hFFFF)
      fail($sformatf("region_ready %h on idle regions with every link live", region_ready));
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_reset_asserted();
    repeat (3) @(negedge apb_clk);
    assert_core_reset();
    no_settings = 1;
    for (int r = 0; r < region_count; r++)
      push_frame(r, 1 + r % 4);
    release_core_reset();
    core_cycles(40);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    no_settings = 0;
    settings_written(16'h0000, FRAME_LENGTH_RESET);
    drain();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random_traffic();
    apply_settings(16'h0000, 1024);
    generate_all(1, 100, 3, 20, 30);
    glitch_rate = 6;
    glitch_longest = 3;
    while (edge_count < 22000) begin
      int action = test_range(0, 9);
      if (action < 3) begin
        logic [15:0] mask = 16'(test_random()) & 16'(test_random());
        if ($countones(mask | ~lock_next) <= 10)
          apply_settings(mask, limit_current);
      end else if (action < 5) begin
        apply_settings(mask_current, test_range(16, 120));
      end else if (action < 8) begin
        int link = test_range(0, LINKS - 1);
        if ($countones(mask_current | ~lock_next) < 10) begin
          lock_next[link] = 1'b0;
          lock_change_edge[link] = edge_count + test_range(30, 600);
          lock_change_value[link] = 1'b1;
        end
      end
      core_cycles(test_range(100, 1200));
    end
    stop_generators();
    glitch_rate = 0;
    for (int l = 0; l < link_count; l++)
      lock_change_edge[l] = -1;
    lock_next = 16'hFFFF;
    apply_settings(16'h0000, limit_current);
    check_pool(16'hFFFF);
  endtask

  // LOCK FILTER
  int burst_link [REGIONS];            // links of the last burst without a low

  function automatic logic [15:0] links_live();
    logic [15:0] live = '0;
    for (int l = 0; l < link_count; l++)
      live[l] = model.lock_live(l) && !mask_current[l];
    return live;
  endfunction

  // The given links go low at the edge delay cycles ahead, for the given number of cycles
  task automatic lock_low(input logic [15:0] links, input int cycles, input int delay = 1);
    for (int l = 0; l < link_count; l++) begin
      if (links[l]) begin
        lock_low_edge[l] = edge_count + delay;
        lock_low_cycles[l] = cycles;
      end
    end
  endtask

  // Idle regions watched through lows of each group in turn
  task automatic watch_lows(input logic [15:0] groups[$], input int cycles);
    drain();
    ready_watch = 1;
    core_cycles(4);
    foreach (groups[index]) begin
      lock_low(groups[index], cycles);
      core_cycles(cycles + 12);
    end
    ready_watch = 0;
  endtask

  function automatic void single_links(input logic [15:0] links, ref logic [15:0] groups[$]);
    groups.delete();
    for (int l = 0; l < link_count; l++)
      if (links[l])
        groups.push_back(16'h0001 << l);
  endfunction

  // Sixteen one-word starts offered together, a number of cycles after a low
  // begins, or before it for a negative offset. Reserved regions take their
  // starts together two edges later. Without reservations the first starts
  // are taken together on as many regions as links are countable. The live
  // links take the frames, and with all links live each region gets the link
  // that it got in the burst without a low.
  task automatic burst(input logic [15:0] low_links, input int low_cycles, input int offset, input bit compare);
    logic [15:0] live;
    int reserved;
    int expected_taken;
    int taken = 0;
    longint offered_edge;
    longint first_edge = NEVER;
    drain();
    live = links_live();
    links_used = 0;
    if (offset >= 0) begin
      lock_low(low_links, low_cycles);
      core_cycles(offset);
    end else begin
      lock_low(low_links, low_cycles, 1 - offset);
    end
    offered_edge = edge_count;
    reserved = $countones(region_ready);
    expected_taken = (reserved > 0) ? reserved : $countones(live);
    for (int r = 0; r < region_count; r++) begin
      start_taken_edge[r] = 0;
      if (compare)
        expected_link[r] = burst_link[r];
      push_frame(r, 1);
    end
    drain();
    for (int r = 0; r < region_count; r++) begin
      if (start_taken_edge[r] > offered_edge && start_taken_edge[r] < first_edge)
        first_edge = start_taken_edge[r];
      if (!compare)
        burst_link[r] = region_link[r];
    end
    for (int r = 0; r < region_count; r++)
      if (start_taken_edge[r] == first_edge)
        taken++;
    if (reserved > 0 && first_edge != offered_edge + 2)
      fail($sformatf("the first of 16 starts on %0d reserved regions taken %0d edges after they were offered", reserved,
                     first_edge - offered_edge));
    if (taken != expected_taken)
      fail($sformatf("%0d of 16 starts taken together around a low of links %h at offset %0d, %0d expected", taken,
                     low_links, offset, expected_taken));
    if (links_used !== live)
      fail($sformatf("links %h took the 16 frames after a low of links %h, %h are live", links_used, low_links, live));
  endtask

  task automatic test_lock_glitch();
    logic [15:0] groups[$];
    logic [15:0] dead = 16'h4284;
    latency_checked = 1;
    lost_exact = 1;

    // One-cycle lows on idle links, alone and with starts
    single_links(16'hFFFF, groups);
    watch_lows(groups, 1);
    burst(16'h0000, 1, 0, 0);
    for (int l = 0; l < link_count; l++)
      for (int offset = -2; offset < 6; offset++)
        burst(16'h0001 << l, 1, offset, 1);
    check_counters();

    // Lows of one and two cycles while every link receives, each followed by a second frame
    for (int r = 0; r < region_count; r++) begin
      push_frame(r, 80, 0, 1);
      push_frame(r, 4);
    end
    wait_links_busy();
    for (int l = 0; l < link_count; l++)
      lock_low(16'h0001 << l, 1 + l % 2, 2 + 3 * l);
    drain();
    check_pool(16'hFFFF);
    check_counters();

    // One-cycle lows at frame boundaries: near the last words on the broadcast
    // and the next grants, then around the cycle whose end character decides a
    // lost frame. Four-word frames taken at once end on every link together.
    for (int round = 0; round < 7; round++) begin
      drain();
      for (int r = 0; r < region_count; r++) begin
        push_frame(r, 4);
        push_frame(r, 4);
      end
      for (int l = 0; l < link_count; l++)
        lock_low(16'h0001 << l, 1, 3 + (l + round) % 7);
      core_cycles(12);
      for (int l = 0; l < link_count; l++)
        lock_low(16'h0001 << l, 1, 30 - 12 + (l + round) % 5 - 2);
    end
    drain();
    check_pool(16'hFFFF);
    check_counters();

    // One-cycle lows while a mask change crosses to the core
    for (int l = 0; l < link_count; l++) begin
      logic [15:0] mask = 16'h0001 << l;
      logic [15:0] pair = mask | 16'h0001 << ((l + 5) % LINKS);
      fork
        apply_settings(mask, limit_current);
        begin
          core_cycles(2 + (7 * l) % 29);
          lock_low(pair, 1);
        end
      join
      single_links(~mask, groups);
      watch_lows(groups[0:3], 1);
      check_pool(~mask);
      fork
        apply_settings(16'h0000, limit_current);
        begin
          core_cycles(2 + (11 * l) % 29);
          lock_low(pair, 1);
        end
      join
      check_pool(16'hFFFF);
    end
    check_counters();

    // Longer lows take an idle link out of the countable links three cycles
    // after the pin falls, and it is back two cycles after the pin rises
    single_links(16'hFFFF, groups);
    watch_lows(groups, 2);
    watch_lows(groups, 3);
    groups = '{16'h0101, 16'h2020, 16'h8004};
    watch_lows(groups, 8);
    check_counters();

    // Lows on several links in the same cycle
    groups = '{16'h000F, 16'h00F0, 16'h0F00, 16'hF000, 16'h5555, 16'hAAAA, 16'h8421, 16'hFFFF};
    watch_lows(groups, 1);
    watch_lows(groups, 2);
    burst(16'h0000, 1, 0, 0);
    for (int offset = -2; offset < 6; offset++) begin
      burst(16'hFFFF, 1, offset, 1);
      burst(groups[offset + 2], 1, offset, 1);
    end
    check_counters();

    // One-cycle lows with four dead links
    lock_next = ~dead;
    core_cycles(20);
    burst(16'h0000, 1, 0, 0);
    single_links(~dead, groups);
    for (int offset = -5; offset < 6; offset++) begin
      burst(~dead, 1, offset, 0);
      burst(groups[offset + 5], 1, offset, 0);
    end
    watch_lows(groups, 1);
    watch_lows(groups[0:1], 2);
    watch_lows(groups, 1);
    lock_next = 16'hFFFF;
    core_cycles(20);
    check_pool(16'hFFFF);
    begin
      int losses = 0;
      int lost = 0;
      for (int l = 0; l < link_count; l++) begin
        losses += model.link_lock_losses[l];
        lost += model.link_lost_low[l];
      end
      $display("INFO %0d lock losses and %0d lost frames counted", losses, lost);
    end
  endtask

  // LEAVING LINKS
  // The cases of Revision C: links that stop being live while idle stay in
  // the pool for 4 cycles and rank after every countable link there.
  longint intended_accept [REGIONS];

  function automatic int lost_total();
    int total = 0;
    for (int l = 0; l < link_count; l++)
      total += model.link_lost_low[l];
    return total;
  endfunction

  // One-word starts on the given regions, taken together at the given edge
  function automatic void offer_starts(input int regions[$], input longint accept_edge);
    int gap = int'(accept_edge - edge_count) - 2;
    if (gap < 0)
      fail($sformatf("starts for edge %0d offered too late", accept_edge));
    foreach (regions[index]) begin
      start_taken_edge[regions[index]] = 0;
      intended_accept[regions[index]] = accept_edge;
      push_frame(regions[index], 1, gap);
    end
  endfunction

  // The first regions from the pointer hold the reservations, one per countable link
  function automatic void expect_reserved(input int count);
    logic [15:0] expected = (count >= REGIONS) ? 16'hFFFF : 16'((32'h1 << count) - 1);
    if (region_ready !== expected)
      fail($sformatf("regions %h ready, %h expected with %0d countable links", region_ready, expected, count));
  endfunction

  // Every link live until all 16 regions are reserved, then only the given links
  task automatic reserve_first(input logic [15:0] live_links);
    drain();
    lock_next = 16'hFFFF;
    core_cycles(12);
    expect_reserved(REGIONS - $countones(mask_current));
    lock_next = live_links;
    core_cycles(12);
    expect_reserved($countones(live_links & ~mask_current));
  endtask

  task automatic case_begin(output int lost_before);
    lost_before = lost_total();
    case_window_cycle = 0;
    case_window_grants = 0;
  endtask

  task automatic case_end(input string name, input int regions[$], input int lost_before, input int lost,
                          input int window_cycle, input int window_grants);
    foreach (regions[index]) begin
      int region = regions[index];
      if (start_taken_edge[region] != intended_accept[region])
        fail($sformatf("%s: start of region %0d taken at edge %0d, edge %0d under its reservation", name, region,
                       start_taken_edge[region], intended_accept[region]));
      if (ranked_links[region].size() != 0 && !rank_defer)
        fail($sformatf("%s: a frame of region %0d was never compared with the grant order", name, region));
    end
    if (case_window_cycle != window_cycle)
      fail($sformatf("%s: grant in cycle %0d of a window, cycle %0d intended", name, case_window_cycle, window_cycle));
    if (case_window_grants != window_grants)
      fail($sformatf("%s: %0d starts granted to window links, %0d expected", name, case_window_grants, window_grants));
    if (lost_total() - lost_before != lost)
      fail($sformatf("%s: %0d frames lost, %0d expected", name, lost_total() - lost_before, lost));
  endtask

  // The given links' lock pins fall in cycle n+5 for 40 cycles, n being the
  // current edge, so the links stop being live in cycle n+8. The starts are
  // granted offset cycles after that.
  task automatic leave_by_lock(input string name, input logic [15:0] links, input int offset, input int regions[$],
                               input int lost, input int window_cycle, input int window_grants);
    int lost_before;
    case_begin(lost_before);
    lock_low(links, 40, 4);
    offer_starts(regions, edge_count + 6 + offset);
    core_cycles(50);
    drain(400);
    case_end(name, regions, lost_before, lost, window_cycle, window_grants);
  endtask

  // Mask writes are issued one core cycle after an APB edge. The write's
  // path to the core then takes the same number of core cycles each time,
  // as long as the two clocks keep their phase.
  task automatic align_to_apb(output longint issued);
    @(posedge apb_clk);
    @(negedge core_clk);
    issued = edge_count;
  endtask

  task automatic mask_settled(input logic [15:0] mask, input longint leave_cycle);
    wait_settled(0);
    for (int l = 0; l < link_count; l++)
      if (!mask_current[l] && mask[l])
        open_bar(0, l, leave_cycle + LEAVE_CYCLES);
    mask_current = mask;
  endtask

  task automatic mask_restore(input logic [15:0] mask);
    apply_settings(mask, limit_current);
    rank_mask = mask;
    rank_mask_next = mask;
  endtask

  // Cycles from an aligned write that masks the given links to the first
  // cycle in which they are not live, read from the ready regions, which
  // fall in the cycle after it.
  task automatic mask_delay(input logic [15:0] links, input logic [15:0] live_links, output int delay);
    logic [15:0] restore = mask_current;
    logic [15:0] mask = mask_current | links;
    longint issued;
    longint leave_cycle = -1;
    int ready_before;
    reserve_first(live_links);
    ready_before = $countones(region_ready);
    align_to_apb(issued);
    fork
      apb_write(LINK_MASK_ADDRESS, {16'h0, mask});
      begin
        while (leave_cycle < 0) begin
          @(negedge core_clk);
          if ($countones(region_ready) < ready_before)
            leave_cycle = edge_count;
          else if (edge_count - issued > 400) begin
            fail($sformatf("the ready regions never fell after masking links %h", links));
            leave_cycle = edge_count;
          end
        end
      end
    join
    rank_mask_next = mask;
    rank_mask_edge = leave_cycle;
    mask_settled(mask, leave_cycle);
    delay = int'(leave_cycle - issued);
    note($sformatf("links %h masked %0d cycles after the write", links, delay));
    drain();
    mask_restore(restore);
  endtask

  // As leave_by_lock, with the links masked by a write whose delay is
  // measured before and after the case. A case between two measurements that
  // differ is run again, and the grants are compared only then.
  task automatic leave_by_mask(input string name, input logic [15:0] links, input logic [15:0] live_links,
                               input int offset, input int regions[$], input int window_cycle, input int window_grants,
                               inout int delay);
    logic [15:0] restore = mask_current;
    logic [15:0] mask = mask_current | links;
    int delay_after;
    for (int attempt = 0; attempt < 3; attempt++) begin
      longint issued;
      int lost_before;
      reserve_first(live_links);
      case_begin(lost_before);
      rank_defer = 1;
      align_to_apb(issued);
      rank_mask_next = mask;
      rank_mask_edge = issued + delay;
      offer_starts(regions, issued + delay + offset - 2);
      apb_write(LINK_MASK_ADDRESS, {16'h0, mask});
      mask_settled(mask, issued + delay);
      drain(400);
      mask_restore(restore);
      mask_delay(links, live_links, delay_after);
      if (delay_after == delay) begin
        case_end(name, regions, lost_before, 0, window_cycle, window_grants);
        rank_defer = 0;
        foreach (regions[index]) begin
          int region = regions[index];
          foreach (ranked_links[region][number]) begin
            if (!sent_links[region].exists(number) || sent_links[region][number] != ranked_links[region][number])
              fail($sformatf("%s: frame %0d of region %0d went to link %0d, link %0d in the grant order", name, number,
                             region, sent_links[region].exists(number) ? sent_links[region][number] : -1,
                             ranked_links[region][number]));
          end
          ranked_links[region].delete();
          sent_links[region].delete();
        end
        return;
      end
      rank_defer = 0;
      note($sformatf("%s: mask delay %0d cycles after the case, %0d before; run again", name, delay_after, delay));
      foreach (regions[index]) begin
        ranked_links[regions[index]].delete();
        sent_links[regions[index]].delete();
      end
      delay = delay_after;
    end
    fail($sformatf("%s: the mask's delay to the core kept changing", name));
  endtask

  // +group=NAME runs one group of cases alone
  string run_group = "";

  function automatic bit group_runs(string name);
    return run_group == "" || run_group == name;
  endfunction

  task automatic test_leave_rank();
    int delay;
    void'($value$plusargs("group=%s", run_group));
    latency_checked = 1;
    lost_exact = 1;
    rank_check = 1;

    // Review finding B1: all 16 links live and empty, region 5 reserved and
    // link 0 leaving. One start granted from the cycle before the window to
    // the cycle after it. Link 0 takes it only while still countable.
    if (group_runs("lock")) begin
      reserve_first(16'hFFFF);
      for (int offset = -1; offset <= LEAVE_CYCLES; offset++)
        leave_by_lock($sformatf("lock, grant at window cycle %0d", offset + 1), 16'h0001, offset, '{5},
                      (offset < 0) ? 1 : 0, (offset >= 0 && offset < LEAVE_CYCLES) ? offset + 1 : 0, 0);
    end

    // The same with link 0 masked over APB. Then 16 starts taken before the
    // mask holds: the sixteenth goes to link 0 in its window's first cycle.
    if (group_runs("mask")) begin
      mask_delay(16'h0001, 16'hFFFF, delay);
      for (int offset = -1; offset <= LEAVE_CYCLES; offset++)
        leave_by_mask($sformatf("mask, grant at window cycle %0d", offset + 1), 16'h0001, 16'hFFFF, offset, '{5},
                      (offset >= 0 && offset < LEAVE_CYCLES) ? offset + 1 : 0, 0, delay);
      leave_by_mask("mask, 16 starts", 16'h0001, 16'hFFFF, 0,
                    '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15}, 1, 1, delay);
      check_counters();
    end

    // Link 0 the last countable link. Its reservation on region 0 is released
    // in the cycle after it leaves, so the start is granted in the first three
    // cycles of the window, and it goes to link 0 as the only pool link.
    if (group_runs("last")) begin
      for (int offset = 0; offset < LEAVE_CYCLES - 1; offset++) begin
        reserve_first(16'h0001);
        leave_by_lock($sformatf("last countable link, lock, window cycle %0d", offset + 1), 16'h0001, offset, '{0},
                      1, offset + 1, 1);
      end
      mask_delay(16'h0001, 16'h0001, delay);
      leave_by_mask("last countable link, mask, window cycle 2", 16'h0001, 16'h0001, 1, '{0}, 2, 1, delay);
      lock_next = 16'hFFFF;
      core_cycles(12);
      check_counters();
    end

    // Links 0 and 1 leaving together: two starts go to links 2 and 3, and of
    // 16 starts admitted before they left the last two go to links 0 and 1
    if (group_runs("pair")) begin
      reserve_first(16'hFFFF);
      leave_by_lock("two links, two starts", 16'h0003, 1, '{5, 9}, 0, 2, 0);
      reserve_first(16'hFFFF);
      leave_by_lock("two links, 16 starts", 16'h0003, 0, '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15}, 2,
                    1, 2);
    end

    // Links 0, 1 and 2 countable, link 0 still sending a 40-word frame, links
    // 0 and 1 leaving. Three starts go to link 2, then to the window links by
    // committed words: link 1, then link 0. Link 0 sends its frame after the
    // 40-word one, with its lock high again, so only link 1's counts as lost.
    if (group_runs("words")) begin
      reserve_first(16'hFFFF);
      push_frame(0, 40);
      core_cycles(60);
      expect_reserved(REGIONS);
      lock_next = 16'h0007;
      core_cycles(10);
      expect_reserved(3);
      leave_by_lock("window links by committed words", 16'h0003, 1, '{0, 1, 2}, 1, 2, 2);
      lock_next = 16'hFFFF;
      core_cycles(12);
    end

    if (rank_grants == 0)
      fail({"no case in group ", run_group});
    check_pool(16'hFFFF);
    $display("INFO %0d starts compared with the grant order, %0d of them granted to window links", rank_grants,
             rank_window_grants);
  endtask

  // LEAVING LINKS WITHOUT ROOM
  // Review finding C1: a leaving link stays out of the pool while it lacks a
  // countable term other than liveness. In every case link 1 lacks the term
  // and holds far fewer committed words than link 0, a proper window link, so
  // a pool that let link 1 in would rank it first. Links 2 to 15 are dead.

  // Links 0 and 1 live, reserved for regions 0 and 1, with link 0 still sending a frame
  task automatic words_on_first_link(input int length);
    reserve_first(16'hFFFF);
    push_frame(0, length);
    core_cycles(length + 20);
    expect_reserved(REGIONS);
    lock_next = 16'h0003;
    core_cycles(12);
    expect_reserved(2);
  endtask

  // Link 1 lacked the case's term at the grant, or held it where the case says so
  task automatic expect_lacking(input string name, input string lacking_text, input string holding_text,
                                input bit lacking, input bit expected);
    if (lacking != expected)
      fail($sformatf("%s: link 1 %s at the grant", name, lacking ? lacking_text : holding_text));
  endtask

  // The region's latest frame went to the given link
  task automatic expect_link(input string name, input int region, input int link);
    int number = int'(model.regions[region].next_number) - 1;
    int sent = delivered_links[region].exists(number) ? delivered_links[region][number] : -1;
    if (sent != link)
      fail($sformatf("%s: frame %0d of region %0d went to link %0d, link %0d expected", name, number, region, sent,
                     link));
  endtask

  task automatic test_leave_eligible();
    void'($value$plusargs("group=%s", run_group));
    latency_checked = 1;
    lost_exact = 1;
    rank_check = 1;

    // Full boundary FIFO
    // Link 0 takes a 150-word frame and link 1 a 60-word one, then seven
    // one-word frames while link 0 still receives. The 60-word frame holds
    // link 1's FIFO full for about 150 cycles after that. Region 9's start
    // waits, is reserved in the first cycle in which link 0 is countable
    // again, six cycles after link 0's last word is taken, and is granted
    // three cycles later.
    if (group_runs("fifo")) begin
      for (int offset = 0; offset < LEAVE_CYCLES - 1; offset++) begin
        string name = $sformatf("full boundary FIFO, window cycle %0d", offset + 1);
        int region = BOUNDARY_DEPTH + 1;
        int lost_before;
        longint last_taken;
        reserve_first(16'h0003);
        push_frame(0, 150);
        push_frame(1, 60);
        for (int r = 2; r < region; r++) begin
          start_taken_edge[r] = 0;
          push_frame(r, 1);
        end
        while (start_taken_edge[region - 1] == 0 && !failed)
          core_cycles(1);
        start_taken_edge[region] = 0;
        push_frame(region, 1);
        while (ranking.receiving_until[0] == NOT_YET && !failed)
          core_cycles(1);
        last_taken = ranking.receiving_until[0] - 3;
        case_begin(lost_before);
        lock_low(16'h0003, 40, int'(last_taken - edge_count) + 5 - offset);
        intended_accept[region] = last_taken + 7;
        core_cycles(50);
        drain();
        expect_lacking(name, "had a full boundary FIFO", "had room in its boundary FIFO", case_fifo_full[1], 1);
        expect_link(name, region, 0);
        case_end(name, '{region}, lost_before, 0, offset + 1, 1);

        // Back to the pointer at region 0, from which reserve_first reserves
        lock_next = 16'h0001;
        core_cycles(12);
        point_at(0);
      end
    end

    // Hold-off
    // Link 1 takes a one-word frame whose word is on the broadcast in the
    // cycle before both links stop being live, so it spends the first two
    // window cycles in its hold-off and takes the start only in the third.
    if (group_runs("holdoff")) begin
      for (int offset = 0; offset < LEAVE_CYCLES - 1; offset++) begin
        string name = $sformatf("hold-off, window cycle %0d", offset + 1);
        int lost_before;
        words_on_first_link(60);
        case_begin(lost_before);
        lock_low(16'h0003, 40, 4);
        offer_starts('{0}, edge_count + 4);
        offer_starts('{1}, edge_count + 6 + offset);
        core_cycles(50);
        drain();
        expect_lacking(name, "was in its hold-off", "was out of its hold-off", case_holdoff[1], offset < 2);
        expect_link(name, 0, 1);
        expect_link(name, 1, (offset < 2) ? 0 : 1);
        case_end(name, '{0, 1}, lost_before, (offset < 2) ? 1 : 2, offset + 1, 1);
      end
    end

    // Receiving
    // Link 1 stops being live in the cycle its one-word frame is on the
    // broadcast, so it opens no window. Link 0 stops two cycles later, and the
    // start is granted in its second window cycle, when link 1 is out of its
    // hold-off.
    if (group_runs("receiving")) begin
      string name = "receiving, window cycle 2";
      int lost_before;
      words_on_first_link(60);
      case_begin(lost_before);
      lock_low(16'h0002, 40, 4);
      lock_low(16'h0001, 40, 6);
      offer_starts('{0}, edge_count + 5);
      offer_starts('{1}, edge_count + 9);
      core_cycles(50);
      drain();
      expect_lacking(name, "had stopped being live while receiving", "had not stopped being live while receiving",
                     case_left_receiving[1], 1);
      expect_link(name, 0, 1);
      expect_link(name, 1, 0);
      case_end(name, '{0, 1}, lost_before, 1, 2, 1);
    end

    if (rank_grants == 0)
      fail({"no case in group ", run_group});
    lock_next = 16'hFFFF;
    core_cycles(12);
    check_counters();
    check_pool(16'hFFFF);
    $display("INFO %0d starts compared with the grant order, %0d of them granted to window links", rank_grants,
             rank_window_grants);
  endtask

  // COUNTER READS AROUND A CORE RESET
  logic [11:0] bank_addresses[$];      // counter addresses whose bank value is nonzero
  int commands_sent = 0;               // since the last APB reset
  int bank_reads = 0;
  int bank_reads_in_reset = 0;         // reads that overlap a core reset
  int bank_resets = 0;

  function automatic void bank_range(input logic [11:0] address, output int low, output int high);
    int index = int'(address[7:4]);
    low = 0;
    case ({address[9:8], address[3:2]})
      4'b01_00: low = snap_frames[index];
      4'b01_01: low = snap_id_errors[index];
      4'b01_10: low = snap_length_errors[index];
      4'b01_11: low = snap_stray_words[index];
      4'b10_00: low = snap_sent[index];
      4'b10_01: low = snap_lost_low[index];
      4'b10_10: low = snap_lock_losses[index];
      default: fail($sformatf("%h is no counter address", address));
    endcase
    high = ({address[9:8], address[3:2]} == 4'b10_01) ? snap_lost_high[index] : low;
  endfunction

  function automatic void collect_bank_addresses();
    bank_addresses.delete();
    for (int block = 0; block < 2; block++)
      for (int index = 0; index < 16; index++)
        for (int counter = 0; counter < 4 - block; counter++) begin
          logic [11:0] address = 12'h100 + 12'(block * 256 + 16 * index + 4 * counter);
          int low;
          int high;
          bank_range(address, low, high);
          if (low == high && low != 0)
            bank_addresses.push_back(address);
        end
    if (bank_addresses.size() < 40)
      fail($sformatf("only %0d counters hold a nonzero snapshot", bank_addresses.size()));
  endfunction

  task automatic bank_command(input bit snapshot, input bit clear);
    counter_command(snapshot, clear);
    commands_sent++;
  endtask

  // Traffic that sets several bits in most region and link counters, then a
  // snapshot. Region 0 counts 255 frames in the first variant.
  task automatic fill_bank(input int variant);
    for (int r = 0; r < region_count; r++) begin
      int id_errors = (r + variant) % 6;
      int frames = (variant == 0 && r == 0) ? 255 : 40 + (37 * r + 53 * variant) % 90 - id_errors;
      for (int index = 0; index < frames; index++)
        push_frame(r, 1 + (index + r) % 3);
      for (int index = 0; index < id_errors; index++)
        push_frame_with_id(r, 1, next_id[r] + 16'd2);
      push_stray(r, 3 + (29 * r + 11 * variant) % 60, 1);
    end
    drain(20000);
    bank_command(1, 0);
    collect_bank_addresses();
    $display("INFO bank %0d: REGION_FRAMES[0] %h, %0d nonzero counters, %0d commands sent", variant, 16'(snap_frames[0]),
             bank_addresses.size(), commands_sent);
  endtask

  function automatic void check_bank(input logic [11:0] address, input logic [31:0] value, input bit slverr,
                                     input string when);
    int low;
    int high;
    bank_range(address, low, high);
    if (slverr || value[31:16] != 0 || int'(value) < low || int'(value) > high)
      fail($sformatf("counter read of %h %s: %h with pslverr %b, %0d without pslverr expected", address, when, value,
                     slverr, low));
    bank_reads++;
  endfunction

  task automatic expect_bank(input logic [11:0] address, input string when);
    logic [31:0] value;
    bit slverr;
    apb_read(address, value, slverr);
    check_bank(address, value, slverr, when);
  endtask

  // Counter reads back to back from an APB edge. core_rst_n falls in the
  // given core cycle counted from the setup phase of the third read, at a
  // random phase, and stays low for the given number of core cycles. Every
  // read returns the bank without an error, up to three reads after the rise.
  task automatic reads_around_reset(input int offset, input int low_cycles);
    realtime start;
    realtime fall = -1.0;
    realtime rise = -1.0;
    @(posedge apb_clk);
    apb_idle_edge = $realtime;
    start = $realtime;
    fork
      begin
        #(start + 6.0 * APB_PERIOD + offset * core_period - $realtime);
        assert_core_reset();
        fall = $realtime;
        note($sformatf("core_rst_n falls %0.1f ns into the third read", fall - start - 6.0 * APB_PERIOD));
        release_core_reset(low_cycles);
        rise = $realtime;
      end
      begin
        int after = 0;
        for (int index = 0; rise < 0.0 || after < 3; index++) begin
          logic [11:0] address = bank_addresses[bank_reads % bank_addresses.size()];
          logic [31:0] value;
          bit slverr;
          realtime setup = $realtime;
          realtime lag;
          string when;
          apb_read(address, value, slverr);
          lag = $realtime - (start + 3.0 * APB_PERIOD * (index + 1));
          if (lag > 1.0 || lag < -1.0)
            fail($sformatf("counter read %0d around a core reset did not follow the one before at once", index));
          if (fall < 0.0)
            when = "ending before core_rst_n fell";
          else
            when = $sformatf("with setup %0.1f ns from the fall of core_rst_n", setup - fall);
          check_bank(address, value, slverr, $sformatf("%s (offset %0d, %0d cycles low, %0d commands)", when, offset,
                                                       low_cycles, commands_sent));
          if (fall >= 0.0 && (rise < 0.0 || setup < rise))
            bank_reads_in_reset++;
          if (rise >= 0.0)
            after++;
        end
      end
    join
    bank_resets++;
  endtask

  // The fall sweeps every core cycle from 6 cycles before a read's setup
  // phase to 6 cycles after its access phase ends, and the rise follows it.
  // A reset of 30 cycles holds one whole read.
  task automatic sweep_core_resets();
    for (int offset = -6; offset <= 27; offset++) begin
      reads_around_reset(offset, 8);
      reads_around_reset(offset, 30);
    end
  endtask

  // A snapshot written while the core is in reset stays in flight until the
  // counters leave reset, then copies their cleared values.
  task automatic command_in_reset();
    logic [31:0] value;
    bit slverr;
    int in_flight = 0;
    assert_core_reset();
    core_cycles(8);
    expect_bank(bank_addresses[0], "in core reset");
    apb_write(CONTROL_ADDRESS, 32'h1);
    commands_sent++;
    for (int index = 0; index < 4; index++) begin
      apb_read(STATUS_ADDRESS, value, slverr);
      if (slverr || !value[1])
        fail($sformatf("STATUS %h with pslverr %b: no command in flight while the core is in reset", value, slverr));
      apb_read(bank_addresses[index], value, slverr);
      if (!slverr || value !== 32'h0)
        fail($sformatf("counter read of %h during a command in core reset: %h with pslverr %b", bank_addresses[index],
                       value, slverr));
    end
    release_core_reset(1);
    take_snapshot();
    forever begin
      apb_read(bank_addresses[0], value, slverr);
      if (value !== 32'h0)
        fail($sformatf("counter read of %h after a command from core reset: %h with pslverr %b, zero expected",
                       bank_addresses[0], value, slverr));
      if (!slverr)
        break;
      in_flight++;
      if (in_flight > 12) begin
        fail("the command written in core reset is never applied");
        break;
      end
    end
    note($sformatf("command written in core reset applied after %0d more reads", in_flight));
    wait_settled(1);
    read_counters();
  endtask

  // SNAPSHOT AT THE FALL OF A CORE RESET
  // Links 4 and 5 take one-cycle lock lows in turn, a fall every cycle, from
  // the first core edge after the CONTROL write's setup edge. Their
  // LINK_LOCK_LOSSES grow by one a cycle until the slices take the reset at
  // the fall, so a snapshot copied at or before the fall holds the whole
  // train up to the copy, and one copied after the fall misses the events
  // that the reset cut. The setup edge keeps 0.5 ns from a core edge, so the
  // write reaches the core after the same number of core edges in each step.
  localparam int TRAIN_CYCLES = 60;
  bit lock_train_on = 0;

  task automatic lock_train();
    for (int turn = 0; lock_train_on && turn < TRAIN_CYCLES; turn++) begin
      lock_low(16'h0010 << (turn % 2), 1, 1);
      @(negedge core_clk);
    end
  endtask

  // Bank and counters apart before each step: the bank holds two more frames
  // a region than the counters, which hold one since the last clear.
  task automatic counters_apart(output int frames[REGIONS]);
    for (int r = 0; r < region_count; r++) begin
      push_frame(r, 1);
      push_frame(r, 1);
    end
    drain();
    bank_command(1, 1);
    for (int r = 0; r < region_count; r++)
      push_frame(r, 1);
    drain();
    for (int r = 0; r < region_count; r++)
      frames[r] = model.regions[r].frames;
  endtask

  // One step: a snapshot write, and core_rst_n falling in the given core
  // cycle after the write's reference edge (none for a negative cycle), at a
  // random phase, for 8 cycles. The bank must then hold either the counters
  // of before the fall or the cleared counters, as a whole. The train count
  // is returned, -1 for the cleared counters.
  task automatic snapshot_step(input int fall_cycle, output int train);
    int frames [REGIONS];
    realtime gap;
    logic [31:0] value;
    bit slverr;
    int kept = 0;
    int cleared = 0;
    int other = 0;
    string seen = "";

    counters_apart(frames);
    do begin
      @(posedge apb_clk);
      gap = $realtime - core_edge_time;
    end while (gap < 0.5 || gap > core_period - 0.5);
    apb_idle_edge = $realtime;
    fork
      apb_write(CONTROL_ADDRESS, 32'h1);
      begin
        @(posedge core_clk);
        lock_train_on = 1;
        fork
          lock_train();
        join_none
        if (fall_cycle >= 0) begin
          repeat (fall_cycle - 1) @(posedge core_clk);
          reset_phase = core_period * (0.05 + 0.9 * real'(test_random() % 1000) / 1000.0);
          #(reset_phase);
          core_rst_n = 1'b0;
          lock_train_on = 0;
          release_core_reset(8);
        end
      end
    join
    commands_sent++;
    wait_settled(1);
    core_cycles(TRAIN_CYCLES);
    lock_train_on = 0;

    // Region frames: one a region, or zero, all alike
    for (int r = 0; r < region_count; r++) begin
      apb_read(12'h100 + 12'(16 * r), value, slverr);
      if (slverr || value[31:16] != 0)
        fail($sformatf("REGION_FRAMES[%0d] after a snapshot at a core reset: %h with pslverr %b", r, value, slverr));
      if (int'(value) == frames[r])
        kept++;
      else if (value == 0)
        cleared++;
      else
        other++;
      seen = {seen, $sformatf(" %0d", value)};
    end
    train = 0;
    for (int l = 4; l <= 5; l++) begin
      apb_read(12'h208 + 12'(16 * l), value, slverr);
      if (slverr || value[31:16] != 0)
        fail($sformatf("LINK_LOCK_LOSSES[%0d] after a snapshot at a core reset: %h with pslverr %b", l, value, slverr));
      train += int'(value);
    end
    if (other > 0 || kept > 0 && cleared > 0 || kept > 0 && train == 0 || cleared > 0 && train != 0)
      fail($sformatf("snapshot with the fall in cycle %0d: REGION_FRAMES%s and lock losses %0d, either %0d frames a region with lock losses or all zero expected",
                     fall_cycle, seen, train, frames[0]));
    if (cleared > 0)
      train = -1;
    bank_reads += region_count + 2;
  endtask

  // The fall sweeps core cycles 12 to 34 after the write's reference edge.
  // The command applies near cycle 24, so the early falls hold it until the
  // counters leave reset and the late ones come after its copy. The counters
  // take the reset two edges after the fall, so a copy may still take their
  // values at an edge after it: some step must hold a train short of the
  // full one. Every step is one of the two outcomes, cleared steps come
  // before the others, and a later fall never holds a shorter train.
  task automatic sweep_snapshot_edge();
    int full;
    int train;
    int previous = -1;
    int short_steps = 0;
    int kept_steps = 0;
    int cleared_steps = 0;
    snapshot_step(-1, full);
    $display("INFO snapshot without a reset: train of %0d lock losses at the copy", full);
    for (int fall_cycle = 12; fall_cycle <= 34; fall_cycle++) begin
      snapshot_step(fall_cycle, train);
      $display("INFO snapshot with core_rst_n falling in cycle %0d: %s", fall_cycle,
               (train < 0) ? "cleared counters" : $sformatf("counters of before the fall, train of %0d", train));
      if (train > full || train >= 0 && train < previous || train < 0 && previous >= 0)
        fail($sformatf("snapshot with the fall in cycle %0d: train of %0d after %0d one cycle earlier, %0d without a reset",
                       fall_cycle, train, previous, full));
      if (train < 0)
        cleared_steps++;
      else if (train < full)
        short_steps++;
      else
        kept_steps++;
      previous = train;
    end
    $display("INFO snapshot sweep: %0d steps cleared, %0d short of the train, %0d with the whole train", cleared_steps,
             short_steps, kept_steps);
    if (cleared_steps == 0 || kept_steps == 0)
      fail("snapshot sweep: the falls do not reach both sides of the command");
    if (short_steps == 0)
      fail("snapshot sweep: no step copied the counters of before the fall at an edge after it");
  endtask

  task automatic test_counter_reset_read();
    void'($value$plusargs("group=%s", run_group));

    // Two commands: toggle and acknowledge both 0
    if (group_runs("even")) begin
      fill_bank(0);
      bank_command(1, 0);
      sweep_core_resets();
    end

    // An odd number of commands: both 1
    if (group_runs("odd")) begin
      fill_bank(1);
      sweep_core_resets();
    end

    if (group_runs("command")) begin
      fill_bank(2);
      command_in_reset();
    end

    if (group_runs("edge"))
      sweep_snapshot_edge();

    // An APB reset clears the bank
    if (group_runs("apb_reset")) begin
      fill_bank(3);
      expect_bank(bank_addresses[0], "before an APB reset");
      pulse_apb_reset();
      commands_sent = 0;
      settings_written(16'h0000, FRAME_LENGTH_RESET);
      read_counters();
    end
    if (bank_reads == 0)
      fail({"no case in group ", run_group});
    $display("INFO %0d counter reads checked against the bank, %0d of them overlapping one of %0d core resets",
             bank_reads, bank_reads_in_reset, bank_resets);
  endtask

  // RELEASES UNDER A TAKEN START
  // A link that leaves while every idle link is reserved makes A(t) negative,
  // and rule 3 releases a reservation. The release must fall on a region
  // that takes no start in that cycle, because a start uses its reservation
  // up anyway. Misses are printed as they are seen and fail the case at its
  // end, so an assertion that follows them still shows.
  localparam int CHAIN_WORDS = 20;
  int release_misses = 0;
  int release_cases = 0;

  function automatic void expect_that(input bit condition, input string text);
    if (condition) begin
      $display("CHECK ok: %s", text);
    end else begin
      $display("CHECK MISS: %s", text);
      release_misses++;
    end
  endfunction

  task automatic misses_fail(input string name);
    release_cases++;
    if (release_misses > 0)
      fail($sformatf("%s: %0d checks missed", name, release_misses));
  endtask

  // Returns at the falling edge inside the given cycle, where the ports show
  // that cycle's values
  task automatic wait_for_cycle(input longint cycle);
    while (edge_count < cycle - 1)
      @(negedge core_clk);
  endtask

  // Thirteen regions start 300-word frames together on links 0 to 12, and
  // regions 3, 12 and 13 keep reservations on links 13 to 15. Link 15's lock
  // pin falls in cycle T and stays low, so the link is not live from T+3.
  // Regions 13, 12 and 3 then offer 20-word frames in T+3, T+4 and T+5.
  task automatic release_three_regions();
    int long_regions[$] = '{0, 1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 14, 15};
    int short_regions[$] = '{13, 12, 3};
    longint first_edge;
    longint fall;
    int lost_before;
    int sent_before;
    int delivered_before;
    int taken_together = 0;

    point_at(0);
    reserve_first(16'hFFFF);
    lost_before = lost_total();
    sent_before = link_frame_count[15];
    delivered_before = frames_delivered;

    // Long frames, granted in rotating order from region 0
    first_edge = edge_count + 3;
    foreach (long_regions[index]) begin
      int region = long_regions[index];
      start_taken_edge[region] = 0;
      expected_link[region] = index;
      push_frame(region, 300, int'(first_edge - edge_count) - 2);
    end

    // Lock fall and the three short frames
    fall = first_edge + 6;
    lock_change_edge[15] = fall - 1;
    lock_change_value[15] = 1'b0;
    foreach (short_regions[index]) begin
      int region = short_regions[index];
      start_taken_edge[region] = 0;
      region_link[region] = -1;
      region_latency[region] = -1;
      push_frame(region, CHAIN_WORDS, int'(fall + 3 + index - edge_count) - 2);
    end
    expected_link[13] = 13;
    expected_link[3] = 14;

    wait_for_cycle(fall);
    foreach (long_regions[index])
      if (start_taken_edge[long_regions[index]] == first_edge)
        taken_together++;
    expect_that(taken_together == long_regions.size(),
                $sformatf("three regions: %0d of 13 starts of 300-word frames taken together at edge %0d", taken_together,
                          first_edge));
    $display("INFO three regions: link_lock[15] low from cycle T = %0d, link 15 not live from T+3", fall);

    // Cycle by cycle from T to T+7
    for (longint cycle = fall; cycle <= fall + 7; cycle++) begin
      logic [15:0] ready;
      logic [15:0] start;
      string at;
      wait_for_cycle(cycle);
      ready = region_ready;
      start = region_valid & region_sof;
      at = $sformatf("three regions, cycle T+%0d (edge %0d)", cycle - fall, cycle);
      case (int'(cycle - fall))
        0, 1, 2: begin
          expect_that(ready[3] && ready[12] && ready[13] && !start[3] && !start[12] && !start[13],
                      $sformatf("%s: regions 3, 12 and 13 ready on their reservations (ready %h), A = 3 - 0 - 3 = 0",
                                at, ready));
        end
        3: begin
          expect_that(ready[3] && ready[12] && ready[13] && start[13] && !start[12] && !start[3],
                      $sformatf("%s: region 13 offers its start with ready high (ready %h); A = 2 - 0 - 3 = -1, S = 1",
                                at, ready));
        end
        4: begin
          expect_that(!ready[12] && start[12],
                      $sformatf("%s: region 12 offers its start with ready low (ready %h), its reservation released in T+3 as the last of 3, 12 in rotating order that takes no start",
                                at, ready));
          expect_that(ready[3] && ready[13],
                      $sformatf("%s: region 3 keeps its reservation and region 13 gets payload ready (ready %h); A = 2 - 1 - 1 = 0",
                                at, ready));
        end
        5: begin
          expect_that(ready[3] && start[3] && !ready[12],
                      $sformatf("%s: region 3 offers its start with ready high, region 12 waits (ready %h); A = 2 - 1 - 1 = 0",
                                at, ready));
        end
        default: begin
          expect_that(!ready[12] && start[12],
                      $sformatf("%s: region 12's start still waits (ready %h); A = 0", at, ready));
        end
      endcase
    end

    wait_for_cycle(fall + 9);
    expect_that(start_taken_edge[13] == fall + 3 && start_taken_edge[3] == fall + 5 && start_taken_edge[12] == 0,
                $sformatf("three regions: starts of regions 13 and 3 taken at edges %0d and %0d (T+3 and T+5), region 12's not yet (%0d)",
                          start_taken_edge[13], start_taken_edge[3], start_taken_edge[12]));

    // Region 13's last word, taken at T+22, is on the broadcast in T+25. Link
    // 13 is countable after its hold-off in T+28, where A = 1 reserves region
    // 12's waiting start, which is taken at the edge ending T+29.
    while (start_taken_edge[12] == 0 && edge_count < fall + 200)
      @(negedge core_clk);
    expect_that(start_taken_edge[12] == fall + 29,
                $sformatf("three regions: region 12's start taken at edge %0d, T+29 = %0d expected", start_taken_edge[12],
                          fall + 29));

    drain();
    expect_that(region_link[13] == 13 && region_latency[13] == 9,
                $sformatf("three regions: region 13's frame on link %0d with a first-symbol latency of %0d cycles, link 13 and 9 expected",
                          region_link[13], region_latency[13]));
    expect_that(region_link[3] == 14 && region_latency[3] == 9,
                $sformatf("three regions: region 3's frame on link %0d with a first-symbol latency of %0d cycles, link 14 and 9 expected",
                          region_link[3], region_latency[3]));
    expect_that(region_link[12] >= 0,
                $sformatf("three regions: region 12's frame delivered whole on link %0d", region_link[12]));
    expect_that(frames_delivered - delivered_before == 16 && link_frame_count[15] == sent_before
                && lost_total() == lost_before,
                $sformatf("three regions: %0d frames delivered whole, %0d of them on link 15, %0d lost",
                          frames_delivered - delivered_before, link_frame_count[15] - sent_before,
                          lost_total() - lost_before));
    lock_next[15] = 1'b1;
    core_cycles(12);
    misses_fail("three regions");
  endtask

  // Twenty-word frames offered one a cycle, from region 15, the last in
  // rotating order with the pointer at 0, down to region 0. Each start is
  // taken at its intended edge if its reservation holds.
  function automatic void offer_chain(input longint first_accept);
    for (int step = 0; step < REGIONS; step++) begin
      int region = REGIONS - 1 - step;
      start_taken_edge[region] = 0;
      intended_accept[region] = first_accept + step;
      push_frame(region, CHAIN_WORDS, int'(first_accept + step - edge_count) - 2);
    end
  endfunction

  // The link is out of the countable links from leave_cycle. The release of
  // that cycle falls on the first region of the chain that offers its start
  // later: the starts before it are taken at their edges, and it waits.
  task automatic chain_held(input string name, input longint leave_cycle, input longint first_accept);
    longint held_cycle = (first_accept > leave_cycle) ? first_accept : leave_cycle + 1;
    int held_region = REGIONS - 1 - int'(held_cycle - first_accept);
    longint taken;
    int on_time = 0;
    wait_for_cycle(held_cycle + 1);
    for (int region = 0; region < region_count; region++)
      if (intended_accept[region] < held_cycle && start_taken_edge[region] == intended_accept[region])
        on_time++;
    expect_that(on_time == int'(held_cycle - first_accept),
                $sformatf("%s: %0d starts offered before cycle %0d taken at once", name, on_time, held_cycle));
    taken = start_taken_edge[held_region];
    expect_that(taken == 0 || taken > held_cycle,
                $sformatf("%s: the release of cycle %0d falls on region %0d, whose start offered in cycle %0d %s", name,
                          leave_cycle, held_region, held_cycle, (taken == 0) ? "waits" : $sformatf("is taken at edge %0d", taken)));
  endtask

  task automatic chain_end(input string name, input int lost_before, input int delivered_before);
    expect_that(frames_delivered - delivered_before == REGIONS && lost_total() == lost_before,
                $sformatf("%s: %0d frames delivered whole, %0d lost", name, frames_delivered - delivered_before,
                          lost_total() - lost_before));
    misses_fail(name);
  endtask

  // The given link's lock pin falls in cycle n+5, n being the current edge, so
  // it is not live from n+8. The chain's first start is offset cycles after that.
  task automatic chain_by_lock(input string name, input logic [15:0] links, input int offset);
    longint leave_cycle;
    int lost_before;
    int delivered_before;
    point_at(0);
    reserve_first(16'hFFFF);
    lost_before = lost_total();
    delivered_before = frames_delivered;
    lock_low(links, 60, 4);
    leave_cycle = edge_count + 8;
    offer_chain(leave_cycle + offset);
    chain_held(name, leave_cycle, leave_cycle + offset);
    drain();
    chain_end(name, lost_before, delivered_before);
  endtask

  // As chain_by_lock with a write that masks the link, whose delay to the
  // core is measured before and after the case
  task automatic chain_by_mask(input string name, input logic [15:0] links, input int offset, inout int delay);
    logic [15:0] restore = mask_current;
    logic [15:0] mask = mask_current | links;
    int delay_after;
    for (int attempt = 0; attempt < 3; attempt++) begin
      longint issued;
      int lost_before;
      int delivered_before;
      point_at(0);
      reserve_first(16'hFFFF);
      lost_before = lost_total();
      delivered_before = frames_delivered;
      align_to_apb(issued);
      offer_chain(issued + delay + offset);
      apb_write(LINK_MASK_ADDRESS, {16'h0, mask});
      mask_settled(mask, issued + delay);
      drain();
      mask_restore(restore);
      mask_delay(links, 16'hFFFF, delay_after);
      if (delay_after == delay) begin
        chain_held(name, issued + delay, issued + delay + offset);
        chain_end(name, lost_before, delivered_before);
        return;
      end
      note($sformatf("%s: mask delay %0d cycles after the case, %0d before; run again", name, delay_after, delay));
      delay = delay_after;
    end
    fail($sformatf("%s: the mask's delay to the core kept changing", name));
  endtask

  // Region r holds the last reservation in rotating order that takes no
  // start, and the need regions after it, the last of the order, take their
  // starts in cycle L, the first in which the given link is not live. With
  // all 16 regions reserved A(L) = 15 - 0 - 16 = -1 and S = 1, so the
  // release of L falls on r although need takers stand behind it. Then:
  // - L+1: r alone is not ready (the takers get payload ready), A = 0, and
  //   r offers its start, which waits.
  // - L+2: r's start waits, S = 1 - 0, and the release falls on region r-1.
  // - L+3: the takers' links are receiving, A = 1, and r is reserved.
  // - L+4: r's start is taken.
  task automatic release_before_takers(input int region, input int need, input int link);
    string name = $sformatf("need %0d, region %0d, link %0d", need, region, link);
    logic [15:0] takers = 16'h0000;
    logic [15:0] region_bit = 16'h0001 << region;
    logic [15:0] previous_bit = 16'h0001 << ((region + REGIONS - 1) % REGIONS);
    longint leave_cycle;
    int lost_before;
    int delivered_before;
    logic [15:0] ready;
    logic [15:0] start;

    point_at((region + need + 1) % REGIONS);
    reserve_first(16'hFFFF);
    lost_before = lost_total();
    delivered_before = frames_delivered;
    lock_low(16'h0001 << link, 60, 4);
    leave_cycle = edge_count + 8;
    for (int step = 1; step <= need; step++) begin
      int taker = (region + step) % REGIONS;
      takers[taker] = 1'b1;
      start_taken_edge[taker] = 0;
      push_frame(taker, CHAIN_WORDS, int'(leave_cycle - edge_count) - 2);
    end
    start_taken_edge[region] = 0;
    push_frame(region, CHAIN_WORDS, int'(leave_cycle + 1 - edge_count) - 2);

    wait_for_cycle(leave_cycle);
    ready = region_ready;
    start = region_valid & region_sof;
    expect_that(ready == 16'hFFFF && start == takers,
                $sformatf("%s: cycle L (edge %0d), all 16 regions reserved (ready %h) and starts offered by %h, %h expected",
                          name, leave_cycle, ready, start, takers));
    wait_for_cycle(leave_cycle + 1);
    ready = region_ready;
    start = region_valid & region_sof;
    expect_that(ready == ~region_bit && start == region_bit,
                $sformatf("%s: L+1, the release of L falls on region %0d alone (ready %h, %h expected) and its start waits (starts %h)",
                          name, region, ready, ~region_bit, start));
    wait_for_cycle(leave_cycle + 3);
    ready = region_ready;
    expect_that(ready == ~(region_bit | previous_bit),
                $sformatf("%s: L+3, region %0d released for the waiting start (ready %h, %h expected)", name,
                          (region + REGIONS - 1) % REGIONS, ready, ~(region_bit | previous_bit)));
    wait_for_cycle(leave_cycle + 5);
    for (int step = 1; step <= need; step++) begin
      int taker = (region + step) % REGIONS;
      expect_that(start_taken_edge[taker] == leave_cycle,
                  $sformatf("%s: start of region %0d taken at edge %0d, L = %0d expected", name, taker,
                            start_taken_edge[taker], leave_cycle));
    end
    expect_that(start_taken_edge[region] == leave_cycle + 4,
                $sformatf("%s: start of region %0d taken at edge %0d, L+4 = %0d expected", name, region,
                          start_taken_edge[region], leave_cycle + 4));
    drain();
    expect_that(frames_delivered - delivered_before == need + 1 && lost_total() == lost_before,
                $sformatf("%s: %0d frames delivered whole, %0d expected, %0d lost", name,
                          frames_delivered - delivered_before, need + 1, lost_total() - lost_before));
    misses_fail(name);
  endtask

  // Region r is reserved with a run of reserved regions after it, the last
  // of the rotating order, and every region of the run takes a one-word
  // start in cycle L. A two-cycle low of the link's lock pin takes the link
  // out in L alone, so A(L) = 15 - 0 - 16 = -1, S = 1, and the release of L
  // falls on r, which offers no start. In L+1 neither r nor the run is ready.
  task automatic release_before_run(input int region, input int run, input int link);
    string name = $sformatf("run of %0d, region %0d, link %0d", run, region, link);
    logic [15:0] takers = 16'h0000;
    logic [15:0] region_bit = 16'h0001 << region;
    longint leave_cycle;
    int lost_before;
    int delivered_before;
    int on_time = 0;
    logic [15:0] ready;
    logic [15:0] start;

    lost_before = lost_total();
    delivered_before = frames_delivered;
    lock_low(16'h0001 << link, 2, 4);
    leave_cycle = edge_count + 8;
    for (int step = 1; step <= run; step++) begin
      int taker = (region + step) % REGIONS;
      takers[taker] = 1'b1;
      start_taken_edge[taker] = 0;
      push_frame(taker, 1, int'(leave_cycle - edge_count) - 2);
    end

    wait_for_cycle(leave_cycle);
    ready = region_ready;
    start = region_valid & region_sof;
    expect_that(ready == 16'hFFFF && start == takers,
                $sformatf("%s: cycle L (edge %0d), all 16 regions reserved (ready %h) and starts offered by %h, %h expected",
                          name, leave_cycle, ready, start, takers));
    wait_for_cycle(leave_cycle + 1);
    ready = region_ready;
    expect_that(ready == ~(takers | region_bit),
                $sformatf("%s: L+1, the release of L falls on region %0d (ready %h, %h expected)", name, region, ready,
                          ~(takers | region_bit)));

    drain();
    for (int step = 1; step <= run; step++)
      if (start_taken_edge[(region + step) % REGIONS] == leave_cycle)
        on_time++;
    expect_that(on_time == run, $sformatf("%s: %0d of %0d starts taken at edge L = %0d", name, on_time, run, leave_cycle));
    expect_that(frames_delivered - delivered_before == run && lost_total() == lost_before,
                $sformatf("%s: %0d frames delivered whole, %0d expected, %0d lost", name,
                          frames_delivered - delivered_before, run, lost_total() - lost_before));
    misses_fail(name);
  endtask

  task automatic test_release_taken();
    int delay;
    void'($value$plusargs("group=%s", run_group));
    latency_checked = 1;
    lost_exact = 1;
    apb_expect(LINK_MASK_ADDRESS, 32'h0000_0000);
    apb_expect(FRAME_LENGTH_ADDRESS, 32'h0000_0400);

    if (group_runs("three"))
      release_three_regions();

    // Sixteen reserved regions, one link's lock falling, one start a cycle
    // from the cycle the link leaves or up to five cycles before it. The
    // starts before that cycle take links 0 to 2 at most.
    if (group_runs("lock")) begin
      for (int early = 0; early < 6; early++)
        chain_by_lock($sformatf("lock of link %0d, first start %0d cycle%s before it leaves", 15 - 2 * early, early,
                                (early == 1) ? "" : "s"), 16'h0001 << (15 - 2 * early), -early);
    end

    // The same with link 9 masked
    if (group_runs("mask")) begin
      mask_delay(16'h0200, 16'hFFFF, delay);
      $display("INFO a LINK_MASK write takes link 9 out %0d cycles after it is issued", delay);
      for (int early = 0; early < 4; early++)
        chain_by_mask($sformatf("mask of link 9, first start %0d cycle%s before it leaves", early,
                                (early == 1) ? "" : "s"), 16'h0200, -early, delay);
    end

    // The first start one to four cycles after the link leaves, when the
    // release falls on region 15 before it offers its start
    if (group_runs("safe")) begin
      for (int late = 1; late <= LEAVE_CYCLES; late++)
        chain_by_lock($sformatf("lock of link 6, first start %0d cycle%s after it leaves", late, (late == 1) ? "" : "s"),
                      16'h0040, late);
    end

    // Two and three takers behind the released region, for every region
    if (group_runs("need")) begin
      for (int need = 2; need <= 3; need++)
        for (int region = 0; region < REGIONS; region++)
          release_before_takers(region, need, (3 * region + need) % LINKS);
    end

    // Every region with every length of the run behind it. Takers under a
    // reservation leave the pointer where it is, so it is placed once for
    // the 14 runs that end before it.
    if (group_runs("runs")) begin
      for (int pointer = 0; pointer < REGIONS; pointer++) begin
        point_at(pointer);
        reserve_first(16'hFFFF);
        for (int run = 2; run < REGIONS; run++)
          release_before_run((pointer + REGIONS - 1 - run) % REGIONS, run, (5 * pointer + run) % LINKS);
      end
    end

    if (release_cases == 0)
      fail({"no case in group ", run_group});
    check_pool(16'hFFFF);
  endtask

  // TEST SELECTION
  initial begin
    #0;
    case (test_name)
      "workload": watchdog_edges = 40000;
      "degraded": begin
        watchdog_edges = 40000;
        lock_next = ~16'h4284;
        link_lock = lock_next;
        glitch_rate = 4;
      end
      "random": watchdog_edges = 60000;
      "lock_glitch": watchdog_edges = 150000;
      "leave_rank": watchdog_edges = 30000;
      "counter_reset_read": watchdog_edges = 60000;
      "release_taken": watchdog_edges = 50000;
      "errors": watchdog_edges = 120000;
      "backpressure": watchdog_edges = 90000;
      "fairness": watchdog_edges = 60000;
      default: watchdog_edges = 40000;
    endcase
    check_model();
    startup();
    case (test_name)
      "workload": test_throughput(0);
      "degraded": test_throughput(1);
      "latency": test_latency();
      "errors": test_errors();
      "mask_lock": test_mask_lock();
      "backpressure": test_backpressure();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "fairness": test_fairness();
      "resets_together": test_resets_together();
      "random": test_random_traffic();
      "lock_glitch": test_lock_glitch();
      "leave_rank": test_leave_rank();
      "leave_eligible": test_leave_eligible();
      "counter_reset_read": test_counter_reset_read();
      "release_taken": test_release_taken();
      default: fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule
