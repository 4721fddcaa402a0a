// Write-direction dword pairing

module mda_slice_write_convert
  import mda_pkg::*;
(
  input  logic [SLICE_BITS-1:0] beat_data,
  input  logic beat_kind,
  input  logic [21:0] beat_dword,
  input  logic [2:0] beat_dwords,
  input  logic [21:0] end_dword,
  input  logic opening,

  input  logic expected_kind,
  input  logic [21:0] expected_dword,
  input  logic [31:0] residue,
  input  logic [2:0] held_valid,
  input  logic [3*55-1:0] held_pieces,

  output logic next_expected_kind,
  output logic [21:0] next_expected_dword,
  output logic [31:0] next_residue,
  output logic [2:0] next_held_valid,
  output logic [2:0] piece_write_enable,
  output logic [3*55-1:0] piece_write_data,

  output logic [3*64-1:0] slot_data,
  output logic [1:0] slot_count,
  output logic skip,
  output logic dropped,
  output logic leftover
);

  localparam int PIECES = 3;

  logic [31:0] beat_dword_data [4];
  logic lead;
  logic [21:0] previous_dword;
  logic trail;
  logic residue_pending;
  logic continuation;

  logic held_kind [PIECES];
  logic [21:0] held_address [PIECES];
  logic [31:0] held_data [PIECES];
  logic [PIECES-1:0] held_current;
  logic [PIECES-1:0] lead_hit;
  logic [PIECES-1:0] trail_hit;

  logic lead_join;
  logic lead_hold;
  logic residue_move;
  logic trail_join;
  logic [PIECES-1:0] freed;
  logic [PIECES-1:0] free;
  logic [PIECES-1:0] residue_slot;
  logic [PIECES-1:0] free_after;
  logic [PIECES-1:0] lead_slot;
  logic residue_kept;
  logic lead_kept;

  logic [31:0] lead_partner;
  logic [31:0] trail_partner;
  logic [31:0] window [6];
  logic [63:0] word [3];
  logic [1:0] words_total;
  logic [1:0] trail_lost;

  for (genvar index = 0; index < 4; index++) begin : g_dword
    assign beat_dword_data[index] = beat_data[32*index +: 32];
  end

  for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
    assign held_kind[piece] = held_pieces[55*piece + 54];
    assign held_address[piece] = held_pieces[55*piece + 32 +: 22];
    assign held_data[piece] = held_pieces[55*piece +: 32];
  end

  // classify the edges of the beat
  assign lead = beat_dword[0];
  assign previous_dword = {beat_dword[21:1], 1'b0};
  assign trail = end_dword[0];
  assign residue_pending = ~opening & expected_dword[0];
  assign continuation = residue_pending & (expected_dword == beat_dword) & (expected_kind == beat_kind);
  assign held_current = opening ? 3'd0 : held_valid;

  // match held pieces against both edges
  for (genvar piece = 0; piece < PIECES; piece++) begin : g_match
    logic usable;

    assign usable = held_current[piece] & (held_kind[piece] == beat_kind);
    assign lead_hit[piece] = usable & (held_address[piece] == previous_dword);
    assign trail_hit[piece] = usable & (held_address[piece] == end_dword);
  end

  assign lead_join = lead & (continuation | (|lead_hit));
  assign lead_hold = lead & ~lead_join;
  assign residue_move = residue_pending & ~continuation;
  assign trail_join = trail & (|trail_hit);

  // allocate free pieces, the older residue first
  assign freed = ((lead & ~continuation) ? lead_hit : 3'd0) | (trail ? trail_hit : 3'd0);
  assign free = ~held_current | freed;
  assign residue_slot = free & (~free + 3'd1);
  assign residue_kept = residue_move & (free != 3'd0);
  assign free_after = residue_kept ? (free & ~residue_slot) : free;
  assign lead_slot = free_after & (~free_after + 3'd1);
  assign lead_kept = lead_hold & (free_after != 3'd0);

  assign next_held_valid = (held_current & ~freed) | (residue_kept ? residue_slot : 3'd0) | (lead_kept ? lead_slot : 3'd0);
  assign dropped = (residue_move & ~residue_kept) | (lead_hold & ~lead_kept);

  // write the new pieces
  for (genvar piece = 0; piece < PIECES; piece++) begin : g_write
    assign piece_write_enable[piece] = (residue_kept & residue_slot[piece]) | (lead_kept & lead_slot[piece]);
    assign piece_write_data[55*piece +: 55] = (residue_kept && residue_slot[piece])
                                            ? {expected_kind, expected_dword[21:1], 1'b0, residue}
                                            : {beat_kind, beat_dword, beat_dword_data[0]};
  end

  // update the run state
  assign next_expected_kind = beat_kind;
  // After a trailing join nothing continues the run, so an even address will do.
  assign next_expected_dword = trail_join ? {end_dword[21:1], 1'b0} : end_dword;
  assign next_residue = beat_dword_data[2'(beat_dwords - 3'd1)];
  assign leftover = (trail & ~trail_join) | (next_held_valid != 3'd0);

  // select partner dwords
  always_comb begin
    lead_partner = residue;
    trail_partner = held_data[0];
    for (int piece = 0; piece < PIECES; piece++) begin
      if (!continuation && lead_hit[piece]) begin
        lead_partner = held_data[piece];
      end
      if (trail_hit[piece]) begin
        trail_partner = held_data[piece];
      end
    end
  end

  // lay the dwords out in host order from the even dword at or below the beat
  for (genvar position = 0; position < 6; position++) begin : g_window
    logic [2:0] index;

    assign index = 3'(position) - {2'd0, lead};

    always_comb begin
      if (lead && position == 0) begin
        window[position] = lead_partner;
      end else if (index < beat_dwords) begin
        window[position] = beat_dword_data[index[1:0]];
      end else begin
        window[position] = trail_partner;
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_word
    assign word[index] = {window[2*index + 1], window[2*index]};
  end

  // pack the complete words into slots
  assign words_total = 2'(({2'd0, lead} + beat_dwords + {2'd0, trail}) >> 1);
  assign skip = lead & ~lead_join;
  assign trail_lost = {1'b0, trail & ~trail_join};
  assign slot_count = words_total - {1'b0, skip} - trail_lost;

  assign slot_data[0 +: 64] = skip ? word[1] : word[0];
  assign slot_data[64 +: 64] = skip ? word[2] : word[1];
  assign slot_data[128 +: 64] = word[2];

endmodule
