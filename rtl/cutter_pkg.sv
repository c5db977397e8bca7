// Cutter-SCE sizes
package cutter_pkg;

  // array columns, usable range 3 to 4
  localparam int ARRAY_COLUMNS = 3;

  localparam int CHANNELS = 32;
  localparam int GROUPS_MAX = (CHANNELS + ARRAY_COLUMNS - 1) / ARRAY_COLUMNS;
  localparam int OFFSETS = 27;
  localparam int VOXELS = 512;
  localparam int TILE_SITES = 16;
  localparam int ACC_WIDTH = 26;
  localparam int COORD_WIDTH = 24;
  localparam int HASH_ENTRY_WIDTH = 34;

  // weight bank rows: 2 x ARRAY_COLUMNS per offset, then the scale row
  localparam int WEIGHT_ROWS_PER_OFFSET = 2 * ARRAY_COLUMNS;
  localparam int SCALE_ROW = OFFSETS * WEIGHT_ROWS_PER_OFFSET;
  localparam int WEIGHT_ROWS = SCALE_ROW + 1;

endpackage
