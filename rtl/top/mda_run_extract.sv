// Merger run extraction

module mda_run_extract (
  input  logic [255:0] data,
  input  logic [3:0] word_valid,
  input  logic [3:0] word_kind,
  input  logic [20:0] data_offset,
  input  logic [20:0] meta_offset,
  input  logic [3:0] consumed,

  output logic none,
  output logic [255:0] words,
  output logic [2:0] count,
  output logic [20:0] address,
  output logic kind,
  output logic final_run,
  output logic [3:0] consumed_next
);

  logic [3:0] remaining;
  logic [3:0] first;
  logic [3:0] member;
  logic [3:0][2:0] slot_position;

  assign remaining = word_valid & ~consumed;
  assign none = remaining == 4'b0000;
  assign first = remaining & ~(remaining - 4'b0001);

  // A run takes the first remaining word and every later word of its kind.
  always_comb begin
    kind = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (first[i]) begin
        kind = word_kind[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      member[i] = remaining[i] & (word_kind[i] == kind);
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
      for (int i = m; i < 4; i++) begin
        if (member[i] && slot_position[i] == 3'(m)) begin
          words[64*m +: 64] = data[64*i +: 64];
        end
      end
    end
  end

  // A run takes every word of its kind, so no word of that kind precedes it
  // and the run starts at the kind's own offset.
  assign address = kind ? meta_offset : data_offset;

endmodule
