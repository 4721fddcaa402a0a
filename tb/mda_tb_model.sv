// Matheson-MDA bench reference conversion

package mda_tb_model;

  localparam int MAX_UNJOINED = 3;
  localparam int LINE_BYTES = 32;

  // one expected output word
  typedef struct {
    int kind;
    int address;
    logic [63:0] data;
    bit staged;
    int companion;
  } word_t;

  // format register fields: [0] valid, [1] layout, [2] sector, [5:4] meta
  function automatic int sector_bytes(logic [5:0] format);
    return format[2] ? 4096 : 512;
  endfunction

  function automatic int meta_bytes(logic [5:0] format);
    case (format[5:4])
      2'd0: return 0;
      2'd1: return 8;
      2'd2: return 16;
      default: return 64;
    endcase
  endfunction

  function automatic int unit_bytes(logic [5:0] format);
    return sector_bytes(format) + meta_bytes(format);
  endfunction

  function automatic string format_name(logic [5:0] format);
    if (!format[0])
      return "invalid";
    return $sformatf("%s %0d+%0d", format[1] ? "extended" : "separate",
                     sector_bytes(format), meta_bytes(format));
  endfunction

  // map a host byte to its buffer kind and address
  function automatic void host_to_buffer(logic [5:0] format, int offset, int host_kind,
                                         output int kind, output int address);
    int sector;
    int rest;
    if (!format[1]) begin
      kind = host_kind;
      address = offset;
      return;
    end
    sector = offset / unit_bytes(format);
    rest = offset % unit_bytes(format);
    if (rest < sector_bytes(format)) begin
      kind = 0;
      address = sector * sector_bytes(format) + rest;
    end else begin
      kind = 1;
      address = sector * meta_bytes(format) + rest - sector_bytes(format);
    end
  endfunction

  // map a buffer byte to its host offset
  function automatic int buffer_to_host(logic [5:0] format, int kind, int address);
    if (!format[1])
      return address;
    if (kind == 0)
      return (address / sector_bytes(format)) * unit_bytes(format) + address % sector_bytes(format);
    return (address / meta_bytes(format)) * unit_bytes(format) + sector_bytes(format)
           + address % meta_bytes(format);
  endfunction

  // Write direction: dword joins, residue and held boundaries
  class write_converter;
    logic [5:0] format;
    logic [31:0] waiting [longint];
    bit residue_valid;
    longint residue_key;
    int unjoined;
    bit previous_valid;
    int previous_kind;
    int previous_end;

    function new(logic [5:0] format_value);
      format = format_value;
      residue_valid = 0;
      residue_key = 0;
      unjoined = 0;
      previous_valid = 0;
      previous_kind = 0;
      previous_end = 0;
    endfunction

    function automatic longint dword_key(int kind, int dword);
      return (longint'(kind) << 32) | longint'(dword);
    endfunction

    function automatic void complete(int host_kind, int word, logic [31:0] low, logic [31:0] high,
                                     ref word_t words[$]);
      word_t entry;
      host_to_buffer(format, word * 8, host_kind, entry.kind, entry.address);
      entry.data = {high, low};
      entry.staged = 0;
      entry.companion = 0;
      words.push_back(entry);
    endfunction

    function automatic void convert(int offset, int length, int beat_kind, logic [255:0] data,
                                    bit last, ref word_t words[$], output bit discard,
                                    output bit error_last, output bit ambiguous);
      int kind;
      int first;
      int count;
      int i;
      int dword;
      longint key;
      longint partner;
      bit continuation;
      logic [31:0] value;
      logic [31:0] other;

      discard = 0;
      error_last = 0;
      ambiguous = 0;
      kind = format[1] ? 0 : beat_kind;
      first = offset / 4;
      count = length / 4;
      continuation = previous_valid && previous_kind == kind && previous_end == offset;

      // end of a run turns the residue into a boundary
      if (!continuation && residue_valid) begin
        residue_valid = 0;
        unjoined++;
        if (unjoined > MAX_UNJOINED) begin
          waiting.delete(residue_key);
          unjoined--;
          discard = 1;
          ambiguous = 1;
        end
      end

      i = 0;
      while (i < count) begin
        dword = first + i;
        value = data[32*i +: 32];
        key = dword_key(kind, dword);
        partner = dword_key(kind, dword ^ 1);
        if (dword % 2 == 0 && i + 1 < count) begin
          complete(kind, dword / 2, value, data[32*(i+1) +: 32], words);
          i += 2;
          continue;
        end
        if (waiting.exists(partner)) begin
          other = waiting[partner];
          waiting.delete(partner);
          if (residue_valid && residue_key == partner)
            residue_valid = 0;
          else
            unjoined--;
          if (dword % 2 == 0)
            complete(kind, dword / 2, value, other, words);
          else
            complete(kind, dword / 2, other, value, words);
        end else if (dword % 2 == 0) begin
          waiting[key] = value;
          residue_valid = 1;
          residue_key = key;
        end else if (unjoined < MAX_UNJOINED) begin
          waiting[key] = value;
          unjoined++;
        end else begin
          discard = 1;
        end
        i++;
      end

      previous_valid = 1;
      previous_kind = kind;
      previous_end = offset + length;

      // strand what still waits at last
      if (last && waiting.num() > 0) begin
        error_last = 1;
        waiting.delete();
        residue_valid = 0;
        unjoined = 0;
      end
    endfunction
  endclass

  // Read direction: host order and staged metadata lines
  class read_converter;
    logic [5:0] format;
    int data_next;
    int lines;
    bit broken;
    logic [63:0] staged [int];

    function new(logic [5:0] format_value);
      format = format_value;
      data_next = 0;
      lines = 0;
      broken = 0;
    endfunction

    function automatic void push(int kind, int address, logic [63:0] value, bit is_staged,
                                 int companion, ref word_t words[$]);
      word_t entry;
      entry.kind = kind;
      entry.address = address;
      entry.data = value;
      entry.staged = is_staged;
      entry.companion = companion;
      words.push_back(entry);
    endfunction

    function automatic void convert(int offset, int length, int kind, logic [255:0] data,
                                    ref word_t words[$], output bit breaks,
                                    output bit ambiguous);
      int sector_size;
      int meta_size;
      int sector;
      int first_sector;
      int end_word;
      int address;
      breaks = 0;
      ambiguous = 0;
      if (broken)
        return;
      sector_size = sector_bytes(format);
      meta_size = meta_bytes(format);

      // pass through
      if (!format[1] || meta_size == 0) begin
        for (int i = 0; i < length / 8; i++)
          push(format[1] ? 0 : kind, offset + 8 * i, data[64*i +: 64], 0, 0, words);
        return;
      end

      if (kind == 0) begin
        if (offset != data_next)
          ambiguous = 1;
        // a sector starts only after the metadata of the one before it, also inside a beat
        for (int i = 0; i < length / 8; i++) begin
          address = offset + 8 * i;
          if (address % sector_size == 0 && address > 0
              && lines * LINE_BYTES < (address / sector_size) * meta_size) begin
            broken = 1;
            breaks = 1;
            staged.delete();
            return;
          end
        end

        // staged metadata follows the last word of its sector
        for (int i = 0; i < length / 8; i++) begin
          push(0, buffer_to_host(format, 0, offset + 8 * i), data[64*i +: 64], 0, 0, words);
          if ((offset + 8 * i + 8) % sector_size == 0) begin
            sector = (offset + 8 * i + 8) / sector_size - 1;
            end_word = buffer_to_host(format, 0, offset + 8 * i);
            for (address = sector * meta_size; address < (sector + 1) * meta_size; address += 8)
              if (staged.exists(address)) begin
                push(0, buffer_to_host(format, 1, address), staged[address], 1, end_word, words);
                staged.delete(address);
              end
          end
        end
        data_next = offset + length;
      end else begin
        first_sector = offset / meta_size;
        if (offset != lines * LINE_BYTES || data_next != (first_sector + 1) * sector_size) begin
          broken = 1;
          breaks = 1;
          staged.delete();
          return;
        end
        lines++;
        for (int i = 0; i < length / 8; i++) begin
          address = offset + 8 * i;
          if (address / meta_size == first_sector)
            push(0, buffer_to_host(format, 1, address), data[64*i +: 64], 0, 0, words);
          else
            staged[address] = data[64*i +: 64];
        end
      end
    endfunction
  endclass

  // Scoreboard record of one command
  class command_record;
    int id;
    logic [7:0] tag;
    int direction;
    logic [5:0] format;
    write_converter writer;
    read_converter reader;
    bit empty_last;
    bit error_at_last;
    bit ambiguous;
    bit lossy;
    bit aborted;
    bit last_in;
    bit retired;
    bit stray;
    bit stray_last;
    int beats_in;
    int open_cycle;
    int last_cycle;
    logic [63:0] expect_data [longint];
    int expect_stamp [longint];
    int expect_order [longint];
    longint expect_with [longint];
    bit seen [longint];
    bit discard_beats [int];
    int whole_words [longint];
    int slice_order [int];
    int expected;
    int received;
    int out_beats;
    int error_beats;
    int order_seen;
    int next_address [2];

    function new(int id_value, logic [7:0] tag_value, int direction_value,
                 logic [5:0] format_value, int cycle);
      id = id_value;
      tag = tag_value;
      direction = direction_value;
      format = format_value;
      writer = new(format_value);
      reader = new(format_value);
      empty_last = !format_value[0];
      error_at_last = 0;
      ambiguous = 0;
      lossy = 0;
      aborted = 0;
      last_in = 0;
      retired = 0;
      stray = 0;
      stray_last = 0;
      beats_in = 0;
      open_cycle = cycle;
      last_cycle = -1;
      expected = 0;
      received = 0;
      out_beats = 0;
      error_beats = 0;
      order_seen = 0;
      next_address[0] = 0;
      next_address[1] = 0;
    endfunction

    function automatic longint word_key(int kind, int address);
      return (longint'(kind) << 32) | longint'(address);
    endfunction

    // run one input beat through the model
    function automatic void input_beat(int offset, int length, int kind, logic [255:0] data,
                                       bit last, int cycle);
      word_t words[$];
      bit discard;
      bit error_last;
      bit unclear;
      longint key;
      int index;
      index = beats_in;
      beats_in++;
      if (!empty_last) begin
        if (direction == 0) begin
          writer.convert(offset, length, kind, data, last, words, discard, error_last, unclear);
          if (discard)
            discard_beats[index] = 1;
          if (error_last)
            error_at_last = 1;
        end else begin
          reader.convert(offset, length, kind, data, words, discard, unclear);
          if (discard)
            empty_last = 1;
        end
        if (unclear)
          ambiguous = 1;
        if (!discard && !unclear && !(last && error_last)
            && leaves_whole(offset, length, kind, words))
          foreach (words[i])
            whole_words[longint'(index) * 2 + words[i].kind]++;
        foreach (words[i]) begin
          key = word_key(words[i].kind, words[i].address);
          if (expect_data.exists(key))
            ambiguous = 1;
          expect_data[key] = words[i].data;
          expect_stamp[key] = cycle;
          expect_order[key] = index;
          if (words[i].staged)
            expect_with[key] = word_key(0, words[i].companion);
          expected++;
        end
      end
      if (last) begin
        last_in = 1;
        last_cycle = cycle;
      end
    endfunction

    // The hub issues a beat of more than 16 bytes as two halves, the second right
    // behind the first, and the merger joins them, so that each kind of the beat
    // leaves in one output beat. Only a beat of whole words that forms them alone
    // (nothing joined or staged) is held to this. A read data beat across a 512-byte
    // boundary is left out, because its second half takes a wide credit of its own
    // and may wait for it.
    function automatic bit leaves_whole(int offset, int length, int kind, word_t words[$]);
      if (length <= 16 || offset % 8 != 0 || length % 8 != 0 || words.size() != length / 8)
        return 0;
      foreach (words[i])
        if (words[i].staged)
          return 0;
      if (direction == 1 && kind == 0 && offset % 512 + length >= 512)
        return 0;
      return 1;
    endfunction

    // opened by a faulting beat that never sent, or was itself, its last
    function automatic bit optional();
      return stray && (!last_in || stray_last);
    endfunction

    // discard from now on (one tag on both streams)
    function automatic void fault();
      empty_last = 1;
      lossy = 1;
      writer.waiting.delete();
      writer.residue_valid = 0;
      reader.staged.delete();
    endfunction

    // A faulted command may lose the words of its earlier beats from any beat on, so
    // the words that left must come from beats ahead of every word that did not.
    function automatic bit kept_in_order();
      int last_kept;
      int first_lost;
      last_kept = -1;
      first_lost = 32'h3fff_ffff;
      foreach (expect_order[key])
        if (seen.exists(key)) begin
          if (expect_order[key] > last_kept)
            last_kept = expect_order[key];
        end else if (expect_order[key] < first_lost) begin
          first_lost = expect_order[key];
        end
      return last_kept <= first_lost;
    endfunction

    function automatic string describe();
      return $sformatf("command %0d tag 0x%02h %s %s", id, tag, direction ? "read" : "write",
                       format_name(format));
    endfunction
  endclass

endpackage
