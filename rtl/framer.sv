// Framer of one link: start, header, payload, CRC and end, one symbol a cycle.
module framer
  import roc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   head_ready,
  input  logic                   head_closed,
  input  logic [REGION_BITS-1:0] head_region,
  input  logic [WORD_BITS-1:0]   read_word,
  output logic                   read_request,
  output logic                   frame_pop,
  output logic [7:0]             symbol_data,
  output logic                   symbol_control,
  output logic                   frame_end         // end character in the symbol register
);

  // The state names the symbol held in the symbol register.
  typedef enum logic [3:0] {
    IDLE,
    START,
    HEADER,
    PAYLOAD0,
    PAYLOAD1,
    PAYLOAD2,
    PAYLOAD3,
    FILL,
    CRC_HIGH,
    CRC_LOW,
    FINISH
  } state_t;

  state_t state;
  state_t state_next;

  // READ SCHEDULE
  // Reads are at least 4 cycles apart, and a word reaches read_word 2 cycles
  // after its read, just as the last byte of the previous word leaves. The
  // first read of a frame goes out with the start character, so its word
  // follows the header.
  logic [1:0] read_wait;
  logic [1:0] read_pipe;
  logic       word_arrives;

  assign read_request = head_ready & (read_wait == 2'd0);
  assign word_arrives = read_pipe[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 2'd0;
      read_pipe <= 2'b00;
    end else begin
      if (read_request) begin
        read_wait <= 2'd3;
      end else if (read_wait != 2'd0) begin
        read_wait <= read_wait - 1'b1;
      end
      read_pipe <= {read_pipe[0], read_request};
    end
  end

  // FRAME CONTROL
  logic frame_ready;
  logic frame_done;

  assign frame_ready = head_ready | head_closed;
  assign frame_done = head_closed & ~head_ready & ~read_pipe[0];
  assign frame_pop = state == CRC_LOW;

  always_comb begin
    case (state)
      IDLE,
      FINISH: begin
        state_next = frame_ready ? START : IDLE;
      end
      START: state_next = HEADER;
      HEADER,
      PAYLOAD3,
      FILL: begin
        if (word_arrives) begin
          state_next = PAYLOAD0;
        end else if (frame_done) begin
          state_next = CRC_HIGH;
        end else begin
          state_next = FILL;
        end
      end
      PAYLOAD0: state_next = PAYLOAD1;
      PAYLOAD1: state_next = PAYLOAD2;
      PAYLOAD2: state_next = PAYLOAD3;
      CRC_HIGH: state_next = CRC_LOW;
      CRC_LOW: state_next = FINISH;
      default: state_next = IDLE;
    endcase
  end

  // DATA BYTES AND CRC
  // The next data byte is chosen from the current state alone, so the CRC
  // update stays off the path through the boundary FIFO.
  logic [23:0] word_rest;
  logic [7:0]  data_byte;
  logic        data_load;
  logic [15:0] crc;
  logic [15:0] crc_next;

  always_comb begin
    data_byte = word_rest[23:16];
    if (state == START) begin
      data_byte = {4'b0000, head_region};
    end else if (word_arrives) begin
      data_byte = read_word[31:24];
    end
  end

  assign data_load = state == START || word_arrives || state == PAYLOAD0 || state == PAYLOAD1 || state == PAYLOAD2;

  crc16 u_crc (
    .crc_in(crc),
    .data(data_byte),
    .crc_out(crc_next)
  );

  always_ff @(posedge clk) begin
    if (word_arrives) begin
      word_rest <= read_word[23:0];
    end else begin
      word_rest <= {word_rest[15:0], 8'h00};
    end

    if (state == IDLE || state == FINISH) begin
      crc <= CRC_INIT;
    end else if (data_load) begin
      crc <= crc_next;
    end
  end

  // SYMBOL REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      symbol_data <= K28_5;
      symbol_control <= 1'b1;
    end else begin
      state <= state_next;
      case (state_next)
        START: begin
          symbol_data <= K27_7;
          symbol_control <= 1'b1;
        end
        HEADER,
        PAYLOAD0,
        PAYLOAD1,
        PAYLOAD2,
        PAYLOAD3: begin
          symbol_data <= data_byte;
          symbol_control <= 1'b0;
        end
        FILL: begin
          symbol_data <= K28_0;
          symbol_control <= 1'b1;
        end
        CRC_HIGH: begin
          symbol_data <= crc[15:8];
          symbol_control <= 1'b0;
        end
        CRC_LOW: begin
          symbol_data <= crc[7:0];
          symbol_control <= 1'b0;
        end
        FINISH: begin
          symbol_data <= K29_7;
          symbol_control <= 1'b1;
        end
        default: begin
          symbol_data <= K28_5;
          symbol_control <= 1'b1;
        end
      endcase
    end
  end

  assign frame_end = state == FINISH;

  // CHECKS
  // The linter takes the hold-off in reset for a synchronous use of rst_n
  // verilator lint_off SYNCASYNCNET
  word_only_when_free: assert property (@(posedge clk) disable iff (!rst_n) !(word_arrives && !(state == HEADER || state == PAYLOAD3 || state == FILL)));
  pop_only_when_done: assert property (@(posedge clk) disable iff (!rst_n) !(frame_pop && (head_ready || !head_closed)));
  // verilator lint_on SYNCASYNCNET

endmodule
