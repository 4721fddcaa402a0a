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

  logic s1_valid;
  logic [SLICE_BITS-1:0] s1_data;
  logic [LOCAL_TAG_BITS-1:0] s1_tag;
  logic [21:0] s1_dword;
  logic [2:0] s1_dwords;
  logic s1_kind;
  logic s1_direction;
  logic [4:0] s1_format;
  logic s1_last;
  logic s1_store_read;

  logic s2_valid;
  logic [LOCAL_TAG_BITS-1:0] s2_tag;
  logic s2_direction;
  logic [10:0] s2_word_low;
  logic s3_valid;
  logic [LOCAL_TAG_BITS-1:0] s3_tag;
  logic s3_direction;
  logic [63:0] s3_entry;
  logic [255:0] s3_bank_data;
  logic [6*15-1:0] s3_unit;
  logic [6*10-1:0] s3_unit_word;

  logic s4_valid;
  logic [LOCAL_TAG_BITS-1:0] s4_tag;
  logic s4_direction;
  logic s4_last;
  logic s4_error;
  logic [63:0] s4_entry;
  logic s4_open;
  logic [3:0] s4_write_enable;
  logic [255:0] s4_write_data;
  logic [255:0] s4_slot_data;
  logic [2:0] s4_slot_count;
  logic s4_kind;
  logic [OFFSET_BITS-1:0] s4_base_offset;
  logic [OFFSET_BITS-1:0] s4_offset_addend;
  logic s4_interleaved_write;
  logic s4_sector;
  logic [1:0] s4_meta;
  logic [14:0] s4_unit;
  logic [4*10-1:0] s4_unit_word;
  logic s4_skip;

  logic store_busy;
  logic skid_nonempty;

  // S1: ingress skid
  mda_slice_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_tag(in_tag),
    .in_offset(in_offset),
    .in_length(in_length),
    .in_kind(in_kind),
    .in_direction(in_direction),
    .in_format(in_format),
    .in_last(in_last),
    .store_busy(store_busy),
    .skid_nonempty(skid_nonempty),
    .s1_valid(s1_valid),
    .s1_data(s1_data),
    .s1_tag(s1_tag),
    .s1_dword(s1_dword),
    .s1_dwords(s1_dwords),
    .s1_kind(s1_kind),
    .s1_direction(s1_direction),
    .s1_format(s1_format),
    .s1_last(s1_last),
    .s1_store_read(s1_store_read)
  );

  // residue tracker
  mda_slice_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .s1_valid(s1_valid),
    .s1_tag(s1_tag),
    .s2_valid(s2_valid),
    .s2_tag(s2_tag),
    .s3_valid(s3_valid),
    .s3_tag(s3_tag),
    .s4_valid(s4_valid),
    .s4_tag(s4_tag),
    .s4_entry(s4_entry),
    .s4_open(s4_open),
    .s3_entry(s3_entry)
  );

  // edge store
  mda_slice_edge_store u_edge_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .s1_valid(s1_valid),
    .s1_store_read(s1_store_read),
    .s1_tag(s1_tag),
    .s1_direction(s1_direction),
    .s2_valid(s2_valid),
    .s2_tag(s2_tag),
    .s2_direction(s2_direction),
    .s3_valid(s3_valid),
    .s3_tag(s3_tag),
    .s3_direction(s3_direction),
    .s4_valid(s4_valid),
    .s4_tag(s4_tag),
    .s4_direction(s4_direction),
    .s4_write_enable(s4_write_enable),
    .s4_write_data(s4_write_data),
    .skid_nonempty(skid_nonempty),
    .store_busy(store_busy),
    .in_hold(in_hold),
    .s3_bank_data(s3_bank_data)
  );

  // unit position of interleaved writes
  mda_slice_divider u_divider (
    .clk(clk),
    .test_mode(test_mode),
    .s1_valid(s1_valid),
    .s1_dword(s1_dword),
    .s2_valid(s2_valid),
    .s2_word_low(s2_word_low),
    .s3_unit(s3_unit),
    .s3_unit_word(s3_unit_word)
  );

  // S2 to S4: conversion
  mda_slice_funnel u_funnel (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .s1_valid(s1_valid),
    .s1_data(s1_data),
    .s1_tag(s1_tag),
    .s1_dword(s1_dword),
    .s1_dwords(s1_dwords),
    .s1_kind(s1_kind),
    .s1_direction(s1_direction),
    .s1_format(s1_format),
    .s1_last(s1_last),
    .s2_valid(s2_valid),
    .s2_tag(s2_tag),
    .s2_direction(s2_direction),
    .s2_word_low(s2_word_low),
    .s3_valid(s3_valid),
    .s3_tag(s3_tag),
    .s3_direction(s3_direction),
    .s3_entry(s3_entry),
    .s3_bank_data(s3_bank_data),
    .s3_unit(s3_unit),
    .s3_unit_word(s3_unit_word),
    .s4_valid(s4_valid),
    .s4_tag(s4_tag),
    .s4_direction(s4_direction),
    .s4_last(s4_last),
    .s4_error(s4_error),
    .s4_entry(s4_entry),
    .s4_open(s4_open),
    .s4_write_enable(s4_write_enable),
    .s4_write_data(s4_write_data),
    .s4_slot_data(s4_slot_data),
    .s4_slot_count(s4_slot_count),
    .s4_kind(s4_kind),
    .s4_base_offset(s4_base_offset),
    .s4_offset_addend(s4_offset_addend),
    .s4_interleaved_write(s4_interleaved_write),
    .s4_sector(s4_sector),
    .s4_meta(s4_meta),
    .s4_unit(s4_unit),
    .s4_unit_word(s4_unit_word),
    .s4_skip(s4_skip)
  );

  // S5: output register
  mda_slice_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .s4_valid(s4_valid),
    .s4_tag(s4_tag),
    .s4_direction(s4_direction),
    .s4_last(s4_last),
    .s4_error(s4_error),
    .s4_slot_data(s4_slot_data),
    .s4_slot_count(s4_slot_count),
    .s4_kind(s4_kind),
    .s4_base_offset(s4_base_offset),
    .s4_offset_addend(s4_offset_addend),
    .s4_interleaved_write(s4_interleaved_write),
    .s4_sector(s4_sector),
    .s4_meta(s4_meta),
    .s4_unit(s4_unit),
    .s4_unit_word(s4_unit_word),
    .s4_skip(s4_skip),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_dword_valid(out_dword_valid),
    .out_word_kind(out_word_kind),
    .out_data_offset(out_data_offset),
    .out_meta_offset(out_meta_offset),
    .out_tag(out_tag),
    .out_direction(out_direction),
    .out_last(out_last),
    .out_error(out_error)
  );

  // chains are stitched after placement
  assign scan_out = {SLICE_CHAINS{1'b0}};

endmodule
