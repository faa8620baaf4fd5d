// Four-state reset runs of the top and of one slice: no control output unknown after reset.
`timescale 1ns/1ps

module reset_sim_top_tb;
  import roc_pkg::*;

  localparam realtime CORE_PERIOD = 7.142ns;
  localparam realtime APB_PERIOD = 50ns;
  localparam int CHECKED_CYCLES = 200;

  // PORTS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic apb_rst_n = 1'bx;
  logic [REGIONS*WORD_BITS-1:0] region_data = 'x;
  logic [REGIONS-1:0] region_valid = '0;
  logic [REGIONS-1:0] region_sof = '0;
  logic [REGIONS-1:0] region_eof = '0;
  logic [REGIONS-1:0] region_ready;
  logic [LINKS*10-1:0] link_symbol;
  logic [LINKS-1:0] link_lock = '1;
  logic [BACKBONE_BITS-1:0] backbone_in = 'x;
  logic [BACKBONE_BITS-1:0] backbone_out;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  logic [SCAN_CHAINS-1:0] scan_out;

  piautos_roc dut (.*);

  // CLOCKS
  // The APB clock starts a third of its period late, so that no edge of
  // the two clocks meets.
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(APB_PERIOD / 3);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // RESETS
  // Both resets are asserted together and each is held for its minimum
  // length, 8 core cycles and 4 APB cycles.
  initial begin
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        repeat (8) @(posedge core_clk);
        #(CORE_PERIOD / 4) core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_clk);
        #(APB_PERIOD / 4) apb_rst_n = 1'b1;
      end
    join
  end

  // CHECKS
  // Sampling starts three cycles of the slower clock after the later
  // release, once both synchronizers have let go.
  int unknown = 0;
  int cycles = 0;
  string first = "";

  // A narrower value is extended with zeros.
  task automatic check(string name, logic [1023:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (first == "") first = $sformatf("%s at %0.1f ns", name, $realtime);
    end
  endtask

  // The slices' outputs to the allocator and counters are control signals
  // too, though no port shows them.
  task automatic check_slice(string slice, logic [LINKS_PER_SLICE*QUEUE_COUNT_BITS-1:0] queue_words,
                             logic [LINKS_PER_SLICE-1:0] locked, logic [LINKS_PER_SLICE-1:0] sent,
                             logic [LINKS_PER_SLICE-1:0] lost, logic [LINKS_PER_SLICE-1:0] lock_loss);
    check({slice, ".queue_words"}, queue_words);
    check({slice, ".link_locked"}, locked);
    check({slice, ".link_event_sent"}, sent);
    check({slice, ".link_event_lost"}, lost);
    check({slice, ".link_event_lock_loss"}, lock_loss);
  endtask

  initial begin
    wait (core_rst_n === 1'b1 && apb_rst_n === 1'b1);
    repeat (3) @(posedge apb_clk);
    repeat (CHECKED_CYCLES) begin
      @(negedge core_clk);
      cycles++;
      check("region_ready", region_ready);
      check("link_symbol", link_symbol);
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("apb_prdata", apb_prdata);
      check_slice("u_slice0", dut.u_slice0.queue_words, dut.u_slice0.link_locked, dut.u_slice0.link_event_sent,
                  dut.u_slice0.link_event_lost, dut.u_slice0.link_event_lock_loss);
      check_slice("u_slice1", dut.u_slice1.queue_words, dut.u_slice1.link_locked, dut.u_slice1.link_event_sent,
                  dut.u_slice1.link_event_lost, dut.u_slice1.link_event_lock_loss);
      check_slice("u_slice2", dut.u_slice2.queue_words, dut.u_slice2.link_locked, dut.u_slice2.link_event_sent,
                  dut.u_slice2.link_event_lost, dut.u_slice2.link_event_lock_loss);
      check_slice("u_slice3", dut.u_slice3.queue_words, dut.u_slice3.link_locked, dut.u_slice3.link_event_sent,
                  dut.u_slice3.link_event_lost, dut.u_slice3.link_event_lock_loss);
    end
    if (unknown == 0) begin
      $display("PASS reset_sim piautos_roc: no control output unknown in %0d core cycles after reset", cycles);
    end else begin
      $error("FAIL reset_sim piautos_roc: %0d unknown samples in %0d core cycles, first %s", unknown, cycles, first);
    end
    $finish;
  end

endmodule

module reset_sim_slice_tb;
  import roc_pkg::*;

  localparam realtime CORE_PERIOD = 7.142ns;
  localparam int CHECKED_CYCLES = 200;
  localparam int L = LINKS_PER_SLICE;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic [REGIONS*WORD_BITS-1:0] bcast_data = 'x;
  logic [REGIONS-1:0] bcast_valid = '0;
  logic [REGIONS-1:0] bcast_last = '0;
  logic [L-1:0] alloc_start = '0;
  logic [L*REGION_BITS-1:0] alloc_region = 'x;
  logic [L*QUEUE_COUNT_BITS-1:0] queue_words;
  logic [L-1:0] link_locked;
  logic [L-1:0] link_event_sent;
  logic [L-1:0] link_event_lost;
  logic [L-1:0] link_event_lock_loss;
  logic [L*10-1:0] link_symbol;
  logic [L-1:0] link_lock = '1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = 'x;
  logic [SLICE_CHAINS-1:0] scan_out;

  link_slice dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // RESET
  // The slice takes the top's synchronized reset, held for 8 core cycles.
  initial begin
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    #(CORE_PERIOD / 4) core_rst_n = 1'b1;
  end

  // CHECKS
  int unknown = 0;
  int cycles = 0;
  string first = "";

  // A narrower value is extended with zeros.
  task automatic check(string name, logic [1023:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (first == "") first = $sformatf("%s at %0.1f ns", name, $realtime);
    end
  endtask

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (CHECKED_CYCLES) begin
      @(negedge core_clk);
      cycles++;
      check("link_symbol", link_symbol);
      check("queue_words", queue_words);
      check("link_locked", link_locked);
      check("link_event_sent", link_event_sent);
      check("link_event_lost", link_event_lost);
      check("link_event_lock_loss", link_event_lock_loss);
    end
    if (unknown == 0) begin
      $display("PASS reset_sim link_slice: no control output unknown in %0d core cycles after reset", cycles);
    end else begin
      $error("FAIL reset_sim link_slice: %0d unknown samples in %0d core cycles, first %s", unknown, cycles, first);
    end
    $finish;
  end

endmodule
