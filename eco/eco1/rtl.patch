diff -ruN a/rtl/mda_top.sv b/rtl/mda_top.sv
--- a/rtl/mda_top.sv
+++ b/rtl/mda_top.sv
@@ -123,6 +123,8 @@
   logic [1:0] out_beat_error;
   logic buf_error_event;
   logic host_error_event;
+  logic [TAG_BITS-1:0] buf_error_tag;
+  logic [TAG_BITS-1:0] host_error_tag;
 
   logic [31:0][4:0] format_table;
   logic [3:0][1:0][1:0] credit_return;
@@ -212,7 +214,8 @@
     .out_beat_kind(out_beat_kind[1]),
     .out_beat_last(out_beat_last[1]),
     .out_beat_error(out_beat_error[1]),
-    .out_error_event(host_error_event)
+    .out_error_event(host_error_event),
+    .out_error_tag(host_error_tag)
   );
 
   mda_north_port u_north_port (
@@ -258,7 +261,8 @@
     .out_beat_kind(out_beat_kind[0]),
     .out_beat_last(out_beat_last[0]),
     .out_beat_error(out_beat_error[0]),
-    .out_error_event(buf_error_event)
+    .out_error_event(buf_error_event),
+    .out_error_tag(buf_error_tag)
   );
 
   mda_dispatcher #(
@@ -370,6 +374,8 @@
     .axi_rresp(axi_rresp),
     .buf_error_event(buf_error_event),
     .host_error_event(host_error_event),
+    .buf_error_tag(buf_error_tag),
+    .host_error_tag(host_error_tag),
     .format_table(format_table)
   );
 
diff -ruN a/rtl/top/mda_csr.sv b/rtl/top/mda_csr.sv
--- a/rtl/top/mda_csr.sv
+++ b/rtl/top/mda_csr.sv
@@ -28,13 +28,17 @@
 
   input  logic buf_error_event,
   input  logic host_error_event,
+  input  logic [7:0] buf_error_tag,
+  input  logic [7:0] host_error_tag,
   output logic [31:0][4:0] format_table
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D44_4101;
+  localparam logic [31:0] ID_VALUE = 32'h4D44_4102;
   localparam logic [9:0] ID_WORD = 10'h000;
   localparam logic [9:0] BUF_ERRORS_WORD = 10'h004;
   localparam logic [9:0] HOST_ERRORS_WORD = 10'h005;
+  localparam logic [9:0] BUF_ERROR_TAG_WORD = 10'h006;
+  localparam logic [9:0] HOST_ERROR_TAG_WORD = 10'h007;
   localparam logic [4:0] FORMAT_PAGE = 5'h02;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -61,9 +65,18 @@
   logic [31:0] read_value;
   logic [31:0] buf_errors;
   logic [31:0] host_errors;
+  logic buf_clear;
+  logic host_clear;
+  logic buf_capture_valid;
+  logic [7:0] buf_capture_tag;
+  logic host_capture_valid;
+  logic [7:0] host_capture_tag;
+  logic [31:0] buf_capture_read;
+  logic [31:0] host_capture_read;
 
   function automatic logic mapped(input logic [9:0] word);
-    return (word == ID_WORD) | (word == BUF_ERRORS_WORD) | (word == HOST_ERRORS_WORD) | (word[9:5] == FORMAT_PAGE);
+    return (word == ID_WORD) | (word == BUF_ERRORS_WORD) | (word == HOST_ERRORS_WORD) | (word == BUF_ERROR_TAG_WORD) |
+           (word == HOST_ERROR_TAG_WORD) | (word[9:5] == FORMAT_PAGE);
   endfunction
 
   // write channel handshake, AW and W in either order
@@ -137,6 +150,8 @@
 
   assign write_pulse = write_toggle ^ write_seen;
   assign write_enable = write_pulse & write_strobe;
+  assign buf_clear = write_enable && write_word == BUF_ERRORS_WORD;
+  assign host_clear = write_enable && write_word == HOST_ERRORS_WORD;
 
   // format table
   always_ff @(posedge clk) begin
@@ -155,12 +170,12 @@
       buf_errors <= '0;
       host_errors <= '0;
     end else begin
-      if (write_enable && write_word == BUF_ERRORS_WORD) begin
+      if (buf_clear) begin
         buf_errors <= '0;
       end else begin
         buf_errors <= buf_errors + 32'(buf_error_event);
       end
-      if (write_enable && write_word == HOST_ERRORS_WORD) begin
+      if (host_clear) begin
         host_errors <= '0;
       end else begin
         host_errors <= host_errors + 32'(host_error_event);
@@ -168,6 +183,51 @@
     end
   end
 
