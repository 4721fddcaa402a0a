// Slice conversion stages S2 to S4

module mda_slice_funnel
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic s1_valid,
  input  logic [SLICE_BITS-1:0] s1_data,
  input  logic [LOCAL_TAG_BITS-1:0] s1_tag,
  input  logic [21:0] s1_dword,
  input  logic [2:0] s1_dwords,
  input  logic s1_kind,
  input  logic s1_direction,
  input  logic [4:0] s1_format,
  input  logic s1_last,

  output logic s2_valid,
  output logic [LOCAL_TAG_BITS-1:0] s2_tag,
  output logic s2_direction,
  output logic [10:0] s2_word_low,
  output logic s3_valid,
  output logic [LOCAL_TAG_BITS-1:0] s3_tag,
  output logic s3_direction,

  input  logic [63:0] s3_entry,
  input  logic [255:0] s3_bank_data,
  input  logic [6*15-1:0] s3_unit,
  input  logic [6*10-1:0] s3_unit_word,

  output logic s4_valid,
  output logic [LOCAL_TAG_BITS-1:0] s4_tag,
  output logic s4_direction,
  output logic s4_last,
  output logic s4_error,
  output logic [63:0] s4_entry,
  output logic s4_open,
  output logic [3:0] s4_write_enable,
  output logic [255:0] s4_write_data,
  output logic [255:0] s4_slot_data,
  output logic [2:0] s4_slot_count,
  output logic s4_kind,
  output logic [OFFSET_BITS-1:0] s4_base_offset,
  output logic [OFFSET_BITS-1:0] s4_offset_addend,
  output logic s4_interleaved_write,
  output logic s4_sector,
  output logic [1:0] s4_meta,
  output logic [14:0] s4_unit,
  output logic [4*10-1:0] s4_unit_word,
  output logic s4_skip
);

  // Tracker entry: [63:62] state, [61:58] format {layout, sector, meta}.
  // Write: [57] kind of the run, [56:35] next host dword, [34:3] residue, [2:0] held pieces.
  // Read: [57:37] next data word, [36:19] next metadata word, [18:15] staged line words.
  // Discard: [1:0] directions that still owe their last beat.
  localparam logic [1:0] STATE_CLOSED = 2'b00;
  localparam logic [1:0] STATE_WRITE = 2'b01;
  localparam logic [1:0] STATE_READ = 2'b10;
  localparam logic [1:0] STATE_DISCARD = 2'b11;

  logic [SLICE_BITS-1:0] s2_data;
  logic s2_kind;
  logic [4:0] s2_format;
  logic s2_last;
  logic [21:0] s2_dword;
  logic [2:0] s2_dwords;
  logic s2_clk;

  logic [SLICE_BITS-1:0] s3_data;
  logic [21:0] s3_dword;
  logic [2:0] s3_dwords;
  logic s3_kind;
  logic [4:0] s3_format;
  logic s3_last;
  logic [21:0] s3_end_dword;
  logic [20:0] s3_word_end;
  logic s3_clk;

  logic [1:0] entry_state;
  logic opening;
  logic [3:0] format;
  logic [1:0] other_state;
  logic discard_path;
  logic [1:0] pending;
  logic [1:0] pending_next;

  logic write_expected_kind;
  logic [21:0] write_expected_dword;
  logic [31:0] write_residue;
  logic [2:0] write_held;
  logic [2:0] write_piece_enable;
  logic [3*55-1:0] write_piece_data;
  logic [3*64-1:0] write_slots;
  logic [1:0] write_count;
  logic write_skip;
  logic write_dropped;
  logic write_leftover;

  logic [20:0] read_data_next;
  logic [17:0] read_meta_next;
  logic [3:0] read_staged;
  logic [3:0] read_stage_enable;
  logic [255:0] read_stage_data;
  logic [255:0] read_slots;
  logic [2:0] read_count;
  logic read_kind;
  logic [OFFSET_BITS-1:0] read_host_addend;
  logic read_order_error;
  logic read_leftover;

  logic [14:0] unit;
  logic [4*10-1:0] unit_positions [6];
  logic [4*10-1:0] unit_word;

  logic next_valid;
  logic next_error;
  logic [63:0] next_entry;
  logic [3:0] next_write_enable;
  logic [255:0] next_write_data;
  logic [255:0] next_slot_data;
  logic [2:0] next_slot_count;
  logic next_kind;
  logic [OFFSET_BITS-1:0] next_base_offset;
  logic [OFFSET_BITS-1:0] next_offset_addend;
  logic s4_clk;
  logic [3:0] s4_write_clk;

  // S2 beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= next_valid;
    end
  end

  mda_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .test_mode(test_mode),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_data;
    s2_tag <= s1_tag;
    s2_dword <= s1_dword;
    s2_dwords <= s1_dwords;
    s2_kind <= s1_kind;
    s2_direction <= s1_direction;
    s2_format <= s1_format;
    s2_last <= s1_last;
  end

  // low word address for the divider correction
  assign s2_word_low = s2_dword[11:1];

  mda_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_mode(test_mode),
    .gated_clk(s3_clk)
  );

  // S3 beat with its end addresses
  always_ff @(posedge s3_clk) begin
    s3_data <= s2_data;
    s3_tag <= s2_tag;
    s3_dword <= s2_dword;
    s3_dwords <= s2_dwords;
    s3_kind <= s2_kind;
    s3_direction <= s2_direction;
    s3_format <= s2_format;
    s3_last <= s2_last;
    s3_end_dword <= s2_dword + {19'd0, s2_dwords};
    s3_word_end <= s2_dword[21:1] + (s2_dwords[2] ? 21'd2 : 21'd1);
  end

  // command state from the bypassed entry
  assign entry_state = s3_entry[63:62];
  assign opening = (entry_state == STATE_CLOSED);
  assign format = opening ? s3_format[3:0] : s3_entry[61:58];
  assign other_state = s3_direction ? STATE_WRITE : STATE_READ;
  assign discard_path = (entry_state == STATE_DISCARD) | (entry_state == other_state) | (opening & ~s3_format[4]);

  // A beat on the other stream of an open tag leaves both directions discarding; each
  // direction closes with its own empty error beat on last.
  always_comb begin
    pending = 2'b00;
    if (entry_state == STATE_DISCARD) begin
      pending = s3_entry[1:0];
    end else if (entry_state == other_state) begin
      pending[~s3_direction] = 1'b1;
    end
    pending_next = pending;
    pending_next[s3_direction] = ~s3_last;
  end

  // convert write beats
  mda_slice_write_convert u_write (
    .beat_data(s3_data),
    .beat_kind(s3_kind),
    .beat_dword(s3_dword),
    .beat_dwords(s3_dwords),
    .end_dword(s3_end_dword),
    .opening(opening),
    .expected_kind(s3_entry[57]),
    .expected_dword(s3_entry[56:35]),
    .residue(s3_entry[34:3]),
    .held_valid(s3_entry[2:0]),
    .held_pieces({s3_bank_data[128 +: 55], s3_bank_data[64 +: 55], s3_bank_data[0 +: 55]}),
    .next_expected_kind(write_expected_kind),
    .next_expected_dword(write_expected_dword),
    .next_residue(write_residue),
    .next_held_valid(write_held),
    .piece_write_enable(write_piece_enable),
    .piece_write_data(write_piece_data),
    .slot_data(write_slots),
    .slot_count(write_count),
    .skip(write_skip),
    .dropped(write_dropped),
    .leftover(write_leftover)
  );

  // convert read beats
  mda_slice_read_convert u_read (
    .beat_data(s3_data),
    .beat_kind(s3_kind),
    .beat_word_address(s3_dword[21:1]),
    .beat_two_words(s3_dwords[2]),
    .beat_word_end(s3_word_end),
    .format(format),
    .opening(opening),
    .data_next(s3_entry[57:37]),
    .meta_next(s3_entry[36:19]),
    .staged_valid(s3_entry[18:15]),
    .staged_words(s3_bank_data),
    .next_data_next(read_data_next),
    .next_meta_next(read_meta_next),
    .next_staged_valid(read_staged),
    .stage_write_enable(read_stage_enable),
    .stage_write_data(read_stage_data),
    .slot_data(read_slots),
    .slot_count(read_count),
    .slot_kind(read_kind),
    .host_addend(read_host_addend),
    .order_error(read_order_error),
    .leftover(read_leftover)
  );

  // Step the word positions before the format is known: the format comes late
  // through the distance-1 bypass.
  for (genvar choice = 0; choice < 6; choice++) begin : g_position
    for (genvar position = 0; position < 4; position++) begin : g_step
      assign unit_positions[choice][10*position +: 10] = s3_unit_word[10*choice +: 10] + 10'(position);
    end
  end

  // select the unit position of the command's format
  always_comb begin
    case (format[2:0])
      3'b010: begin
        unit = s3_unit[15 +: 15];
        unit_word = unit_positions[1];
      end
      3'b011: begin
        unit = s3_unit[30 +: 15];
        unit_word = unit_positions[2];
      end
      3'b101: begin
        unit = s3_unit[45 +: 15];
        unit_word = unit_positions[3];
      end
      3'b110: begin
        unit = s3_unit[60 +: 15];
        unit_word = unit_positions[4];
      end
      3'b111: begin
        unit = s3_unit[75 +: 15];
        unit_word = unit_positions[5];
      end
      default: begin
        unit = s3_unit[0 +: 15];
        unit_word = unit_positions[0];
      end
    endcase
  end

  // next entry, store writes and slots
  always_comb begin
    next_valid = s3_valid;
    next_error = 1'b0;
    next_entry = 64'd0;
    next_write_enable = 4'd0;
    next_write_data = 256'd0;
    next_slot_data = {128'd0, s3_data};
    next_slot_count = 3'd0;
    next_kind = s3_kind;
    next_base_offset = {s3_dword[21:1], 3'b000};
    next_offset_addend = write_skip ? 24'd8 : 24'd0;

    if (discard_path) begin
      next_error = s3_last;
      next_entry[63:62] = (pending_next == 2'b00) ? STATE_CLOSED : STATE_DISCARD;
      next_entry[1:0] = pending_next;
    end else if (!s3_direction) begin
      next_error = write_dropped | (s3_last & write_leftover);
      next_entry[63:62] = s3_last ? STATE_CLOSED : STATE_WRITE;
      next_entry[61:58] = format;
      next_entry[57] = write_expected_kind;
      next_entry[56:35] = write_expected_dword;
      next_entry[34:3] = write_residue;
      next_entry[2:0] = write_held;
      next_write_enable = {1'b0, write_piece_enable};
      for (int piece = 0; piece < 3; piece++) begin
        next_write_data[64*piece +: 64] = {9'd0, write_piece_data[55*piece +: 55]};
      end
      next_slot_data = {64'd0, write_slots};
      next_slot_count = {1'b0, write_count};
      next_kind = format[3] ? 1'b0 : s3_kind;
    end else if (read_order_error) begin
      next_error = s3_last;
      next_entry[63:62] = s3_last ? STATE_CLOSED : STATE_DISCARD;
      next_entry[1:0] = {~s3_last, 1'b0};
    end else begin
      next_error = s3_last & read_leftover;
      next_entry[63:62] = s3_last ? STATE_CLOSED : STATE_READ;
      next_entry[61:58] = format;
      next_entry[57:37] = read_data_next;
      next_entry[36:19] = read_meta_next;
      next_entry[18:15] = read_staged;
      next_write_enable = read_stage_enable;
      next_write_data = read_stage_data;
      next_slot_data = read_slots;
      next_slot_count = read_count;
      next_kind = read_kind;
      next_offset_addend = read_host_addend;
    end
  end

  // S4 register
  mda_clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .test_mode(test_mode),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_tag <= s3_tag;
    s4_direction <= s3_direction;
    s4_last <= s3_last;
    s4_error <= next_error;
    s4_entry <= next_entry;
    s4_open <= (next_entry[63:62] != STATE_CLOSED);
    s4_write_enable <= next_write_enable;
    s4_slot_data <= next_slot_data;
    s4_slot_count <= next_slot_count;
    s4_kind <= next_kind;
    s4_base_offset <= next_base_offset;
    s4_offset_addend <= next_offset_addend;
    s4_interleaved_write <= ~s3_direction & format[3] & (format[1:0] != 2'd0);
    s4_sector <= format[2];
    s4_meta <= format[1:0];
    s4_unit <= unit;
    s4_unit_word <= unit_word;
    s4_skip <= write_skip;
  end

  // Load each bank's write word only for a write of that bank, since the edge
  // store reads it under its write enable alone.
  for (genvar bank = 0; bank < 4; bank++) begin : g_write_data
    mda_clock_gate u_write_gate (
      .clk(clk),
      .enable(s3_valid & next_write_enable[bank]),
      .test_mode(test_mode),
      .gated_clk(s4_write_clk[bank])
    );

    always_ff @(posedge s4_write_clk[bank]) begin
      s4_write_data[64*bank +: 64] <= next_write_data[64*bank +: 64];
    end
  end

endmodule
