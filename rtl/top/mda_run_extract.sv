// Merger run extraction

module mda_run_extract (
  input  logic [255:0] data,
  input  logic [7:0] dword_valid,
  input  logic [3:0] word_kind,
  input  logic [20:0] data_offset,
  input  logic [20:0] meta_offset,
  input  logic [3:0] consumed,

  output logic none,
  output logic [255:0] words,
  output logic [2:0] count,
  output logic [21:0] address,
  output logic [20:0] next_word,
  output logic kind,
  output logic partial,
  output logic final_run,
  output logic [3:0] consumed_next
);

  logic [3:0] word_valid;
  logic [3:0] whole;
  logic [3:0] remaining;
  logic [3:0] first;
  logic [3:0] before_first;
  logic [3:0] member;
  logic [3:0][2:0] slot_position;
  logic high_only;
  logic [63:0] first_word;
  logic [2:0] index;
  logic [20:0] word_address;

  // classify the word slots
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word_valid[i] = dword_valid[2*i] | dword_valid[2*i+1];
      whole[i] = dword_valid[2*i] & dword_valid[2*i+1];
    end
  end

  assign remaining = word_valid & ~consumed;
  assign none = remaining == 4'b0000;
  assign first = remaining & ~(remaining - 4'b0001);
  assign before_first = first - 4'b0001;

  // A run takes the first remaining word and every later whole word of the
  // same kind up to a partial word of that kind, which leaves on its own.
  always_comb begin
    logic blocked;
    kind = 1'b0;
    partial = 1'b0;
    high_only = 1'b0;
    first_word = '0;
    for (int i = 0; i < 4; i++) begin
      if (first[i]) begin
        kind = word_kind[i];
        partial = !whole[i];
        high_only = !dword_valid[2*i];
        first_word = data[64*i +: 64];
      end
    end
    member = first;
    blocked = partial;
    for (int i = 0; i < 4; i++) begin
      if (remaining[i] && !first[i] && (word_kind[i] == kind) && !blocked) begin
        if (whole[i]) begin
          member[i] = 1'b1;
        end else begin
          blocked = 1'b1;
        end
      end
    end
  end

  assign final_run = (remaining & ~member) == 4'b0000;
  assign consumed_next = consumed | member;

  // place the run's words in slot order from slot 0
  always_comb begin
    logic [2:0] running;
    running = 3'd0;
    for (int i = 0; i < 4; i++) begin
      slot_position[i] = running;
      running = running + 3'(member[i]);
    end
    count = running;
  end

  always_comb begin
    words = '0;
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < 4; i++) begin
        if (member[i] && slot_position[i] == 3'(m)) begin
          words[64*m +: 64] = data[64*i +: 64];
        end
      end
    end
    if (partial) begin
      words[63:0] = {32'd0, high_only ? first_word[63:32] : first_word[31:0]};
    end
  end

  // address of the run's first word within its kind
  always_comb begin
    index = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (word_valid[i] && before_first[i] && (word_kind[i] == kind)) begin
        index = index + 3'd1;
      end
    end
  end

  assign word_address = (kind ? meta_offset : data_offset) + 21'(index);
  assign address = {word_address, partial & high_only};

  // word address just past the run, for a join with the next beat
  assign next_word = (kind ? meta_offset : data_offset) + 21'(index + count);

endmodule
