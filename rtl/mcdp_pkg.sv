// Shared sizes of the subchannel splitter and data path.
package mcdp_pkg;

  // LINES AND REQUESTS
  localparam int LINE_BITS = 512;
  localparam int HALF_BITS = 256;
  localparam int LINE_ADDR_W = 34;
  localparam int ID_W = 8;
  localparam int SECTOR_W = 2;

  // SUBCHANNELS
  localparam int SUBCH_COUNT = 8;
  localparam int CHANNEL_COUNT = 4;
  localparam int PORT_COUNT = 2;
  localparam int TRACKER_DEPTH = 40;
  localparam int TAG_W = 6;
  localparam int REQ_FIFO_DEPTH = 32;
  localparam int CREDIT_COUNT = TRACKER_DEPTH + REQ_FIFO_DEPTH;   // per subchannel, one per request crossing place
  localparam int RETURN_DEPTH = 16;
  localparam int READ_CAP = 32;

  // BANKS
  localparam int WSLOT_W = 6;
  localparam int RSLOT_W = 7;
  localparam int WRITE_LINES = 64;
  localparam int REORDER_LINES = 128;
  localparam int SRAMS_PER_BANK = 8;

  // DFI
  localparam int DFI_BITS = 320;
  localparam int DEVICE_COUNT = 10;
  localparam int WRITE_SPACING = 4;
  localparam int WRITE_WINDOW = 14;

endpackage
