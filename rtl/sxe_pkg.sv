// SXE package

package sxe_pkg;

  // Lane count, 3 to 6
  localparam int LANES = 3;

  // Band geometry
  localparam int BAND_WIDTH = 256;
  localparam int BAND_ROWS = 16;
  localparam int GROUPS = (BAND_WIDTH + LANES - 1) / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int FRAME_BEATS = 1024;
  localparam int FIELD_BEATS = 136;
  localparam int FIELD_COLUMNS = 34;

  // Formats
  localparam int PIXEL_BITS = 30;
  localparam int CHANNEL_BITS = 10;
  localparam int MOTION_BITS = 12;
  localparam int DISP_BITS = 10;
  localparam int TILE_BITS = 34;
  localparam int FRACTION_BITS = 8;

  // Strip banks and SRAM words
  localparam int BANKS = 4;
  localparam int WORD_BITS = 128;
  localparam int ADDR_BITS = 8;

  // Edges from the edge that issues an item's last strip read to the edge that raises pix_valid
  localparam int BELOW_SRAM_STAGES = 5;

endpackage
