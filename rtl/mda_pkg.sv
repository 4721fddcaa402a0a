// Matheson-MDA package

package mda_pkg;

  // slice beat width in bytes
  parameter int SLICE_BYTES = 16;
  parameter int SLICE_BITS = SLICE_BYTES * 8;

  // stream widths
  parameter int BEAT_BYTES = 32;
  parameter int TAG_BITS = 8;
  parameter int LOCAL_TAG_BITS = 6;
  parameter int OFFSET_BITS = 24;
  parameter int LENGTH_BITS = 6;
  parameter int NSID_BITS = 5;
  parameter int SLICE_LENGTH_BITS = 5;

  // slice egress: four 64-bit words
  parameter int OUT_WORDS = 4;

  // scan chains
  parameter int SLICE_CHAINS = 4;
  parameter int SPINE_CHAINS = 7;
  parameter int SCAN_CHAINS = 4 * SLICE_CHAINS + SPINE_CHAINS + 1;

  // format entry: {valid, layout, sector, meta[1:0]}
  typedef struct packed {
    logic valid;
    logic layout;
    logic sector;
    logic [1:0] meta;
  } format_t;

  parameter logic LAYOUT_SEPARATE = 1'b0;
  parameter logic LAYOUT_EXTENDED = 1'b1;

  parameter logic DIR_WRITE = 1'b0;
  parameter logic DIR_READ = 1'b1;

  parameter logic KIND_DATA = 1'b0;
  parameter logic KIND_META = 1'b1;

endpackage
