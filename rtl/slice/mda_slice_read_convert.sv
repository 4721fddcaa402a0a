// Read-direction interleave

module mda_slice_read_convert
  import mda_pkg::*;
(
  input  logic [SLICE_BITS-1:0] beat_data,
  input  logic beat_kind,
  input  logic [20:0] beat_word_address,
  input  logic beat_two_words,
  input  logic [20:0] beat_word_end,
  input  logic [3:0] format,
  input  logic opening,

  input  logic [20:0] data_next,
  input  logic [17:0] meta_next,
  input  logic [3:0] staged_valid,
  input  logic [255:0] staged_words,

  output logic [20:0] next_data_next,
  output logic [17:0] next_meta_next,
  output logic [3:0] next_staged_valid,
  output logic [3:0] stage_write_enable,
  output logic [255:0] stage_write_data,

  output logic [255:0] slot_data,
  output logic [2:0] slot_count,
  output logic slot_kind,
  output logic [OFFSET_BITS-1:0] host_addend,
  output logic order_error,
  output logic leftover
);

  logic layout;
  logic sector;
  logic [1:0] meta;
  logic interleaved;

  logic [20:0] word_address;
  logic [20:0] expected_data;
  logic [17:0] expected_meta;
  logic [3:0] staged_current;
  logic [63:0] beat_word [2];
  logic [63:0] staged_word [4];

  logic [3:0] sector_shift;
  logic [1:0] meta_shift;
  logic [20:0] sector_mask;
  logic [20:0] position;
  logic [14:0] sector_index;
  logic position_last;
  logic position_second_last;
  logic starts_sector;
  logic crosses_sector;
  logic ends_sector;
  logic first_of_line;
  logic appends;
  logic [3:0] stage_mask;
  logic staged_present;
  logic [17:0] meta_needed;
  logic [1:0] meta_words;
  logic [1:0] first_bank;
  logic data_error;

  logic [14:0] line_sector;
  logic [14:0] meta_sector;
  logic [20:0] line_data_end;
  logic [1:0] meta_bank [2];
  logic [1:0] meta_lane;
  logic meta_leave [2];
  logic [3:0] stage_new;
  logic meta_error;

  assign {layout, sector, meta} = format;
  assign interleaved = layout & (meta != 2'd0);

  assign word_address = beat_word_address;
  assign expected_data = opening ? 21'd0 : data_next;
  assign expected_meta = opening ? 18'd0 : meta_next;
  assign staged_current = opening ? 4'd0 : staged_valid;
  assign beat_word[0] = beat_data[63:0];
  assign beat_word[1] = beat_data[127:64];

  for (genvar bank = 0; bank < 4; bank++) begin : g_staged
    assign staged_word[bank] = staged_words[64*bank +: 64];
  end

  // sector geometry in words
  assign sector_shift = sector ? 4'd9 : 4'd6;
  assign meta_shift = (meta == 2'd1) ? 2'd0 : ((meta == 2'd2) ? 2'd1 : 2'd3);
  assign meta_words = (meta == 2'd1) ? 2'd1 : 2'd2;
  assign sector_mask = sector ? 21'h1ff : 21'h3f;
  assign position = word_address & sector_mask;
  assign sector_index = 15'(word_address >> sector_shift);
  assign position_last = (position == sector_mask);
  assign position_second_last = (position == (sector_mask - 21'd1));

  // check a data beat against the sector ends
  assign starts_sector = (position == 21'd0) & (word_address != 21'd0);
  assign crosses_sector = beat_two_words & position_last;
  assign ends_sector = beat_two_words ? position_second_last : position_last;
  assign first_of_line = (meta == 2'd1) ? (sector_index[1:0] == 2'd0) : ((meta == 2'd2) ? ~sector_index[0] : 1'b1);
  assign appends = (crosses_sector | ends_sector) & ~first_of_line;
  assign first_bank = (meta == 2'd1) ? sector_index[1:0] : {sector_index[0], 1'b0};

  always_comb begin
    stage_mask = 4'd0;
    if (meta == 2'd1) begin
      stage_mask[sector_index[1:0]] = 1'b1;
    end else if (meta == 2'd2) begin
      stage_mask = sector_index[0] ? 4'b1100 : 4'b0011;
    end
  end

  assign staged_present = ((staged_current & stage_mask) == stage_mask);
  assign meta_needed = 18'({3'd0, sector_index} << meta_shift);
  assign data_error = (word_address != expected_data)
                    | (starts_sector & (expected_meta < meta_needed))
                    | (crosses_sector & first_of_line)
                    | (appends & ~staged_present);

  // check a metadata beat against its place after the data
  assign line_sector = 15'({word_address[20:2], 2'b00} >> meta_shift);
  assign line_data_end = ({6'd0, line_sector} + 21'd1) << sector_shift;
  assign meta_sector = 15'(word_address >> meta_shift);
  assign meta_lane = word_address[1:0];
  assign meta_bank[0] = meta_lane;
  assign meta_bank[1] = meta_lane + 2'd1;
  assign meta_leave[0] = (meta_lane < meta_words) | (meta == 2'd3);
  assign meta_leave[1] = (({1'b0, meta_lane} + 3'd1) < {1'b0, meta_words}) | (meta == 2'd3);
  assign meta_error = (word_address != {3'd0, expected_meta}) | (expected_data != line_data_end) | (beat_two_words & (meta_lane == 2'd3));

  always_comb begin
    stage_new = 4'd0;
    if (!meta_leave[0]) begin
      stage_new[meta_bank[0]] = 1'b1;
    end
    if (beat_two_words && !meta_leave[1]) begin
      stage_new[meta_bank[1]] = 1'b1;
    end
  end

  // build slots and the next state
  always_comb begin
    slot_data = {128'd0, beat_word[1], beat_word[0]};
    slot_count = beat_two_words ? 3'd2 : 3'd1;
    slot_kind = layout ? 1'b0 : beat_kind;
    host_addend = 24'd0;
    order_error = 1'b0;
    next_data_next = expected_data;
    next_meta_next = expected_meta;
    next_staged_valid = staged_current;
    stage_write_enable = 4'd0;
    stage_write_data = {beat_word[1], beat_word[0], beat_word[1], beat_word[0]};

    if (!interleaved) begin
      order_error = layout & beat_kind;
    end else if (!beat_kind) begin
      order_error = data_error;
      next_data_next = beat_word_end;
      host_addend = 24'({9'd0, sector_index} << ({1'b0, meta_shift} + 3'd3));
      if (appends) begin
        next_staged_valid = staged_current & ~stage_mask;
        if (crosses_sector) begin
          slot_data[64 +: 64] = staged_word[first_bank];
          slot_data[128 +: 64] = (meta_words == 2'd2) ? staged_word[first_bank + 2'd1] : beat_word[1];
          slot_data[192 +: 64] = beat_word[1];
        end else if (beat_two_words) begin
          slot_data[128 +: 64] = staged_word[first_bank];
          slot_data[192 +: 64] = staged_word[first_bank + 2'd1];
        end else begin
          slot_data[64 +: 64] = staged_word[first_bank];
          slot_data[128 +: 64] = staged_word[first_bank + 2'd1];
        end
        slot_count = (beat_two_words ? 3'd2 : 3'd1) + {1'b0, meta_words};
      end
    end else begin
      order_error = meta_error;
      next_meta_next = 18'(beat_word_end);
      next_staged_valid = staged_current | stage_new;
      host_addend = 24'({9'd0, meta_sector + 15'd1} << (sector_shift + 4'd3));
      slot_count = {2'd0, meta_leave[0]} + {2'd0, beat_two_words & meta_leave[1]};
      stage_write_enable = stage_new;
      for (int bank = 0; bank < 4; bank++) begin
        if (2'(bank) == meta_bank[1] && !meta_leave[1]) begin
          stage_write_data[64*bank +: 64] = beat_word[1];
        end else begin
          stage_write_data[64*bank +: 64] = beat_word[0];
        end
      end
    end
  end

  assign leftover = (next_staged_valid != 4'd0);

endmodule
