// Sizes and record layouts shared by the block and its tiles.
package saale_pkg;

  // SIZING
  localparam int NUM_HYP      = 2;           // fit hypotheses per track (1 to 3)
  localparam int NUM_TILES    = 8;
  localparam int NUM_SLOTS    = 5;           // tracks per tile and crossing
  localparam int MAX_TRACKS   = NUM_TILES * NUM_SLOTS;
  localparam int NUM_ROWS     = 5;
  localparam int NUM_COLS     = 5;
  localparam int NUM_CRYSTALS = NUM_ROWS * NUM_COLS;
  localparam int NUM_LANES    = 4;           // track records per bus cycle
  localparam int TPL_ENTRIES  = 3;           // template buffer entries per tile

  // FIELD WIDTHS
  localparam int XING_W   = 5;               // crossing number, low bits
  localparam int ORDER_W  = 5;               // crossing starts counted, low bits
  localparam int SECTOR_W = 4;
  localparam int TADDR_W  = 8;               // template address
  localparam int TRACK_ID_W = 12;            // track identifier carried by the record
  localparam int N_W      = 6;               // track number n within a crossing
  localparam int SLOT_W   = 3;
  localparam int ROW_W    = 3;
  localparam int ET_W     = 10;
  localparam int FRAC_W   = 8;
  localparam int RECIP_W  = 16;
  localparam int THRESH_W = 16;
  localparam int AMP_W    = 16;
  localparam int RESID_W  = 24;
  localparam int SUM_TE_W = 18;              // sum of t*E
  localparam int SUM_EE_W = 25;              // sum of E*E
  localparam int SUM_E_W  = 15;              // sum of E
  localparam int HYP_W    = (NUM_HYP > 2) ? 2 : 1;

  // TRACK RECORD (64 bits a lane)
  localparam int REC_W          = 64;
  localparam int REC_VALID      = 0;
  localparam int REC_XING_LSB   = 1;
  localparam int REC_SECTOR_LSB = 6;
  localparam int REC_TADDR_LSB  = 10;
  localparam int REC_ID_LSB     = 18;

  // WINDOW BEAT (64 bits a stream)
  localparam int BEAT_W        = 64;
  localparam int BEAT_ROW_LSB  = 50;
  localparam int BEAT_N_LSB    = 53;
  localparam int BEAT_XING_LSB = 59;

  // TEMPLATE WORD
  localparam int TPL_W          = 232;
  localparam int TPL_RECIP_LSB  = 200;
  localparam int TPL_THRESH_LSB = 216;
  localparam int SRAM_W         = 256;

  // RESULT RECORD (96 bits a lane)
  localparam int RES_W          = 96;
  localparam int RES_LOST       = 0;
  localparam int RES_LINKED     = 1;
  localparam int RES_XING_LSB   = 2;
  localparam int RES_N_LSB      = 7;
  localparam int RES_AMP_LSB    = 13;
  localparam int RES_RESID_LSB  = 29;
  localparam int RES_LINK_E_LSB = 53;
  localparam int RES_NEUT_E_LSB = 68;
  localparam int RES_ID_LSB     = 83;
  localparam int RES_ID_W       = RES_W - HYP_W - RES_ID_LSB;
  localparam int RES_HYP_LSB    = RES_W - HYP_W;

  // SCAN
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS  = 2;
  localparam int NUM_CHAINS  = NUM_TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
