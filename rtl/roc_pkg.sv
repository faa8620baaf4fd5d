// Sizes and symbol codes shared by the top and the link slices.
package roc_pkg;

  // SIZES
  parameter int LINKS_PER_SLICE = 4;
  parameter int SLICES = 4;
  parameter int LINKS = SLICES * LINKS_PER_SLICE;
  parameter int REGIONS = 16;
  parameter int WORD_BITS = 32;
  parameter int REGION_BITS = 4;
  parameter int QUEUE_DEPTH = 256;
  parameter int QUEUE_ADDR_BITS = 8;
  parameter int QUEUE_COUNT_BITS = 9;
  parameter int BOUNDARY_DEPTH = 8;
  parameter int BACKBONE_BITS = 128;
  parameter int SLICE_CHAINS = 3;
  parameter int TOP_CHAINS = 4;
  parameter int SCAN_CHAINS = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // ADMISSION AND BACK-PRESSURE
  parameter int FRAME_ROOM = 32;      // free queue words needed for a new frame
  parameter int WORD_ROOM = 16;       // free queue words needed for payload
  parameter int HOLDOFF_CYCLES = 2;
  parameter int LEAVE_CYCLES = 4;     // idle link stays grantable after it stops being live

  // 8B/10B CONTROL CHARACTERS (as K.x.y byte values)
  parameter logic [7:0] K28_5 = 8'hBC;  // idle
  parameter logic [7:0] K27_7 = 8'hFB;  // start of frame
  parameter logic [7:0] K29_7 = 8'hFD;  // end of frame
  parameter logic [7:0] K28_0 = 8'h1C;  // fill

  // CRC-16
  parameter logic [15:0] CRC_POLY = 16'h1021;
  parameter logic [15:0] CRC_INIT = 16'hFFFF;

  // APB
  parameter logic [31:0] BLOCK_ID = 32'h524F4301;
  parameter logic [15:0] FRAME_LENGTH_RESET = 16'h0400;

endpackage