+  // Capture the tag of the first error beat since the last clear
+  // The event and its tag come one edge after the handshake, on the edge that
+  // also counts the beat, and a clear on that edge wins here as well.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      buf_capture_valid <= 1'b0;
+      buf_capture_tag <= '0;
+    end else if (buf_clear) begin
+      buf_capture_valid <= 1'b0;
+      buf_capture_tag <= '0;
+    end else if (buf_error_event && !buf_capture_valid) begin
+      buf_capture_valid <= 1'b1;
+      buf_capture_tag <= buf_error_tag;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      host_capture_valid <= 1'b0;
+      host_capture_tag <= '0;
+    end else if (host_clear) begin
+      host_capture_valid <= 1'b0;
+      host_capture_tag <= '0;
+    end else if (host_error_event && !host_capture_valid) begin
+      host_capture_valid <= 1'b1;
+      host_capture_tag <= host_error_tag;
+    end
+  end
+
+  // A read forwards the capture still pending, as the counters do, so that
+  // the tag agrees with a count read on the same edge.
+  always_comb begin
+    buf_capture_read = {buf_capture_valid, 31'd0} | {24'd0, buf_capture_tag};
+    if (buf_error_event && !buf_capture_valid) begin
+      buf_capture_read = {1'b1, 23'd0, buf_error_tag};
+    end
+  end
+
+  always_comb begin
+    host_capture_read = {host_capture_valid, 31'd0} | {24'd0, host_capture_tag};
+    if (host_error_event && !host_capture_valid) begin
+      host_capture_read = {1'b1, 23'd0, host_error_tag};
+    end
+  end
+
   // read channel
   assign ar_fire = axi_arvalid & axi_arready;
   assign rvalid_next = ar_fire | (axi_rvalid & !axi_rready);
@@ -181,6 +241,10 @@
       read_value = buf_errors + 32'(buf_error_event);
     end else if (read_word == HOST_ERRORS_WORD) begin
       read_value = host_errors + 32'(host_error_event);
+    end else if (read_word == BUF_ERROR_TAG_WORD) begin
+      read_value = buf_capture_read;
+    end else if (read_word == HOST_ERROR_TAG_WORD) begin
+      read_value = host_capture_read;
     end else if (read_word[9:5] == FORMAT_PAGE) begin
       read_value = {26'd0, format_table[read_word[4:0]][1:0], 1'b0,
                     format_table[read_word[4:0]][2], format_table[read_word[4:0]][3], format_table[read_word[4:0]][4]};
diff -ruN a/rtl/top/mda_north_port.sv b/rtl/top/mda_north_port.sv
--- a/rtl/top/mda_north_port.sv
+++ b/rtl/top/mda_north_port.sv
@@ -50,7 +50,8 @@
   input  logic out_beat_last,
   input  logic out_beat_error,
 
-  output logic out_error_event
+  output logic out_error_event,
+  output logic [TAG_BITS-1:0] out_error_tag
 );
 
   // capture buffer reads
@@ -105,7 +106,8 @@
     .pin_kind(buf_out_kind),
     .pin_last(buf_out_last),
     .pin_error(buf_out_error),
-    .error_event(out_error_event)
+    .error_event(out_error_event),
+    .error_tag(out_error_tag)
   );
 
 endmodule
diff -ruN a/rtl/top/mda_south_port.sv b/rtl/top/mda_south_port.sv
--- a/rtl/top/mda_south_port.sv
+++ b/rtl/top/mda_south_port.sv
@@ -50,7 +50,8 @@
   input  logic out_beat_last,
   input  logic out_beat_error,
 
-  output logic out_error_event
+  output logic out_error_event,
+  output logic [TAG_BITS-1:0] out_error_tag
 );
 
   // capture host writes
@@ -105,7 +106,8 @@
     .pin_kind(host_out_kind),
     .pin_last(host_out_last),
     .pin_error(host_out_error),
-    .error_event(out_error_event)
+    .error_event(out_error_event),
+    .error_tag(out_error_tag)
   );
 
 endmodule
diff -ruN a/rtl/top/mda_stream_launch.sv b/rtl/top/mda_stream_launch.sv
--- a/rtl/top/mda_stream_launch.sv
+++ b/rtl/top/mda_stream_launch.sv
@@ -28,7 +28,8 @@
   output logic pin_last,
   output logic pin_error,
 
-  output logic error_event
+  output logic error_event,
+  output logic [TAG_BITS-1:0] error_tag
 );
 
   localparam int SIDEBAND_BITS = TAG_BITS + OFFSET_BITS + LENGTH_BITS + 3;
@@ -117,6 +118,15 @@
     end
   end
 
+  // The tag is sampled on the edge that registers the event, so that it is
+  // the tag of the beat that left and not of the one behind it. It shares
+  // the launch register's gated clock, which runs on every handshake, so the
+  // flop-to-flop path sees the least skew. It follows a register that reset
+  // clears, so it needs no reset of its own.
+  always_ff @(posedge main_clk) begin
+    error_tag <= pin_tag;
+  end
+
   // check the output handshake
   hold_while_stalled: assert property (@(posedge clk) disable iff (!check_rst_n)
     !($past(pin_valid && !pin_ready) && !(pin_valid && $past(main_fields) == main_fields)));
