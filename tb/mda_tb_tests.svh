// Matheson-MDA bench runs

  function automatic logic [5:0] format_code(bit extended, int sector, int meta);
    logic [1:0] meta_code;
    case (meta)
      0: meta_code = 0;
      8: meta_code = 1;
      16: meta_code = 2;
      default: meta_code = 3;
    endcase
    return {meta_code, 1'b0, sector == 4096, extended, 1'b1};
  endfunction

  // both resets from time zero, whatever the start state
  task automatic power_on();
    wait_cycles(5);
    monitor_on = 1;
    wait_cycles(3);
    release_core();
    release_axi();
    axi_idle();
    wait_cycles(8);
  endtask

  function automatic void span_list(ref span_t spans[$], input int kind, input int cuts[$],
                                    input int order[$]);
    spans.delete();
    foreach (order[i])
      spans.push_back('{kind, cuts[order[i]], cuts[order[i] + 1]});
  endfunction

  // extended 512+64, 512+0, 4096+64, separate 512+8, 512+0, 4096+0, extended 512+8,
  // separate 512+64
  int workload_nsids [8] = '{13, 1, 15, 4, 0, 2, 5, 12};

  // Workload: eight lanes per direction, each a stream of commands on slice lane % 4
  function automatic void fill_workload(int direction, int total, int run);
    logic [5:0] formats [8];
    int sectors [8];
    int pushed;
    logic [7:0] tag;
    foreach (formats[l])
      formats[l] = format_of(workload_nsids[l]);
    sectors = '{4, 4, 1, 8, 4, 1, 4, 4};
    for (int l = 0; l < 8; l++)
      lane[l].delete();
    pushed = 0;
    while (pushed < total) begin
      for (int l = 0; l < 8; l++) begin
        if (lane[l].size() == 0) begin
          beat_t beats [$];
          tag = new_tag(direction, l % 4);
          if (direction == 0)
            beats = build_write(tag, nsid_of(formats[l]), formats[l], sectors[l], 0);
          else
            beats = build_read(tag, nsid_of(formats[l]), formats[l], sectors[l], 0);
          foreach (beats[i])
            lane[l].push_back(beats[i]);
        end
        for (int k = 0; k < run && lane[l].size() > 0; k++) begin
          source_push(direction, lane[l].pop_front());
          pushed++;
        end
      end
    end
    mix_lanes(direction, 8, run);
  endfunction

  // Write runs at an odd dword: 512+0 commands sent as a 4-byte piece and then 32-byte
  // beats, so that both halves of every later beat hold four dwords from an odd dword.
  function automatic void fill_odd_writes(int total, int run);
    logic [5:0] format;
    span_t spans [$];
    int pushed;
    format = format_code(0, 512, 0);
    spans.push_back('{0, 0, 4});
    spans.push_back('{0, 4, 4 * 512});
    for (int l = 0; l < 8; l++)
      lane[l].delete();
    pushed = 0;
    while (pushed < total) begin
      for (int l = 0; l < 8; l++) begin
        if (lane[l].size() == 0)
          lane[l] = build_pieces(new_tag(0, l % 4), nsid_of(format), spans, 32);
        for (int k = 0; k < run && lane[l].size() > 0; k++) begin
          source_push(0, lane[l].pop_front());
          pushed++;
        end
      end
    end
    mix_lanes(0, 8, run);
  endfunction

  // input rate over a window
  task automatic measure_window(string label, int run, int window, int warmup, bit figures,
                                output real rate, input bit odd_writes = 0);
    int start_bytes;
    int write_bytes;
    int read_bytes;
    int start_cycle;
    if (odd_writes)
      fill_odd_writes(window + warmup + 300, run);
    else
      fill_workload(0, window + warmup + 300, run);
    fill_workload(1, window + warmup + 300, run);
    wait_cycles(warmup);
    start_cycle = cycle;
    start_bytes = bytes_in[0] + bytes_in[1];
    write_bytes = bytes_in[0];
    read_bytes = bytes_in[1];
    if (figures)
      $display("FIGURE %s_start_ns %0d", label, int'($realtime));
    wait_cycles(window);
    if (figures)
      $display("FIGURE %s_end_ns %0d", label, int'($realtime));
    if (source_size(0) == 0 || source_size(1) == 0)
      fail($sformatf("%s: a stream ran dry inside the window", label));
    rate = real'(bytes_in[0] + bytes_in[1] - start_bytes) / (real'(cycle - start_cycle) * period_ns);
    $display("  %s: %0d bytes in %0d cycles, host_in %0d, buf_in %0d", label,
             bytes_in[0] + bytes_in[1] - start_bytes, cycle - start_cycle,
             bytes_in[0] - write_bytes, bytes_in[1] - read_bytes);
  endtask

  task automatic check_rate(string label, real rate, real floor);
    if (rate < floor)
      fail($sformatf("%s: %0.2f bytes/ns, below %0.2f", label, rate, floor));
  endtask

  task automatic measure(string figure, int run, int window);
    real rate;
    measure_window(figure, run, window, 200, 1, rate);
    $display("FIGURE %s %0.2f", figure, rate);
    check_rate(figure, rate, RATE_FLOOR);
    drain(figure, 10000);
  endtask

  task automatic test_workload();
    real rate;
    power_on();
    program_formats();
    $display("workload: beat-interleaved commands, eight per direction");
    measure("bytes_per_ns", 1, 2000);
    $display("workload: 256-byte runs per command");
    measure("bytes_per_ns_256", 8, 1500);

    // Print this rate as a progress line, to keep the sign-off record's figures as they are.
    $display("workload: 256-byte write runs at an odd dword, 256-byte read runs");
    measure_window("odd_dword_256", 8, 1200, 200, 0, rate, 1);
    $display("  odd_dword_256: %0.2f bytes/ns", rate);
    check_rate("odd_dword_256", rate, RATE_FLOOR);
    drain("odd_dword_256", 10000);
  endtask

  // Latency: one command per slice and direction at a time
  // Beats are paced at half the slice rate, so that a command never queues behind its own beats.
  task automatic test_latency();
    beat_t beats [$];
    logic [5:0] format;
    int sectors;
    span_t spans [$];
    power_on();
    program_formats();
    latency_on = 1;
    for (int f = 0; f < 16; f++) begin
      format = format_of(f);
      sectors = format[2] ? 1 : 4;
      for (int s = 0; s < 4; s++) begin
        beats.delete();
        beats = build_write(new_tag(0, s), f, format, sectors, 0, 0, 3);
        send(0, beats);
        beats.delete();
        beats = build_read(new_tag(1, (s + 1) % 4), f, format, sectors, 0, 0, 3);
        send(1, beats);
        drain($sformatf("latency %s slice %0d", format_name(format), s), 4000);
      end
    end

    latency_on = 0;
    report_latency("latency");

    // runs with a residue in every beat, held to the bound on their own
    for (int d = 0; d < 2; d++)
      for (int s = 0; s < 4; s++)
        latency_worst[d][s] = -1;
    latency_on = 1;
    for (int s = 0; s < 4; s++) begin
      beats.delete();
      beats = build_write(new_tag(0, s), 1, format_of(1), 2, 12, 0, 3);
      send(0, beats);
      beats.delete();
      spans.delete();
      spans.push_back('{0, 0, 4});
      spans.push_back('{0, 4, 1040});
      beats = build_pieces(new_tag(0, (s + 2) % 4), 5, spans, 20, 3);
      send(0, beats);
      drain($sformatf("latency misaligned slice %0d", s), 4000);
    end
    latency_on = 0;
    report_latency("latency_misaligned");
    latency_after_runs();
  endtask

  // A 256-byte run of one command, then its next beat into the queue that the run has
  // just emptied. The beat is sent 1 to 4 cycles after the run's last words have left,
  // so no beat of its own is still ahead of it, and it is timed alone.
  localparam int RUN_BEATS = 8;

  task automatic latency_after_runs();
    beat_t beats [$];
    logic [7:0] tag;
    int key;
    int guard;
    for (int d = 0; d < 2; d++)
      for (int s = 0; s < 4; s++)
        latency_worst[d][s] = -1;
    latency_on = 1;
    timed_from_beat = RUN_BEATS;
    for (int gap = 0; gap < 4; gap++)
      for (int d = 0; d < 2; d++)
        for (int s = 0; s < 4; s++) begin
          beats.delete();
          tag = new_tag(d, s);
          key = command_key(d, tag);
          if (d == 0)
            beats = build_write(tag, 0, format_of(0), 1, 0);
          else
            beats = build_read(tag, 0, format_of(0), 1, 0);
          for (int i = 0; i < RUN_BEATS; i++)
            source_push(d, beats.pop_front());

          // wait for the run's words at the output
          guard = 0;
          while (!(commands.exists(key) && commands[key].received >= RUN_BEATS * 4) && guard < 500) begin
            wait_cycles(1);
            guard++;
          end
          if (guard >= 500)
            fail($sformatf("latency after a run: the run of tag 0x%02h never left", tag));
          beats[0].gap = gap;
          for (int i = 1; i < beats.size(); i++)
            beats[i].gap = 3;
          send(d, beats);
          drain($sformatf("latency after a run, direction %0d slice %0d, %0d idle cycles", d, s,
                          gap), 2000);
        end
    latency_on = 0;
    timed_from_beat = 0;
    report_latency("latency_after_run", 0);
    latency_at_queue_empty();
  endtask

  // A slice issues one slice beat a cycle, so the last half of an 8-beat run issues
  // 17 edges after the run's first capture. A beat taken 8 to 11 cycles after the
  // run's last beat is written at or after that edge, into an empty queue.
  task automatic latency_at_queue_empty();
    beat_t beats [$];
    for (int d = 0; d < 2; d++)
      for (int s = 0; s < 4; s++)
        latency_worst[d][s] = -1;
    latency_on = 1;
    timed_from_beat = RUN_BEATS;
    for (int gap = 8; gap < 12; gap++)
      for (int d = 0; d < 2; d++)
        for (int s = 0; s < 4; s++) begin
          beats.delete();
          if (d == 0)
            beats = build_write(new_tag(0, s), 0, format_of(0), 1, 0);
          else
            beats = build_read(new_tag(1, s), 0, format_of(0), 1, 0);
          beats[RUN_BEATS].gap = gap;
          for (int i = RUN_BEATS + 1; i < beats.size(); i++)
            beats[i].gap = 3;
          send(d, beats);
          drain($sformatf("latency at an emptied queue, direction %0d slice %0d, %0d idle cycles",
                          d, s, gap), 2000);
        end
    latency_on = 0;
    timed_from_beat = 0;
    report_latency("latency_at_queue_empty", 0);
  endtask

  task automatic report_latency(string figure, bit figures = 1);
    int worst;
    int spread;
    int high;
    int low;
    worst = 0;
    spread = 0;
    for (int d = 0; d < 2; d++) begin
      high = 0;
      low = INFINITE;
      for (int s = 0; s < 4; s++) begin
        if (latency_worst[d][s] < 0)
          continue;
        $display("  %s %s slice %0d: %0d cycles", figure, d ? "read" : "write", s,
                 latency_worst[d][s]);
        if (latency_worst[d][s] > high)
          high = latency_worst[d][s];
        if (latency_worst[d][s] < low)
          low = latency_worst[d][s];
      end
      if (high > worst)
        worst = high;
      if (low != INFINITE && high - low > spread)
        spread = high - low;
    end
    for (int f = 0; f < 16; f++)
      if (latency_format[0][format_of(f)] >= 0 || latency_format[1][format_of(f)] >= 0)
        $display("  %s %s: write %0d, read %0d cycles", figure, format_name(format_of(f)),
                 latency_format[0][format_of(f)], latency_format[1][format_of(f)]);
    for (int d = 0; d < 2; d++)
      for (int f = 0; f < 64; f++)
        latency_format[d][f] = -1;
    $display("  %0d words timed", latency_words);
    if (figures) begin
      $display("FIGURE %s_cycles %0d", figure, worst);
      $display("FIGURE %s_spread_cycles %0d", figure, spread);
    end else begin
      $display("  %s: %0d cycles, spread %0d", figure, worst, spread);
    end
    if (worst > LATENCY_BOUND)
      fail($sformatf("%s: %0d cycles exceeds %0d", figure, worst, LATENCY_BOUND));
    if (spread != 0)
      fail($sformatf("%s: differs by %0d cycles between slices", figure, spread));
  endtask

  // Formats: every format both ways, reads with metadata lines
  function automatic int read_sectors(logic [5:0] format);
    if (!format[1] || meta_bytes(format) == 0)
      return format[2] ? 1 : random_range(RANDOM_STIMULUS, 1, 4);
    case ({format[2], format[5:4]})
      3'b0_01: return 6;
      3'b0_10: return 3;
      3'b0_11: return 2;
      3'b1_01: return 2;
      3'b1_10: return 1;
      default: return 1;
    endcase
  endfunction

  task automatic test_formats();
    beat_t beats [$];
    logic [5:0] format;
    int slice;
    power_on();
    program_formats();
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_percent[0] = 75;
    ready_percent[1] = 75;
    for (int group = 0; group < 16; group += 4) begin
      for (int i = 0; i < 4; i++) begin
        format = format_of(group + i);
        slice = random_range(RANDOM_STIMULUS, 0, 3);
        lane[i].delete();
        lane[i] = build_write(new_tag(0, slice), group + i, format,
                              format[2] ? 1 : random_range(RANDOM_STIMULUS, 1, 4),
                              random_range(RANDOM_STIMULUS, 0, 2), random_range(RANDOM_STIMULUS, 0, 1));
      end
      mix_lanes(0, 4, 4, 1);
      for (int i = 0; i < 4; i++) begin
        format = format_of(group + i);
        slice = random_range(RANDOM_STIMULUS, 0, 3);
        lane[i].delete();
        lane[i] = build_read(new_tag(1, slice), group + i, format, read_sectors(format),
                             random_range(RANDOM_STIMULUS, 0, 2));
      end
      mix_lanes(1, 4, 4, 1);
      drain($sformatf("formats %0d to %0d", group, group + 3));
    end

    // more sectors per command in the line formats
    foreach (lane[i])
      lane[i].delete();
    lane[0] = build_read(new_tag(1, 0), 5, format_of(5), 8, 0);
    lane[1] = build_read(new_tag(1, 1), 9, format_of(9), 5, 1);
    lane[2] = build_read(new_tag(1, 2), 7, format_of(7), 5, 0);
    lane[3] = build_read(new_tag(1, 3), 13, format_of(13), 3, 2);
    mix_lanes(1, 4, 2, 1);
    lane[0] = build_write(new_tag(0, 0), 5, format_of(5), 5, 1);
    lane[1] = build_write(new_tag(0, 1), 9, format_of(9), 5, 1);
    lane[2] = build_write(new_tag(0, 2), 7, format_of(7), 2, 1);
    lane[3] = build_write(new_tag(0, 3), 4, format_of(4), 2, 1, 1);
    mix_lanes(0, 4, 2, 1);
    drain("formats, longer commands");

    // read data beats across the ends of sectors whose metadata is staged
    foreach (lane[i])
      lane[i].delete();
    lane[0] = build_read(new_tag(1, 0), 9, format_of(9), 6, 1, 0, 0, 1);
    lane[1] = build_read(new_tag(1, 1), 5, format_of(5), 8, 1, 0, 0, 1);
    lane[2] = build_read(new_tag(1, 2), 9, format_of(9), 4, 24, 0, 0, 1);
    lane[3] = build_read(new_tag(1, 3), 11, format_of(11), 4, 1, 0, 0, 1);
    mix_lanes(1, 4, 2, 1);
    lane[0] = build_read(new_tag(1, 0), 5, format_of(5), 5, 24, 0, 0, 1);
    lane[1] = build_read(new_tag(1, 1), 7, format_of(7), 3, 1, 0, 0, 1);
    lane[2] = build_read(new_tag(1, 2), 13, format_of(13), 2, 1, 0, 0, 1);
    lane[3] = build_read(new_tag(1, 3), 9, format_of(9), 5, 2, 0, 1, 1);
    mix_lanes(1, 4, 3, 1);
    drain("formats, read beats across sector ends");

    // a broken line order answers with error
    beats.delete();
    beats = build_read(new_tag(1, 2), 5, format_of(5), 4, 0, 1);
    send(1, beats);
    drain("formats, late metadata line");

    // a data beat across the end of sector 0 ahead of the line that holds its metadata
    beats.delete();
    beats = build_read(new_tag(1, 1), 9, format_of(9), 4, 0);
    begin
      int position;
      beat_t swap;
      position = -1;
      foreach (beats[i])
        if (position < 0 && beats[i].kind)
          position = i;
      beats[position - 1].length = 24;
      beats[position + 1].offset = 504;
      swap = beats[position];
      beats[position] = beats[position + 1];
      beats[position + 1] = swap;
    end
    send(1, beats);
    drain("formats, data beat across a sector before its line");
  endtask

  // Pieces: out-of-order descriptors with boundaries inside words
  task automatic test_pieces();
    beat_t beats [$];
    span_t spans [$];
    int cuts [$];
    int order [$];
    logic [5:0] separate;
    logic [5:0] separate8;
    logic [5:0] extended8;
    power_on();
    program_formats();
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 80;
    separate = format_code(0, 512, 0);
    separate8 = format_code(0, 512, 8);
    extended8 = format_code(1, 512, 8);

    // three unjoined boundaries
    cuts = '{0, 100, 200, 300, 400, 500, 600, 1024};
    order = '{1, 3, 5, 0, 2, 4, 6};
    span_list(spans, 0, cuts, order);
    beats.delete();
    beats = build_pieces(new_tag(0, 0), nsid_of(separate), spans, 0);
    send(0, beats);

    // a fourth unjoined boundary: its dword is discarded, the rest waits at last
    cuts = '{0, 100, 200, 300, 400, 500, 600, 700, 712, 800, 1024};
    order = '{1, 3, 5, 7, 8, 0, 2, 4, 6, 9};
    span_list(spans, 0, cuts, order);
    beats.delete();
    begin
      logic [7:0] tag;
      tag = new_tag(0, 1);
      foreach (spans[i])
        build_span(beats, tag, nsid_of(separate), spans[i], spans[i].start == 700 ? 12 : 0, 4, 0);
    end
    finish_command(beats);
    send(0, beats);

    // join right behind the hold
    spans.delete();
    spans.push_back('{0, 20, 36});
    spans.push_back('{0, 16, 20});
    spans.push_back('{0, 0, 16});
    spans.push_back('{0, 36, 512});
    beats.delete();
    beats = build_pieces(new_tag(0, 2), nsid_of(separate), spans, 0);
    send(0, beats);
    spans[3].stop = 1040;
    beats.delete();
    beats = build_pieces(new_tag(0, 3), nsid_of(extended8), spans, 2);
    send(0, beats);
    drain("pieces: three unjoined, a fourth, join behind a hold");

    // reverse order
    cuts = '{0, 12, 100, 204, 308, 412, 512, 1024};
    order = '{6, 5, 4, 3, 2, 1, 0};
    span_list(spans, 0, cuts, order);
    beats.delete();
    beats = build_pieces(new_tag(0, 0), nsid_of(separate), spans, 0);
    send(0, beats);

    // dwords left waiting at last
    spans.delete();
    spans.push_back('{0, 0, 20});
    spans.push_back('{0, 24, 32});
    beats.delete();
    beats = build_pieces(new_tag(0, 1), nsid_of(separate), spans, 0);
    send(0, beats);
    spans.delete();
    spans.push_back('{0, 104, 512});
    spans.push_back('{0, 0, 100});
    beats.delete();
    beats = build_pieces(new_tag(0, 2), nsid_of(separate), spans, 1);
    send(0, beats);

    // a change of kind ends a piece
    spans.delete();
    spans.push_back('{0, 0, 12});
    spans.push_back('{1, 0, 12});
    spans.push_back('{0, 12, 2048});
    spans.push_back('{1, 12, 32});
    beats.delete();
    beats = build_pieces(new_tag(0, 3), nsid_of(separate8), spans, 1);
    send(0, beats);
    drain("pieces: reverse order, waiting at last, change of kind");

    // extended-LBA host pieces split inside metadata words
    cuts = '{0, 516, 1036, 1040};
    order = '{0, 2, 1};
    span_list(spans, 0, cuts, order);
    beats.delete();
    beats = build_pieces(new_tag(0, 0), nsid_of(extended8), spans, 0);
    send(0, beats);
    cuts = '{0, 260, 524, 1036, 1560};
    order = '{3, 1, 2, 0};
    span_list(spans, 0, cuts, order);
    beats.delete();
    beats = build_pieces(new_tag(0, 1), nsid_of(extended8), spans, 1);
    send(0, beats);

    // single-dword pieces
    spans.delete();
    spans.push_back('{0, 4, 8});
    spans.push_back('{0, 12, 16});
    spans.push_back('{0, 8, 12});
    spans.push_back('{0, 0, 4});
    spans.push_back('{0, 16, 512});
    beats.delete();
    beats = build_pieces(new_tag(0, 2), nsid_of(separate), spans, 1);
    send(0, beats);
    drain("pieces: extended-LBA, single dwords");

    // extended-LBA runs at high offsets, in two pieces split inside a word
    begin
      int nsids [9];
      int units [9];
      int unit;
      int start;
      int stop;
      int cut;
      nsids = '{5, 9, 13, 5, 9, 13, 7, 11, 15};
      units = '{4031, 991, 3639, -1, -1, -1, -1, -1, -1};
      foreach (nsids[i]) begin
        unit = unit_bytes(format_of(nsids[i]));
        if (units[i] >= 0) begin
          start = units[i] * unit;
          stop = start + 3 * unit;
        end else begin
          // up to the last byte of the host address space
          start = ((1 << 24) / unit - 1) * unit;
          stop = 1 << 24;
        end
        cut = start + ((stop - start) / 16) * 8 + 4;
        spans.delete();
        spans.push_back('{0, cut, stop});
        spans.push_back('{0, start, cut});
        beats.delete();
        beats = build_pieces(new_tag(0, i % 4), nsids[i], spans, 1);
        send(0, beats);
        if (i % 4 == 3)
          drain("pieces: high offsets");
      end
      drain("pieces: high offsets");
    end
  endtask

  // Bypass distances and edge-store bank conflicts
  function automatic void filler(int slice, int count);
    lane[slice].delete();
    lane[slice] = build_write(new_tag(0, slice), 1, format_of(1), count, 0);
  endfunction

  task automatic test_bypass();
    beat_t a [$];
    beat_t beats [$];
    span_t spans [$];
    int cuts [$];
    int order [$];
    int pick;
    power_on();
    program_formats();

    // AA, AxA, AxxA, AxxxA with other-slice beats between
    for (int distance = 1; distance <= 4; distance++) begin
      a.delete();
      a = build_write(new_tag(0, 0), 1, format_of(1), 1, 12);
      for (int s = 1; s < 4; s++)
        filler(s, 3);
      pick = 1;
      foreach (a[i]) begin
        source_push(0, a[i]);
        for (int k = 1; k < distance; k++) begin
          if (lane[pick].size() > 0)
            source_push(0, lane[pick].pop_front());
          pick = pick % 3 + 1;
        end
      end
      mix_lanes(0, 4, 1);
      drain($sformatf("bypass distance %0d, other slices between", distance));
    end

    // the same with idle cycles, 32-byte misaligned beats and joins behind holds
    for (int distance = 1; distance <= 4; distance++) begin
      spans.delete();
      spans.push_back('{0, 0, 4});
      spans.push_back('{0, 4, 1024});
      beats.delete();
      beats = build_pieces(new_tag(0, 1), 1, spans, 0, distance - 1);
      send(0, beats);
      beats.delete();
      beats = build_read(new_tag(1, 2), 5, format_of(5), 4, 2, 0, distance - 1);
      send(1, beats);

      spans.delete();
      spans.push_back('{0, 20, 36});
      spans.push_back('{0, 16, 20});
      spans.push_back('{0, 0, 16});
      spans.push_back('{0, 36, 512});
      beats.delete();
      beats = build_pieces(new_tag(0, 3), 1, spans, 0);
      for (int s = 0; s < 3; s++)
        filler(s, 1);
      source_push(0, beats.pop_front());
      pick = 0;
      for (int k = 1; k < distance; k++) begin
        source_push(0, lane[pick].pop_front());
        pick = (pick + 1) % 3;
      end
      foreach (beats[i])
        source_push(0, beats[i]);
      mix_lanes(0, 3, 1);
      drain($sformatf("bypass distance %0d, gaps and joins", distance));
    end

    // four commands with holds and misaligned runs in one slice, with staged reads beside them
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 85;
    cuts.delete();
    for (int c = 0; c < 512; c += 40)
      cuts.push_back(c == 0 ? 0 : c + 4);
    cuts.push_back(1024);
    order.delete();
    for (int p = 0; p + 1 < cuts.size() - 1; p += 2) begin
      order.push_back(p + 1);
      order.push_back(p);
    end
    if (cuts.size() % 2 == 0)
      order.push_back(cuts.size() - 2);
    for (int slice = 0; slice < 4; slice++) begin
      span_list(spans, 0, cuts, order);
      lane[0].delete();
      lane[0] = build_pieces(new_tag(0, slice), 1, spans, 2);
      lane[1].delete();
      lane[1] = build_write(new_tag(0, slice), 1, format_of(1), 2, 12);
      spans.delete();
      spans.push_back('{0, 0, 4});
      spans.push_back('{0, 4, 1036});
      spans.push_back('{0, 1036, 1040});
      lane[2].delete();
      lane[2] = build_pieces(new_tag(0, slice), 5, spans, 20);
      span_list(spans, 0, cuts, order);
      lane[3].delete();
      lane[3] = build_pieces(new_tag(0, slice), 1, spans, 1);
      mix_lanes(0, 4, 1);
      beats.delete();
      beats = build_read(new_tag(1, slice), 5, format_of(5), 8, 1);
      send(1, beats);
      beats.delete();
      beats = build_read(new_tag(1, slice), 9, format_of(9), 4, 0);
      send(1, beats);
      drain($sformatf("bypass: bank conflicts in slice %0d", slice));
    end

    // single-dword holds and their joins from several commands, back to back in one slice
    ready_mode[0] = READY_ALWAYS;
    for (int slice = 0; slice < 4; slice++)
      for (int lanes = 2; lanes <= 4; lanes += 2) begin
        for (int l = 0; l < lanes; l++) begin
          spans.delete();
          spans.push_back('{0, 4, 8});
          spans.push_back('{0, 12, 16});
          spans.push_back('{0, 20, 24});
          spans.push_back('{0, 0, 4});
          spans.push_back('{0, 8, 12});
          spans.push_back('{0, 16, 20});
          spans.push_back('{0, 28, 32});
          spans.push_back('{0, 24, 28});
          spans.push_back('{0, 32, 96});
          lane[l].delete();
          lane[l] = build_pieces(new_tag(0, slice), 0, spans, 1);
        end
        mix_lanes(0, lanes, 1);
        drain($sformatf("bypass: hold runs of %0d commands in slice %0d", lanes, slice));
      end
    posted_drain_before_join();
    for (int slice = 0; slice < 4; slice++) begin
      posted_pair_before_joins(slice);
      posted_line_drain(slice);
    end
  endtask

  // posted drain before join
  // B holds dword 1 in bank 0 at S4 on the edge at which A's dword 2 reads that bank, so
  // the hold is posted. B's dword 0 reads bank 0 at S1 on the next edge, with the hold
  // still posted, and the bank drains it on the edge after, when nothing reads it. The
  // timing needs an idle slice and one empty cycle ahead of A's dword 2.
  task automatic posted_drain_before_join();
    logic [7:0] tag_a;
    logic [7:0] tag_b;
    beat_t b [$];
    beat_t a [$];
    span_t spans [$];
    tag_b = new_tag(0, 0);
    tag_a = new_tag(0, 0);

    // build both commands as pieces
    spans.delete();
    spans.push_back('{0, 4, 12});
    spans.push_back('{0, 0, 4});
    spans.push_back('{0, 12, 512});
    b = build_pieces(tag_b, 0, spans, 0);
    spans.delete();
    spans.push_back('{0, 12, 16});
    spans.push_back('{0, 8, 12});
    spans.push_back('{0, 0, 8});
    spans.push_back('{0, 16, 512});
    a = build_pieces(tag_a, 0, spans, 0);

    // send B 1-2, A 3, a gap, A 2, B 0, then the rest of both
    wait_cycles(20);
    source_push(0, b.pop_front());
    source_push(0, a.pop_front());
    a[0].gap = 1;
    source_push(0, a.pop_front());
    source_push(0, b.pop_front());
    foreach (a[i])
      source_push(0, a[i]);
    foreach (b[i])
      source_push(0, b[i]);
    drain("bypass: posted drain before join");
  endtask

  // write tag whose local tag has bit 2 clear
  function automatic logic [7:0] new_tag_bit2_clear(int slice);
    logic [7:0] tag;
    tag = new_tag(0, slice);
    while (tag[4])
      tag = new_tag(0, slice);
    return tag;
  endfunction

  // posted pair before joins
  // A and B hold dword 3 in slot 1 on two edges in a row, each while a dword 5 beat reads
  // the store at S1, so bank 1's posted-write buffer fills and drains over the next two
  // edges. Both local tags have bit 2 clear, so a wrong address bit moves the word. The
  // joins of dwords 2 come long after and must find both words in the array.
  task automatic posted_pair_before_joins(int slice);
    logic [7:0] tag_a;
    logic [7:0] tag_b;
    beat_t a [$];
    beat_t b [$];
    beat_t c [$];
    span_t spans [$];
    tag_a = new_tag_bit2_clear(slice);
    tag_b = new_tag_bit2_clear(slice);

    // build both commands as single-dword pieces, then the rest
    spans.delete();
    spans.push_back('{0, 4, 8});
    spans.push_back('{0, 12, 16});
    spans.push_back('{0, 20, 24});
    spans.push_back('{0, 0, 4});
    spans.push_back('{0, 8, 12});
    spans.push_back('{0, 16, 20});
    spans.push_back('{0, 24, 512});
    a = build_pieces(tag_a, 0, spans, 2);
    b = build_pieces(tag_b, 0, spans, 2);
    c = build_write(new_tag(0, slice), 1, format_of(1), 1, 2);

    // hold slot 0 of each, apart
    wait_cycles(20);
    a[0].gap = 8;
    source_push(0, a.pop_front());
    b[0].gap = 8;
    source_push(0, b.pop_front());

    // slot 1 holds of A and B, an aligned beat, then both dword 5 beats
    a[0].gap = 8;
    source_push(0, a.pop_front());
    source_push(0, b.pop_front());
    source_push(0, c.pop_front());
    source_push(0, a.pop_front());
    source_push(0, b.pop_front());

    // join well after the drains
    a[0].gap = 16;
    foreach (a[i])
      source_push(0, a[i]);
    foreach (b[i])
      source_push(0, b[i]);
    foreach (c[i])
      source_push(0, c[i]);
    drain($sformatf("bypass: posted pair before joins in slice %0d", slice));
  endtask

  // posted line drain
  // The second half of X's first line stages words 2 and 3 at S4 on the edge at which
  // Y's sector-end beat reads the store, so banks 2 and 3 post them. The beat after is a
  // line beat that reads nothing, so both banks must drain on the next edge. X's later
  // sector ends need those staged words.
  task automatic posted_line_drain(int slice);
    beat_t x [$];
    beat_t y [$];
    x = build_read(new_tag(1, slice), 5, format_of(5), 4, 0);
    y = build_read(new_tag(1, slice), 5, format_of(5), 4, 2);

    // Y up to its last three data beats, X's first sector and line, then Y's sector end
    wait_cycles(20);
    for (int i = 0; i < 29; i++)
      source_push(1, y.pop_front());
    for (int i = 0; i < 17; i++)
      source_push(1, x.pop_front());
    for (int i = 0; i < 3; i++)
      source_push(1, y.pop_front());

    // the rest of both
    foreach (y[i])
      source_push(1, y[i]);
    foreach (x[i])
      source_push(1, x[i]);
    drain($sformatf("bypass: posted line drain in slice %0d", slice));
  endtask

  // Backpressure: long stalls with traffic in flight
  task automatic load_mixed(int commands);
    logic [5:0] format;
    int f;
    for (int l = 0; l < commands; l++) begin
      f = random_range(RANDOM_STIMULUS, 0, 15);
      format = format_of(f);
      lane[l].delete();
      lane[l] = build_write(new_tag(0, l % 4), f, format, format[2] ? 1 : 2,
                            random_range(RANDOM_STIMULUS, 0, 2), 1);
    end
    mix_lanes(0, commands, 2, 1);
    for (int l = 0; l < commands; l++) begin
      f = random_range(RANDOM_STIMULUS, 0, 15);
      format = format_of(f);
      lane[l].delete();
      lane[l] = build_read(new_tag(1, (l + 1) % 4), f, format, format[2] ? 1 : 2,
                           random_range(RANDOM_STIMULUS, 0, 2));
    end
    mix_lanes(1, commands, 2, 1);
  endtask

  task automatic test_backpressure();
    power_on();
    program_formats();
    load_mixed(8);
    wait_cycles(40);
    $display("backpressure: buf_out stalled");
    ready_mode[0] = READY_NEVER;
    wait_cycles(300);
    if (host_in_ready !== 1'b0)
      $display("  host_in_ready still high after 300 stalled cycles");
    ready_mode[0] = READY_ALWAYS;
    wait_cycles(20);
    $display("backpressure: host_out stalled");
    ready_mode[1] = READY_NEVER;
    wait_cycles(300);
    ready_mode[1] = READY_ALWAYS;
    wait_cycles(10);
    $display("backpressure: both stalled");
    ready_mode[0] = READY_NEVER;
    ready_mode[1] = READY_NEVER;
    wait_cycles(200);
    ready_mode[0] = READY_BURSTS;
    ready_mode[1] = READY_BURSTS;
    drain("backpressure, stalls", 12000);
    load_mixed(8);
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_percent[0] = 30;
    ready_percent[1] = 50;
    drain("backpressure, random ready", 12000);

    // reads whose sector ends take staged metadata along, with host_out stalled
    for (int slice = 0; slice < 4; slice++) begin
      for (int l = 0; l < 4; l++) begin
        lane[l].delete();
        lane[l] = build_read(new_tag(1, slice), l % 2 ? 9 : 5, format_of(l % 2 ? 9 : 5), 8, l % 2, 0, 0, l >= 2);
      end
      ready_mode[1] = READY_NEVER;
      mix_lanes(1, 4, 2, 1);
      wait_cycles(300);
      ready_mode[1] = READY_BURSTS;
      drain($sformatf("backpressure, staged reads on slice %0d", slice), 12000);
    end
    staged_ends_stalled();
    turns_after_stall();
    stall_one_direction(1);
    stall_one_direction(0);
    formats_at_arrival();
  endtask

  // Format at the first beat's arrival
  // A command takes its format from the table when its first beat is taken at the pins.
  // That beat is held in the input skid behind a full slice while its entry is rewritten,
  // with the W transfer long after the beat and the B response before it moves on.
  localparam int ARRIVAL_SLICE = 2;
  localparam int ARRIVAL_NSID = 7;
  localparam int QUIET_CYCLES = 40;

  function automatic beat_list_t build_command(int direction, logic [7:0] tag, int nsid,
                                               logic [5:0] format, int sectors);
    if (direction == 0)
      return build_write(tag, nsid, format, sectors, 0);
    return build_read(tag, nsid, format, sectors, 0);
  endfunction

  // wait until the stream has taken no beat for a while
  task automatic wait_quiet(int direction);
    int taken;
    int still;
    taken = bytes_in[direction];
    still = 0;
    while (still < QUIET_CYCLES) begin
      wait_cycles(1);
      if (bytes_in[direction] != taken) begin
        taken = bytes_in[direction];
        still = 0;
      end else begin
        still++;
      end
    end
  endtask

  function automatic bit input_ready(int direction);
    return direction ? buf_in_ready === 1'b1 : host_in_ready === 1'b1;
  endfunction

  function automatic string input_name(int direction);
    if (direction)
      return "buf_in";
    return "host_in";
  endfunction

  // count the beats that the slice takes behind a stalled output
  task automatic arrival_depth(int direction, output int depth);
    logic [7:0] tag;
    tag = new_tag(direction, ARRIVAL_SLICE);
    ready_mode[direction] = READY_NEVER;
    send(direction, build_command(direction, tag, 0, format_code(0, 4096, 0), 1));
    wait_quiet(direction);
    depth = commands[command_key(direction, tag)].beats_in;
    ready_mode[direction] = READY_ALWAYS;
    drain($sformatf("backpressure: %s takes %0d beats of one slice behind a stall",
                    input_name(direction), depth), 4000);
  endtask

  task automatic format_at_arrival(int direction, int depth, logic [5:0] opening,
                                   logic [5:0] written);
    string label;
    logic [7:0] filler_tag;
    logic [7:0] tag;
    beat_t filler [$];
    beat_t held [$];
    int key;
    int taken;
    label = $sformatf("backpressure: %s on %s opened as %s, entry rewritten to %s behind its first beat",
                      direction ? "read" : "write", input_name(direction), format_name(opening),
                      format_name(written));
    $display("%s", label);
    set_format(ARRIVAL_NSID, opening);
    filler_tag = new_tag(direction, ARRIVAL_SLICE);
    tag = new_tag(direction, ARRIVAL_SLICE);
    key = command_key(direction, tag);

    // fill the slice to one beat short, then the first beat of the command
    ready_mode[direction] = READY_NEVER;
    filler = build_command(direction, filler_tag, 0, format_code(0, 4096, 0), 1);
    held = build_command(direction, tag, ARRIVAL_NSID, format_code(1, 512, 8), 1);
    for (int i = 0; i < depth - 1; i++)
      source_push(direction, filler.pop_front());
    source_push(direction, held.pop_front());
    wait_quiet(direction);
    if (!commands.exists(key) || commands[key].beats_in != 1 || input_ready(direction)) begin
      fail($sformatf("%s: the first beat is not held behind a full slice", label));
    end else begin
      taken = bytes_in[direction];
      $display("  first beat taken at edge %0d, table write from edge %0d", commands[key].open_cycle,
               cycle + 1);
      set_format(ARRIVAL_NSID, written);
      if (bytes_in[direction] != taken || input_ready(direction))
        fail($sformatf("%s: the slice moved ahead of the B response", label));
    end

    // the rest of both commands
    send(direction, held);
    send(direction, filler);
    ready_mode[direction] = READY_ALWAYS;
    drain(label, 4000);
  endtask

  task automatic formats_at_arrival();
    int depth [2];
    logic [5:0] extended;
    logic [5:0] separate;
    extended = format_code(1, 512, 8);
    separate = format_code(0, 512, 16);
    set_format(0, format_code(0, 4096, 0));
    for (int direction = 0; direction < 2; direction++)
      arrival_depth(direction, depth[direction]);

    // another format, then invalid, then valid from invalid
    for (int direction = 0; direction < 2; direction++)
      format_at_arrival(direction, depth[direction], extended, separate);
    for (int direction = 0; direction < 2; direction++)
      format_at_arrival(direction, depth[direction], extended, 6'h00);
    for (int direction = 0; direction < 2; direction++)
      format_at_arrival(direction, depth[direction], 6'h00, extended);
    set_format(0, format_of(0));
    set_format(ARRIVAL_NSID, format_of(ARRIVAL_NSID));
  endtask

  // One output is held off until its direction's queues and credits are full, while
  // the other direction brings 256-byte runs. The flowing direction then has every
  // slice to itself, and a run of 16 slice beats drains from its queue within the
  // 32 cycles before its slice's next run, so only the stream limits it. It must keep
  // half the workload floor, the same 98% of its 32 bytes/ns, in and out.
  localparam int STALL_FILL = 200;
  localparam int STALL_WINDOW = 400;

  task automatic stall_one_direction(int stalled);
    int flowing;
    int held_bytes;
    int in_bytes;
    int out_bytes;
    int start_cycle;
    real in_rate;
    real out_rate;
    string label;
    flowing = 1 - stalled;
    if (stalled)
      label = "backpressure: host_out stalled, writes in runs";
    else
      label = "backpressure: buf_out stalled, reads in runs";
    $display("%s", label);
    ready_mode[stalled] = READY_NEVER;
    fill_workload(stalled, 160, 8);
    fill_workload(flowing, STALL_FILL + STALL_WINDOW + 200, 8);
    wait_cycles(STALL_FILL);

    // measure while the stalled side is full
    held_bytes = bytes_in[stalled];
    in_bytes = bytes_in[flowing];
    out_bytes = bytes_out[flowing];
    start_cycle = cycle;
    wait_cycles(STALL_WINDOW);
    in_rate = real'(bytes_in[flowing] - in_bytes) / (real'(cycle - start_cycle) * period_ns);
    out_rate = real'(bytes_out[flowing] - out_bytes) / (real'(cycle - start_cycle) * period_ns);
    $display("  flowing side %0.2f bytes/ns in, %0.2f out, stalled side took %0d bytes",
             in_rate, out_rate, bytes_in[stalled] - held_bytes);
    if (bytes_in[stalled] != held_bytes || source_size(stalled) == 0)
      fail($sformatf("%s: the stalled side took %0d bytes and has %0d beats left, so it never filled",
                     label, bytes_in[stalled] - held_bytes, source_size(stalled)));
    if (source_size(flowing) == 0)
      fail($sformatf("%s: the flowing stream ran dry", label));
    check_rate($sformatf("%s, input", label), in_rate, RATE_FLOOR / 2.0);
    check_rate($sformatf("%s, output", label), out_rate, RATE_FLOOR / 2.0);

    ready_mode[stalled] = READY_ALWAYS;
    drain(label, 12000);
  endtask

  localparam int TURN_BEATS = 24;

  // Every slice fills its merger queues behind stalled outputs. Each entry is one
  // aligned 32-byte beat of one kind, so after the release the round-robin arbiter
  // of each output stream takes the slices in turn, one beat each.
  task automatic turns_after_stall();
    ready_mode[0] = READY_NEVER;
    ready_mode[1] = READY_NEVER;
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < 4; s++) begin
        lane[s].delete();
        if (d == 0)
          lane[s] = build_write(new_tag(0, s), 0, format_of(0), 4, 0);
        else
          lane[s] = build_read(new_tag(1, s), 0, format_of(0), 4, 0);
      end
      mix_lanes(d, 4, 1);
    end
    wait_cycles(300);
    for (int d = 0; d < 2; d++) begin
      turn_slices[d].delete();
      turns_on[d] = 1;
      ready_mode[d] = READY_ALWAYS;
    end
    wait_cycles(40);

    // The stage and the launch buffer were filled while the slices were still
    // loading, so the first three beats are skipped.
    for (int d = 0; d < 2; d++) begin
      string stream;
      turns_on[d] = 0;
      stream = d ? "host_out" : "buf_out";
      $display("  %s slices after the stall: %p", stream, turn_slices[d]);
      if (turn_slices[d].size() < 3 + TURN_BEATS)
        fail($sformatf("%s: %0d beats after the stall, %0d expected", stream,
                       turn_slices[d].size(), 3 + TURN_BEATS));
      else
        for (int i = 4; i < 3 + TURN_BEATS; i++)
          if (turn_slices[d][i] != (turn_slices[d][i - 1] + 1) % 4) begin
            fail($sformatf("%s: beat %0d after the stall is from slice %0d, after slice %0d",
                           stream, i, turn_slices[d][i], turn_slices[d][i - 1]));
            break;
          end
    end
    drain("backpressure, turns after a stall");
  endtask

  // The final beats of eight 512+8 reads on slice 3 all end a staged sector. They are
  // sent back to back while host_out is stalled, so the merger fills with beats that
  // each carry a third word.
  task automatic staged_ends_stalled();
    beat_t ends [$];
    for (int l = 0; l < 8; l++) begin
      lane[l].delete();
      lane[l] = build_read(new_tag(1, 3), 5, format_of(5), 2, 2);
      ends.push_back(lane[l].pop_back());
    end
    ready_mode[1] = READY_ALWAYS;
    mix_lanes(1, 8, 4);
    while (source_size(1) > 0)
      wait_cycles(1);
    wait_cycles(40);
    ready_mode[1] = READY_NEVER;
    foreach (ends[i])
      source_push(1, ends[i]);
    wait_cycles(100);
    ready_mode[1] = READY_ALWAYS;
    drain("backpressure, staged sector ends stalled on slice 3", 4000);
  endtask

  // Two writes back to back, each address ahead of its data by several cycles. The
  // master offers the second address at once, as a pipelining master would.
  task automatic overlapping_writes(logic [11:0] first_address, logic [31:0] first_data,
                                    logic [11:0] second_address, logic [31:0] second_data);
    logic [11:0] addresses [2];
    logic [31:0] values [2];
    logic [1:0] expected [2];
    int address_slot [2];
    int addresses_taken;
    int data_taken;
    int responses;
    int slot;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    addresses = '{first_address, second_address};
    values = '{first_data, second_data};
    foreach (addresses[i])
      expected[i] = (addresses[i] >= 12'h100 && addresses[i] < 12'h180) || addresses[i] == 12'h000
                    || addresses[i] == 12'h010 || addresses[i] == 12'h014
                    || addresses[i] == 12'h018 || addresses[i] == 12'h01C ? 2'b00 : 2'b10;
    addresses_taken = 0;
    data_taken = 0;
    responses = 0;
    slot = 0;
    axi_sync();
    while (responses < 2 && slot < 200) begin
      axi_awvalid = addresses_taken < 2;
      axi_awaddr = addresses[addresses_taken < 2 ? addresses_taken : 1];
      axi_wvalid = data_taken < addresses_taken && slot >= address_slot[data_taken] + 5;
      axi_wdata = values[data_taken < 2 ? data_taken : 1];
      axi_wstrb = 4'hf;
      axi_bready = 1;
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire = axi_wvalid && axi_wready === 1'b1;
      b_fire = axi_bvalid === 1'b1;
      if (b_fire) begin
        if (responses >= data_taken)
          fail("B response before its write's data was taken");
        else if (axi_bresp !== expected[responses])
          fail($sformatf("AXI write 0x%03h response %0d, expected %0d", addresses[responses],
                         axi_bresp, expected[responses]));
        responses++;
      end
      if (aw_fire) begin
        axi_handshake("AW");
        address_slot[addresses_taken] = slot;
        addresses_taken++;
      end
      if (w_fire) begin
        axi_handshake("W");
        data_taken++;
      end
      axi_slot();
      slot++;
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
    if (responses < 2)
      fail($sformatf("overlapping writes to 0x%03h and 0x%03h got %0d responses", first_address,
                     second_address, responses));
    foreach (addresses[i])
      if (addresses[i] >= 12'h100 && addresses[i] < 12'h180 && expected[i] == 2'b00)
        table_shadow[(addresses[i] - 12'h100) / 4] = values[i][5:0] & 6'h37;
  endtask

  // AXI4-Lite slave
  task automatic test_axi();
    logic [31:0] value;
    logic [11:0] unmapped [$];
    beat_t beats [$];
    power_on();

    $display("axi: identifier and reset values");
    read_register(12'h000, ID_VALUE);
    write_register(12'h000, 32'h1234_5678);
    read_register(12'h000, ID_VALUE);
    read_register(12'h010, 0);
    read_register(12'h014, 0);
    read_register(12'h018, 0);
    read_register(12'h01C, 0);
    for (int n = 0; n < 32; n++)
      read_register(12'h100 + 12'(4 * n), 0);

    $display("axi: every table entry, three channel orders, back to back");
    for (int n = 0; n < 32; n++) begin
      value = random_next(RANDOM_STIMULUS);
      write_register(12'h100 + 12'(4 * n), value, n % 3);
    end
    for (int n = 0; n < 32; n++)
      read_register(12'h100 + 12'(4 * n), {26'd0, table_shadow[n]});
    write_register(12'h104, 32'hffff_ffff);
    read_register(12'h104, 32'h37);

    $display("axi: strobe without byte 0");
    write_register(12'h108, 32'h0000_0000, 0, 2'b00, 4'b1110);
    read_register(12'h108, {26'd0, table_shadow[2]});

    // 0x018 and 0x01C hold the error tag captures from release 1.1 and answer OKAY
    $display("axi: unmapped addresses");
    unmapped = '{12'h004, 12'h008, 12'h00c, 12'h020, 12'h024, 12'h0fc, 12'h180, 12'h200,
                 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hffff_ffff, i % 3, 2'b10);
      read_register(unmapped[i], 0, 2'b10);
    end

    $display("axi: error tag registers read-only, idle");
    for (int order = 0; order < 3; order++) begin
      write_register(12'h018, 32'hffff_ffff, order);
      write_register(12'h01C, 32'hffff_ffff, order);
    end
    write_register(12'h018, 32'h8000_00ff, 0, 2'b00, 4'b0001);
    write_register(12'h01C, 32'h8000_00ff, 0, 2'b00, 4'b1000);
    read_register(12'h018, 0);
    read_register(12'h01C, 0);
    read_register(12'h010, 0);
    read_register(12'h014, 0);

    $display("axi: read and write at once");
    fork
      write_register(12'h10c, 32'h13, 1);
      read_register(12'h000, ID_VALUE);
    join
    fork
      read_register(12'h10c, 32'h13);
      write_register(12'h110, 32'h1b, 2);
    join
    read_register(12'h110, 32'h1b & 32'h37);

    $display("axi: a second write address offered while the first write waits for data");
    overlapping_writes(12'h138, 32'h35, 12'h13c, 32'h17);
    overlapping_writes(12'h140, 32'h21, 12'h00c, 32'h3f);
    read_register(12'h138, 32'h35);
    read_register(12'h13c, 32'h17);
    read_register(12'h140, 32'h21);

    $display("axi: table write while a command of that namespace is open");
    program_formats();
    for (int n = 24; n < 32; n++)
      set_format(n, 6'h00);
    beats.delete();
    beats = build_write(new_tag(0, 1), 6, format_of(6), 1, 0);
    for (int i = 0; i < 10; i++)
      source_push(0, beats.pop_front());
    wait_cycles(30);
    set_format(6, format_code(1, 512, 16));
    wait_cycles(4);
    begin
      // commands opened from now on take the new entry
      logic [5:0] saved;
      saved = table_shadow[6];
      send(0, beats);
      beats.delete();
      beats = build_write(new_tag(0, 2), 6, saved, 1, 0);
      send(0, beats);
    end
    drain("axi: open command across a table write");
    beats.delete();
    beats = build_read(new_tag(1, 3), 7, format_of(7), 2, 0);
    for (int i = 0; i < 6; i++)
      source_push(1, beats.pop_front());
    wait_cycles(30);
    set_format(7, 6'h00);
    wait_cycles(4);
    send(1, beats);
    beats.delete();
    beats = build_read(new_tag(1, 0), 7, format_of(7), 1, 0);
    send(1, beats);
    drain("axi: open read across a table write");
    set_format(7, format_of(7));

    $display("axi: error counters");
    read_register(12'h010, 0);
    read_register(12'h014, error_beats_seen[1]);
    for (int i = 0; i < 3; i++) begin
      beats.delete();
      beats = build_write(new_tag(0, i), 30, format_of(1), 1, 0);
      send(0, beats);
    end
    beats.delete();
    beats = build_read(new_tag(1, 2), 31, format_of(1), 1, 0);
    send(1, beats);
    drain("axi: invalid namespace commands");
    $display("  error beats seen: buf_out %0d, host_out %0d", error_beats_seen[0], error_beats_seen[1]);
    read_register(12'h010, error_beats_seen[0]);
    read_register(12'h014, error_beats_seen[1]);
    if (error_beats_seen[0] != 3)
      fail($sformatf("expected 3 buf_out error beats, saw %0d", error_beats_seen[0]));
    check_error_registers("axi: captures after the commands");

    $display("axi: error tag registers read-only, with captures");
    for (int order = 0; order < 3; order++) begin
      write_register(12'h018, 32'h0, order);
      write_register(12'h01C, 32'hffff_ffff, order);
    end
    write_register(12'h018, 32'h7fff_ff00, 0, 2'b00, 4'b0001);
    check_error_registers("axi: captures after writes to them");

    $display("axi: counter clears and the captures");
    write_register(12'h010, 32'h0, 0, 2'b00, 4'b0010);
    read_register(12'h010, 3);
    check_error_registers("axi: BUF_ERRORS write without byte 0");
    write_register(12'h010, 32'h0, 1, 2'b00, 4'b0001);
    read_register(12'h010, 0);
    read_register(12'h018, 0);
    read_register(12'h014, error_beats_seen[1]);
    check_error_registers("axi: BUF_ERRORS cleared");
    write_register(12'h014, 32'hffff_ffff, 2);
    read_register(12'h014, 0);
    read_register(12'h01C, 0);
    check_error_registers("axi: HOST_ERRORS cleared");
  endtask

  // Resets
  task automatic reset_core_for(int length);
    assert_core();
    repeat (length - 1)
      @(negedge clk);
    release_core();
  endtask

  // present one single-beat command on each stream for the edges just after a release
  task automatic present_after_release(int nsid);
    beat_t beats [$];
    beats.delete();
    beats = build_write(new_tag(0, 1), nsid, format_of(1), 1, 0);
    source_push(0, beats[0]);
    source_write[0].last = 1;
    source_write[0].length = 32;
    beats.delete();
    beats = build_read(new_tag(1, 2), nsid, format_of(1), 1, 0);
    source_push(1, beats[0]);
    source_read[0].last = 1;
    source_read[0].length = 32;
  endtask

  task automatic check_table_cleared();
    for (int n = 0; n < 32; n++)
      read_register(12'h100 + 12'(4 * n), 0);
    read_register(12'h010, error_beats_seen[0]);
    read_register(12'h014, error_beats_seen[1]);
    check_error_registers("resets: counters and captures");
  endtask

  task automatic check_table_kept();
    for (int n = 0; n < 32; n++)
      read_register(12'h100 + 12'(4 * n), {26'd0, table_shadow[n]});
    read_register(12'h010, error_beats_seen[0]);
    read_register(12'h014, error_beats_seen[1]);
    check_error_registers("resets: counters and captures");
  endtask

  task automatic resets_in_traffic();
    int first_edge;

    $display("resets: core reset alone in mid-traffic");
    load_mixed(6);
    wait_cycles(120);
    reset_core_for(4);
    present_after_release(1);
    axi_idle();
    read_register(12'h104, 0);
    drain("resets: after core reset");
    check_table_cleared();
    program_formats();

    $display("resets: AXI reset alone in mid-traffic and mid-transfer");
    load_mixed(6);
    wait_cycles(100);
    fork
      begin
        logic [1:0] response;
        bit done;
        axi_write(12'h120, 32'h3f, 4'hf, 0, response, done);
      end
      begin
        wait_cycles(3);
        assert_axi();
        repeat (3)
          axi_slot();
        release_axi();
      end
    join
    axi_idle();
    begin
      logic [31:0] value;
      logic [1:0] response;
      bit done;
      axi_read(12'h120, value, response, done);
      if (value[5:0] !== table_shadow[8] && value[5:0] !== 6'h37)
        fail($sformatf("FORMAT[8] reads 0x%02h after an AXI reset", value));
      table_shadow[8] = value[5:0];
    end
    drain("resets: during AXI reset");
    check_table_kept();
    set_format(8, format_of(8));

    $display("resets: both together in mid-traffic");
    read_register(12'h010, error_beats_seen[0]);
    load_mixed(6);
    wait_cycles(80);
    fork
      reset_core_for(4);
      begin
        assert_axi();
        repeat (3)
          axi_slot();
        release_axi();
      end
    join
    axi_idle();
    present_after_release(2);
    drain("resets: after both");
    check_table_cleared();
    program_formats();

    $display("resets: long core reset with beats presented throughout");
    load_mixed(2);
    wait_cycles(50);
    assert_core();
    wait_cycles(2);
    present_after_release(3);
    wait_cycles(12);
    release_core();
    axi_idle();
    drain("resets: beats held across a reset");
    program_formats();
  endtask

  // only the namespaces that the workload uses
  task automatic program_workload_formats();
    foreach (workload_nsids[i])
      set_format(workload_nsids[i], format_of(workload_nsids[i]));
  endtask

  // A core reset inside 256-byte runs in both directions, at line rate and then with
  // both outputs stalled so that every queue and credit is taken. The tags open at the
  // reset are opened again, and the input rate from the first runs after the release
  // must meet the workload floor, which a leaked credit or a stale queue count would not.
  localparam int AFTER_RESET_WINDOW = 800;

  task automatic resets_in_runs();
    int saved_local [2][4];
    real rate;
    string label;
    for (int stalled = 0; stalled < 2; stalled++) begin
      if (stalled)
        label = "resets: core reset with queues and credits full";
      else
        label = "resets: core reset in 256-byte runs at line rate";
      $display("%s", label);
      saved_local = next_local;
      fill_workload(0, 300, 8);
      fill_workload(1, 300, 8);
      wait_cycles(120);
      if (stalled) begin
        ready_mode[0] = READY_NEVER;
        ready_mode[1] = READY_NEVER;
        wait_cycles(120);
      end
      $display("  reset at cycle %0d, %0d and %0d beats unsent", cycle, source_size(0),
               source_size(1));
      reset_core_for(4);
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_ALWAYS;
      axi_idle();
      next_local = saved_local;

      // runs again, on the same tags
      program_workload_formats();
      measure_window(label, 8, AFTER_RESET_WINDOW, 0, 0, rate);
      $display("  first runs after the release: %0.2f bytes/ns", rate);
      check_rate(label, rate, RATE_FLOOR);
      drain(label, 10000);
    end
    program_formats();
  endtask

  // a reset at each cycle of an AXI4-Lite write and read
  task automatic resets_in_transfers();
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    logic [5:0] earlier;
    logic [5:0] written;
    for (int which = 0; which < 3; which++)
      for (int index = 0; index < 8; index++) begin
        earlier = table_shadow[9];
        written = 6'(random_next(RANDOM_STIMULUS)) & 6'h37;
        fork
          axi_write(12'h124, {26'd0, written}, 4'hf, index % 3, response, done);
          axi_read(12'h100, value, response, done);
          begin
            repeat (index)
              axi_slot();
            if (which != 1)
              fork
                begin
                  assert_core();
                  repeat (3)
                    @(negedge clk);
                  release_core();
                end
              join_none
            if (which != 0) begin
              assert_axi();
              repeat (3)
                axi_slot();
              release_axi();
            end
            wait fork;
          end
        join
        axi_idle();

        // an access in the first cycle after the release
        axi_read(12'h124, value, response, done);
        if (!done || response !== 2'b00)
          fail($sformatf("reset case %0d cycle %0d: read after release failed", which, index));
        else if (which == 1 && value[5:0] !== earlier && value[5:0] !== written)
          fail($sformatf("AXI reset at cycle %0d of a write left 0x%02h (was 0x%02h, wrote 0x%02h)",
                         index, value[5:0], earlier, written));
        else if (which != 1 && value !== 0)
          fail($sformatf("core reset at cycle %0d of a write left 0x%08h", index, value));
        table_shadow[9] = value[5:0];
        if (which != 1) begin
          wait_cycles(6);
          program_formats();
        end
      end
  endtask

  // Error tag captures across resets
  logic [7:0] pair_tags [2];

  // capture one beat per stream
  task automatic capture_pair(string label);
    clear_errors();
    for (int d = 0; d < 2; d++) begin
      pair_tags[d] = pattern_tag();
      send(d, one_beat_command(d, pair_tags[d], ERROR_NSID));
    end
    drain(label, 2000);
    for (int d = 0; d < 2; d++)
      expect_errors(d, 1, capture_value(pair_tags[d]), label);
  endtask

  // Error commands take tags from the bench's own allocation, so that they never meet
  // an open tag of the other direction in the traffic around them. They are spread
  // through the queued beats, so that error beats leave all through the traffic.
  localparam int SPREAD_ERRORS = 12;

  task automatic load_mixed_errors(int commands);
    beat_t beats [$];
    int position;
    load_mixed(commands);
    for (int d = 0; d < 2; d++)
      for (int i = 0; i < SPREAD_ERRORS; i++) begin
        beats = one_beat_command(d, new_tag(d, (i + d) % 4), ERROR_NSID);
        position = 1 + i * source_size(d) / SPREAD_ERRORS;
        if (d)
          source_read.insert(position, beats[0]);
        else
          source_write.insert(position, beats[0]);
      end
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_percent[0] = 60;
    ready_percent[1] = 60;
  endtask

  task automatic outputs_ready();
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
  endtask

  // Fail when no capture stands before the reset, since the case would test nothing.
  task automatic check_before_reset(string label);
    check_error_registers($sformatf("%s, before", label));
    for (int d = 0; d < 2; d++)
      if (!expected_capture(d, cycle + 1)[31])
        fail($sformatf("%s: no %s capture stood before the reset", label, stream_name(d)));
  endtask

  // read right after a release
  task automatic first_reads(string label, logic [31:0] buf_capture, logic [31:0] host_capture,
                             int buf_count, int host_count, int release_edge);
    logic [31:0] value;
    read_error_register(12'h018, label, value);
    $display("  %s: first read accepted at edge %0d, release sampled at edge %0d", label,
             axi_read_edge, release_edge);
    judge(12'h018, value, buf_capture, axi_read_edge, label);
    read_error_register(12'h01C, label, value);
    judge(12'h01C, value, host_capture, axi_read_edge, label);
    read_error_register(12'h010, label, value);
    judge(12'h010, value, buf_count, axi_read_edge, label);
    read_error_register(12'h014, label, value);
    judge(12'h014, value, host_count, axi_read_edge, label);
  endtask

  // start a counter clear with B held off
  task automatic start_clear(logic [11:0] address, bit with_data, int edge_index, string label);
    slot_before(edge_index, label);
    axi_bready = 0;
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = with_data;
    axi_wdata = 32'h1;
    axi_wstrb = 4'hf;
    if (axi_awready !== 1'b1 || (with_data && axi_wready !== 1'b1))
      fail($sformatf("%s: the slave did not take the clear of 0x%03h at edge %0d", label, address,
                     edge_index));
    axi_handshake("AW");
    if (with_data) begin
      axi_handshake("W");
      note_write(address, 4'hf, edge_index);
    end
    axi_slot();
    axi_awvalid = 0;
    axi_wvalid = 0;
  endtask

  task automatic expect_no_response(string label);
    axi_bready = 1;
    repeat (8) begin
      if (axi_bvalid === 1'b1)
        fail($sformatf("%s: B response after the AXI reset", label));
      axi_slot();
    end
    axi_bready = 0;
  endtask

  task automatic reset_axi_for_minimum();
    assert_axi();
    repeat (3)
      axi_slot();
    release_axi();
  endtask

  task automatic resets_error_tags();
    string label;
    int release_edge;
    int edges [2];
    pattern_next = 0;

    label = "resets: error tags, core reset alone, idle";
    $display("%s", label);
    capture_pair(label);
    reset_core_for(4);
    axi_idle();
    first_reads(label, 0, 0, 0, 0, core_release_edge);

    // Every namespace is invalid after the reset, so nsid 1 answers with error too.
    label = "resets: error tags, error beats just after a core reset";
    $display("%s", label);
    capture_pair(label);
    reset_core_for(4);
    axi_idle();
    release_edge = core_release_edge;
    for (int d = 0; d < 2; d++) begin
      pair_tags[d] = pattern_tag();
      send(d, one_beat_command(d, pair_tags[d], 1));
    end
    drain(label, 2000);
    first_reads(label, capture_value(pair_tags[0]), capture_value(pair_tags[1]), 1, 1,
                release_edge);

    // Take the beats on the second edge that samples the reset low, before the outputs clear.
    label = "resets: error tags, error beats taken as the core reset asserts";
    $display("%s", label);
    clear_errors();
    hold_outputs();
    for (int d = 0; d < 2; d++) begin
      pair_tags[d] = pattern_tag();
      hold_error(d, pair_tags[d], label);
    end
    edges[0] = cycle + 3;
    for (int d = 0; d < 2; d++)
      take_at(d, edges[0]);
    assert_core();
    repeat (3)
      @(negedge clk);
    for (int d = 0; d < 2; d++)
      expect_taken(d, edges[0], pair_tags[d], label);
    $display("  %s: taken at edge %0d, reset sampled from edge %0d", label, edges[0],
             core_assert_edge);
    release_core();
    axi_idle();
    outputs_ready();
    first_reads(label, 0, 0, 0, 0, core_release_edge);

    label = "resets: error tags, core reset alone in mid-traffic";
    $display("%s", label);
    program_formats();
    clear_errors();
    load_mixed_errors(4);
    wait_cycles(80);
    check_before_reset(label);
    reset_core_for(4);
    axi_idle();
    outputs_ready();
    first_reads(label, 0, 0, 0, 0, core_release_edge);
    drain(label, 2000);

    label = "resets: error tags, AXI reset alone, idle";
    $display("%s", label);
    capture_pair(label);
    reset_axi_for_minimum();
    release_edge = cycle + 1;
    axi_idle();
    first_reads(label, capture_value(pair_tags[0]), capture_value(pair_tags[1]), 1, 1,
                release_edge);

    label = "resets: error tags, error beats taken during an AXI reset";
    $display("%s", label);
    clear_errors();
    hold_outputs();
    for (int d = 0; d < 2; d++) begin
      pair_tags[d] = pattern_tag();
      hold_error(d, pair_tags[d], label);
    end
    // Take the beats from the third axi_clk edge of the reset, when the slave itself is in it.
    assert_axi();
    edges[0] = cycle + 5;
    edges[1] = cycle + 6;
    for (int d = 0; d < 2; d++)
      take_at(d, edges[d]);
    repeat (3)
      axi_slot();
    release_axi();
    release_edge = cycle + 1;
    axi_idle();
    for (int d = 0; d < 2; d++)
      expect_taken(d, edges[d], pair_tags[d], label);
    $display("  %s: taken at edges %0d and %0d, reset sampled at edges %0d to %0d", label,
             edges[0], edges[1], release_edge - 8, release_edge - 2);
    outputs_ready();
    first_reads(label, capture_value(pair_tags[0]), capture_value(pair_tags[1]), 1, 1,
                release_edge);

    label = "resets: error tags, AXI reset alone in mid-traffic";
    $display("%s", label);
    program_formats();
    clear_errors();
    load_mixed_errors(4);
    wait_cycles(80);
    check_before_reset(label);
    reset_axi_for_minimum();
    axi_idle();
    check_error_registers($sformatf("%s, first reads", label));

    // A clear whose AW and W were taken acts though the reset takes its B response.
    edges[0] = axi_edge_ahead(4);
    start_clear(12'h010, 1, edges[0], label);
    reset_axi_for_minimum();
    axi_idle();
    $display("  %s: BUF_ERRORS clear taken at edge %0d, AXI reset before its B response", label,
             edges[0]);
    check_error_registers($sformatf("%s, after a clear cut off", label));
    expect_no_response(label);

    // A clear with only AW taken is dropped.
    edges[1] = axi_edge_ahead(4);
    start_clear(12'h014, 0, edges[1], label);
    reset_axi_for_minimum();
    axi_idle();
    $display("  %s: HOST_ERRORS clear with only AW taken at edge %0d, then an AXI reset", label,
             edges[1]);
    check_error_registers($sformatf("%s, after a clear dropped", label));
    expect_no_response(label);
    outputs_ready();
    drain(label, 4000);
    check_error_registers($sformatf("%s, drained", label));

    label = "resets: error tags, both resets together, idle";
    $display("%s", label);
    capture_pair(label);
    fork
      reset_core_for(4);
      reset_axi_for_minimum();
    join
    axi_idle();
    first_reads(label, 0, 0, 0, 0, core_release_edge);

    label = "resets: error tags, both resets together in mid-traffic";
    $display("%s", label);
    program_formats();
    clear_errors();
    load_mixed_errors(4);
    wait_cycles(80);
    check_before_reset(label);
    fork
      reset_core_for(4);
      reset_axi_for_minimum();
    join
    axi_idle();
    outputs_ready();
    first_reads(label, 0, 0, 0, 0, core_release_edge);
    drain(label, 2000);
    program_formats();
  endtask

  // AXI4-Lite requests across a core reset
  // The core reset is held for its minimum, with E1, the second edge that samples it
  // low, on an axi_clk edge or between two, and a request is raised 0 to 2 axi_clk cycles
  // after E1. The slave is cleared from the second axi_clk edge after E2 (E5 or E6),
  // so it must take no transfer on an axi_clk edge from then to the fifth edge after
  // the release. A request taken wholly before that edge or after the reset must be
  // answered while the master's ready is high. A write with AW taken before the reset
  // and W after it was in flight, so it may be lost.
  localparam int ANSWER_SLOTS = 16;
  localparam int REQUEST_SLOTS = 40;

  function automatic bit all_taken(int edges [3]);
    return edges[0] >= 0 && edges[1] >= 0 && edges[2] >= 0;
  endfunction

  function automatic int last_taken(int edges [3]);
    int latest;
    latest = -1;
    foreach (edges[i])
      if (edges[i] > latest)
        latest = edges[i];
    return latest;
  endfunction

  // kind 0: read, 1: write with AW and W together, 2: write with AW, then W a cycle later
  task automatic request_across_reset(int phase, int kind, int delay, output bit lost);
    string label;
    string request;
    int second_low;
    int reset_edge;
    int first_edge;
    int edges [3];
    int earliest;
    int latest;
    int answer_edge;
    bit valid [3];
    bit ready [3];
    bit fire [3];
    bit answer;
    string channels [3];
    channels[0] = "AW";
    channels[1] = "W";
    channels[2] = "AR";
    case (kind)
      0: request = "read";
      1: request = "write, AW and W together";
      default: request = "write, AW then W";
    endcase
    if (phase)
      label = $sformatf("resets: %s raised %0d axi_clk cycles after E1, E1 between axi_clk edges",
                        request, delay);
    else
      label = $sformatf("resets: %s raised %0d axi_clk cycles after E1, E1 on an axi_clk edge",
                        request, delay);
    lost = 0;
    axi_idle();
    axi_awaddr = 12'h000;
    axi_araddr = 12'h000;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hf;

    // place the reset against axi_clk
    axi_slot();
    if (phase)
      wait_cycles(1);
    second_low = cycle + 3;
    fork
      begin
        assert_core();
        repeat (3)
          @(negedge clk);
        release_core();
      end
      begin
        while (cycle < second_low || axi_clk !== 1'b0)
          @(negedge clk);
        axi_slot_time = $realtime;
        repeat (delay)
          axi_slot();
        first_edge = cycle + 1;
        axi_bready = 1;
        axi_rready = 1;

        // AW, W and AR, with edge 0 for a channel that the request does not use
        valid[0] = kind != 0;
        valid[1] = kind == 1;
        valid[2] = kind == 0;
        foreach (edges[i])
          edges[i] = valid[i] || (kind == 2 && i == 1) ? -1 : 0;
        answer_edge = -1;
        for (int slot = 0; slot < REQUEST_SLOTS && answer_edge < 0; slot++) begin
          if (kind == 2 && slot == 1)
            valid[1] = edges[1] < 0;
          axi_awvalid = valid[0];
          axi_wvalid = valid[1];
          axi_arvalid = valid[2];
          ready[0] = axi_awready === 1'b1;
          ready[1] = axi_wready === 1'b1;
          ready[2] = axi_arready === 1'b1;
          foreach (fire[i])
            fire[i] = valid[i] && ready[i];
          answer = kind == 0 ? axi_rvalid === 1'b1 : axi_bvalid === 1'b1;
          if (answer) begin
            if (!all_taken(edges))
              fail($sformatf("%s: response before the request was taken", label));
            else if (kind == 0 && (axi_rresp !== 2'b00 || axi_rdata !== ID_VALUE))
              fail($sformatf("%s: read response %0d data 0x%08h", label, axi_rresp, axi_rdata));
            else if (kind != 0 && axi_bresp !== 2'b00)
              fail($sformatf("%s: write response %0d", label, axi_bresp));
            answer_edge = cycle + 1;
          end
          foreach (fire[i])
            if (fire[i]) begin
              edges[i] = cycle + 1;
              valid[i] = 0;
            end
          axi_slot();
          if (all_taken(edges) && cycle + 1 > last_taken(edges) + 2 * ANSWER_SLOTS)
            break;
        end
        axi_idle();
      end
    join
    if (second_low != core_assert_edge + 1)
      fail($sformatf("%s: E1 at edge %0d, planned %0d", label, core_assert_edge + 1, second_low));

    // judge the transfer edges against the first axi_clk edge at which the slave is cleared
    reset_edge = core_assert_edge + (phase ? 6 : 5);
    earliest = INFINITE;
    foreach (edges[i])
      if (edges[i] > 0 && edges[i] < earliest)
        earliest = edges[i];
    latest = last_taken(edges);
    $display("  %s: reset low at edges %0d to %0d, raised for %0d, transfers at %0d to %0d, answer at %0d",
             label, core_assert_edge, core_release_edge - 1, first_edge, earliest, latest,
             answer_edge);
    foreach (edges[i])
      if (edges[i] >= reset_edge && edges[i] <= core_release_edge + 4)
        fail($sformatf("%s: %s taken at edge %0d, slave cleared from %0d, released at %0d", label,
                       channels[i], edges[i], reset_edge, core_release_edge));
    if (!all_taken(edges)) begin
      fail($sformatf("%s: the request was never taken", label));
      lost = 1;
    end else if (answer_edge < 0) begin
      lost = 1;
      if (earliest < reset_edge && latest > core_release_edge + 4)
        $display("  %s: the write was in flight across the reset and is lost", label);
      else
        fail($sformatf("%s: taken by edge %0d and never answered", label, latest));
    end
  endtask

  task automatic requests_across_resets();
    bit lost;
    $display("resets: AXI4-Lite requests raised during a minimum core reset");
    for (int phase = 0; phase < 2; phase++)
      for (int kind = 0; kind < 3; kind++)
        for (int delay = 0; delay < 3; delay++) begin
          request_across_reset(phase, kind, delay, lost);

          // An AXI reset clears a half-taken write, so that the next case starts clean.
          if (lost) begin
            reset_axi_for_minimum();
            axi_idle();
          end
        end

    // the slave and the table after the resets
    read_register(12'h000, ID_VALUE);
    set_format(3, format_of(3));
    read_register(12'h10c, {26'd0, format_of(3)});
  endtask

  task automatic test_resets();
    $display("resets: random start, then both at minimum length");
    rst_n = 1;
    axi_rst_n = 1;
    core_release_edge = 0;
    axi_release_edge = 0;
    core_assert_edge = INFINITE;
    axi_assert_edge = INFINITE;
    // The design's own assertions judge state that only a reset defines, so
    // they are off until both resets have acted.
    $assertoff;
    // random traffic of legal shape into whatever state the design starts in
    for (int i = 0; i < 40; i++)
      for (int d = 0; d < 2; d++) begin
        beat_t beat;
        beat = make_beat(8'(random_next(RANDOM_STIMULUS)), random_range(RANDOM_STIMULUS, 0, 31),
                         8 * random_range(RANDOM_STIMULUS, 0, 500),
                         8 * random_range(RANDOM_STIMULUS, 1, 4), random_range(RANDOM_STIMULUS, 0, 1),
                         random_range(RANDOM_STIMULUS, 0, 2));
        beat.last = random_range(RANDOM_STIMULUS, 0, 3) == 0;
        source_push(d, beat);
      end
    ready_mode[0] = READY_RANDOM;
    ready_mode[1] = READY_RANDOM;
    ready_percent[0] = 50;
    ready_percent[1] = 50;
    axi_awvalid = 1;
    axi_wvalid = 1;
    axi_arvalid = 1;
    axi_bready = 1;
    axi_rready = 1;
    wait_cycles(40 + random_range(RANDOM_STIMULUS, 0, 40));
    fork
      begin
        assert_core();
        // outputs before E4 still carry the random start state
        monitor_edge = core_cleared_edge();
        monitor_on = 1;
        repeat (3)
          @(negedge clk);
        release_core();
      end
      begin
        assert_axi();
        repeat (3)
          axi_slot();
        release_axi();
      end
    join
    $asserton;
    axi_idle();
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    present_after_release(4);
    drain("resets: first commands after the minimum resets");
    check_table_cleared();
    program_formats();

    resets_in_traffic();
    resets_in_runs();
    $display("resets: at each cycle of an AXI4-Lite transfer");
    resets_in_transfers();

    resets_error_tags();
    requests_across_resets();

    program_formats();
    $display("resets: traffic after all resets");
    load_mixed(4);
    drain("resets: final traffic");
  endtask

  // Errors
  task automatic test_errors();
    beat_t beats [$];
    logic [7:0] tag;
    power_on();
    program_formats();

    $display("errors: invalid namespace");
    beats.delete();
    beats = build_write(new_tag(0, 0), 27, format_of(5), 2, 0);
    send(0, beats);
    beats.delete();
    beats = build_read(new_tag(1, 1), 28, format_of(5), 2, 0);
    send(1, beats);
    beats.delete();
    beats = build_write(new_tag(0, 2), 29, format_of(1), 1, 0);
    beats = '{beats[0]};
    finish_command(beats);
    send(0, beats);
    drain("errors: invalid namespace");

    $display("errors: one tag open on both streams");
    tag = new_tag(0, 3);
    beats.delete();
    beats = build_write(tag, 1, format_of(1), 1, 0);
    for (int i = 0; i < 6; i++)
      source_push(0, beats.pop_front());
    wait_cycles(40);
    begin
      beat_t stray;
      stray = make_beat(tag, 1, 0, 32, 0);
      source_push(1, stray);
    end
    wait_cycles(40);
    send(0, beats);
    drain("errors: write tag hit by a read beat");
    tag = new_tag(1, 0);
    beats.delete();
    beats = build_read(tag, 5, format_of(5), 2, 0);
    for (int i = 0; i < 8; i++)
      source_push(1, beats.pop_front());
    wait_cycles(40);
    begin
      beat_t stray;
      stray = make_beat(tag, 1, 0, 16, 0);
      source_push(0, stray);
    end
    wait_cycles(40);
    send(1, beats);
    drain("errors: read tag hit by a write beat");

    // a stray beat that is itself a last, and one that follows an earlier stray beat
    for (int slice = 0; slice < 4; slice++)
      for (int variant = 0; variant < 3; variant++) begin
        int direction;
        direction = variant == 2 ? 1 : 0;
        tag = new_tag(direction, slice);
        beats.delete();
        if (direction == 0)
          beats = build_write(tag, 1, format_of(1), 1, 0);
        else
          beats = build_read(tag, 1, format_of(1), 1, 0);
        for (int i = 0; i < 5; i++)
          source_push(direction, beats.pop_front());
        wait_cycles(30);
        for (int k = variant == 1 ? 0 : 1; k < 2; k++) begin
          beat_t stray;
          stray = make_beat(tag, 1, 64 * k, 32, 0);
          stray.last = k == 1;
          source_push(1 - direction, stray);
          wait_cycles(30);
        end
        send(direction, beats);
        drain($sformatf("errors: stray last beats on slice %0d, case %0d", slice, variant));
      end

    $display("errors: broken read metadata order");
    for (int breakage = 1; breakage <= 3; breakage++) begin
      beats.delete();
      beats = build_read(new_tag(1, breakage), breakage == 3 ? 13 : 5,
                         format_of(breakage == 3 ? 13 : 5), 4, 0, breakage);
      send(1, beats);
    end
    beats.delete();
    beats = build_read(new_tag(1, 0), 7, format_of(7), 3, 1, 1);
    send(1, beats);
    beats.delete();
    beats = build_read(new_tag(1, 1), 11, format_of(11), 4, 0, 2);
    send(1, beats);
    drain("errors: broken order");

    // break the order on the final beat: sector 1 starts before its line, line 0 comes twice
    beats.delete();
    beats = build_read(new_tag(1, 2), 5, format_of(5), 1, 0);
    beats[beats.size() - 1].kind = 0;
    beats[beats.size() - 1].offset = 512;
    beats[beats.size() - 1].length = 16;
    send(1, beats);
    beats.delete();
    beats = build_read(new_tag(1, 3), 13, format_of(13), 1, 0);
    beats[beats.size() - 1].offset = 0;
    send(1, beats);
    drain("errors: order broken by the final beat");

    $display("errors: counters");
    read_register(12'h010, error_beats_seen[0]);
    read_register(12'h014, error_beats_seen[1]);
    check_error_registers("errors: counters and captures");
    write_register(12'h014, 32'h1);
    write_register(12'h010, 32'h1);
    read_register(12'h010, 0);
    read_register(12'h014, 0);
    check_error_registers("errors: after the clears");

    errors_tag_reuse();
    test_error_tags();
  endtask

  // Tag reused on the other stream
  // A tag closes after its last beat, so a beat of it on the other stream opens a new
  // command there, which is no fault. The second command's first beat follows the first
  // command's last beat by 1 to 20 edges, on an idle block with both outputs ready.
  localparam int REUSE_SLICE = 1;
  localparam int REUSE_FILL = 4;

  task automatic reuse_pair(int first, int distance, bit filled, string label);
    int second;
    int gap;
    int key_first;
    int key_second;
    int reached;
    logic [7:0] tag;
    beat_t leading [$];
    beat_t trailing [$];
    beat_t filler [$];
    second = 1 - first;
    tag = new_tag(first, REUSE_SLICE);
    key_first = command_key(first, tag);
    key_second = command_key(second, tag);
    if (first == 0) begin
      leading = build_write(tag, 0, format_of(0), 1, 0);
      trailing = build_read(tag, 0, format_of(0), 1, 0);
    end else begin
      leading = build_read(tag, 0, format_of(0), 1, 0);
      trailing = build_write(tag, 0, format_of(0), 1, 0);
    end

    // The sources start together, so the gap places the second command's first beat.
    // The filler is a short command on another tag of the same slice, sent on the second
    // stream right ahead of that beat. Four beats leave the first stream unstalled.
    gap = leading.size() - 1 + distance;
    if (filled) begin
      if (second == 0)
        filler = build_write(new_tag(0, REUSE_SLICE), 0, format_of(0), 1, 0);
      else
        filler = build_read(new_tag(1, REUSE_SLICE), 0, format_of(0), 1, 0);
      filler = filler[0 : REUSE_FILL - 1];
      finish_command(filler);
      filler[0].gap = gap - REUSE_FILL;
      gap = 0;
    end
    trailing[0].gap = gap;
    send(first, leading);
    send(second, filler);
    send(second, trailing);
    drain(label, 2000);

    // the distance actually reached
    reached = commands[key_second].open_cycle - commands[key_first].last_cycle;
    if (reached != distance)
      fail($sformatf("%s: first beat %0d edges after the last, %0d planned", label, reached,
                     distance));
  endtask

  // First beats of one closed tag on both streams on one edge: either command may open
  // first and the other is a fault, so both end with error and the block must not hang.
  task automatic same_edge_open(int sectors, string label);
    logic [7:0] tag;
    int key_write;
    int key_read;
    beat_t writes [$];
    beat_t reads [$];
    tag = new_tag(0, REUSE_SLICE);
    key_write = command_key(0, tag);
    key_read = command_key(1, tag);
    writes = build_write(tag, 0, format_of(0), sectors, 0);
    reads = build_read(tag, 0, format_of(0), sectors, 0);
    send(0, writes);
    send(1, reads);
    drain(label, 2000);
    if (commands[key_write].open_cycle != commands[key_read].open_cycle)
      fail($sformatf("%s: first beats taken at %0d and %0d", label, commands[key_write].open_cycle,
                     commands[key_read].open_cycle));
  endtask

  task automatic errors_tag_reuse();
    string label;
    string order;
    $display("errors: first beats of one closed tag on both streams on one edge");
    same_edge_open(1, "errors: write and read open one tag on one edge");
    clear_errors();
    $display("errors: tag reused on the other stream after its last beat");
    for (int first = 0; first < 2; first++)
      for (int filled = 0; filled < 2; filled++)
        for (int distance = 1; distance <= 20; distance++) begin
          order = first ? "read then write" : "write then read";
          label = $sformatf("errors: %s on one tag, %0d edges apart%s", order, distance,
                            filled ? ", other tags between" : "");
          reuse_pair(first, distance, filled, label);
        end
    expect_errors(0, 0, 0, "errors: after the tag reuses");
    expect_errors(1, 0, 0, "errors: after the tag reuses");
  endtask

  // Error tag capture
  // nsid 30 stays invalid, so a one-beat command there is answered by one empty error beat.
  localparam int ERROR_NSID = 30;
  localparam int PIN_GUARD = 300;
  int pattern_next;

  // complementary tag pairs
  function automatic logic [7:0] pattern_tag();
    logic [7:0] tag;
    case (pattern_next % 8)
      0: tag = 8'hA5;
      1: tag = 8'h5A;
      2: tag = 8'h3C;
      3: tag = 8'hC3;
      4: tag = 8'h0F;
      5: tag = 8'hF0;
      6: tag = 8'h69;
      default: tag = 8'h96;
    endcase
    pattern_next++;
    return tag;
  endfunction

  function automatic string stream_name(int direction);
    return direction ? "host_out" : "buf_out";
  endfunction

  function automatic logic [11:0] count_address(int direction);
    return direction ? 12'h014 : 12'h010;
  endfunction

  function automatic logic [11:0] capture_address(int direction);
    return direction ? 12'h01C : 12'h018;
  endfunction

  function automatic beat_list_t one_beat_command(int direction, logic [7:0] tag, int nsid);
    beat_t beats [$];
    if (direction == 0)
      beats = build_write(tag, nsid, format_of(1), 1, 0);
    else
      beats = build_read(tag, nsid, format_of(1), 1, 0);
    beats = '{beats[0]};
    finish_command(beats);
    return beats;
  endfunction

  function automatic bit pins_valid(int direction);
    return direction ? host_out_valid === 1'b1 : buf_out_valid === 1'b1;
  endfunction

  function automatic bit at_pins(int direction, logic [7:0] tag, bit error);
    if (direction == 0)
      return buf_out_valid === 1'b1 && buf_out_tag === tag && buf_out_error === error;
    return host_out_valid === 1'b1 && host_out_tag === tag && host_out_error === error;
  endfunction

  // hold both outputs
  task automatic hold_outputs();
    for (int d = 0; d < 2; d++) begin
      ready_from[d] = -1;
      ready_to[d] = -1;
      ready_mode[d] = READY_WINDOW;
    end
  endtask

  // The window is set at least two edges ahead, so that the sink, which samples it at
  // the same falling edge, sees the same readiness for the next edge either way.
  function automatic void take_between(int direction, int first, int last);
    if (first < cycle + 2)
      fail($sformatf("take on %s at edge %0d set too late, at cycle %0d", stream_name(direction),
                     first, cycle));
    ready_from[direction] = first;
    ready_to[direction] = last;
  endfunction

  function automatic void take_at(int direction, int edge_index);
    take_between(direction, edge_index, edge_index);
  endfunction

  task automatic pass_all(int direction, string label);
    take_between(direction, cycle + 2, INFINITE);
    drain(label, 2000);
    ready_from[direction] = -1;
    ready_to[direction] = -1;
  endtask

  task automatic wait_edge(int edge_index);
    while (cycle < edge_index)
      wait_cycles(1);
  endtask

  // pass beats up to the error beat
  task automatic hold_error_of(int direction, logic [7:0] tag, beat_t beats[$], string label);
    int guard;
    send(direction, beats);
    guard = 0;
    while (!at_pins(direction, tag, 1) && guard < PIN_GUARD) begin
      if (pins_valid(direction) && ready_to[direction] < cycle + 1)
        take_at(direction, cycle + 2);
      wait_cycles(1);
      guard++;
    end
    if (guard >= PIN_GUARD)
      fail($sformatf("%s: no error beat of tag 0x%02h reached the %s pins", label, tag,
                     stream_name(direction)));
  endtask

  task automatic hold_error(int direction, logic [7:0] tag, string label);
    hold_error_of(direction, tag, one_beat_command(direction, tag, ERROR_NSID), label);
  endtask

  task automatic wait_at_pins(int direction, logic [7:0] tag, bit error, string label);
    int guard;
    guard = 0;
    while (!at_pins(direction, tag, error) && guard < PIN_GUARD) begin
      wait_cycles(1);
      guard++;
    end
    if (guard >= PIN_GUARD)
      fail($sformatf("%s: tag 0x%02h never reached the %s pins", label, tag,
                     stream_name(direction)));
  endtask

  function automatic void expect_taken(int direction, int edge_index, logic [7:0] tag,
                                       string label);
    foreach (error_events[direction][i])
      if (error_events[direction][i].edge_index == edge_index
          && error_events[direction][i].tag == tag)
        return;
    fail($sformatf("%s: no %s error beat of tag 0x%02h taken at edge %0d", label,
                   stream_name(direction), tag, edge_index));
  endfunction

  // take the held beat
  task automatic take_error_now(int direction, logic [7:0] tag, string label);
    int edge_index;
    edge_index = cycle + 2;
    take_at(direction, edge_index);
    wait_edge(edge_index);
    expect_taken(direction, edge_index, tag, label);
  endtask

  // find an axi_clk edge ahead
  function automatic int axi_edge_ahead(int lead);
    int edge_index;
    edge_index = axi_clk === 1'b0 ? cycle + 1 : cycle + 2;
    while (edge_index < cycle + lead)
      edge_index += 2;
    return edge_index;
  endfunction

  task automatic slot_before(int edge_index, string label);
    axi_sync();
    while (cycle + 1 < edge_index)
      axi_slot();
    if (cycle + 1 != edge_index)
      fail($sformatf("%s: edge %0d is not an axi_clk edge ahead of cycle %0d", label, edge_index,
                     cycle));
  endtask

  // read without judging
  task automatic read_error_register(logic [11:0] address, string label, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done)
      fail($sformatf("%s: AXI read 0x%03h got no response", label, address));
    else if (response !== 2'b00)
      fail($sformatf("%s: AXI read 0x%03h response %0d", label, address, response));
    note_capture(address, data);
  endtask

  // judge against case and model
  function automatic void judge(logic [11:0] address, logic [31:0] value, logic [31:0] expected,
                                int read_edge, string label);
    logic [31:0] modelled;
    modelled = error_register_expected(address, read_edge);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h read at edge %0d gave 0x%08h, expected 0x%08h", label, address,
                     read_edge, value, expected));
    if (modelled !== expected)
      fail($sformatf("%s: bench model gives 0x%08h for 0x%03h at edge %0d, the case 0x%08h", label,
                     modelled, address, read_edge, expected));
  endfunction

  task automatic expect_errors(int direction, logic [31:0] count, logic [31:0] capture,
                               string label);
    logic [31:0] value;
    read_error_register(count_address(direction), label, value);
    judge(count_address(direction), value, count, axi_read_edge, label);
    read_error_register(capture_address(direction), label, value);
    judge(capture_address(direction), value, capture, axi_read_edge, label);
  endtask

  task automatic clear_errors();
    write_register(12'h010, 32'h1);
    write_register(12'h014, 32'h1);
  endtask

  // read with AR on an edge
  task automatic read_at(logic [11:0] address, int edge_index, string label,
                         output logic [31:0] data);
    int guard;
    data = 'x;
    slot_before(edge_index, label);
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    guard = 0;
    while (axi_arready !== 1'b1 && guard < 50) begin
      axi_slot();
      guard++;
    end
    if (cycle + 1 != edge_index)
      fail($sformatf("%s: AR taken at edge %0d, not %0d", label, cycle + 1, edge_index));
    axi_handshake("AR");
    axi_read_edge = cycle + 1;
    axi_slot();
    axi_arvalid = 0;
    guard = 0;
    while (axi_rvalid !== 1'b1 && guard < 50) begin
      axi_slot();
      guard++;
    end
    if (axi_rvalid !== 1'b1)
      fail($sformatf("%s: no R response to the read at edge %0d", label, axi_read_edge));
    else if (axi_rresp !== 2'b00)
      fail($sformatf("%s: R response %0d", label, axi_rresp));
    data = axi_rdata;
    note_capture(address, data);
    axi_slot();
    axi_rready = 0;
  endtask

  // The write's last transfer falls on the given edge. Order 0 puts AW and W on it,
  // 1 takes AW two edges before, 2 takes W two edges before.
  task automatic write_at(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order,
                          int edge_index, string label);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int first_edge;
    int last_edge;
    int guard;
    aw_done = 0;
    w_done = 0;
    first_edge = -1;
    last_edge = -1;
    slot_before(order == 0 ? edge_index : edge_index - 2, label);
    axi_bready = 1;
    axi_awaddr = address;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    guard = 0;
    while (!(aw_done && w_done) && guard < 50) begin
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire = axi_wvalid && axi_wready === 1'b1;
      if (aw_fire)
        axi_handshake("AW");
      if (w_fire)
        axi_handshake("W");
      if ((aw_fire || w_fire) && first_edge < 0)
        first_edge = cycle + 1;
      if ((aw_fire || w_fire) && (aw_done || aw_fire) && (w_done || w_fire))
        last_edge = cycle + 1;
      axi_slot();
      if (aw_fire) begin
        axi_awvalid = 0;
        aw_done = 1;
      end
      if (w_fire) begin
        axi_wvalid = 0;
        w_done = 1;
      end
      if (aw_done && !w_done)
        axi_wvalid = 1;
      if (w_done && !aw_done)
        axi_awvalid = 1;
      guard++;
    end
    if (last_edge != edge_index || first_edge != (order == 0 ? edge_index : edge_index - 2))
      fail($sformatf("%s: write transfers at edges %0d and %0d, planned %0d and %0d", label,
                     first_edge, last_edge, order == 0 ? edge_index : edge_index - 2, edge_index));
    note_write(address, strobe, last_edge);
    guard = 0;
    while (axi_bvalid !== 1'b1 && guard < 50) begin
      axi_slot();
      guard++;
    end
    if (axi_bvalid !== 1'b1)
      fail($sformatf("%s: no B response to the write at edge %0d", label, last_edge));
    else if (axi_bresp !== 2'b00)
      fail($sformatf("%s: B response %0d", label, axi_bresp));
    axi_slot();
    axi_bready = 0;
  endtask

  // check capture, clear and re-arm
  task automatic tags_first_and_later(int direction);
    string stream;
    string label;
    logic [7:0] first;
    logic [7:0] second;
    logic [7:0] third;
    beat_t beats [$];
    stream = stream_name(direction);
    $display("error tags: %s first error beat, later ones, clear and re-arm", stream);
    first = pattern_tag();
    second = pattern_tag();
    third = pattern_tag();

    // hold a long command's error beat
    label = $sformatf("%s error beat held at the pins", stream);
    beats.delete();
    if (direction == 0) begin
      span_t spans [$];
      spans.push_back('{0, 0, 20});
      spans.push_back('{0, 24, 64});
      beats = build_pieces(first, 0, spans, 0);
    end else begin
      beats = build_read(first, 5, format_of(5), 2, 0, 1);
    end
    hold_error_of(direction, first, beats, label);
    wait_cycles(8);
    expect_errors(direction, 0, 0, label);

    label = $sformatf("%s first error beat", stream);
    take_error_now(direction, first, label);
    expect_errors(direction, 1, capture_value(first), label);

    label = $sformatf("%s second error beat", stream);
    hold_error(direction, second, label);
    take_error_now(direction, second, label);
    expect_errors(direction, 2, capture_value(first), label);
    expect_errors(1 - direction, 0, 0, $sformatf("%s, other stream", label));

    label = $sformatf("%s write without byte 0 strobed", stream);
    write_register(count_address(direction), 32'hffff_ffff, 0, 2'b00, 4'b1110);
    expect_errors(direction, 2, capture_value(first), label);

    label = $sformatf("%s clear", stream);
    write_register(count_address(direction), 32'h1, 1, 2'b00, 4'b0001);
    expect_errors(direction, 0, 0, label);

    label = $sformatf("%s error beat after the clear", stream);
    hold_error(direction, third, label);
    take_error_now(direction, third, label);
    expect_errors(direction, 1, capture_value(third), label);
    pass_all(direction, $sformatf("error tags: %s first and later", stream));
    clear_errors();
  endtask

  // sweep reads around the first beat
  task automatic tags_read_at_first(int direction);
    string stream;
    string label;
    logic [7:0] tag;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    int read_edge;
    stream = stream_name(direction);
    $display("error tags: %s reads on and around the edge of the first error beat", stream);
    for (int which = 0; which < 2; which++)
      for (int offset = -2; offset <= 1; offset++) begin
        address = which ? capture_address(direction) : count_address(direction);
        tag = pattern_tag();
        label = $sformatf("%s read of 0x%03h, error beat %0d edges after it", stream, address,
                          offset);
        hold_error(direction, tag, label);
        read_edge = axi_edge_ahead(6);
        take_at(direction, read_edge + offset);
        read_at(address, read_edge, label, value);
        wait_edge(read_edge + offset);
        expect_taken(direction, read_edge + offset, tag, label);
        if (offset >= 0)
          expected = 0;
        else
          expected = which ? capture_value(tag) : 1;
        judge(address, value, expected, read_edge, label);
        $display("  %s: AR at edge %0d, beat at edge %0d, read 0x%08h", label, read_edge,
                 read_edge + offset, value);
        expect_errors(direction, 1, capture_value(tag), $sformatf("%s, read after", label));
        clear_errors();
      end
  endtask

  // sweep clears around an error beat
  task automatic tags_clear_and_beat(int direction);
    string stream;
    string label;
    logic [7:0] earlier;
    logic [7:0] tag;
    logic [7:0] other;
    logic [7:0] next;
    string ahead;
    int clear_edge;
    int trial;
    stream = stream_name(direction);
    $display("error tags: %s clear and error beat on nearby edges", stream);
    trial = 0;
    for (int captured = 0; captured < 2; captured++)
      for (int offset = -1; offset <= 1; offset++) begin
        ahead = "no capture";
        if (captured)
          ahead = "a capture";
        label = $sformatf("%s clear, error beat %0d edges after it, %s ahead", stream, offset,
                          ahead);
        if (captured) begin
          earlier = pattern_tag();
          hold_error(direction, earlier, label);
          take_error_now(direction, earlier, label);
        end
        tag = pattern_tag();
        hold_error(direction, tag, label);

        // load the other stream too
        if (offset == 0) begin
          other = pattern_tag();
          hold_error(1 - direction, other, label);
        end
        clear_edge = axi_edge_ahead(8);
        take_at(direction, clear_edge + offset);
        if (offset == 0)
          take_at(1 - direction, clear_edge);
        write_at(count_address(direction), 32'h1, trial % 2 ? 4'b0001 : 4'hf, trial % 3,
                 clear_edge, label);
        wait_edge(clear_edge + 1);
        expect_taken(direction, clear_edge + offset, tag, label);
        $display("  %s: clear at edge %0d in order %0d, beat at edge %0d", label, clear_edge,
                 trial % 3, clear_edge + offset);
        if (offset > 0)
          expect_errors(direction, 1, capture_value(tag), label);
        else
          expect_errors(direction, 0, 0, label);
        if (offset == 0) begin
          expect_taken(1 - direction, clear_edge, other, label);
          expect_errors(1 - direction, 1, capture_value(other),
                        $sformatf("%s, other stream", label));
          next = pattern_tag();
          hold_error(direction, next, label);
          take_error_now(direction, next, label);
          expect_errors(direction, 1, capture_value(next), $sformatf("%s, next error beat", label));
        end
        clear_errors();
        trial++;
      end
  endtask

  // sweep reads around a clear
  task automatic tags_read_at_clear(int direction);
    string stream;
    string label;
    logic [7:0] tag;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] address;
    int clear_edge;
    stream = stream_name(direction);
    $display("error tags: %s reads on the edge of a clear and after it", stream);
    for (int order = 0; order < 3; order++)
      for (int offset = 0; offset <= 2; offset += 2)
        for (int which = 0; which < 2; which++) begin
          address = which ? capture_address(direction) : count_address(direction);
          tag = pattern_tag();
          label = $sformatf("%s read of 0x%03h %0d edges after a clear in order %0d", stream,
                            address, offset, order);
          hold_error(direction, tag, label);
          take_error_now(direction, tag, label);
          clear_edge = axi_edge_ahead(8);
          fork
            write_at(count_address(direction), 32'h1, 4'hf, order, clear_edge, label);
            read_at(address, clear_edge + offset, label, value);
          join
          if (offset > 0)
            expected = 0;
          else
            expected = which ? capture_value(tag) : 1;
          judge(address, value, expected, clear_edge + offset, label);
          $display("  %s: clear at edge %0d, AR at edge %0d, read 0x%08h", label, clear_edge,
                   clear_edge + offset, value);
          expect_errors(direction, 0, 0, $sformatf("%s, read after", label));
        end
  endtask

  // take with the next beat waiting
  task automatic tags_next_waiting(int direction);
    string stream;
    string label;
    logic [7:0] tag;
    logic [7:0] behind;
    int edge_index;
    stream = stream_name(direction);
    $display("error tags: %s error beat taken with the next beat waiting behind it", stream);
    for (int variant = 0; variant < 4; variant++) begin
      tag = pattern_tag();
      behind = pattern_tag();
      case (variant)
        0: label = $sformatf("%s error beat, plain beat behind", stream);
        1: label = $sformatf("%s error beat, error beat behind", stream);
        2: label = $sformatf("%s error beats back to back", stream);
        default: label = $sformatf("%s plain beat, error beat behind", stream);
      endcase

      // queue a beat behind the held one
      if (variant == 3) begin
        send(direction, one_beat_command(direction, behind, 1));
        wait_at_pins(direction, behind, 0, label);
        send(direction, one_beat_command(direction, tag, ERROR_NSID));
      end else begin
        hold_error(direction, tag, label);
        send(direction, one_beat_command(direction, behind, variant == 0 ? 1 : ERROR_NSID));
      end
      wait_cycles(30);
      edge_index = cycle + 2;
      take_between(direction, edge_index, variant == 2 ? edge_index + 1 : edge_index);
      wait_edge(variant == 2 ? edge_index + 1 : edge_index);

      // check the pins after the take
      $display("  %s: taken at edge %0d, pins then show valid %0d tag 0x%02h error %0d", label,
               edge_index, pins_valid(direction), direction ? host_out_tag : buf_out_tag,
               direction ? host_out_error : buf_out_error);
      case (variant)
        0, 1: begin
          if (!at_pins(direction, behind, variant == 1))
            fail($sformatf("%s: tag 0x%02h was not waiting behind at edge %0d", label, behind,
                           edge_index + 1));
          expect_taken(direction, edge_index, tag, label);
          expect_errors(direction, 1, capture_value(tag), label);
          if (variant == 1) begin
            take_error_now(direction, behind, label);
            expect_errors(direction, 2, capture_value(tag), $sformatf("%s, both taken", label));
          end
        end
        2: begin
          expect_taken(direction, edge_index, tag, label);
          expect_taken(direction, edge_index + 1, behind, label);
          expect_errors(direction, 2, capture_value(tag), label);
        end
        default: begin
          if (!at_pins(direction, tag, 1))
            fail($sformatf("%s: tag 0x%02h was not waiting behind at edge %0d", label, tag,
                           edge_index + 1));
          expect_errors(direction, 0, 0, label);
          take_error_now(direction, tag, label);
          expect_errors(direction, 1, capture_value(tag), $sformatf("%s, error beat taken", label));
        end
      endcase
      pass_all(direction, $sformatf("error tags: %s", label));
      clear_errors();
    end
  endtask

  // take on both streams at once
  task automatic tags_both_streams();
    string label;
    logic [7:0] tags [2];
    logic [7:0] firsts [2];
    int edge_index;
    $display("error tags: error beats on both streams on one edge");
    for (int trial = 0; trial < 3; trial++) begin
      label = $sformatf("both streams, trial %0d", trial);
      if (trial == 2)
        clear_errors();
      for (int d = 0; d < 2; d++) begin
        tags[d] = pattern_tag();
        hold_error(d, tags[d], label);
        if (trial != 1)
          firsts[d] = tags[d];
      end
      edge_index = axi_edge_ahead(4) + (trial == 1 ? 1 : 0);
      for (int d = 0; d < 2; d++)
        take_at(d, edge_index);
      wait_edge(edge_index);
      $display("  %s: both taken at edge %0d, tags 0x%02h and 0x%02h", label, edge_index, tags[0],
               tags[1]);
      for (int d = 0; d < 2; d++) begin
        expect_taken(d, edge_index, tags[d], label);
        expect_errors(d, trial == 1 ? 2 : 1, capture_value(firsts[d]), label);
      end
    end
    clear_errors();
  endtask

  task automatic test_error_tags();
    wait_cycles(10);
    clear_errors();
    expect_errors(0, 0, 0, "error tags: after the clears");
    expect_errors(1, 0, 0, "error tags: after the clears");
    hold_outputs();
    pattern_next = 0;
    for (int d = 0; d < 2; d++)
      tags_first_and_later(d);
    for (int d = 0; d < 2; d++)
      tags_read_at_first(d);
    for (int d = 0; d < 2; d++)
      tags_clear_and_beat(d);
    for (int d = 0; d < 2; d++)
      tags_read_at_clear(d);
    for (int d = 0; d < 2; d++)
      tags_next_waiting(d);
    tags_both_streams();
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;

    // check every bit read both ways
    for (int d = 0; d < 2; d++)
      if (((capture_ones[d] & capture_zeros[d]) & 32'h8000_00ff) != 32'h8000_00ff)
        fail($sformatf("error tags: %s capture bits read both ways 0x%08h of 0x800000ff",
                       stream_name(d), (capture_ones[d] & capture_zeros[d]) & 32'h8000_00ff));
    $display("error tags: capture bits read both ways, buf_out 0x%08h, host_out 0x%08h",
             (capture_ones[0] & capture_zeros[0]) & 32'h8000_00ff,
             (capture_ones[1] & capture_zeros[1]) & 32'h8000_00ff);
  endtask

  // Random mixture with random readiness and gaps
  task automatic test_random();
    logic [5:0] format;
    int f;
    int lanes;
    power_on();
    program_formats();
    ready_mode[0] = READY_BURSTS;
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 60;
    for (int round = 0; round < 6; round++) begin
      lanes = random_range(RANDOM_STIMULUS, 2, 8);
      for (int l = 0; l < lanes; l++) begin
        f = random_range(RANDOM_STIMULUS, 0, 17);
        format = format_of(f % 16);
        lane[l].delete();
        if (f >= 16) begin
          span_t spans [$];
          int cuts [$];
          int order [$];
          cuts = '{0, 52, 100, 204, 260, 512};
          order = '{2, 1, 0, 4, 3};
          span_list(spans, 0, cuts, order);
          lane[l] = build_pieces(new_tag(0, random_range(RANDOM_STIMULUS, 0, 3)), 1, spans, 1);
        end else begin
          lane[l] = build_write(new_tag(0, random_range(RANDOM_STIMULUS, 0, 3)), f, format,
                                format[2] ? 1 : random_range(RANDOM_STIMULUS, 1, 3),
                                random_range(RANDOM_STIMULUS, 0, 2), random_range(RANDOM_STIMULUS, 0, 1),
                                random_range(RANDOM_STIMULUS, 0, 1));
        end
        for (int i = 1; i < lane[l].size(); i++)
          lane[l][i].nsid = 5'(random_range(RANDOM_STIMULUS, 0, 31));
      end
      mix_lanes(0, lanes, 3, 1);
      lanes = random_range(RANDOM_STIMULUS, 2, 8);
      for (int l = 0; l < lanes; l++) begin
        f = random_range(RANDOM_STIMULUS, 0, 15);
        format = format_of(f);
        lane[l].delete();
        lane[l] = build_read(new_tag(1, random_range(RANDOM_STIMULUS, 0, 3)), f, format,
                             read_sectors(format), random_range(RANDOM_STIMULUS, 0, 2), 0,
                             random_range(RANDOM_STIMULUS, 0, 1));
        for (int i = 1; i < lane[l].size(); i++)
          lane[l][i].nsid = 5'(random_range(RANDOM_STIMULUS, 0, 31));
      end
      mix_lanes(1, lanes, 3, 1);
      drain($sformatf("random round %0d", round), 12000);
      check_error_registers($sformatf("random round %0d", round));
    end
  endtask

  // Format rates
  // The traffic contract's workload in each format of the table: both directions at
  // once, eight lanes per direction on slice lane % 4, beats sent one per lane in turn,
  // and commands of 8 sectors in aligned 32-byte beats. Every entry holds the format.
  localparam int RATE_WARMUP = 1000;
  localparam int RATE_WINDOW = 3000;
  localparam int RATE_SECTORS = 8;

  function automatic string rate_name(logic [5:0] format);
    return $sformatf("%s%0d+%0d", format[1] ? "ext" : "sep", sector_bytes(format),
                     meta_bytes(format));
  endfunction

  // whole commands per lane, enough for the window and some to spare
  function automatic void fill_format(int direction, logic [5:0] format, int beats);
    for (int l = 0; l < 8; l++) begin
      lane[l].delete();
      while (lane[l].size() < beats / 8) begin
        beat_t command [$];
        command = build_command(direction, new_tag(direction, l % 4), l, format, RATE_SECTORS);
        foreach (command[i])
          lane[l].push_back(command[i]);
      end
    end
    mix_lanes(direction, 8, 1);
  endfunction

  // +known_miss=NAME:FLOOR,... names formats allowed below the goal, down to FLOOR
  function automatic void parse_known_misses(ref real floors [string]);
    string list;
    string item;
    int start;
    int colon;
    floors.delete();
    if (!$value$plusargs("known_miss=%s", list))
      return;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        item = list.substr(start, i - 1);
        start = i + 1;
        colon = -1;
        for (int k = 0; k < item.len(); k++)
          if (item[k] == ":")
            colon = k;
        if (colon <= 0 || colon == item.len() - 1)
          fail($sformatf("format_rates: known miss '%s' is not NAME:FLOOR", item));
        else
          floors[item.substr(0, colon - 1)] = item.substr(colon + 1, item.len() - 1).atoreal();
      end
  endfunction

  task automatic test_format_rates();
    logic [5:0] formats [$];
    real floors [string];
    real write_rate;
    real read_rate;
    real total;
    int write_bytes;
    int read_bytes;
    int start_cycle;
    int met;
    string name;
    string verdict;
    string note;
    string misses;
    watchdog_cycles = 1000000;
    parse_known_misses(floors);
    power_on();

    // every valid entry code
    for (int layout = 0; layout < 2; layout++)
      for (int sector = 0; sector < 2; sector++)
        for (int meta = 0; meta < 4; meta++)
          formats.push_back({2'(meta), 1'b0, 1'(sector), 1'(layout), 1'b1});
    foreach (floors[known]) begin
      bit found;
      found = 0;
      foreach (formats[f])
        if (rate_name(formats[f]) == known)
          found = 1;
      if (!found)
        fail($sformatf("format_rates: known miss %s names no format", known));
    end
    $display("format_rates: %0d formats, %0d cycles after %0d of warm-up, goal %0.2f bytes/ns",
             formats.size(), RATE_WINDOW, RATE_WARMUP, RATE_FLOOR);

    met = 0;
    misses = "";
    foreach (formats[f]) begin
      name = rate_name(formats[f]);
      for (int n = 0; n < 32; n++)
        set_format(n, formats[f]);
      fill_format(0, formats[f], RATE_WARMUP + RATE_WINDOW + 400);
      fill_format(1, formats[f], RATE_WARMUP + RATE_WINDOW + 400);
      wait_cycles(RATE_WARMUP);

      // measure the window
      write_bytes = bytes_in[0];
      read_bytes = bytes_in[1];
      start_cycle = cycle;
      wait_cycles(RATE_WINDOW);
      if (source_size(0) == 0 || source_size(1) == 0)
        fail($sformatf("format_rates: %s: a stream ran dry inside the window", name));
      write_rate = real'(bytes_in[0] - write_bytes) / (real'(cycle - start_cycle) * period_ns);
      read_rate = real'(bytes_in[1] - read_bytes) / (real'(cycle - start_cycle) * period_ns);
      total = write_rate + read_rate;

      // judge against the goal and the known misses
      if (total >= RATE_FLOOR) begin
        met++;
        verdict = "meets the goal";
        if (floors.exists(name))
          verdict = "meets the goal, listed as a known miss";
      end else if (!floors.exists(name)) begin
        verdict = "MISSES the goal";
        fail($sformatf("format_rates: %s at %0.2f bytes/ns misses the goal of %0.2f", name, total,
                       RATE_FLOOR));
      end else if (total < floors[name]) begin
        verdict = $sformatf("MISSES the goal and its known-miss floor of %0.2f", floors[name]);
        fail($sformatf("format_rates: %s at %0.2f bytes/ns is below its known-miss floor of %0.2f",
                       name, total, floors[name]));
      end else begin
        verdict = $sformatf("misses the goal, known miss with floor %0.2f", floors[name]);
      end
      if (total < RATE_FLOOR) begin
        note = "not listed";
        if (floors.exists(name))
          note = $sformatf("known, floor %0.2f", floors[name]);
        if (misses != "")
          misses = {misses, ", "};
        misses = {misses, $sformatf("%s %0.2f (%s)", name, total, note)};
      end
      $display("format_rates: %-10s host_in %5.2f + buf_in %5.2f = %5.2f bytes/ns, %s", name,
               write_rate, read_rate, total, verdict);
      drain($sformatf("format_rates: %s", name), 20000);
    end

    // summary
    $display("format_rates: %0d of %0d formats meet %0.2f bytes/ns", met, formats.size(),
             RATE_FLOOR);
    if (misses != "")
      $display("format_rates: below the goal: %s", misses);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "formats": test_formats();
      "pieces": test_pieces();
      "bypass": test_bypass();
      "backpressure": test_backpressure();
      "axi": test_axi();
      "resets": test_resets();
      "errors": test_errors();
      "random": test_random();
      "format_rates": test_format_rates();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask
