diff -ruN a/tb/mda_tb.sv b/tb/mda_tb.sv
--- a/tb/mda_tb.sv
+++ b/tb/mda_tb.sv
@@ -9,7 +9,7 @@
   localparam int INFINITE = 32'h3fff_ffff;
   localparam int LATENCY_BOUND = 13;
   localparam real RATE_FLOOR = 62.7;
-  localparam logic [31:0] ID_VALUE = 32'h4D44_4101;
+  localparam logic [31:0] ID_VALUE = 32'h4D44_4102;
 
   // beat as the bench sends it
   typedef struct {
@@ -299,6 +299,70 @@
   int latency_words;
   int latency_notes;
 
+  // Error counters and tag captures
+  // Every error beat taken and every counter clear is kept with its edge, so that a read
+  // can be judged at the edge of its AR transfer even while traffic runs.
+  typedef struct {
+    int edge_index;
+    logic [7:0] tag;
+  } error_event_t;
+
+  error_event_t error_events [2][$];
+  int clear_edges [2][$];
+  int axi_read_edge;
+  logic [31:0] capture_ones [2];
+  logic [31:0] capture_zeros [2];
+
+  function automatic logic [31:0] capture_value(logic [7:0] tag);
+    return {1'b1, 23'd0, tag};
+  endfunction
+
+  // A clear on the read's own edge has not acted yet.
+  function automatic int clear_before(int direction, int read_edge);
+    int latest;
+    latest = -INFINITE;
+    foreach (clear_edges[direction][i])
+      if (clear_edges[direction][i] < read_edge && clear_edges[direction][i] > latest)
+        latest = clear_edges[direction][i];
+    return latest;
+  endfunction
+
+  // count and capture since the clear
+  function automatic logic [31:0] expected_errors(int direction, int read_edge);
+    int since;
+    int count;
+    since = clear_before(direction, read_edge);
+    count = 0;
+    foreach (error_events[direction][i])
+      if (error_events[direction][i].edge_index > since
+          && error_events[direction][i].edge_index < read_edge)
+        count++;
+    return count;
+  endfunction
+
+  function automatic logic [31:0] expected_capture(int direction, int read_edge);
+    int since;
+    since = clear_before(direction, read_edge);
+    foreach (error_events[direction][i])
+      if (error_events[direction][i].edge_index > since
+          && error_events[direction][i].edge_index < read_edge)
+        return capture_value(error_events[direction][i].tag);
+    return 0;
+  endfunction
+
+  function automatic void forget_errors();
+    for (int d = 0; d < 2; d++) begin
+      error_events[d].delete();
+      clear_edges[d].delete();
+    end
+  endfunction
+
+  // A clear acts on the edge of the write's last transfer, AW or W.
+  function automatic void note_write(logic [11:0] address, logic [3:0] strobe, int edge_index);
+    if ((address == 12'h010 || address == 12'h014) && strobe[0])
+      clear_edges[address == 12'h014 ? 1 : 0].push_back(edge_index);
+  endfunction
+
   function automatic int command_key(int direction, logic [7:0] tag);
     return direction * 256 + int'(tag);
   endfunction
@@ -416,8 +480,10 @@
       turn_slices[direction].push_back(int'(tag[1:0]));
     if (trace_on)
       $display("  trace %0d %s", edge_index, where);
-    if (error)
+    if (error) begin
       error_beats_seen[direction]++;
+      error_events[direction].push_back('{edge_index, tag});
+    end
 
     if (!commands.exists(key) || commands[key].retired) begin
       fail($sformatf("%s: no open command", where));
@@ -665,7 +731,10 @@
   localparam int READY_RANDOM = 1;
   localparam int READY_BURSTS = 2;
   localparam int READY_NEVER = 3;
+  localparam int READY_WINDOW = 4;
   int ready_mode [2];
+  int ready_from [2];
+  int ready_to [2];
   int ready_percent [2];
   int ready_run [2];
   bit sink_ready [2];
@@ -674,6 +743,8 @@
     case (ready_mode[direction])
       READY_ALWAYS: return 1;
       READY_NEVER: return 0;
+      READY_WINDOW: return cycle + 1 >= ready_from[direction]
+                           && cycle + 1 <= ready_to[direction];
       READY_RANDOM: return random_range(RANDOM_SINK, 1, 100) <= ready_percent[direction];
       default: begin
         if (ready_run[direction] == 0) begin
@@ -889,6 +960,8 @@
         axi_handshake("AW");
       if (w_fire)
         axi_handshake("W");
+      if ((aw_fire || w_fire) && (aw_done || aw_fire) && (w_done || w_fire))
+        note_write(address, strobe, cycle + 1);
       if (b_fire) begin
         if (!aw_done || !w_done)
           fail("B response before AW and W were taken");
@@ -944,8 +1017,10 @@
       axi_rready = random_range(RANDOM_AXI, 0, 3) != 0;
       ar_fire = axi_arvalid && axi_arready === 1'b1;
       r_fire = axi_rready && axi_rvalid === 1'b1;
-      if (ar_fire)
+      if (ar_fire) begin
         axi_handshake("AR");
+        axi_read_edge = cycle + 1;
+      end
       if (r_fire) begin
         if (!ar_done)
           fail("R response before AR was taken");
@@ -1005,6 +1080,48 @@
                      expect_data));
   endtask
 
+  // Address bit 2 selects host_out and bit 3 the capture.
+  function automatic logic [31:0] error_register_expected(logic [11:0] address, int read_edge);
+    if (address[3])
+      return expected_capture(int'(address[2]), read_edge);
+    return expected_errors(int'(address[2]), read_edge);
+  endfunction
+
+  function automatic void note_capture(logic [11:0] address, logic [31:0] data);
+    if (!address[3])
+      return;
+    capture_ones[address[2]] |= data;
+    capture_zeros[address[2]] |= ~data;
+  endfunction
+
+  // judge at the AR edge
+  task automatic check_error_register(logic [11:0] address, string label,
+                                      output logic [31:0] data);
+    logic [1:0] response;
+    logic [31:0] expected;
+    bit done;
+    axi_read(address, data, response, done);
+    if (!done)
+      return;
+    expected = error_register_expected(address, axi_read_edge);
+    note_capture(address, data);
+    if (response !== 2'b00)
+      fail($sformatf("%s: AXI read 0x%03h response %0d", label, address, response));
+    else if (data !== expected)
+      fail($sformatf("%s: AXI read 0x%03h at edge %0d gave 0x%08h, expected 0x%08h", label,
+                     address, axi_read_edge, data, expected));
+  endtask
+
+  task automatic check_error_registers(string label);
+    logic [11:0] addresses [4];
+    logic [31:0] values [4];
+    addresses = '{12'h010, 12'h018, 12'h014, 12'h01C};
+    foreach (addresses[i])
+      check_error_register(addresses[i], label, values[i]);
+    $display("  %s: BUF_ERRORS %0d, BUF_ERROR_TAG 0x%08h, HOST_ERRORS %0d, HOST_ERROR_TAG 0x%08h",
+             label, values[0], values[1], values[2], values[3]);
+  endtask
+
   task automatic set_format(int nsid, logic [5:0] format, int order = 0);
     write_register(12'h100 + 12'(4 * nsid), {26'd0, format}, order);
   endtask
@@ -1039,6 +1156,7 @@
       table_shadow[n] = 0;
     error_beats_seen[0] = 0;
     error_beats_seen[1] = 0;
+    forget_errors();
   endtask
 
   task automatic assert_axi();
@@ -1314,6 +1432,7 @@
     latency_words = 0;
     latency_notes = 0;
     axi_slot_time = -1.0;
+    axi_read_edge = -1;
     for (int d = 0; d < 2; d++) begin
       turns_on[d] = 0;
       error_beats_seen[d] = 0;
@@ -1323,7 +1442,11 @@
       ready_mode[d] = READY_ALWAYS;
       ready_percent[d] = 100;
       ready_run[d] = 0;
+      ready_from[d] = -1;
+      ready_to[d] = -1;
       sink_ready[d] = 1;
+      capture_ones[d] = 0;
+      capture_zeros[d] = 0;
       for (int s = 0; s < 4; s++) begin
         latency_worst[d][s] = -1;
       for (int f = 0; f < 64; f++)
@@ -1364,6 +1487,7 @@
 
     drain("end of run");
     report_pending();
+    check_error_registers("end of run");
     finish_run();
   end
 
diff -ruN a/tb/mda_tb_tests.svh b/tb/mda_tb_tests.svh
--- a/tb/mda_tb_tests.svh
+++ b/tb/mda_tb_tests.svh
@@ -1049,7 +1049,8 @@
     values = '{first_data, second_data};
     foreach (addresses[i])
       expected[i] = (addresses[i] >= 12'h100 && addresses[i] < 12'h180) || addresses[i] == 12'h000
-                    || addresses[i] == 12'h010 || addresses[i] == 12'h014 ? 2'b00 : 2'b10;
+                    || addresses[i] == 12'h010 || addresses[i] == 12'h014
+                    || addresses[i] == 12'h018 || addresses[i] == 12'h01C ? 2'b00 : 2'b10;
     addresses_taken = 0;
     data_taken = 0;
     responses = 0;
@@ -1109,6 +1110,8 @@
     read_register(12'h000, ID_VALUE);
     read_register(12'h010, 0);
     read_register(12'h014, 0);
+    read_register(12'h018, 0);
+    read_register(12'h01C, 0);
     for (int n = 0; n < 32; n++)
       read_register(12'h100 + 12'(4 * n), 0);
 
@@ -1126,14 +1129,27 @@
     write_register(12'h108, 32'h0000_0000, 0, 2'b00, 4'b1110);
     read_register(12'h108, {26'd0, table_shadow[2]});
 
+    // 0x018 and 0x01C hold the error tag captures from release 1.1 and answer OKAY
     $display("axi: unmapped addresses");
-    unmapped = '{12'h004, 12'h008, 12'h00c, 12'h018, 12'h020, 12'h0fc, 12'h180, 12'h200,
+    unmapped = '{12'h004, 12'h008, 12'h00c, 12'h020, 12'h024, 12'h0fc, 12'h180, 12'h200,
                  12'h800, 12'hffc};
     foreach (unmapped[i]) begin
       write_register(unmapped[i], 32'hffff_ffff, i % 3, 2'b10);
       read_register(unmapped[i], 0, 2'b10);
     end
 
+    $display("axi: error tag registers read-only, idle");
+    for (int order = 0; order < 3; order++) begin
+      write_register(12'h018, 32'hffff_ffff, order);
+      write_register(12'h01C, 32'hffff_ffff, order);
+    end
+    write_register(12'h018, 32'h8000_00ff, 0, 2'b00, 4'b0001);
+    write_register(12'h01C, 32'h8000_00ff, 0, 2'b00, 4'b1000);
+    read_register(12'h018, 0);
+    read_register(12'h01C, 0);
+    read_register(12'h010, 0);
+    read_register(12'h014, 0);
+
     $display("axi: read and write at once");
     fork
       write_register(12'h10c, 32'h13, 1);
@@ -1204,13 +1220,29 @@
     read_register(12'h014, error_beats_seen[1]);
     if (error_beats_seen[0] != 3)
       fail($sformatf("expected 3 buf_out error beats, saw %0d", error_beats_seen[0]));
+    check_error_registers("axi: captures after the commands");
+
+    $display("axi: error tag registers read-only, with captures");
+    for (int order = 0; order < 3; order++) begin
+      write_register(12'h018, 32'h0, order);
+      write_register(12'h01C, 32'hffff_ffff, order);
+    end
+    write_register(12'h018, 32'h7fff_ff00, 0, 2'b00, 4'b0001);
+    check_error_registers("axi: captures after writes to them");
+
+    $display("axi: counter clears and the captures");
     write_register(12'h010, 32'h0, 0, 2'b00, 4'b0010);
     read_register(12'h010, 3);
+    check_error_registers("axi: BUF_ERRORS write without byte 0");
     write_register(12'h010, 32'h0, 1, 2'b00, 4'b0001);
     read_register(12'h010, 0);
+    read_register(12'h018, 0);
     read_register(12'h014, error_beats_seen[1]);
+    check_error_registers("axi: BUF_ERRORS cleared");
     write_register(12'h014, 32'hffff_ffff, 2);
     read_register(12'h014, 0);
+    read_register(12'h01C, 0);
+    check_error_registers("axi: HOST_ERRORS cleared");
   endtask
 
   // Resets
@@ -1241,6 +1273,7 @@
       read_register(12'h100 + 12'(4 * n), 0);
     read_register(12'h010, error_beats_seen[0]);
     read_register(12'h014, error_beats_seen[1]);
+    check_error_registers("resets: counters and captures");
   endtask
 
   task automatic check_table_kept();
@@ -1248,6 +1281,7 @@
       read_register(12'h100 + 12'(4 * n), {26'd0, table_shadow[n]});
     read_register(12'h010, error_beats_seen[0]);
     read_register(12'h014, error_beats_seen[1]);
+    check_error_registers("resets: counters and captures");
   endtask
 
   task automatic resets_in_traffic();
@@ -1430,6 +1464,276 @@
       end
   endtask
 
+  // Error tag captures across resets
+  logic [7:0] pair_tags [2];
+
+  // capture one beat per stream
+  task automatic capture_pair(string label);
+    clear_errors();
+    for (int d = 0; d < 2; d++) begin
+      pair_tags[d] = pattern_tag();
+      send(d, one_beat_command(d, pair_tags[d], ERROR_NSID));
+    end
+    drain(label, 2000);
+    for (int d = 0; d < 2; d++)
+      expect_errors(d, 1, capture_value(pair_tags[d]), label);
+  endtask
+
+  // Error commands take tags from the bench's own allocation, so that they never meet
+  // an open tag of the other direction in the traffic around them. They are spread
+  // through the queued beats, so that error beats leave all through the traffic.
+  localparam int SPREAD_ERRORS = 12;
+
+  task automatic load_mixed_errors(int commands);
+    beat_t beats [$];
+    int position;
+    load_mixed(commands);
+    for (int d = 0; d < 2; d++)
+      for (int i = 0; i < SPREAD_ERRORS; i++) begin
+        beats = one_beat_command(d, new_tag(d, (i + d) % 4), ERROR_NSID);
+        position = 1 + i * source_size(d) / SPREAD_ERRORS;
+        if (d)
+          source_read.insert(position, beats[0]);
+        else
+          source_write.insert(position, beats[0]);
+      end
+    ready_mode[0] = READY_RANDOM;
+    ready_mode[1] = READY_RANDOM;
+    ready_percent[0] = 60;
+    ready_percent[1] = 60;
+  endtask
+
+  task automatic outputs_ready();
+    ready_mode[0] = READY_ALWAYS;
+    ready_mode[1] = READY_ALWAYS;
+  endtask
+
+  // Fail when no capture stands before the reset, since the case would test nothing.
+  task automatic check_before_reset(string label);
+    check_error_registers($sformatf("%s, before", label));
+    for (int d = 0; d < 2; d++)
+      if (!expected_capture(d, cycle + 1)[31])
+        fail($sformatf("%s: no %s capture stood before the reset", label, stream_name(d)));
+  endtask
+
+  // read right after a release
+  task automatic first_reads(string label, logic [31:0] buf_capture, logic [31:0] host_capture,
+                             int buf_count, int host_count, int release_edge);
+    logic [31:0] value;
+    read_error_register(12'h018, label, value);
+    $display("  %s: first read accepted at edge %0d, release sampled at edge %0d", label,
+             axi_read_edge, release_edge);
+    judge(12'h018, value, buf_capture, axi_read_edge, label);
+    read_error_register(12'h01C, label, value);
+    judge(12'h01C, value, host_capture, axi_read_edge, label);
+    read_error_register(12'h010, label, value);
+    judge(12'h010, value, buf_count, axi_read_edge, label);
+    read_error_register(12'h014, label, value);
+    judge(12'h014, value, host_count, axi_read_edge, label);
+  endtask
+
+  // start a counter clear with B held off
+  task automatic start_clear(logic [11:0] address, bit with_data, int edge_index, string label);
+    slot_before(edge_index, label);
+    axi_bready = 0;
+    axi_awvalid = 1;
+    axi_awaddr = address;
+    axi_wvalid = with_data;
+    axi_wdata = 32'h1;
+    axi_wstrb = 4'hf;
+    if (axi_awready !== 1'b1 || (with_data && axi_wready !== 1'b1))
+      fail($sformatf("%s: the slave did not take the clear of 0x%03h at edge %0d", label, address,
+                     edge_index));
+    axi_handshake("AW");
+    if (with_data) begin
+      axi_handshake("W");
+      note_write(address, 4'hf, edge_index);
+    end
+    axi_slot();
+    axi_awvalid = 0;
+    axi_wvalid = 0;
+  endtask
+
+  task automatic expect_no_response(string label);
+    axi_bready = 1;
+    repeat (8) begin
+      if (axi_bvalid === 1'b1)
+        fail($sformatf("%s: B response after the AXI reset", label));
+      axi_slot();
+    end
+    axi_bready = 0;
+  endtask
+
+  task automatic reset_axi_for_minimum();
+    assert_axi();
+    repeat (3)
+      axi_slot();
+    release_axi();
+  endtask
+
+  task automatic resets_error_tags();
+    string label;
+    int release_edge;
+    int edges [2];
+    pattern_next = 0;
+
+    label = "resets: error tags, core reset alone, idle";
+    $display("%s", label);
+    capture_pair(label);
+    reset_core_for(4);
+    axi_idle();
+    first_reads(label, 0, 0, 0, 0, core_release_edge);
+
+    // Every namespace is invalid after the reset, so nsid 1 answers with error too.
+    label = "resets: error tags, error beats just after a core reset";
+    $display("%s", label);
+    capture_pair(label);
+    reset_core_for(4);
+    axi_idle();
+    release_edge = core_release_edge;
+    for (int d = 0; d < 2; d++) begin
+      pair_tags[d] = pattern_tag();
+      send(d, one_beat_command(d, pair_tags[d], 1));
+    end
+    drain(label, 2000);
+    first_reads(label, capture_value(pair_tags[0]), capture_value(pair_tags[1]), 1, 1,
+                release_edge);
+
+    // Take the beats on the second edge that samples the reset low, before the outputs clear.
+    label = "resets: error tags, error beats taken as the core reset asserts";
+    $display("%s", label);
+    clear_errors();
+    hold_outputs();
+    for (int d = 0; d < 2; d++) begin
+      pair_tags[d] = pattern_tag();
+      hold_error(d, pair_tags[d], label);
+    end
+    edges[0] = cycle + 3;
+    for (int d = 0; d < 2; d++)
+      take_at(d, edges[0]);
+    assert_core();
+    repeat (3)
+      @(negedge clk);
+    for (int d = 0; d < 2; d++)
+      expect_taken(d, edges[0], pair_tags[d], label);
+    $display("  %s: taken at edge %0d, reset sampled from edge %0d", label, edges[0],
+             core_assert_edge);
+    release_core();
+    axi_idle();
+    outputs_ready();
+    first_reads(label, 0, 0, 0, 0, core_release_edge);
+
+    label = "resets: error tags, core reset alone in mid-traffic";
+    $display("%s", label);
+    program_formats();
+    clear_errors();
+    load_mixed_errors(4);
+    wait_cycles(80);
+    check_before_reset(label);
+    reset_core_for(4);
+    axi_idle();
+    outputs_ready();
+    first_reads(label, 0, 0, 0, 0, core_release_edge);
+    drain(label, 2000);
+
+    label = "resets: error tags, AXI reset alone, idle";
+    $display("%s", label);
+    capture_pair(label);
+    reset_axi_for_minimum();
+    release_edge = cycle + 1;
+    axi_idle();
+    first_reads(label, capture_value(pair_tags[0]), capture_value(pair_tags[1]), 1, 1,
+                release_edge);
+
+    label = "resets: error tags, error beats taken during an AXI reset";
+    $display("%s", label);
+    clear_errors();
+    hold_outputs();
+    for (int d = 0; d < 2; d++) begin
+      pair_tags[d] = pattern_tag();
+      hold_error(d, pair_tags[d], label);
+    end
+    // Take the beats from the third axi_clk edge of the reset, when the slave itself is in it.
+    assert_axi();
+    edges[0] = cycle + 5;
+    edges[1] = cycle + 6;
+    for (int d = 0; d < 2; d++)
+      take_at(d, edges[d]);
+    repeat (3)
+      axi_slot();
+    release_axi();
+    release_edge = cycle + 1;
+    axi_idle();
+    for (int d = 0; d < 2; d++)
+      expect_taken(d, edges[d], pair_tags[d], label);
+    $display("  %s: taken at edges %0d and %0d, reset sampled at edges %0d to %0d", label,
+             edges[0], edges[1], release_edge - 8, release_edge - 2);
+    outputs_ready();
+    first_reads(label, capture_value(pair_tags[0]), capture_value(pair_tags[1]), 1, 1,
+                release_edge);
+
+    label = "resets: error tags, AXI reset alone in mid-traffic";
+    $display("%s", label);
+    program_formats();
+    clear_errors();
+    load_mixed_errors(4);
+    wait_cycles(80);
+    check_before_reset(label);
+    reset_axi_for_minimum();
+    axi_idle();
+    check_error_registers($sformatf("%s, first reads", label));
+
+    // A clear whose AW and W were taken acts though the reset takes its B response.
+    edges[0] = axi_edge_ahead(4);
+    start_clear(12'h010, 1, edges[0], label);
+    reset_axi_for_minimum();
+    axi_idle();
+    $display("  %s: BUF_ERRORS clear taken at edge %0d, AXI reset before its B response", label,
+             edges[0]);
+    check_error_registers($sformatf("%s, after a clear cut off", label));
+    expect_no_response(label);
+
+    // A clear with only AW taken is dropped.
+    edges[1] = axi_edge_ahead(4);
+    start_clear(12'h014, 0, edges[1], label);
+    reset_axi_for_minimum();
+    axi_idle();
+    $display("  %s: HOST_ERRORS clear with only AW taken at edge %0d, then an AXI reset", label,
+             edges[1]);
+    check_error_registers($sformatf("%s, after a clear dropped", label));
+    expect_no_response(label);
+    outputs_ready();
+    drain(label, 4000);
+    check_error_registers($sformatf("%s, drained", label));
+
+    label = "resets: error tags, both resets together, idle";
+    $display("%s", label);
+    capture_pair(label);
+    fork
+      reset_core_for(4);
+      reset_axi_for_minimum();
+    join
+    axi_idle();
+    first_reads(label, 0, 0, 0, 0, core_release_edge);
+
+    label = "resets: error tags, both resets together in mid-traffic";
+    $display("%s", label);
+    program_formats();
+    clear_errors();
+    load_mixed_errors(4);
+    wait_cycles(80);
+    check_before_reset(label);
+    fork
+      reset_core_for(4);
+      reset_axi_for_minimum();
+    join
+    axi_idle();
+    outputs_ready();
+    first_reads(label, 0, 0, 0, 0, core_release_edge);
+    drain(label, 2000);
+    program_formats();
+  endtask
+
   task automatic test_resets();
     $display("resets: random start, then both at minimum length");
     rst_n = 1;
@@ -1493,6 +1797,8 @@
     $display("resets: at each cycle of an AXI4-Lite transfer");
     resets_in_transfers();
 
+    resets_error_tags();
+
     program_formats();
     $display("resets: traffic after all resets");
     load_mixed(4);
@@ -1606,10 +1912,632 @@
     $display("errors: counters");
     read_register(12'h010, error_beats_seen[0]);
     read_register(12'h014, error_beats_seen[1]);
+    check_error_registers("errors: counters and captures");
     write_register(12'h014, 32'h1);
     write_register(12'h010, 32'h1);
     read_register(12'h010, 0);
     read_register(12'h014, 0);
+    check_error_registers("errors: after the clears");
+
+    test_error_tags();
+  endtask
+
+  // Error tag capture
+  // nsid 30 stays invalid, so a one-beat command there is answered by one empty error beat.
+  localparam int ERROR_NSID = 30;
+  localparam int PIN_GUARD = 300;
+  int pattern_next;
+
+  // complementary tag pairs
+  function automatic logic [7:0] pattern_tag();
+    logic [7:0] tag;
+    case (pattern_next % 8)
+      0: tag = 8'hA5;
+      1: tag = 8'h5A;
+      2: tag = 8'h3C;
+      3: tag = 8'hC3;
+      4: tag = 8'h0F;
+      5: tag = 8'hF0;
+      6: tag = 8'h69;
+      default: tag = 8'h96;
+    endcase
+    pattern_next++;
+    return tag;
+  endfunction
+
+  function automatic string stream_name(int direction);
+    return direction ? "host_out" : "buf_out";
+  endfunction
+
+  function automatic logic [11:0] count_address(int direction);
+    return direction ? 12'h014 : 12'h010;
+  endfunction
+
+  function automatic logic [11:0] capture_address(int direction);
+    return direction ? 12'h01C : 12'h018;
+  endfunction
+
+  function automatic beat_list_t one_beat_command(int direction, logic [7:0] tag, int nsid);
+    beat_t beats [$];
+    if (direction == 0)
+      beats = build_write(tag, nsid, format_of(1), 1, 0);
+    else
+      beats = build_read(tag, nsid, format_of(1), 1, 0);
+    beats = '{beats[0]};
+    finish_command(beats);
+    return beats;
+  endfunction
+
+  function automatic bit pins_valid(int direction);
+    return direction ? host_out_valid === 1'b1 : buf_out_valid === 1'b1;
+  endfunction
+
+  function automatic bit at_pins(int direction, logic [7:0] tag, bit error);
+    if (direction == 0)
+      return buf_out_valid === 1'b1 && buf_out_tag === tag && buf_out_error === error;
+    return host_out_valid === 1'b1 && host_out_tag === tag && host_out_error === error;
+  endfunction
+
+  // hold both outputs
+  task automatic hold_outputs();
+    for (int d = 0; d < 2; d++) begin
+      ready_from[d] = -1;
+      ready_to[d] = -1;
+      ready_mode[d] = READY_WINDOW;
+    end
+  endtask
+
+  // The window is set at least two edges ahead, so that the sink, which samples it at
+  // the same falling edge, sees the same readiness for the next edge either way.
+  function automatic void take_between(int direction, int first, int last);
+    if (first < cycle + 2)
+      fail($sformatf("take on %s at edge %0d set too late, at cycle %0d", stream_name(direction),
+                     first, cycle));
+    ready_from[direction] = first;
+    ready_to[direction] = last;
+  endfunction
+
+  function automatic void take_at(int direction, int edge_index);
+    take_between(direction, edge_index, edge_index);
+  endfunction
+
+  task automatic pass_all(int direction, string label);
+    take_between(direction, cycle + 2, INFINITE);
+    drain(label, 2000);
+    ready_from[direction] = -1;
+    ready_to[direction] = -1;
+  endtask
+
+  task automatic wait_edge(int edge_index);
+    while (cycle < edge_index)
+      wait_cycles(1);
+  endtask
+
+  // pass beats up to the error beat
+  task automatic hold_error_of(int direction, logic [7:0] tag, beat_t beats[$], string label);
+    int guard;
+    send(direction, beats);
+    guard = 0;
+    while (!at_pins(direction, tag, 1) && guard < PIN_GUARD) begin
+      if (pins_valid(direction) && ready_to[direction] < cycle + 1)
+        take_at(direction, cycle + 2);
+      wait_cycles(1);
+      guard++;
+    end
+    if (guard >= PIN_GUARD)
+      fail($sformatf("%s: no error beat of tag 0x%02h reached the %s pins", label, tag,
+                     stream_name(direction)));
+  endtask
+
+  task automatic hold_error(int direction, logic [7:0] tag, string label);
+    hold_error_of(direction, tag, one_beat_command(direction, tag, ERROR_NSID), label);
+  endtask
+
+  task automatic wait_at_pins(int direction, logic [7:0] tag, bit error, string label);
+    int guard;
+    guard = 0;
+    while (!at_pins(direction, tag, error) && guard < PIN_GUARD) begin
+      wait_cycles(1);
+      guard++;
+    end
+    if (guard >= PIN_GUARD)
+      fail($sformatf("%s: tag 0x%02h never reached the %s pins", label, tag,
+                     stream_name(direction)));
+  endtask
+
+  function automatic void expect_taken(int direction, int edge_index, logic [7:0] tag,
+                                       string label);
+    foreach (error_events[direction][i])
+      if (error_events[direction][i].edge_index == edge_index
+          && error_events[direction][i].tag == tag)
+        return;
+    fail($sformatf("%s: no %s error beat of tag 0x%02h taken at edge %0d", label,
+                   stream_name(direction), tag, edge_index));
+  endfunction
+
+  // take the held beat
+  task automatic take_error_now(int direction, logic [7:0] tag, string label);
+    int edge_index;
+    edge_index = cycle + 2;
+    take_at(direction, edge_index);
+    wait_edge(edge_index);
+    expect_taken(direction, edge_index, tag, label);
+  endtask
+
+  // find an axi_clk edge ahead
+  function automatic int axi_edge_ahead(int lead);
+    int edge_index;
+    edge_index = axi_clk === 1'b0 ? cycle + 1 : cycle + 2;
+    while (edge_index < cycle + lead)
+      edge_index += 2;
+    return edge_index;
+  endfunction
+
+  task automatic slot_before(int edge_index, string label);
+    axi_sync();
+    while (cycle + 1 < edge_index)
+      axi_slot();
+    if (cycle + 1 != edge_index)
+      fail($sformatf("%s: edge %0d is not an axi_clk edge ahead of cycle %0d", label, edge_index,
+                     cycle));
+  endtask
+
+  // read without judging
+  task automatic read_error_register(logic [11:0] address, string label, output logic [31:0] data);
+    logic [1:0] response;
+    bit done;
+    axi_read(address, data, response, done);
+    if (!done)
+      fail($sformatf("%s: AXI read 0x%03h got no response", label, address));
+    else if (response !== 2'b00)
+      fail($sformatf("%s: AXI read 0x%03h response %0d", label, address, response));
+    note_capture(address, data);
+  endtask
+
+  // judge against case and model
+  function automatic void judge(logic [11:0] address, logic [31:0] value, logic [31:0] expected,
+                                int read_edge, string label);
+    logic [31:0] modelled;
+    modelled = error_register_expected(address, read_edge);
+    if (value !== expected)
+      fail($sformatf("%s: 0x%03h read at edge %0d gave 0x%08h, expected 0x%08h", label, address,
+                     read_edge, value, expected));
+    if (modelled !== expected)
+      fail($sformatf("%s: bench model gives 0x%08h for 0x%03h at edge %0d, the case 0x%08h", label,
+                     modelled, address, read_edge, expected));
+  endfunction
+
+  task automatic expect_errors(int direction, logic [31:0] count, logic [31:0] capture,
+                               string label);
+    logic [31:0] value;
+    read_error_register(count_address(direction), label, value);
+    judge(count_address(direction), value, count, axi_read_edge, label);
+    read_error_register(capture_address(direction), label, value);
+    judge(capture_address(direction), value, capture, axi_read_edge, label);
+  endtask
+
+  task automatic clear_errors();
+    write_register(12'h010, 32'h1);
+    write_register(12'h014, 32'h1);
+  endtask
+
+  // read with AR on an edge
+  task automatic read_at(logic [11:0] address, int edge_index, string label,
+                         output logic [31:0] data);
+    int guard;
+    data = 'x;
+    slot_before(edge_index, label);
+    axi_arvalid = 1;
+    axi_araddr = address;
+    axi_rready = 1;
+    guard = 0;
+    while (axi_arready !== 1'b1 && guard < 50) begin
+      axi_slot();
+      guard++;
+    end
+    if (cycle + 1 != edge_index)
+      fail($sformatf("%s: AR taken at edge %0d, not %0d", label, cycle + 1, edge_index));
+    axi_handshake("AR");
+    axi_read_edge = cycle + 1;
+    axi_slot();
+    axi_arvalid = 0;
+    guard = 0;
+    while (axi_rvalid !== 1'b1 && guard < 50) begin
+      axi_slot();
+      guard++;
+    end
+    if (axi_rvalid !== 1'b1)
+      fail($sformatf("%s: no R response to the read at edge %0d", label, axi_read_edge));
+    else if (axi_rresp !== 2'b00)
+      fail($sformatf("%s: R response %0d", label, axi_rresp));
+    data = axi_rdata;
+    note_capture(address, data);
+    axi_slot();
+    axi_rready = 0;
+  endtask
+
+  // The write's last transfer falls on the given edge. Order 0 puts AW and W on it,
+  // 1 takes AW two edges before, 2 takes W two edges before.
+  task automatic write_at(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, int order,
+                          int edge_index, string label);
+    bit aw_done;
+    bit w_done;
+    bit aw_fire;
+    bit w_fire;
+    int first_edge;
+    int last_edge;
+    int guard;
+    aw_done = 0;
+    w_done = 0;
+    first_edge = -1;
+    last_edge = -1;
+    slot_before(order == 0 ? edge_index : edge_index - 2, label);
+    axi_bready = 1;
+    axi_awaddr = address;
+    axi_wdata = data;
+    axi_wstrb = strobe;
+    axi_awvalid = order != 2;
+    axi_wvalid = order != 1;
+    guard = 0;
+    while (!(aw_done && w_done) && guard < 50) begin
+      aw_fire = axi_awvalid && axi_awready === 1'b1;
+      w_fire = axi_wvalid && axi_wready === 1'b1;
+      if (aw_fire)
+        axi_handshake("AW");
+      if (w_fire)
+        axi_handshake("W");
+      if ((aw_fire || w_fire) && first_edge < 0)
+        first_edge = cycle + 1;
+      if ((aw_fire || w_fire) && (aw_done || aw_fire) && (w_done || w_fire))
+        last_edge = cycle + 1;
+      axi_slot();
+      if (aw_fire) begin
+        axi_awvalid = 0;
+        aw_done = 1;
+      end
+      if (w_fire) begin
+        axi_wvalid = 0;
+        w_done = 1;
+      end
+      if (aw_done && !w_done)
+        axi_wvalid = 1;
+      if (w_done && !aw_done)
+        axi_awvalid = 1;
+      guard++;
+    end
+    if (last_edge != edge_index || first_edge != (order == 0 ? edge_index : edge_index - 2))
+      fail($sformatf("%s: write transfers at edges %0d and %0d, planned %0d and %0d", label,
+                     first_edge, last_edge, order == 0 ? edge_index : edge_index - 2, edge_index));
+    note_write(address, strobe, last_edge);
+    guard = 0;
+    while (axi_bvalid !== 1'b1 && guard < 50) begin
+      axi_slot();
+      guard++;
+    end
+    if (axi_bvalid !== 1'b1)
+      fail($sformatf("%s: no B response to the write at edge %0d", label, last_edge));
+    else if (axi_bresp !== 2'b00)
+      fail($sformatf("%s: B response %0d", label, axi_bresp));
+    axi_slot();
+    axi_bready = 0;
+  endtask
+
+  // check capture, clear and re-arm
+  task automatic tags_first_and_later(int direction);
+    string stream;
+    string label;
+    logic [7:0] first;
+    logic [7:0] second;
+    logic [7:0] third;
+    beat_t beats [$];
+    stream = stream_name(direction);
+    $display("error tags: %s first error beat, later ones, clear and re-arm", stream);
+    first = pattern_tag();
+    second = pattern_tag();
+    third = pattern_tag();
+
+    // hold a long command's error beat
+    label = $sformatf("%s error beat held at the pins", stream);
+    beats.delete();
+    if (direction == 0) begin
+      span_t spans [$];
+      spans.push_back('{0, 0, 20});
+      spans.push_back('{0, 24, 64});
+      beats = build_pieces(first, 0, spans, 0);
+    end else begin
+      beats = build_read(first, 5, format_of(5), 2, 0, 1);
+    end
+    hold_error_of(direction, first, beats, label);
+    wait_cycles(8);
+    expect_errors(direction, 0, 0, label);
+
+    label = $sformatf("%s first error beat", stream);
+    take_error_now(direction, first, label);
+    expect_errors(direction, 1, capture_value(first), label);
+
+    label = $sformatf("%s second error beat", stream);
+    hold_error(direction, second, label);
+    take_error_now(direction, second, label);
+    expect_errors(direction, 2, capture_value(first), label);
+    expect_errors(1 - direction, 0, 0, $sformatf("%s, other stream", label));
+
+    label = $sformatf("%s write without byte 0 strobed", stream);
+    write_register(count_address(direction), 32'hffff_ffff, 0, 2'b00, 4'b1110);
+    expect_errors(direction, 2, capture_value(first), label);
+
+    label = $sformatf("%s clear", stream);
+    write_register(count_address(direction), 32'h1, 1, 2'b00, 4'b0001);
+    expect_errors(direction, 0, 0, label);
+
+    label = $sformatf("%s error beat after the clear", stream);
+    hold_error(direction, third, label);
+    take_error_now(direction, third, label);
+    expect_errors(direction, 1, capture_value(third), label);
+    pass_all(direction, $sformatf("error tags: %s first and later", stream));
+    clear_errors();
+  endtask
+
+  // sweep reads around the first beat
+  task automatic tags_read_at_first(int direction);
+    string stream;
+    string label;
+    logic [7:0] tag;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [11:0] address;
+    int read_edge;
+    stream = stream_name(direction);
+    $display("error tags: %s reads on and around the edge of the first error beat", stream);
+    for (int which = 0; which < 2; which++)
+      for (int offset = -2; offset <= 1; offset++) begin
+        address = which ? capture_address(direction) : count_address(direction);
+        tag = pattern_tag();
+        label = $sformatf("%s read of 0x%03h, error beat %0d edges after it", stream, address,
+                          offset);
+        hold_error(direction, tag, label);
+        read_edge = axi_edge_ahead(6);
+        take_at(direction, read_edge + offset);
+        read_at(address, read_edge, label, value);
+        wait_edge(read_edge + offset);
+        expect_taken(direction, read_edge + offset, tag, label);
+        if (offset >= 0)
+          expected = 0;
+        else
+          expected = which ? capture_value(tag) : 1;
+        judge(address, value, expected, read_edge, label);
+        $display("  %s: AR at edge %0d, beat at edge %0d, read 0x%08h", label, read_edge,
+                 read_edge + offset, value);
+        expect_errors(direction, 1, capture_value(tag), $sformatf("%s, read after", label));
+        clear_errors();
+      end
+  endtask
+
+  // sweep clears around an error beat
+  task automatic tags_clear_and_beat(int direction);
+    string stream;
+    string label;
+    logic [7:0] earlier;
+    logic [7:0] tag;
+    logic [7:0] other;
+    logic [7:0] next;
+    string ahead;
+    int clear_edge;
+    int trial;
+    stream = stream_name(direction);
+    $display("error tags: %s clear and error beat on nearby edges", stream);
+    trial = 0;
+    for (int captured = 0; captured < 2; captured++)
+      for (int offset = -1; offset <= 1; offset++) begin
+        ahead = "no capture";
+        if (captured)
+          ahead = "a capture";
+        label = $sformatf("%s clear, error beat %0d edges after it, %s ahead", stream, offset,
+                          ahead);
+        if (captured) begin
+          earlier = pattern_tag();
+          hold_error(direction, earlier, label);
+          take_error_now(direction, earlier, label);
+        end
+        tag = pattern_tag();
+        hold_error(direction, tag, label);
+
+        // load the other stream too
+        if (offset == 0) begin
+          other = pattern_tag();
+          hold_error(1 - direction, other, label);
+        end
+        clear_edge = axi_edge_ahead(8);
+        take_at(direction, clear_edge + offset);
+        if (offset == 0)
+          take_at(1 - direction, clear_edge);
+        write_at(count_address(direction), 32'h1, trial % 2 ? 4'b0001 : 4'hf, trial % 3,
+                 clear_edge, label);
+        wait_edge(clear_edge + 1);
+        expect_taken(direction, clear_edge + offset, tag, label);
+        $display("  %s: clear at edge %0d in order %0d, beat at edge %0d", label, clear_edge,
+                 trial % 3, clear_edge + offset);
+        if (offset > 0)
+          expect_errors(direction, 1, capture_value(tag), label);
+        else
+          expect_errors(direction, 0, 0, label);
+        if (offset == 0) begin
+          expect_taken(1 - direction, clear_edge, other, label);
+          expect_errors(1 - direction, 1, capture_value(other),
+                        $sformatf("%s, other stream", label));
+          next = pattern_tag();
+          hold_error(direction, next, label);
+          take_error_now(direction, next, label);
+          expect_errors(direction, 1, capture_value(next), $sformatf("%s, next error beat", label));
+        end
+        clear_errors();
+        trial++;
+      end
+  endtask
+
+  // sweep reads around a clear
+  task automatic tags_read_at_clear(int direction);
+    string stream;
+    string label;
+    logic [7:0] tag;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [11:0] address;
+    int clear_edge;
+    stream = stream_name(direction);
+    $display("error tags: %s reads on the edge of a clear and after it", stream);
+    for (int order = 0; order < 3; order++)
+      for (int offset = 0; offset <= 2; offset += 2)
+        for (int which = 0; which < 2; which++) begin
+          address = which ? capture_address(direction) : count_address(direction);
+          tag = pattern_tag();
+          label = $sformatf("%s read of 0x%03h %0d edges after a clear in order %0d", stream,
+                            address, offset, order);
+          hold_error(direction, tag, label);
+          take_error_now(direction, tag, label);
+          clear_edge = axi_edge_ahead(8);
+          fork
+            write_at(count_address(direction), 32'h1, 4'hf, order, clear_edge, label);
+            read_at(address, clear_edge + offset, label, value);
+          join
+          if (offset > 0)
+            expected = 0;
+          else
+            expected = which ? capture_value(tag) : 1;
+          judge(address, value, expected, clear_edge + offset, label);
+          $display("  %s: clear at edge %0d, AR at edge %0d, read 0x%08h", label, clear_edge,
+                   clear_edge + offset, value);
+          expect_errors(direction, 0, 0, $sformatf("%s, read after", label));
+        end
+  endtask
+
+  // take with the next beat waiting
+  task automatic tags_next_waiting(int direction);
+    string stream;
+    string label;
+    logic [7:0] tag;
+    logic [7:0] behind;
+    int edge_index;
+    stream = stream_name(direction);
+    $display("error tags: %s error beat taken with the next beat waiting behind it", stream);
+    for (int variant = 0; variant < 4; variant++) begin
+      tag = pattern_tag();
+      behind = pattern_tag();
+      case (variant)
+        0: label = $sformatf("%s error beat, plain beat behind", stream);
+        1: label = $sformatf("%s error beat, error beat behind", stream);
+        2: label = $sformatf("%s error beats back to back", stream);
+        default: label = $sformatf("%s plain beat, error beat behind", stream);
+      endcase
+
+      // queue a beat behind the held one
+      if (variant == 3) begin
+        send(direction, one_beat_command(direction, behind, 1));
+        wait_at_pins(direction, behind, 0, label);
+        send(direction, one_beat_command(direction, tag, ERROR_NSID));
+      end else begin
+        hold_error(direction, tag, label);
+        send(direction, one_beat_command(direction, behind, variant == 0 ? 1 : ERROR_NSID));
+      end
+      wait_cycles(30);
+      edge_index = cycle + 2;
+      take_between(direction, edge_index, variant == 2 ? edge_index + 1 : edge_index);
+      wait_edge(variant == 2 ? edge_index + 1 : edge_index);
+
+      // check the pins after the take
+      $display("  %s: taken at edge %0d, pins then show valid %0d tag 0x%02h error %0d", label,
+               edge_index, pins_valid(direction), direction ? host_out_tag : buf_out_tag,
+               direction ? host_out_error : buf_out_error);
+      case (variant)
+        0, 1: begin
+          if (!at_pins(direction, behind, variant == 1))
+            fail($sformatf("%s: tag 0x%02h was not waiting behind at edge %0d", label, behind,
+                           edge_index + 1));
+          expect_taken(direction, edge_index, tag, label);
+          expect_errors(direction, 1, capture_value(tag), label);
+          if (variant == 1) begin
+            take_error_now(direction, behind, label);
+            expect_errors(direction, 2, capture_value(tag), $sformatf("%s, both taken", label));
+          end
+        end
+        2: begin
+          expect_taken(direction, edge_index, tag, label);
+          expect_taken(direction, edge_index + 1, behind, label);
+          expect_errors(direction, 2, capture_value(tag), label);
+        end
+        default: begin
+          if (!at_pins(direction, tag, 1))
+            fail($sformatf("%s: tag 0x%02h was not waiting behind at edge %0d", label, tag,
+                           edge_index + 1));
+          expect_errors(direction, 0, 0, label);
+          take_error_now(direction, tag, label);
+          expect_errors(direction, 1, capture_value(tag), $sformatf("%s, error beat taken", label));
+        end
+      endcase
+      pass_all(direction, $sformatf("error tags: %s", label));
+      clear_errors();
+    end
+  endtask
+
+  // take on both streams at once
+  task automatic tags_both_streams();
+    string label;
+    logic [7:0] tags [2];
+    logic [7:0] firsts [2];
+    int edge_index;
+    $display("error tags: error beats on both streams on one edge");
+    for (int trial = 0; trial < 3; trial++) begin
+      label = $sformatf("both streams, trial %0d", trial);
+      if (trial == 2)
+        clear_errors();
+      for (int d = 0; d < 2; d++) begin
+        tags[d] = pattern_tag();
+        hold_error(d, tags[d], label);
+        if (trial != 1)
+          firsts[d] = tags[d];
+      end
+      edge_index = axi_edge_ahead(4) + (trial == 1 ? 1 : 0);
+      for (int d = 0; d < 2; d++)
+        take_at(d, edge_index);
+      wait_edge(edge_index);
+      $display("  %s: both taken at edge %0d, tags 0x%02h and 0x%02h", label, edge_index, tags[0],
+               tags[1]);
+      for (int d = 0; d < 2; d++) begin
+        expect_taken(d, edge_index, tags[d], label);
+        expect_errors(d, trial == 1 ? 2 : 1, capture_value(firsts[d]), label);
+      end
+    end
+    clear_errors();
+  endtask
+
+  task automatic test_error_tags();
+    wait_cycles(10);
+    clear_errors();
+    expect_errors(0, 0, 0, "error tags: after the clears");
+    expect_errors(1, 0, 0, "error tags: after the clears");
+    hold_outputs();
+    pattern_next = 0;
+    for (int d = 0; d < 2; d++)
+      tags_first_and_later(d);
+    for (int d = 0; d < 2; d++)
+      tags_read_at_first(d);
+    for (int d = 0; d < 2; d++)
+      tags_clear_and_beat(d);
+    for (int d = 0; d < 2; d++)
+      tags_read_at_clear(d);
+    for (int d = 0; d < 2; d++)
+      tags_next_waiting(d);
+    tags_both_streams();
+    ready_mode[0] = READY_ALWAYS;
+    ready_mode[1] = READY_ALWAYS;
+
+    // check every bit read both ways
+    for (int d = 0; d < 2; d++)
+      if (((capture_ones[d] & capture_zeros[d]) & 32'h8000_00ff) != 32'h8000_00ff)
+        fail($sformatf("error tags: %s capture bits read both ways 0x%08h of 0x800000ff",
+                       stream_name(d), (capture_ones[d] & capture_zeros[d]) & 32'h8000_00ff));
+    $display("error tags: capture bits read both ways, buf_out 0x%08h, host_out 0x%08h",
+             (capture_ones[0] & capture_zeros[0]) & 32'h8000_00ff,
+             (capture_ones[1] & capture_zeros[1]) & 32'h8000_00ff);
   endtask
 
   // Random mixture with random readiness and gaps
@@ -1659,6 +2587,7 @@
       end
       mix_lanes(1, lanes, 3, 1);
       drain($sformatf("random round %0d", round), 12000);
+      check_error_registers($sformatf("random round %0d", round));
     end
   endtask
 
