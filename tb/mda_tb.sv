// Matheson-MDA top-level testbench

`timescale 1ns / 1ps

module mda_tb;
  import mda_tb_model::*;

  localparam int CHAINS = 24;
  localparam int INFINITE = 32'h3fff_ffff;
  localparam int LATENCY_BOUND = 13;
  localparam real RATE_FLOOR = 62.7;
  localparam logic [31:0] ID_VALUE = 32'h4D44_4102;

  // beat as the bench sends it
  typedef struct {
    logic [255:0] data;
    logic [7:0] tag;
    int offset;
    int length;
    bit kind;
    logic [4:0] nsid;
    bit last;
    int gap;
  } beat_t;

  typedef beat_t beat_list_t [$];

  typedef struct {
    int kind;
    int start;
    int stop;
  } span_t;

  // Plusargs
  string test_name;
  int seed;
  real period_ns;

  // Clocks
  logic clk;
  logic axi_clk;
  int cycle;
  int axi_cycle;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
      if (clk)
        axi_clk = !axi_clk;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial axi_cycle = 0;
  always @(posedge axi_clk) axi_cycle <= axi_cycle + 1;

  // DUT ports
  logic rst_n;
  logic axi_rst_n;

  logic host_in_valid;
  logic host_in_ready;
  logic [255:0] host_in_data;
  logic [7:0] host_in_tag;
  logic [23:0] host_in_offset;
  logic [5:0] host_in_length;
  logic host_in_kind;
  logic [4:0] host_in_nsid;
  logic host_in_last;

  logic host_out_valid;
  logic host_out_ready;
  logic [255:0] host_out_data;
  logic [7:0] host_out_tag;
  logic [23:0] host_out_offset;
  logic [5:0] host_out_length;
  logic host_out_kind;
  logic host_out_last;
  logic host_out_error;

  logic buf_in_valid;
  logic buf_in_ready;
  logic [255:0] buf_in_data;
  logic [7:0] buf_in_tag;
  logic [23:0] buf_in_offset;
  logic [5:0] buf_in_length;
  logic buf_in_kind;
  logic [4:0] buf_in_nsid;
  logic buf_in_last;

  logic buf_out_valid;
  logic buf_out_ready;
  logic [255:0] buf_out_data;
  logic [7:0] buf_out_tag;
  logic [23:0] buf_out_offset;
  logic [5:0] buf_out_length;
  logic buf_out_kind;
  logic buf_out_last;
  logic buf_out_error;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  mda_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .host_in_valid(host_in_valid),
    .host_in_ready(host_in_ready),
    .host_in_data(host_in_data),
    .host_in_tag(host_in_tag),
    .host_in_offset(host_in_offset),
    .host_in_length(host_in_length),
    .host_in_kind(host_in_kind),
    .host_in_nsid(host_in_nsid),
    .host_in_last(host_in_last),
    .host_out_valid(host_out_valid),
    .host_out_ready(host_out_ready),
    .host_out_data(host_out_data),
    .host_out_tag(host_out_tag),
    .host_out_offset(host_out_offset),
    .host_out_length(host_out_length),
    .host_out_kind(host_out_kind),
    .host_out_last(host_out_last),
    .host_out_error(host_out_error),
    .buf_in_valid(buf_in_valid),
    .buf_in_ready(buf_in_ready),
    .buf_in_data(buf_in_data),
    .buf_in_tag(buf_in_tag),
    .buf_in_offset(buf_in_offset),
    .buf_in_length(buf_in_length),
    .buf_in_kind(buf_in_kind),
    .buf_in_nsid(buf_in_nsid),
    .buf_in_last(buf_in_last),
    .buf_out_valid(buf_out_valid),
    .buf_out_ready(buf_out_ready),
    .buf_out_data(buf_out_data),
    .buf_out_tag(buf_out_tag),
    .buf_out_offset(buf_out_offset),
    .buf_out_length(buf_out_length),
    .buf_out_kind(buf_out_kind),
    .buf_out_last(buf_out_last),
    .buf_out_error(buf_out_error),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failure reporting
  int failures;
  int checks;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    else if (failures == 41)
      $display("BENCH ERROR: further errors not shown");
  endfunction

  // Random numbers: one xorshift state per user, so that runs repeat for a seed
  longint unsigned random_state [4];

  function automatic int unsigned random_next(int user);
    longint unsigned x;
    x = random_state[user];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[user] = x;
    return x[47:16];
  endfunction

  function automatic int random_range(int user, int low, int high);
    return low + int'(random_next(user) % (high - low + 1));
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = random_next(0);
    return value;
  endfunction

  localparam int RANDOM_STIMULUS = 0;
  localparam int RANDOM_SOURCE = 1;
  localparam int RANDOM_SINK = 2;
  localparam int RANDOM_AXI = 3;

  // Format table shadow, updated at B responses and core resets
  logic [5:0] table_shadow [32];

  function automatic logic [5:0] format_of(int index);
    return {index[3:2], 1'b0, index[1], index[0], 1'b1};
  endfunction

  // Reset windows, in edges of each reset's own clock
  int core_assert_edge;
  int core_release_edge;
  int axi_assert_edge;
  int axi_release_edge;
  bit monitor_on;
  // first edge the stream monitor checks
  int monitor_edge;

  // Edges counted from the first edge that samples the reset low (assert) or
  // high (release), as in the specification's reset timing: ready low after
  // E2, the spine cleared from E3, the slices from E4, the first transfer at
  // R5.
  function automatic bit core_blocked(int edge_index);
    return edge_index >= core_assert_edge + 3 && edge_index <= core_release_edge + 4;
  endfunction

  // The spine's registers clear at E3, so E4 is the first edge that samples
  // cleared outputs. A beat presented at E3 was launched before the reset acted.
  function automatic int core_cleared_edge();
    return core_assert_edge + 4;
  endfunction

  function automatic bit core_outputs_blocked(int edge_index);
    return edge_index >= core_cleared_edge() && edge_index <= core_release_edge + 4;
  endfunction

  // outputs are known once a reset has cleared them
  function automatic bit core_settled(int edge_index);
    return edge_index >= core_cleared_edge();
  endfunction

  function automatic bit axi_settled(int axi_edge, int clk_edge);
    return axi_edge >= axi_assert_edge + 4 && core_settled(clk_edge);
  endfunction

  function automatic bit axi_blocked(int axi_edge, int clk_edge);
    return (axi_edge >= axi_assert_edge + 3 && axi_edge <= axi_release_edge + 4)
           || (clk_edge >= core_assert_edge + 4 && clk_edge <= core_release_edge + 1);
  endfunction

  // Scoreboard
  command_record commands [int];
  int command_count;
  int error_beats_seen [2];
  int bytes_in [2];
  int bytes_out [2];
  int beats_out [2];
  bit latency_on;
  int timed_from_beat;
  int whole_beats;
  bit turns_on [2];
  int turn_slices [2][$];
  bit trace_on;
  int latency_worst [2][4];
  int latency_format [2][64];
  int latency_words;
  int latency_notes;

  // Error counters and tag captures
  // Every error beat taken and every counter clear is kept with its edge, so that a read
  // can be judged at the edge of its AR transfer even while traffic runs.
  typedef struct {
    int edge_index;
    logic [7:0] tag;
  } error_event_t;

  error_event_t error_events [2][$];
  int clear_edges [2][$];
  int axi_read_edge;
  logic [31:0] capture_ones [2];
  logic [31:0] capture_zeros [2];

  function automatic logic [31:0] capture_value(logic [7:0] tag);
    return {1'b1, 23'd0, tag};
  endfunction

  // A clear on the read's own edge has not acted yet.
  function automatic int clear_before(int direction, int read_edge);
    int latest;
    latest = -INFINITE;
    foreach (clear_edges[direction][i])
      if (clear_edges[direction][i] < read_edge && clear_edges[direction][i] > latest)
        latest = clear_edges[direction][i];
    return latest;
  endfunction

  // count and capture since the clear
  function automatic logic [31:0] expected_errors(int direction, int read_edge);
    int since;
    int count;
    since = clear_before(direction, read_edge);
    count = 0;
    foreach (error_events[direction][i])
      if (error_events[direction][i].edge_index > since
          && error_events[direction][i].edge_index < read_edge)
        count++;
    return count;
  endfunction

  function automatic logic [31:0] expected_capture(int direction, int read_edge);
    int since;
    since = clear_before(direction, read_edge);
    foreach (error_events[direction][i])
      if (error_events[direction][i].edge_index > since
          && error_events[direction][i].edge_index < read_edge)
        return capture_value(error_events[direction][i].tag);
    return 0;
  endfunction

  function automatic void forget_errors();
    for (int d = 0; d < 2; d++) begin
      error_events[d].delete();
      clear_edges[d].delete();
    end
  endfunction

  // A clear acts on the edge of the write's last transfer, AW or W.
  function automatic void note_write(logic [11:0] address, logic [3:0] strobe, int edge_index);
    if ((address == 12'h010 || address == 12'h014) && strobe[0])
      clear_edges[address == 12'h014 ? 1 : 0].push_back(edge_index);
  endfunction

  function automatic int command_key(int direction, logic [7:0] tag);
    return direction * 256 + int'(tag);
  endfunction

  function automatic bit tag_open(int direction, logic [7:0] tag);
    int key;
    key = command_key(direction, tag);
    return commands.exists(key) && !commands[key].last_in && !commands[key].aborted;
  endfunction

  function automatic bit all_retired();
    foreach (commands[key])
      if (!commands[key].retired && !commands[key].aborted && !commands[key].optional())
        return 0;
    return 1;
  endfunction

  // Input beats are numbered per slice, and the latest one that writes the edge store
  // is kept: a write beat with a boundary inside a word or a dword waiting, or a
  // metadata line that is staged. Posted writes can then hold beats back at S1, which
  // may part the two halves of a pair, so a pair is not held to leaving whole when its
  // slice took such a beat from STORE_NEAR beats ahead of it on.
  localparam int STORE_NEAR = 16;
  int slice_beats [4];
  int store_beat [4];

  function automatic void note_slice_beat(int key, beat_t beat, bit waited);
    command_record record;
    int slice;
    bit writes_store;
    record = commands[key];
    slice = int'(beat.tag[1:0]);
    record.slice_order[record.beats_in - 1] = slice_beats[slice];
    if (record.direction == 0)
      writes_store = beat.offset % 8 != 0 || beat.length % 8 != 0 || waited
                     || record.writer.waiting.num() > 0;
    else
      writes_store = record.format[1] && beat.kind && meta_bytes(record.format) != 64;
    if (writes_store)
      store_beat[slice] = slice_beats[slice];
    slice_beats[slice]++;
  endfunction

  // input beat taken at an edge
  function automatic void accept_beat(int direction, beat_t beat, int edge_index);
    int key;
    int other;
    bit waited;
    command_record record;
    key = command_key(direction, beat.tag);
    other = command_key(1 - direction, beat.tag);
    waited = commands.exists(key) && commands[key].writer.waiting.num() > 0;
    bytes_in[direction] += beat.length;
    if (trace_on)
      $display("  trace %0d %s tag 0x%02h offset %0d length %0d kind %0d nsid %0d last %0d",
               edge_index, direction ? "buf_in " : "host_in", beat.tag, beat.offset, beat.length,
               beat.kind, beat.nsid, beat.last);

    // A beat of a tag that only the other stream has open discards both directions. Its
    // own stream answers its later last with an empty error beat, and a last on the
    // faulting beat itself may be answered or not.
    if (tag_open(1 - direction, beat.tag) && !tag_open(direction, beat.tag)) begin
      commands[other].fault();
      if (beat.last)
        commands[other].ambiguous = 1;
      if (commands.exists(key) && !commands[key].retired && !commands[key].aborted
          && !commands[key].optional())
        fail($sformatf("bench reused tag 0x%02h before %s retired", beat.tag,
                       commands[key].describe()));
      record = new(command_count, beat.tag, direction, table_shadow[beat.nsid], edge_index);
      command_count++;
      record.stray = 1;
      record.stray_last = beat.last;
      commands[key] = record;

      // First beats of a closed tag on both streams on one edge may open either command
      // first, so this beat's words may leave as well.
      if (commands[other].open_cycle == edge_index && commands[other].beats_in == 1) begin
        commands[key].input_beat(beat.offset, beat.length, beat.kind, beat.data, beat.last,
                                 edge_index);
        commands[key].fault();
      end else begin
        commands[key].fault();
        commands[key].input_beat(beat.offset, beat.length, beat.kind, beat.data, beat.last,
                                 edge_index);
      end
      note_slice_beat(key, beat, waited);
      return;
    end

    if (!commands.exists(key) || commands[key].last_in || commands[key].aborted) begin
      if (commands.exists(key) && !commands[key].retired && !commands[key].aborted
          && !commands[key].optional())
        fail($sformatf("bench reused tag 0x%02h before %s retired", beat.tag,
                       commands[key].describe()));
      record = new(command_count, beat.tag, direction, table_shadow[beat.nsid], edge_index);
      command_count++;
      commands[key] = record;
    end
    commands[key].input_beat(beat.offset, beat.length, beat.kind, beat.data, beat.last,
                             edge_index);
    note_slice_beat(key, beat, waited);
  endfunction

  // output beat taken at an edge
  function automatic void check_output(int direction, logic [255:0] data, logic [7:0] tag,
                                       int offset, int length, int kind, bit last, bit error,
                                       int edge_index);
    int key;
    command_record record;
    longint word;
    longint keys [$];
    int order_low;
    int order_high;
    bit error_word;
    string where;
    key = command_key(direction, tag);
    where = $sformatf("%s beat tag 0x%02h offset %0d length %0d kind %0d last %0d error %0d",
                      direction ? "host_out" : "buf_out", tag, offset, length, kind, last, error);
    checks++;
    beats_out[direction]++;
    bytes_out[direction] += length;
    if (turns_on[direction])
      turn_slices[direction].push_back(int'(tag[1:0]));
    if (trace_on)
      $display("  trace %0d %s", edge_index, where);
    if (error) begin
      error_beats_seen[direction]++;
      error_events[direction].push_back('{edge_index, tag});
    end

    if (!commands.exists(key) || commands[key].retired) begin
      fail($sformatf("%s: no open command", where));
      return;
    end
    record = commands[key];
    record.out_beats++;
    if (error)
      record.error_beats++;

    // packing rules
    if (length == 0) begin
      if (!(error && last))
        fail($sformatf("%s: empty beat without error and last", where));
    end else if (length % 8 != 0 || length > 32 || offset % 8 != 0) begin
      fail($sformatf("%s: not whole aligned words", where));
      return;
    end
    for (int i = length; i < 32; i++)
      if (data[8*i +: 8] !== 8'h00) begin
        fail($sformatf("%s: byte %0d beyond length is %02h", where, i, data[8*i +: 8]));
        break;
      end
    if (direction == 1 && record.format[1] && kind != 0 && length > 0)
      fail($sformatf("%s: extended-LBA host beat with kind 1", where));

    // words
    order_low = INFINITE;
    order_high = -1;
    error_word = 0;
    for (int i = 0; i < length / 8; i++) begin
      word = record.word_key(kind, offset + 8 * i);
      keys.push_back(word);
      if (!record.expect_data.exists(word)) begin
        fail($sformatf("%s: word %0d (address %0d) not expected for %s", where, i,
                       offset + 8 * i, record.describe()));
        continue;
      end
      if (record.seen.exists(word)) begin
        fail($sformatf("%s: word at %0d sent twice", where, offset + 8 * i));
        continue;
      end
      record.seen[word] = 1;
      record.received++;
      if (data[64*i +: 64] !== record.expect_data[word])
        fail($sformatf("%s: word at %0d is %016h, expected %016h (%s)", where, offset + 8 * i,
                       data[64*i +: 64], record.expect_data[word], record.describe()));
      if (record.expect_order[word] < order_low)
        order_low = record.expect_order[word];
      if (record.expect_order[word] > order_high)
        order_high = record.expect_order[word];
      if (record.discard_beats.exists(record.expect_order[word]))
        error_word = 1;
      if (latency_on && !record.aborted && record.expect_order[word] >= timed_from_beat) begin
        int latency;
        latency = edge_index - record.expect_stamp[word];
        latency_words++;
        if (latency > LATENCY_BOUND && latency_notes < 6) begin
          latency_notes++;
          $display("  latency %0d: %s word at %0d of %s, input edge %0d, output edge %0d", latency,
                   direction ? "host_out" : "buf_out", offset + 8 * i, record.describe(),
                   record.expect_stamp[word], edge_index);
        end
        if (latency > latency_worst[direction][tag[1:0]])
          latency_worst[direction][tag[1:0]] = latency;
        if (latency > latency_format[direction][record.format])
          latency_format[direction][record.format] = latency;
      end
    end

    // a beat whose halves join leaves whole, one output beat per kind
    if (!record.aborted && !record.lossy) begin
      int carried [longint];
      foreach (keys[i])
        if (record.expect_order.exists(keys[i]))
          carried[longint'(record.expect_order[keys[i]]) * 2 + kind]++;
      foreach (carried[index])
        if (record.whole_words.exists(index)
            && store_beat[tag[1:0]] < record.slice_order[int'(index / 2)] - STORE_NEAR) begin
          whole_beats++;
          if (carried[index] != record.whole_words[index])
            fail($sformatf("%s: %0d of the %0d words of input beat %0d, which should leave whole",
                           where, carried[index], record.whole_words[index], index / 2));
        end
    end

    // staged metadata leaves with the end of its sector's data
    foreach (keys[i])
      if (record.expect_with.exists(keys[i])) begin
        bit found;
        found = 0;
        foreach (keys[j])
          if (keys[j] == record.expect_with[keys[i]])
            found = 1;
        if (!found)
          fail($sformatf("%s: staged metadata at %0d left without the end of its sector",
                         where, keys[i][31:0]));
      end

    // order within the command
    if (length > 0) begin
      if (direction == 0 || !record.format[1]) begin
        if (order_low < record.order_seen)
          fail($sformatf("%s: words of input beat %0d after those of beat %0d", where,
                         order_low, record.order_seen));
        if (order_high > record.order_seen)
          record.order_seen = order_high;
      end
      if (direction == 1) begin
        if (offset != record.next_address[kind] && !record.aborted)
          fail($sformatf("%s: host order broken, expected offset %0d", where,
                         record.next_address[kind]));
        record.next_address[kind] = offset + length;
      end
    end

    // error flag
    if (error && !record.aborted && !record.ambiguous) begin
      if (!(last && (record.error_at_last || record.empty_last)) && !error_word)
        fail($sformatf("%s: error not expected for %s", where, record.describe()));
    end

    // last beat
    if (last) begin
      if (!record.last_in) begin
        fail($sformatf("%s: last before the last input beat of %s", where, record.describe()));
        return;
      end
      record.retired = 1;
      if (record.aborted)
        return;
      if (record.lossy) begin
        if (!record.kept_in_order())
          fail($sformatf("%s: %s kept words of beats after one that it lost", where,
                         record.describe()));
      end else if (record.received != record.expected) begin
        fail($sformatf("%s: last with %0d of %0d words of %s", where, record.received,
                       record.expected, record.describe()));
      end
      if (record.ambiguous)
        return;
      if (record.empty_last && (length != 0 || !error))
        fail($sformatf("%s: %s must end with an empty error beat", where, record.describe()));
      if (record.error_at_last && !error)
        fail($sformatf("%s: dwords waited at last, error expected", where));
      if (record.discard_beats.num() > 0 && record.error_beats == 0)
        fail($sformatf("%s: a dword was discarded but no beat of %s had error", where,
                       record.describe()));
      if (!record.empty_last && !record.error_at_last && record.discard_beats.num() == 0
          && record.error_beats > 0)
        fail($sformatf("%s: %s had error beats", where, record.describe()));
    end
  endfunction

  // mark everything in flight as lost
  function automatic void abort_all();
    foreach (commands[key])
      commands[key].aborted = 1;
  endfunction

  function automatic void report_pending();
    int shown;
    shown = 0;
    foreach (commands[key])
      if (!commands[key].retired && !commands[key].aborted && !commands[key].optional()) begin
        if (shown < 8)
          fail($sformatf("%s never finished: %0d of %0d words, last in %0d, %0d beats out",
                         commands[key].describe(), commands[key].received,
                         commands[key].expected, commands[key].last_in,
                         commands[key].out_beats));
        shown++;
      end
  endfunction

  // Stream sources
  beat_t source_write [$];
  beat_t source_read [$];
  bit source_valid [2];
  bit source_taken [2];
  int source_wait [2];

  function automatic int source_size(int direction);
    return direction ? source_read.size() : source_write.size();
  endfunction

  function automatic void source_push(int direction, beat_t beat);
    if (direction)
      source_read.push_back(beat);
    else
      source_write.push_back(beat);
  endfunction

  function automatic beat_t source_front(int direction);
    return direction ? source_read[0] : source_write[0];
  endfunction

  function automatic void source_pop(int direction);
    if (direction)
      void'(source_read.pop_front());
    else
      void'(source_write.pop_front());
  endfunction

  function automatic void source_flush();
    source_write.delete();
    source_read.delete();
    source_valid[0] = 0;
    source_valid[1] = 0;
    source_taken[0] = 0;
    source_taken[1] = 0;
    source_wait[0] = 0;
    source_wait[1] = 0;
  endfunction

  function automatic void drive_source(int direction, bit valid, beat_t beat);
    logic [255:0] data;
    if (!valid) begin
      data = random_data();
      beat.data = data;
      beat.tag = data[7:0];
      beat.offset = int'(data[31:8]);
      beat.length = int'(data[37:32]);
      beat.kind = data[40];
      beat.nsid = data[45:41];
      beat.last = data[46];
    end
    if (direction == 0) begin
      host_in_valid = valid;
      host_in_data = beat.data;
      host_in_tag = beat.tag;
      host_in_offset = beat.offset[23:0];
      host_in_length = beat.length[5:0];
      host_in_kind = beat.kind;
      host_in_nsid = beat.nsid;
      host_in_last = beat.last;
    end else begin
      buf_in_valid = valid;
      buf_in_data = beat.data;
      buf_in_tag = beat.tag;
      buf_in_offset = beat.offset[23:0];
      buf_in_length = beat.length[5:0];
      buf_in_kind = beat.kind;
      buf_in_nsid = beat.nsid;
      buf_in_last = beat.last;
    end
  endfunction

  // Output readiness
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_NEVER = 3;
  localparam int READY_WINDOW = 4;
  int ready_mode [2];
  int ready_from [2];
  int ready_to [2];
  int ready_percent [2];
  int ready_run [2];
  bit sink_ready [2];

  function automatic bit choose_ready(int direction);
    case (ready_mode[direction])
      READY_ALWAYS: return 1;
      READY_NEVER: return 0;
      READY_WINDOW: return cycle + 1 >= ready_from[direction]
                           && cycle + 1 <= ready_to[direction];
      READY_RANDOM: return random_range(RANDOM_SINK, 1, 100) <= ready_percent[direction];
      default: begin
        if (ready_run[direction] == 0) begin
          sink_ready[direction] = !sink_ready[direction];
          ready_run[direction] = sink_ready[direction] ? random_range(RANDOM_SINK, 1, 40)
                                                       : random_range(RANDOM_SINK, 1, 60);
        end
        ready_run[direction]--;
        return sink_ready[direction];
      end
    endcase
  endfunction

  // Stream engine
  // Inputs are driven and outputs sampled at the falling clk edge for the next rising edge. This
  // keeps the bench free of races with the design's registers in every simulator, netlists too.
  initial begin
    source_valid[0] = 0;
    source_valid[1] = 0;
    source_taken[0] = 0;
    source_taken[1] = 0;
    source_wait[0] = 0;
    source_wait[1] = 0;
  end

  always @(negedge clk) begin
    int next_edge;
    bit ready;
    bit valid_in;
    bit valid_out;
    bit watch;
    beat_t beat;
    next_edge = cycle + 1;
    watch = monitor_on && next_edge >= monitor_edge;

    // sources
    for (int direction = 0; direction < 2; direction++) begin
      if (source_taken[direction]) begin
        source_pop(direction);
        source_taken[direction] = 0;
        source_valid[direction] = 0;
      end
      if (!source_valid[direction] && source_size(direction) > 0) begin
        if (source_wait[direction] >= source_front(direction).gap) begin
          source_valid[direction] = 1;
          source_wait[direction] = 0;
        end else begin
          source_wait[direction]++;
        end
      end
      valid_in = source_valid[direction];
      if (source_valid[direction]) begin
        drive_source(direction, 1, source_front(direction));
      end else begin
        beat = '{default: 0};
        drive_source(direction, 0, beat);
      end
      ready = direction ? buf_in_ready : host_in_ready;
      if (watch && core_settled(next_edge) && ready !== 1'b0 && ready !== 1'b1)
        fail($sformatf("%s is unknown", direction ? "buf_in_ready" : "host_in_ready"));
      if (watch && ready === 1'b1 && valid_in && core_blocked(next_edge))
        fail($sformatf("%s handshake at edge %0d during core reset (asserted %0d, released %0d)",
                       direction ? "buf_in" : "host_in", next_edge, core_assert_edge,
                       core_release_edge));
      if (source_valid[direction] && ready === 1'b1) begin
        source_taken[direction] = 1;
        if (watch)
          accept_beat(direction, source_front(direction), next_edge);
      end
    end

    // sinks
    for (int direction = 0; direction < 2; direction++) begin
      ready = choose_ready(direction);
      if (direction == 0)
        buf_out_ready = ready;
      else
        host_out_ready = ready;
      valid_out = direction ? host_out_valid : buf_out_valid;
      if (watch && core_settled(next_edge) && valid_out !== 1'b0 && valid_out !== 1'b1)
        fail($sformatf("%s_valid is unknown", direction ? "host_out" : "buf_out"));
      if (watch && valid_out === 1'b1 && core_outputs_blocked(next_edge))
        fail($sformatf("%s_valid high at edge %0d during core reset",
                       direction ? "host_out" : "buf_out", next_edge));
      if (watch && valid_out === 1'b1 && ready) begin
        if (direction == 0)
          check_output(0, buf_out_data, buf_out_tag, int'(buf_out_offset), int'(buf_out_length),
                       int'(buf_out_kind), buf_out_last, buf_out_error, next_edge);
        else
          check_output(1, host_out_data, host_out_tag, int'(host_out_offset),
                       int'(host_out_length), int'(host_out_kind), host_out_last,
                       host_out_error, next_edge);
      end
    end

    // AXI responses while the slave is in reset
    if (watch && axi_clk == 1'b0) begin
      if ((axi_bvalid === 1'b1 || axi_rvalid === 1'b1)
          && axi_cycle + 1 >= axi_assert_edge + 4 && axi_cycle + 1 <= axi_release_edge + 4)
        fail("AXI response valid while the AXI reset is asserted");
      if (axi_settled(axi_cycle + 1, next_edge) && axi_bvalid !== 1'b0 && axi_bvalid !== 1'b1)
        fail("axi_bvalid is unknown");
      if (axi_settled(axi_cycle + 1, next_edge) && axi_rvalid !== 1'b0 && axi_rvalid !== 1'b1)
        fail("axi_rvalid is unknown");
    end
  end

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // wait until both sources are empty and every command has retired
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("mda_tb: %0d output beats checked, %0d of them for whole input beats, %0d failures",
             checks, whole_beats, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic drain(string label, int limit = 8000);
    int start;
    start = cycle;
    while ((source_size(0) > 0 || source_size(1) > 0 || !all_retired()) && cycle - start < limit)
      @(negedge clk);
    // end the run at a hang, because everything after it would only repeat it
    if (cycle - start >= limit) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d and %0d beats unsent)", label,
                     limit, source_size(0), source_size(1)));
      report_pending();
      finish_run();
    end
    wait_cycles(4);
    $display("  %s: drained at cycle %0d, %0d commands, %0d failures", label, cycle,
             command_count, failures);
  endtask

  // AXI4-Lite master, at the falling clk edges before rising axi_clk edges
  realtime axi_slot_time;
  bit axi_abandon;

  task automatic axi_slot();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
    axi_slot_time = $realtime;
  endtask

  task automatic axi_sync();
    if (axi_slot_time != $realtime || axi_clk !== 1'b0)
      axi_slot();
  endtask

  function automatic void axi_handshake(string channel);
    if (monitor_on && axi_blocked(axi_cycle + 1, cycle + 1))
      fail($sformatf("AXI %s handshake at axi edge %0d during reset", channel, axi_cycle + 1));
  endfunction

  // order: 0 together, 1 AW first, 2 W first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input int order, output logic [1:0] response,
                           output bit done);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int guard;
    int aw_delay;
    int w_delay;
    aw_done = 0;
    w_done = 0;
    done = 0;
    response = 2'bxx;
    aw_delay = order == 2 ? 1 : 0;
    w_delay = order == 1 ? 1 : 0;
    guard = 0;
    axi_sync();
    forever begin
      // take any answer that the reset's lead-in still gives, until axi_idle
      if (axi_abandon) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 1;
        return;
      end
      if (!aw_done && (order != 2 || w_done)) begin
        if (aw_delay > 0) begin
          aw_delay--;
        end else begin
          axi_awvalid = 1;
          axi_awaddr = address;
        end
      end
      if (!w_done && (order != 1 || aw_done)) begin
        if (w_delay > 0) begin
          w_delay--;
        end else begin
          axi_wvalid = 1;
          axi_wdata = data;
          axi_wstrb = strobe;
        end
      end
      axi_bready = random_range(RANDOM_AXI, 0, 3) != 0;
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire = axi_wvalid && axi_wready === 1'b1;
      b_fire = axi_bready && axi_bvalid === 1'b1;
      if (aw_fire)
        axi_handshake("AW");
      if (w_fire)
        axi_handshake("W");
      if ((aw_fire || w_fire) && (aw_done || aw_fire) && (w_done || w_fire))
        note_write(address, strobe, cycle + 1);
      if (b_fire) begin
        if (!aw_done || !w_done)
          fail("B response before AW and W were taken");
        response = axi_bresp;
      end
      axi_slot();
      if (aw_fire) begin
        axi_awvalid = 0;
        aw_done = 1;
      end
      if (w_fire) begin
        axi_wvalid = 0;
        w_done = 1;
      end
      if (b_fire) begin
        axi_bready = 0;
        done = 1;
        return;
      end
      guard++;
      if (guard > 200) begin
        fail($sformatf("AXI write to 0x%03h got no response", address));
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit done);
    bit ar_done;
    bit ar_fire;
    bit r_fire;
    int guard;
    ar_done = 0;
    done = 0;
    data = 'x;
    response = 2'bxx;
    guard = 0;
    axi_sync();
    forever begin
      if (axi_abandon) begin
        axi_arvalid = 0;
        axi_rready = 1;
        return;
      end
      if (!ar_done) begin
        axi_arvalid = 1;
        axi_araddr = address;
      end
      axi_rready = random_range(RANDOM_AXI, 0, 3) != 0;
      ar_fire = axi_arvalid && axi_arready === 1'b1;
      r_fire = axi_rready && axi_rvalid === 1'b1;
      if (ar_fire) begin
        axi_handshake("AR");
        axi_read_edge = cycle + 1;
      end
      if (r_fire) begin
        if (!ar_done)
          fail("R response before AR was taken");
        data = axi_rdata;
        response = axi_rresp;
      end
      axi_slot();
      if (ar_fire) begin
        axi_arvalid = 0;
        ar_done = 1;
      end
      if (r_fire) begin
        axi_rready = 0;
        done = 1;
        return;
      end
      guard++;
      if (guard > 200) begin
        fail($sformatf("AXI read of 0x%03h got no response", address));
        axi_arvalid = 0;
        axi_rready = 0;
        return;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, int order = 0,
                                logic [1:0] expect_response = 2'b00, logic [3:0] strobe = 4'hf);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, order, response, done);
    if (!done)
      return;
    if (response !== expect_response)
      fail($sformatf("AXI write 0x%03h response %0d, expected %0d", address, response,
                     expect_response));
    if (address >= 12'h100 && address < 12'h180 && address[1:0] == 0 && strobe[0]
        && response === 2'b00)
      table_shadow[(address - 12'h100) / 4] = data[5:0] & 6'h37;
    if ((address == 12'h010 || address == 12'h014) && strobe[0])
      error_beats_seen[address == 12'h010 ? 0 : 1] = 0;
  endtask

  task automatic read_register(logic [11:0] address, logic [31:0] expect_data,
                               logic [1:0] expect_response = 2'b00, logic [31:0] mask = '1);
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done)
      return;
    if (response !== expect_response)
      fail($sformatf("AXI read 0x%03h response %0d, expected %0d", address, response,
                     expect_response));
    else if (response === 2'b00 && (data & mask) !== (expect_data & mask))
      fail($sformatf("AXI read 0x%03h gave 0x%08h, expected 0x%08h", address, data,
                     expect_data));
  endtask

  // Address bit 2 selects host_out and bit 3 the capture.
  function automatic logic [31:0] error_register_expected(logic [11:0] address, int read_edge);
    if (address[3])
      return expected_capture(int'(address[2]), read_edge);
    return expected_errors(int'(address[2]), read_edge);
  endfunction

  function automatic void note_capture(logic [11:0] address, logic [31:0] data);
    if (!address[3])
      return;
    capture_ones[address[2]] |= data;
    capture_zeros[address[2]] |= ~data;
  endfunction

  // judge at the AR edge
  task automatic check_error_register(logic [11:0] address, string label,
                                      output logic [31:0] data);
    logic [1:0] response;
    logic [31:0] expected;
    bit done;
    axi_read(address, data, response, done);
    if (!done)
      return;
    expected = error_register_expected(address, axi_read_edge);
    note_capture(address, data);
    if (response !== 2'b00)
      fail($sformatf("%s: AXI read 0x%03h response %0d", label, address, response));
    else if (data !== expected)
      fail($sformatf("%s: AXI read 0x%03h at edge %0d gave 0x%08h, expected 0x%08h", label,
                     address, axi_read_edge, data, expected));
  endtask

  task automatic check_error_registers(string label);
    logic [11:0] addresses [4];
    logic [31:0] values [4];
    addresses = '{12'h010, 12'h018, 12'h014, 12'h01C};
    foreach (addresses[i])
      check_error_register(addresses[i], label, values[i]);
    $display("  %s: BUF_ERRORS %0d, BUF_ERROR_TAG 0x%08h, HOST_ERRORS %0d, HOST_ERROR_TAG 0x%08h",
             label, values[0], values[1], values[2], values[3]);
  endtask

  task automatic set_format(int nsid, logic [5:0] format, int order = 0);
    write_register(12'h100 + 12'(4 * nsid), {26'd0, format}, order);
  endtask

  // nsid n < 16 holds format n, 16 to 23 repeat a few, 24 to 31 stay invalid
  task automatic program_formats();
    for (int n = 0; n < 24; n++)
      set_format(n, format_of(n < 16 ? n : (n * 5) % 16), n % 3);
  endtask

  function automatic int nsid_of(logic [5:0] format);
    return int'({format[5:4], format[2], format[1]});
  endfunction

  // Resets
  task automatic assert_core();
    @(negedge clk);
    rst_n = 0;
    core_assert_edge = cycle + 1;
    core_release_edge = INFINITE;
    source_flush();
    abort_all();
    axi_abandon = 1;
  endtask

  task automatic release_core();
    @(negedge clk);
    rst_n = 1;
    core_release_edge = cycle + 1;
    commands.delete();
    for (int n = 0; n < 32; n++)
      table_shadow[n] = 0;
    error_beats_seen[0] = 0;
    error_beats_seen[1] = 0;
    forget_errors();
  endtask

  task automatic assert_axi();
    axi_slot();
    axi_rst_n = 0;
    axi_assert_edge = axi_cycle + 1;
    axi_release_edge = INFINITE;
    axi_abandon = 1;
  endtask

  task automatic release_axi();
    axi_slot();
    axi_rst_n = 1;
    axi_release_edge = axi_cycle + 1;
  endtask

  task automatic axi_idle();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_rready = 0;
    axi_abandon = 0;
  endtask

  // Beat builders
  function automatic beat_t make_beat(logic [7:0] tag, int nsid, int offset, int length, int kind,
                                      int gap = 0);
    beat_t beat;
    beat.data = random_data();
    beat.tag = tag;
    beat.offset = offset;
    beat.length = length;
    beat.kind = kind[0];
    beat.nsid = nsid[4:0];
    beat.last = 0;
    beat.gap = gap;
    return beat;
  endfunction

  // policy 0: 32-byte beats on 32-byte bounds, 1: random dword lengths, 2: 16-byte beats,
  // 3 and up: beats of that many bytes
  function automatic int pick_length(int policy, int offset, int stop, int step);
    int length;
    case (policy)
      0: length = 32 - offset % 32;
      1: length = step * random_range(RANDOM_STIMULUS, 1, 32 / step);
      2: length = 16 - offset % 16;
      default: length = policy;
    endcase
    if (length > stop - offset)
      length = stop - offset;
    return length;
  endfunction

  function automatic void build_span(ref beat_t beats[$], input logic [7:0] tag, input int nsid,
                                     input span_t span, input int policy, input int step,
                                     input int gap);
    int offset;
    int length;
    offset = span.start;
    while (offset < span.stop) begin
      length = pick_length(policy, offset, span.stop, step);
      beats.push_back(make_beat(tag, nsid, offset, length, span.kind, gap));
      offset += length;
    end
  endfunction

  function automatic void finish_command(ref beat_t beats[$]);
    foreach (beats[i])
      beats[i].last = 0;
    if (beats.size() > 0)
      beats[beats.size() - 1].last = 1;
  endfunction

  // write command in host order; policy as pick_length, mixed: interleave data and metadata
  function automatic beat_list_t build_write(input logic [7:0] tag, input int nsid,
                                             input logic [5:0] format, input int sectors,
                                             input int policy, input bit mixed = 0,
                                             input int gap = 0);
    beat_t beats [$];
    beat_t data_beats [$];
    beat_t meta_beats [$];
    span_t span;
    if (format[1]) begin
      span = '{0, 0, sectors * unit_bytes(format)};
      build_span(beats, tag, nsid, span, policy, 4, gap);
    end else begin
      span = '{0, 0, sectors * sector_bytes(format)};
      build_span(data_beats, tag, nsid, span, policy, 4, gap);
      span = '{1, 0, sectors * meta_bytes(format)};
      build_span(meta_beats, tag, nsid, span, policy, 4, gap);
      while (data_beats.size() > 0 || meta_beats.size() > 0) begin
        if (meta_beats.size() > 0
            && (data_beats.size() == 0 || (mixed && random_range(RANDOM_STIMULUS, 0, 3) == 0)))
          beats.push_back(meta_beats.pop_front());
        else
          beats.push_back(data_beats.pop_front());
      end
    end
    finish_command(beats);
    return beats;
  endfunction

  // write command as pieces sent in the order given
  function automatic beat_list_t build_pieces(input logic [7:0] tag, input int nsid,
                                              input span_t spans[$], input int policy,
                                              input int gap = 0);
    beat_t beats [$];
    foreach (spans[i])
      build_span(beats, tag, nsid, spans[i], policy, 4, gap);
    finish_command(beats);
    return beats;
  endfunction

  // read command as the buffer manager sends it
  // breakage 1: first line one data beat late, 2: one beat early, 3: the two lines swapped
  // crossing: data beats run on across every sector end that no line follows
  function automatic beat_list_t build_read(input logic [7:0] tag, input int nsid,
                                            input logic [5:0] format, input int sectors,
                                            input int policy, input int breakage = 0,
                                            input int gap = 0, input bit crossing = 0);
    beat_t beats [$];
    int sector_size;
    int meta_size;
    int line_count;
    int position;
    int run_start;
    bit cut;
    span_t span;
    beat_t swap;
    sector_size = sector_bytes(format);
    meta_size = meta_bytes(format);
    run_start = 0;
    if (!format[1] || meta_size == 0) begin
      span = '{0, 0, sectors * sector_size};
      build_span(beats, tag, nsid, span, policy, 8, gap);
      if (!format[1]) begin
        span = '{1, 0, sectors * meta_size};
        build_span(beats, tag, nsid, span, policy, 8, gap);
      end
    end else begin
      line_count = (sectors * meta_size + LINE_BYTES - 1) / LINE_BYTES;
      for (int sector = 0; sector < sectors; sector++) begin
        cut = !crossing || sector == sectors - 1;
        for (int line = 0; line < line_count; line++)
          if (line * LINE_BYTES / meta_size == sector)
            cut = 1;
        if (!cut)
          continue;
        span = '{0, run_start, (sector + 1) * sector_size};
        build_span(beats, tag, nsid, span, policy, 8, gap);
        run_start = (sector + 1) * sector_size;
        for (int line = 0; line < line_count; line++)
          if (line * LINE_BYTES / meta_size == sector) begin
            int length;
            length = sectors * meta_size - line * LINE_BYTES;
            if (length > LINE_BYTES)
              length = LINE_BYTES;
            beats.push_back(make_beat(tag, nsid, line * LINE_BYTES, length, 1, gap));
          end
      end
      position = -1;
      foreach (beats[i])
        if (position < 0 && beats[i].kind)
          position = i;
      if (breakage == 1 && position + 1 < beats.size()) begin
        swap = beats[position];
        beats[position] = beats[position + 1];
        beats[position + 1] = swap;
      end
      if (breakage == 2 && position > 0) begin
        swap = beats[position];
        beats[position] = beats[position - 1];
        beats[position - 1] = swap;
      end
      if (breakage == 3 && position + 1 < beats.size() && beats[position + 1].kind) begin
        swap = beats[position];
        beats[position] = beats[position + 1];
        beats[position + 1] = swap;
      end
    end
    finish_command(beats);
    return beats;
  endfunction

  // Tags: slice in [1:0], writes use local tags 0 to 31 and reads 32 to 63
  int next_local [2][4];

  function automatic logic [7:0] new_tag(int direction, int slice);
    int local_tag;
    logic [5:0] local_value;
    local_tag = next_local[direction][slice];
    next_local[direction][slice] = (local_tag + 1) % 32;
    local_value = 6'(direction * 32 + local_tag);
    return {local_value, slice[1:0]};
  endfunction

  // queue a command's beats on one stream
  function automatic void send(int direction, beat_t beats[$]);
    foreach (beats[i])
      source_push(direction, beats[i]);
  endfunction

  // Lanes: commands queued per lane, mixed into a stream by runs of beats
  beat_t lane [16][$];

  function automatic void mix_lanes(int direction, int lanes, int run, bit random_run = 0);
    bit busy;
    int take;
    busy = 1;
    while (busy) begin
      busy = 0;
      for (int l = 0; l < lanes; l++) begin
        take = random_run ? random_range(RANDOM_STIMULUS, 1, run) : run;
        for (int k = 0; k < take && lane[l].size() > 0; k++)
          source_push(direction, lane[l].pop_front());
        if (lane[l].size() > 0)
          busy = 1;
      end
    end
  endfunction

  // Tests
  `include "mda_tb_tests.svh"

  // Watchdog
  int watchdog_cycles;
  initial begin
    watchdog_cycles = 400000;
    @(negedge clk);
    while (cycle < watchdog_cycles)
      @(negedge clk);
    fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
    $display("BENCH FAIL");
    $finish;
  end

  // Assertions after the first reset
  // The design's own assertions judge state that only a reset defines, so
  // they stay off until the core reset has been held for 3 cycles and
  // released for 4, which a netlist from a random start needs too.
  initial begin
    int low_cycles;
    $assertoff;
    low_cycles = 0;
    while (low_cycles < 3 || rst_n !== 1'b1) begin
      @(negedge clk);
      if (rst_n === 1'b0)
        low_cycles++;
      else if (low_cycles < 3)
        low_cycles = 0;
    end
    repeat (4)
      @(negedge clk);
    $asserton;
  end

  // Main
  initial begin
    failures = 0;
    checks = 0;
    command_count = 0;
    monitor_on = 0;
    monitor_edge = 0;
    latency_on = 0;
    timed_from_beat = 0;
    whole_beats = 0;
    for (int s = 0; s < 4; s++) begin
      slice_beats[s] = 0;
      store_beat[s] = -INFINITE;
    end
    latency_words = 0;
    latency_notes = 0;
    axi_slot_time = -1.0;
    axi_read_edge = -1;
    for (int d = 0; d < 2; d++) begin
      turns_on[d] = 0;
      error_beats_seen[d] = 0;
      bytes_in[d] = 0;
      bytes_out[d] = 0;
      beats_out[d] = 0;
      ready_mode[d] = READY_ALWAYS;
      ready_percent[d] = 100;
      ready_run[d] = 0;
      ready_from[d] = -1;
      ready_to[d] = -1;
      sink_ready[d] = 1;
      capture_ones[d] = 0;
      capture_zeros[d] = 0;
      for (int s = 0; s < 4; s++) begin
        latency_worst[d][s] = -1;
      for (int f = 0; f < 64; f++)
        latency_format[d][f] = -1;
        next_local[d][s] = 0;
      end
    end
    for (int n = 0; n < 32; n++)
      table_shadow[n] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_on = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int u = 0; u < 4; u++)
      random_state[u] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ (64'(u + 1) * 64'hD1B5_4A32_D192_ED03);

    // idle inputs
    rst_n = 0;
    axi_rst_n = 0;
    core_assert_edge = 1;
    core_release_edge = INFINITE;
    axi_assert_edge = 1;
    axi_release_edge = INFINITE;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    axi_idle();
    axi_awaddr = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_araddr = 0;
    buf_out_ready = 0;
    host_out_ready = 0;
    $display("mda_tb: run %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);

    run_test();

    drain("end of run");
    report_pending();
    check_error_registers("end of run");
    finish_run();
  end

endmodule
