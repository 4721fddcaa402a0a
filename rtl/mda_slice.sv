// Matheson-MDA slice

module mda_slice
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  input  logic [SLICE_BITS-1:0] in_data,
  input  logic [LOCAL_TAG_BITS-1:0] in_tag,
  input  logic [OFFSET_BITS-1:0] in_offset,
  input  logic [SLICE_LENGTH_BITS-1:0] in_length,
  input  logic in_kind,
  input  logic in_direction,
  input  logic [4:0] in_format,
  input  logic in_last,
  output logic in_hold,

  output logic out_valid,
  output logic [OUT_WORDS*64-1:0] out_data,
  output logic [2*OUT_WORDS-1:0] out_dword_valid,
  output logic [OUT_WORDS-1:0] out_word_kind,
  output logic [OFFSET_BITS-1:0] out_data_offset,
  output logic [OFFSET_BITS-1:0] out_meta_offset,
  output logic [LOCAL_TAG_BITS-1:0] out_tag,
  output logic out_direction,
  output logic out_last,
  output logic out_error,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

endmodule
