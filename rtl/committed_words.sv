// Committed words of every link and their ranking for the allocator.
module committed_words
  import roc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [LINKS*QUEUE_COUNT_BITS-1:0] queue_words,   // straight from the slices
  input  logic [LINKS-1:0]                  word_sent,     // word on the broadcast for the link
  output logic [LINKS*QUEUE_COUNT_BITS-1:0] committed_q,   // committed words of the previous cycle
  output logic [LINKS*LINKS-1:0]            ahead_q,       // bit LINKS*i+j: link i ranks before link j
  output logic [LINKS-1:0]                  frame_room_q,
  output logic [LINKS-1:0]                  word_room_q
);

  // A word on the broadcast in cycle c shows in the slice's queue_words from
  // c+4 and in the local copy from c+5, so the delay line covers c+1 to c+4.
  localparam int SENT_STAGES = 4;
  localparam int FRAME_LIMIT = QUEUE_DEPTH - FRAME_ROOM;
  localparam int WORD_LIMIT = QUEUE_DEPTH - WORD_ROOM;

  // QUEUE WORDS AND DELAY LINE
  logic [LINKS*QUEUE_COUNT_BITS-1:0] queue_words_q;
  logic [SENT_STAGES-1:0]            sent_line [LINKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_words_q <= '0;
      for (int l = 0; l < LINKS; l++) begin
        sent_line[l] <= '0;
      end
    end else begin
      queue_words_q <= queue_words;
      for (int l = 0; l < LINKS; l++) begin
        sent_line[l] <= {sent_line[l][SENT_STAGES-2:0], word_sent[l]};
      end
    end
  end

  // COMMITTED WORDS
  logic [QUEUE_COUNT_BITS-1:0] committed [LINKS];

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      committed[l] = queue_words_q[l*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS];
      for (int k = 0; k < SENT_STAGES; k++) begin
        committed[l] = committed[l] + QUEUE_COUNT_BITS'(sent_line[l][k]);
      end
    end
  end

  // RANKING
  // Only the upper triangle is stored. Equal counts rank the lower index first.
  logic [LINKS*LINKS-1:0] ahead_next;

  always_comb begin
    ahead_next = '0;
    for (int i = 0; i < LINKS; i++) begin
      for (int j = i + 1; j < LINKS; j++) begin
        ahead_next[LINKS*i+j] = committed[i] <= committed[j];
      end
    end
  end

  logic [LINKS*LINKS-1:0] upper_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_q <= '0;
      committed_q <= '0;
      frame_room_q <= '0;
      word_room_q <= '0;
    end else begin
      upper_q <= ahead_next;
      for (int l = 0; l < LINKS; l++) begin
        committed_q[l*QUEUE_COUNT_BITS +: QUEUE_COUNT_BITS] <= committed[l];
        frame_room_q[l] <= committed[l] <= QUEUE_COUNT_BITS'(FRAME_LIMIT);
        word_room_q[l] <= committed[l] < QUEUE_COUNT_BITS'(WORD_LIMIT);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      for (int j = 0; j < LINKS; j++) begin
        if (i < j) begin
          ahead_q[LINKS*i+j] = upper_q[LINKS*i+j];
        end else if (i > j) begin
          ahead_q[LINKS*i+j] = !upper_q[LINKS*j+i];
        end else begin
          ahead_q[LINKS*i+j] = 1'b0;
        end
      end
    end
  end

  // CHECKS
  // The linter takes the hold-off in reset for a synchronous use of rst_n
  // verilator lint_off SYNCASYNCNET
  for (genvar l = 0; l < LINKS; l++) begin : g_check
    queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
      committed[l] <= QUEUE_COUNT_BITS'(QUEUE_DEPTH));
  end
  // verilator lint_on SYNCASYNCNET

endmodule
