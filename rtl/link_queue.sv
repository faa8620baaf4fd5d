// Elastic queue of one link with its boundary FIFO.
module link_queue
  import roc_pkg::*;
(
  input  logic                        clk,
  input  logic                        write_clk,       // write path clock, gated
  input  logic                        rst_n,
  input  logic                        select_open,
  input  logic                        select_valid,
  input  logic                        select_last,
  input  logic [REGION_BITS-1:0]      select_region,
  input  logic [WORD_BITS-1:0]        select_data,
  output logic                        write_busy,
  input  logic                        read_request,
  input  logic                        frame_pop,
  output logic                        head_ready,      // head frame has a word to read
  output logic                        head_closed,
  output logic [REGION_BITS-1:0]      head_region,
  output logic [WORD_BITS-1:0]        read_word,
  output logic [QUEUE_COUNT_BITS-1:0] queue_words
);

  localparam int INDEX_BITS = $clog2(BOUNDARY_DEPTH);

  // WRITE REGISTER AT THE SRAM PINS
  logic                   write_open;
  logic                   write_valid;
  logic                   write_last;
  logic [REGION_BITS-1:0] write_region;
  logic [WORD_BITS-1:0]   write_data;

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_open <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_region <= '0;
    end else begin
      write_open <= select_open;
      write_valid <= select_valid;
      write_last <= select_last;
      write_region <= select_region;
    end
  end

  always_ff @(posedge write_clk) begin
    write_data <= select_data;
  end

  assign write_busy = write_open | write_valid | write_last;

  // POINTERS AND WORD COUNT
  // Both pointers carry a wrap bit above the SRAM address, so a full queue
  // and an empty one compare differently.
  logic [QUEUE_ADDR_BITS:0]    write_pointer;
  logic [QUEUE_ADDR_BITS:0]    read_pointer;
  logic [QUEUE_ADDR_BITS:0]    write_end;
  logic [QUEUE_COUNT_BITS-1:0] words_written;
  logic [QUEUE_COUNT_BITS-1:0] words_read;

  assign write_end = write_pointer + {{QUEUE_ADDR_BITS{1'b0}}, write_valid};

  // The read request settles late, so it only selects between two sums.
  assign words_written = queue_words + {{(QUEUE_COUNT_BITS-1){1'b0}}, write_valid};
  assign words_read = words_written - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_words <= '0;
    end else begin
      write_pointer <= write_end;
      if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_words <= read_request ? words_read : words_written;
    end
  end

  // BOUNDARY FIFO
  // An entry opens with the frame's first write and holds the address after
  // the frame's last word written so far.
  logic [REGION_BITS-1:0]     entry_region [BOUNDARY_DEPTH];
  logic [QUEUE_ADDR_BITS:0]   entry_end [BOUNDARY_DEPTH];
  logic [BOUNDARY_DEPTH-1:0]  entry_closed;
  logic [INDEX_BITS-1:0]      head_index;
  logic [INDEX_BITS-1:0]      tail_index;
  logic [INDEX_BITS-1:0]      last_index;        // entry of the frame being written
  logic [INDEX_BITS:0]        entry_count;

  logic [REGION_BITS-1:0]     region_next [BOUNDARY_DEPTH];
  logic [QUEUE_ADDR_BITS:0]   end_next [BOUNDARY_DEPTH];
  logic [BOUNDARY_DEPTH-1:0]  closed_next;
  logic [INDEX_BITS-1:0]      head_index_next;
  logic [INDEX_BITS:0]        entry_count_next;

  assign last_index = tail_index - 1'b1;

  always_comb begin
    region_next = entry_region;
    end_next = entry_end;
    closed_next = entry_closed;
    if (write_open) begin
      region_next[tail_index] = write_region;
      end_next[tail_index] = write_end;
      closed_next[tail_index] = write_last;
    end else begin
      if (write_valid) begin
        end_next[last_index] = write_end;
      end
      if (write_last) begin
        closed_next[last_index] = 1'b1;
      end
    end

    head_index_next = head_index;
    if (frame_pop) begin
      head_index_next = head_index + 1'b1;
    end

    entry_count_next = entry_count;
    if (write_open && !frame_pop) begin
      entry_count_next = entry_count + 1'b1;
    end else if (frame_pop && !write_open) begin
      entry_count_next = entry_count - 1'b1;
    end
  end

  // A registered copy of the head entry keeps the FIFO's read multiplexer off
  // the path into the SRAM read enable and the word count.
  logic                     head_valid;
  logic                     head_entry_closed;
  logic [QUEUE_ADDR_BITS:0] head_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < BOUNDARY_DEPTH; i++) begin
        entry_region[i] <= '0;
        entry_end[i] <= '0;
      end
      entry_closed <= '0;
      head_index <= '0;
      tail_index <= '0;
      entry_count <= '0;
      head_valid <= 1'b0;
      head_entry_closed <= 1'b0;
      head_region <= '0;
      head_end <= '0;
    end else begin
      entry_region <= region_next;
      entry_end <= end_next;
      entry_closed <= closed_next;
      if (write_open) begin
        tail_index <= tail_index + 1'b1;
      end
      head_index <= head_index_next;
      entry_count <= entry_count_next;
      head_valid <= entry_count_next != '0;
      head_entry_closed <= closed_next[head_index_next];
      head_region <= region_next[head_index_next];
      head_end <= end_next[head_index_next];
    end
  end

  assign head_closed = head_valid & head_entry_closed;
  assign head_ready = head_valid & (read_pointer != head_end);

  // SRAM
  logic [WORD_BITS-1:0] ram_read_data;

  queue_ram u_ram (
    .clk(clk),
    .write_en(write_valid),
    .write_addr(write_pointer[QUEUE_ADDR_BITS-1:0]),
    .write_data(write_data),
    .read_en(read_request),
    .read_addr(read_pointer[QUEUE_ADDR_BITS-1:0]),
    .read_data(ram_read_data)
  );

  // Read data is taken straight from B_DOUT, which settles late in the cycle.
  always_ff @(posedge clk) begin
    read_word <= ram_read_data;
  end

  // CHECKS
  // The linter takes the hold-off in reset for a synchronous use of rst_n
  // verilator lint_off SYNCASYNCNET
  no_write_when_full: assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && queue_words == QUEUE_COUNT_BITS'(QUEUE_DEPTH)));
  no_fifo_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(write_open && entry_count == (INDEX_BITS+1)'(BOUNDARY_DEPTH)));
  no_pop_when_empty: assert property (@(posedge clk) disable iff (!rst_n) !(frame_pop && !head_valid));
  no_read_past_frame: assert property (@(posedge clk) disable iff (!rst_n) !(read_request && !head_ready));
  no_read_of_write: assert property (@(posedge clk) disable iff (!rst_n) !(read_request && write_valid && read_pointer[QUEUE_ADDR_BITS-1:0] == write_pointer[QUEUE_ADDR_BITS-1:0]));
  count_matches_pointers: assert property (@(posedge clk) disable iff (!rst_n) queue_words == write_pointer - read_pointer);
  // verilator lint_on SYNCASYNCNET

endmodule
