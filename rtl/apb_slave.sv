// APB slave with one wait state: settings copies, commands, status and counter reads.
module apb_slave
  import roc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  input  logic [11:0]             paddr,
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,
  output logic [LINKS-1:0]        link_mask,
  output logic [15:0]             frame_length,
  output logic                    settings_written,
  output logic                    command_write,
  output logic [1:0]              command,
  input  logic                    settings_busy,
  input  logic                    command_busy,
  input  logic                    settings_valid,
  input  logic [16*4*REGIONS-1:0] region_snapshot,
  input  logic [16*3*LINKS-1:0]   link_snapshot
);

  logic pready_q;
  logic access;            // first cycle of the access phase

  assign access = psel & penable & !pready_q;

  // DECODE
  logic [9:0] word;
  logic [7:0] block;
  logic [7:0] region_index;
  logic [7:0] link_index;
  logic [1:0] counter_index;
  logic       is_id;
  logic       is_mask;
  logic       is_length;
  logic       is_control;
  logic       is_status;
  logic       is_region_counter;
  logic       is_link_counter;

  assign word = paddr[11:2];
  assign block = paddr[11:4];
  assign region_index = block - 8'h10;
  assign link_index = block - 8'h20;
  assign counter_index = paddr[3:2];

  assign is_id = word == 10'h000;
  assign is_mask = word == 10'h001;
  assign is_length = word == 10'h002;
  assign is_control = word == 10'h003;
  assign is_status = word == 10'h004;
  assign is_region_counter = block >= 8'h10 && region_index < 8'(REGIONS);
  assign is_link_counter = block >= 8'h20 && link_index < 8'(LINKS) && counter_index != 2'd3;

  // READ DATA
  logic [15:0] region_value;
  logic [15:0] link_value;
  logic [31:0] read_data;
  logic        read_error;
  logic        write_error;

  // Each counter is picked by comparing its full index, so no index reads
  // outside the snapshot bank, whatever the number of links.
  always_comb begin
    region_value = '0;
    for (int r = 0; r < REGIONS; r++) begin
      for (int k = 0; k < 4; k++) begin
        if (region_index == 8'(r) && counter_index == 2'(k)) begin
          region_value = region_snapshot[16*(4*r+k) +: 16];
        end
      end
    end
  end

  always_comb begin
    link_value = '0;
    for (int l = 0; l < LINKS; l++) begin
      for (int k = 0; k < 3; k++) begin
        if (link_index == 8'(l) && counter_index == 2'(k)) begin
          link_value = link_snapshot[16*(3*l+k) +: 16];
        end
      end
    end
  end

  // The snapshot bank belongs to core_clk. It is read only while no command
  // is in flight, when the handshake keeps it still.
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    if (is_id) begin
      read_data = BLOCK_ID;
    end else if (is_mask) begin
      read_data = 32'(link_mask);
    end else if (is_length) begin
      read_data = {16'h0000, frame_length};
    end else if (is_control) begin
      read_data = '0;
    end else if (is_status) begin
      read_data = {29'd0, settings_valid, command_busy, settings_busy};
    end else if (is_region_counter || is_link_counter) begin
      read_error = command_busy;
      if (!command_busy) begin
        read_data = {16'h0000, is_region_counter ? region_value : link_value};
      end
    end else begin
      read_error = 1'b1;
    end
  end

  assign write_error = !(is_mask || is_length || is_control);

  // Byte lanes and the upper half-word carry nothing
  logic unused_bits;

  assign unused_bits = ^{paddr[1:0], pwdata[31:16]};

  // REGISTERS
  logic [31:0]      prdata_q;
  logic             pslverr_q;
  logic [LINKS-1:0] link_mask_q;
  logic [15:0]      frame_length_q;
  logic             write_mask;
  logic             write_length;

  assign write_mask = access & pwrite & is_mask;
  assign write_length = access & pwrite & is_length;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q <= 1'b0;
      prdata_q <= '0;
      pslverr_q <= 1'b0;
      link_mask_q <= '0;
      frame_length_q <= FRAME_LENGTH_RESET;
    end else begin
      pready_q <= access;
      if (access) begin
        prdata_q <= pwrite ? '0 : read_data;
        pslverr_q <= pwrite ? write_error : read_error;
      end
      if (write_mask) begin
        link_mask_q <= pwdata[LINKS-1:0];
      end
      if (write_length) begin
        frame_length_q <= pwdata[15:0];
      end
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign link_mask = link_mask_q;
  assign frame_length = frame_length_q;
  assign settings_written = write_mask | write_length;
  assign command_write = access & pwrite & is_control;
  assign command = pwdata[1:0];

endmodule
