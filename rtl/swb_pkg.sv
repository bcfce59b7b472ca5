// Sizes and field positions shared by the swath binner units.
package swb_pkg;

  // SIZING
  localparam int LANES = 1;               // split lanes per partition
  localparam int PARTS = 8;               // binning partitions
  localparam int PORTS = 4;               // render ports
  localparam int PART_CHAINS = 24;        // scan chains per partition
  localparam int TOP_CORE_CHAINS = 24;
  localparam int TOP_FAB_CHAINS = 2;
  localparam int SCAN_CHAINS = PARTS * PART_CHAINS + TOP_CORE_CHAINS + TOP_FAB_CHAINS;

  // FIGURE FIELDS (fig_tdata)
  localparam int Y_W = 11;
  localparam int X_W = 18;
  localparam int S_W = 12;
  localparam int FIG_Y0_LSB = 0;
  localparam int FIG_Y1_LSB = 11;
  localparam int FIG_XL_LSB = 22;
  localparam int FIG_XR_LSB = 40;
  localparam int FIG_SL_LSB = 58;
  localparam int FIG_SR_LSB = 70;
  localparam int FIG_POL_BIT = 82;
  localparam int BC_FIG_W = 83;           // fig_tdata[82:0] goes to the partitions
  localparam int FIG_ID_LSB = 96;
  localparam int Y_MIN = -16;
  localparam int Y_MAX = 528;

  // PIECE ARITHMETIC
  localparam int XP_W = 23;               // x at any row of a figure, 1/8 pixel
  localparam int REC_X_W = 12;            // tile-local x in a record
  localparam int REC_X_MIN = -2048;
  localparam int REC_X_MAX = 2047;
  localparam int ROW_OFFSET = 16;         // tile-local rows start 16 below the tile

  // RECORD FIELDS
  localparam int REC_W = 64;
  localparam int REC_ROW_LSB = 0;
  localparam int REC_HEIGHT_LSB = 7;
  localparam int REC_XLB_LSB = 14;
  localparam int REC_XRB_LSB = 26;
  localparam int REC_XLT_LSB = 38;
  localparam int REC_XRT_LSB = 50;
  localparam int REC_POL_BIT = 62;
  localparam int REC_CLAMP_BIT = 63;

  // PARTITION STORAGE
  localparam int TILES = 64;              // local tiles per partition
  localparam int BANK_PAGES = 24;
  localparam int POOL_PAGES = 64;
  localparam int PAGES = BANK_PAGES + POOL_PAGES;
  localparam int PAGE_W = 7;              // page id: 0-23 bank, 24-87 pool
  localparam int COUNT_W = 10;            // records per tile or per swath
  localparam int FIFO_DEPTH = 16;         // partition input FIFO
  localparam int RQ_DEPTH = 16;           // partition request queue
  localparam int REC_CREDITS = 6;         // crossbar record buffer per partition

  // TOP QUEUES
  // A one-beat request holds its place for 13 cycles, 11 to its first beat
  // and two more until the ready flag sees the release. Twelve places would
  // give 12 beats in 13 cycles.
  localparam int PORT_OUTSTANDING = 13;
  localparam int MAP_SLOTS = 4;

  // BROADCAST BAND FIELD
  localparam int BAND_W = 9;              // [8:6] width - 1, [5:0] start

endpackage
