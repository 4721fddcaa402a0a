// Slice egress slots and output register

module mda_slice_egress
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic s4_valid,
  input  logic [LOCAL_TAG_BITS-1:0] s4_tag,
  input  logic s4_direction,
  input  logic s4_last,
  input  logic s4_error,
  input  logic [255:0] s4_slot_data,
  input  logic [2:0] s4_slot_count,
  input  logic s4_kind,
  input  logic [OFFSET_BITS-1:0] s4_base_offset,
  input  logic [OFFSET_BITS-1:0] s4_offset_addend,
  input  logic s4_interleaved_write,
  input  logic s4_sector,
  input  logic [1:0] s4_meta,
  input  logic [14:0] s4_unit,
  input  logic [4*10-1:0] s4_unit_word,
  input  logic s4_skip,

  output logic out_valid,
  output logic [OUT_WORDS*64-1:0] out_data,
  output logic [2*OUT_WORDS-1:0] out_dword_valid,
  output logic [OUT_WORDS-1:0] out_word_kind,
  output logic [OFFSET_BITS-1:0] out_data_offset,
  output logic [OFFSET_BITS-1:0] out_meta_offset,
  output logic [LOCAL_TAG_BITS-1:0] out_tag,
  output logic out_direction,
  output logic out_last,
  output logic out_error
);

  logic [3:0] sector_shift;
  logic [2:0] meta_shift;
  logic [14:0] next_unit;
  logic [OFFSET_BITS-1:0] unit_data_base;
  logic [OFFSET_BITS-1:0] unit_meta_base;
  logic [OFFSET_BITS-1:0] next_data_base;
  logic [8:0] sector_word_mask;
  logic [8:0] meta_word_mask;

  logic [9:0] slot_position [3];
  logic [OFFSET_BITS-1:0] slot_address [3];
  logic [2:0] slot_meta;
  logic [OUT_WORDS-1:0] slot_valid;

  logic [OFFSET_BITS-1:0] uniform_offset;
  logic [OUT_WORDS-1:0] word_kind;
  logic [OFFSET_BITS-1:0] data_offset;
  logic [OFFSET_BITS-1:0] meta_offset;
  logic beat_valid;
  logic out_clk;
  logic upper_clk;

  // unit geometry, all sizes powers of two
  assign sector_shift = s4_sector ? 4'd12 : 4'd9;
  assign meta_shift = (s4_meta == 2'd1) ? 3'd3 : ((s4_meta == 2'd2) ? 3'd4 : 3'd6);
  assign sector_word_mask = s4_sector ? 9'h1ff : 9'h03f;
  assign meta_word_mask = (s4_meta == 2'd1) ? 9'h000 : ((s4_meta == 2'd2) ? 9'h001 : 9'h007);
  assign next_unit = s4_unit + 15'd1;
  assign unit_data_base = {9'd0, s4_unit} << sector_shift;
  assign unit_meta_base = {9'd0, s4_unit} << meta_shift;
  assign next_data_base = {9'd0, next_unit} << sector_shift;

  // Map each slot's word position inside the unit to its buffer address. A beat
  // covers at most three words, so it reaches into the next unit at most once.
  for (genvar slot = 0; slot < 3; slot++) begin : g_map
    logic [8:0] in_sector;
    logic past_sector;
    logic in_meta;
    logic [8:0] past_unit;

    assign slot_position[slot] = s4_skip ? s4_unit_word[10*(slot + 1) +: 10] : s4_unit_word[10*slot +: 10];
    assign in_sector = slot_position[slot][8:0] & sector_word_mask;
    assign past_sector = s4_sector ? slot_position[slot][9] : (slot_position[slot][9:6] != 4'd0);
    assign in_meta = ((in_sector & ~meta_word_mask) == 9'd0);
    assign past_unit = in_sector - (meta_word_mask + 9'd1);

    always_comb begin
      if (!past_sector) begin
        slot_meta[slot] = 1'b0;
        slot_address[slot] = unit_data_base | {12'd0, in_sector, 3'b000};
      end else if (in_meta) begin
        slot_meta[slot] = 1'b1;
        slot_address[slot] = unit_meta_base | {12'd0, in_sector & meta_word_mask, 3'b000};
      end else begin
        slot_meta[slot] = 1'b0;
        slot_address[slot] = next_data_base | {12'd0, past_unit, 3'b000};
      end
    end
  end

  // pick each kind's first slot
  for (genvar slot = 0; slot < OUT_WORDS; slot++) begin : g_valid
    assign slot_valid[slot] = (s4_slot_count > 3'(slot));
  end

  // add the skipped word or the read-direction metadata shift
  assign uniform_offset = s4_base_offset + s4_offset_addend;

  always_comb begin
    word_kind = {OUT_WORDS{s4_kind}};
    data_offset = s4_kind ? 24'd0 : uniform_offset;
    meta_offset = s4_kind ? uniform_offset : 24'd0;
    if (s4_interleaved_write) begin
      word_kind = {1'b0, slot_meta};
      data_offset = 24'd0;
      meta_offset = 24'd0;
      for (int slot = 2; slot >= 0; slot--) begin
        if (slot_valid[slot] && !slot_meta[slot]) begin
          data_offset = slot_address[slot];
        end
        if (slot_valid[slot] && slot_meta[slot]) begin
          meta_offset = slot_address[slot];
        end
      end
    end
  end

  assign beat_valid = s4_valid;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_valid;
    end
  end

  mda_clock_gate u_out_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data[127:0] <= s4_slot_data[127:0];
    out_word_kind <= word_kind & slot_valid;
    out_data_offset <= data_offset;
    out_meta_offset <= meta_offset;
    out_tag <= s4_tag;
    out_direction <= s4_direction;
    out_last <= s4_last;
    out_error <= s4_error;
    for (int slot = 0; slot < OUT_WORDS; slot++) begin
      out_dword_valid[2*slot +: 2] <= {2{slot_valid[slot]}};
    end
  end

  // Load word slots 2 and 3 only for a beat that fills them, since the merger
  // reads them under their word valids alone.
  mda_clock_gate u_upper_gate (
    .clk(clk),
    .enable(s4_valid & slot_valid[2]),
    .test_mode(test_mode),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    out_data[255:128] <= s4_slot_data[255:128];
  end

  // egress assertions
  property words_fit_slots;
    @(posedge clk) disable iff (!rst_n) s4_valid |-> (s4_slot_count <= 3'(OUT_WORDS));
  endproperty

  property interleaved_write_words_fit;
    @(posedge clk) disable iff (!rst_n) (s4_valid && !s4_direction) |-> (s4_slot_count <= 3'd3);
  endproperty

  assert property (words_fit_slots);
  assert property (interleaved_write_words_fit);

  cover property (@(posedge clk) disable iff (!rst_n) s4_valid && s4_slot_count == 3'd3);
  cover property (@(posedge clk) disable iff (!rst_n) s4_valid && s4_slot_count == 3'd4);
  cover property (@(posedge clk) disable iff (!rst_n) s4_valid && s4_interleaved_write && slot_valid[1] && (slot_meta[0] != slot_meta[1]));
  cover property (@(posedge clk) disable iff (!rst_n) s4_valid && s4_last && s4_error && s4_slot_count == 3'd0);

endmodule
