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
                    || addresses[i] == 12'h010 || addresses[i] == 12'h014 ? 2'b00 : 2'b10;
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

    $display("axi: unmapped addresses");
    unmapped = '{12'h004, 12'h008, 12'h00c, 12'h018, 12'h020, 12'h0fc, 12'h180, 12'h200,
                 12'h800, 12'hffc};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hffff_ffff, i % 3, 2'b10);
      read_register(unmapped[i], 0, 2'b10);
    end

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
    write_register(12'h010, 32'h0, 0, 2'b00, 4'b0010);
    read_register(12'h010, 3);
    write_register(12'h010, 32'h0, 1, 2'b00, 4'b0001);
    read_register(12'h010, 0);
    read_register(12'h014, error_beats_seen[1]);
    write_register(12'h014, 32'hffff_ffff, 2);
    read_register(12'h014, 0);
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
  endtask

  task automatic check_table_kept();
    for (int n = 0; n < 32; n++)
      read_register(12'h100 + 12'(4 * n), {26'd0, table_shadow[n]});
    read_register(12'h010, error_beats_seen[0]);
    read_register(12'h014, error_beats_seen[1]);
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
    write_register(12'h014, 32'h1);
    write_register(12'h010, 32'h1);
    read_register(12'h010, 0);
    read_register(12'h014, 0);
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
    end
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
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask
