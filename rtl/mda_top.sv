// Matheson-MDA top

module mda_top
  import mda_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  input  logic host_in_valid,
  output logic host_in_ready,
  input  logic [255:0] host_in_data,
  input  logic [7:0] host_in_tag,
  input  logic [23:0] host_in_offset,
  input  logic [5:0] host_in_length,
  input  logic host_in_kind,
  input  logic [4:0] host_in_nsid,
  input  logic host_in_last,

  output logic host_out_valid,
  input  logic host_out_ready,
  output logic [255:0] host_out_data,
  output logic [7:0] host_out_tag,
  output logic [23:0] host_out_offset,
  output logic [5:0] host_out_length,
  output logic host_out_kind,
  output logic host_out_last,
  output logic host_out_error,

  input  logic buf_in_valid,
  output logic buf_in_ready,
  input  logic [255:0] buf_in_data,
  input  logic [7:0] buf_in_tag,
  input  logic [23:0] buf_in_offset,
  input  logic [5:0] buf_in_length,
  input  logic buf_in_kind,
  input  logic [4:0] buf_in_nsid,
  input  logic buf_in_last,

  output logic buf_out_valid,
  input  logic buf_out_ready,
  output logic [255:0] buf_out_data,
  output logic [7:0] buf_out_tag,
  output logic [23:0] buf_out_offset,
  output logic [5:0] buf_out_length,
  output logic buf_out_kind,
  output logic buf_out_last,
  output logic buf_out_error,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int QUEUE_DEPTH = 8;
  localparam int WRITE_MERGE_DEPTH = 9;
  localparam int READ_MERGE_DEPTH = 9;
  localparam int WRITE_WIDE_DEPTH = 6;
  localparam int READ_WIDE_DEPTH = 6;

  // resets
  logic core_rst_n;
  logic core_ready_ok;
  logic [3:0] slice_rst_n;
  logic axi_logic_rst_n;
  logic axi_ready_ok;

  // Assertions wait for the pin and the synchronized reset, because the
  // synchronizer output is unknown until two edges after the pin falls.
  // These wires reach disable conditions only.
  logic check_rst_n;
  logic check_axi_rst_n;

  // capture to hub
  logic host_take;
  logic host_beat_valid;
  logic [255:0] host_beat_data;
  logic [TAG_BITS-1:0] host_beat_tag;
  logic [OFFSET_BITS-1:0] host_beat_offset;
  logic [LENGTH_BITS-1:0] host_beat_length;
  logic host_beat_kind;
  logic host_capture_valid;
  logic host_capture_fresh;
  logic [TAG_BITS-1:0] host_capture_tag;
  logic [NSID_BITS-1:0] host_capture_nsid;
  logic host_spare_valid;
  logic host_spare_load;
  logic host_beat_last;
  logic buf_take;
  logic buf_beat_valid;
  logic [255:0] buf_beat_data;
  logic [TAG_BITS-1:0] buf_beat_tag;
  logic [OFFSET_BITS-1:0] buf_beat_offset;
  logic [LENGTH_BITS-1:0] buf_beat_length;
  logic buf_beat_kind;
  logic buf_capture_valid;
  logic buf_capture_fresh;
  logic [TAG_BITS-1:0] buf_capture_tag;
  logic [NSID_BITS-1:0] buf_capture_nsid;
  logic buf_spare_valid;
  logic buf_spare_load;
  logic buf_beat_last;

  // hub to launch, stream 0 to buf_out and stream 1 to host_out
  logic [1:0] out_beat_valid;
  logic [1:0] out_beat_taken;
  logic [1:0][255:0] out_beat_data;
  logic [1:0][TAG_BITS-1:0] out_beat_tag;
  logic [1:0][OFFSET_BITS-1:0] out_beat_offset;
  logic [1:0][LENGTH_BITS-1:0] out_beat_length;
  logic [1:0] out_beat_kind;
  logic [1:0] out_beat_last;
  logic [1:0] out_beat_error;
  logic buf_error_event;
  logic host_error_event;
  logic [TAG_BITS-1:0] buf_error_tag;
  logic [TAG_BITS-1:0] host_error_tag;

  logic [31:0][4:0] format_table;
  logic [3:0][1:0][1:0] credit_return;
  logic [3:0][1:0][1:0] wide_return;
  logic [3:0][1:0] issue_beat;
  logic [3:0][1:0] issue_wide;
  logic [3:0][1:0] issue_first;

  // slice ports
  logic [3:0] slice_in_valid;
  logic [3:0][SLICE_BITS-1:0] slice_in_data;
  logic [3:0][LOCAL_TAG_BITS-1:0] slice_in_tag;
  logic [3:0][OFFSET_BITS-1:0] slice_in_offset;
  logic [3:0][SLICE_LENGTH_BITS-1:0] slice_in_length;
  logic [3:0] slice_in_kind;
  logic [3:0] slice_in_direction;
  logic [3:0][4:0] slice_in_format;
  logic [3:0] slice_in_last;
  logic [3:0] slice_in_hold;
  logic [3:0] slice_out_valid;
  logic [3:0][OUT_WORDS*64-1:0] slice_out_data;
  logic [3:0][2*OUT_WORDS-1:0] slice_out_dword_valid;
  logic [3:0][OUT_WORDS-1:0] slice_out_word_kind;
  logic [3:0][OFFSET_BITS-1:0] slice_out_data_offset;
  logic [3:0][OFFSET_BITS-1:0] slice_out_meta_offset;
  logic [3:0][LOCAL_TAG_BITS-1:0] slice_out_tag;
  logic [3:0] slice_out_direction;
  logic [3:0] slice_out_last;
  logic [3:0] slice_out_error;

  mda_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .core_ready_ok(core_ready_ok),
    .slice_rst_n(slice_rst_n),
    .axi_logic_rst_n(axi_logic_rst_n),
    .axi_ready_ok(axi_ready_ok)
  );

  assign check_rst_n = rst_n & core_rst_n;
  assign check_axi_rst_n = rst_n & axi_rst_n & axi_logic_rst_n;

  mda_south_port u_south_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .check_rst_n(check_rst_n),
    .pin_rst_n(rst_n),
    .ready_ok(core_ready_ok),
    .test_mode(test_mode),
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
    .in_take(host_take),
    .in_beat_valid(host_beat_valid),
    .in_beat_data(host_beat_data),
    .in_beat_tag(host_beat_tag),
    .in_beat_offset(host_beat_offset),
    .in_beat_length(host_beat_length),
    .in_beat_kind(host_beat_kind),
    .in_beat_last(host_beat_last),
    .in_capture_valid(host_capture_valid),
    .in_capture_fresh(host_capture_fresh),
    .in_capture_tag(host_capture_tag),
    .in_capture_nsid(host_capture_nsid),
    .in_spare_valid(host_spare_valid),
    .in_spare_load(host_spare_load),
    .out_beat_valid(out_beat_valid[1]),
    .out_beat_taken(out_beat_taken[1]),
    .out_beat_data(out_beat_data[1]),
    .out_beat_tag(out_beat_tag[1]),
    .out_beat_offset(out_beat_offset[1]),
    .out_beat_length(out_beat_length[1]),
    .out_beat_kind(out_beat_kind[1]),
    .out_beat_last(out_beat_last[1]),
    .out_beat_error(out_beat_error[1]),
    .out_error_event(host_error_event),
    .out_error_tag(host_error_tag)
  );

  mda_north_port u_north_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .check_rst_n(check_rst_n),
    .pin_rst_n(rst_n),
    .ready_ok(core_ready_ok),
    .test_mode(test_mode),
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
    .in_take(buf_take),
    .in_beat_valid(buf_beat_valid),
    .in_beat_data(buf_beat_data),
    .in_beat_tag(buf_beat_tag),
    .in_beat_offset(buf_beat_offset),
    .in_beat_length(buf_beat_length),
    .in_beat_kind(buf_beat_kind),
    .in_beat_last(buf_beat_last),
    .in_capture_valid(buf_capture_valid),
    .in_capture_fresh(buf_capture_fresh),
    .in_capture_tag(buf_capture_tag),
    .in_capture_nsid(buf_capture_nsid),
    .in_spare_valid(buf_spare_valid),
    .in_spare_load(buf_spare_load),
    .out_beat_valid(out_beat_valid[0]),
    .out_beat_taken(out_beat_taken[0]),
    .out_beat_data(out_beat_data[0]),
    .out_beat_tag(out_beat_tag[0]),
    .out_beat_offset(out_beat_offset[0]),
    .out_beat_length(out_beat_length[0]),
    .out_beat_kind(out_beat_kind[0]),
    .out_beat_last(out_beat_last[0]),
    .out_beat_error(out_beat_error[0]),
    .out_error_event(buf_error_event),
    .out_error_tag(buf_error_tag)
  );

  mda_dispatcher #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .WRITE_MERGE_DEPTH(WRITE_MERGE_DEPTH),
    .READ_MERGE_DEPTH(READ_MERGE_DEPTH),
    .WRITE_WIDE_DEPTH(WRITE_WIDE_DEPTH),
    .READ_WIDE_DEPTH(READ_WIDE_DEPTH)
  ) u_dispatcher (
    .clk(clk),
    .rst_n(core_rst_n),
    .check_rst_n(check_rst_n),
    .test_mode(test_mode),
    .host_valid(host_beat_valid),
    .host_data(host_beat_data),
    .host_tag(host_beat_tag),
    .host_offset(host_beat_offset),
    .host_length(host_beat_length),
    .host_kind(host_beat_kind),
    .host_last(host_beat_last),
    .host_capture_valid(host_capture_valid),
    .host_capture_fresh(host_capture_fresh),
    .host_capture_tag(host_capture_tag),
    .host_capture_nsid(host_capture_nsid),
    .host_spare_valid(host_spare_valid),
    .host_spare_load(host_spare_load),
    .host_take(host_take),
    .buf_valid(buf_beat_valid),
    .buf_data(buf_beat_data),
    .buf_tag(buf_beat_tag),
    .buf_offset(buf_beat_offset),
    .buf_length(buf_beat_length),
    .buf_kind(buf_beat_kind),
    .buf_last(buf_beat_last),
    .buf_capture_valid(buf_capture_valid),
    .buf_capture_fresh(buf_capture_fresh),
    .buf_capture_tag(buf_capture_tag),
    .buf_capture_nsid(buf_capture_nsid),
    .buf_spare_valid(buf_spare_valid),
    .buf_spare_load(buf_spare_load),
    .buf_take(buf_take),
    .format_table(format_table),
    .credit_return(credit_return),
    .wide_return(wide_return),
    .issue_beat(issue_beat),
    .issue_wide(issue_wide),
    .issue_first(issue_first),
    .slice_in_valid(slice_in_valid),
    .slice_in_data(slice_in_data),
    .slice_in_tag(slice_in_tag),
    .slice_in_offset(slice_in_offset),
    .slice_in_length(slice_in_length),
    .slice_in_kind(slice_in_kind),
    .slice_in_direction(slice_in_direction),
    .slice_in_format(slice_in_format),
    .slice_in_last(slice_in_last),
    .slice_in_hold(slice_in_hold)
  );

  mda_merger #(
    .WRITE_MERGE_DEPTH(WRITE_MERGE_DEPTH),
    .READ_MERGE_DEPTH(READ_MERGE_DEPTH),
    .WRITE_WIDE_DEPTH(WRITE_WIDE_DEPTH),
    .READ_WIDE_DEPTH(READ_WIDE_DEPTH)
  ) u_merger (
    .clk(clk),
    .rst_n(core_rst_n),
    .check_rst_n(check_rst_n),
    .test_mode(test_mode),
    .slice_out_valid(slice_out_valid),
    .slice_out_data(slice_out_data),
    .slice_out_dword_valid(slice_out_dword_valid),
    .slice_out_word_kind(slice_out_word_kind),
    .slice_out_data_offset(slice_out_data_offset),
    .slice_out_meta_offset(slice_out_meta_offset),
    .slice_out_tag(slice_out_tag),
    .slice_out_direction(slice_out_direction),
    .slice_out_last(slice_out_last),
    .slice_out_error(slice_out_error),
    .issue_beat(issue_beat),
    .issue_wide(issue_wide),
    .issue_first(issue_first),
    .credit_return(credit_return),
    .wide_return(wide_return),
    .beat_valid(out_beat_valid),
    .beat_taken(out_beat_taken),
    .beat_data(out_beat_data),
    .beat_tag(out_beat_tag),
    .beat_offset(out_beat_offset),
    .beat_length(out_beat_length),
    .beat_kind(out_beat_kind),
    .beat_last(out_beat_last),
    .beat_error(out_beat_error)
  );

  mda_csr u_csr (
    .clk(clk),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_logic_rst_n(axi_logic_rst_n),
    .check_axi_rst_n(check_axi_rst_n),
    .axi_ready_ok(axi_ready_ok),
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
    .buf_error_event(buf_error_event),
    .host_error_event(host_error_event),
    .buf_error_tag(buf_error_tag),
    .host_error_tag(host_error_tag),
    .format_table(format_table)
  );

  // four slices
  mda_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_rst_n[0]),
    .in_valid(slice_in_valid[0]),
    .in_data(slice_in_data[0]),
    .in_tag(slice_in_tag[0]),
    .in_offset(slice_in_offset[0]),
    .in_length(slice_in_length[0]),
    .in_kind(slice_in_kind[0]),
    .in_direction(slice_in_direction[0]),
    .in_format(slice_in_format[0]),
    .in_last(slice_in_last[0]),
    .in_hold(slice_in_hold[0]),
    .out_valid(slice_out_valid[0]),
    .out_data(slice_out_data[0]),
    .out_dword_valid(slice_out_dword_valid[0]),
    .out_word_kind(slice_out_word_kind[0]),
    .out_data_offset(slice_out_data_offset[0]),
    .out_meta_offset(slice_out_meta_offset[0]),
    .out_tag(slice_out_tag[0]),
    .out_direction(slice_out_direction[0]),
    .out_last(slice_out_last[0]),
    .out_error(slice_out_error[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  mda_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_rst_n[1]),
    .in_valid(slice_in_valid[1]),
    .in_data(slice_in_data[1]),
    .in_tag(slice_in_tag[1]),
    .in_offset(slice_in_offset[1]),
    .in_length(slice_in_length[1]),
    .in_kind(slice_in_kind[1]),
    .in_direction(slice_in_direction[1]),
    .in_format(slice_in_format[1]),
    .in_last(slice_in_last[1]),
    .in_hold(slice_in_hold[1]),
    .out_valid(slice_out_valid[1]),
    .out_data(slice_out_data[1]),
    .out_dword_valid(slice_out_dword_valid[1]),
    .out_word_kind(slice_out_word_kind[1]),
    .out_data_offset(slice_out_data_offset[1]),
    .out_meta_offset(slice_out_meta_offset[1]),
    .out_tag(slice_out_tag[1]),
    .out_direction(slice_out_direction[1]),
    .out_last(slice_out_last[1]),
    .out_error(slice_out_error[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  mda_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_rst_n[2]),
    .in_valid(slice_in_valid[2]),
    .in_data(slice_in_data[2]),
    .in_tag(slice_in_tag[2]),
    .in_offset(slice_in_offset[2]),
    .in_length(slice_in_length[2]),
    .in_kind(slice_in_kind[2]),
    .in_direction(slice_in_direction[2]),
    .in_format(slice_in_format[2]),
    .in_last(slice_in_last[2]),
    .in_hold(slice_in_hold[2]),
    .out_valid(slice_out_valid[2]),
    .out_data(slice_out_data[2]),
    .out_dword_valid(slice_out_dword_valid[2]),
    .out_word_kind(slice_out_word_kind[2]),
    .out_data_offset(slice_out_data_offset[2]),
    .out_meta_offset(slice_out_meta_offset[2]),
    .out_tag(slice_out_tag[2]),
    .out_direction(slice_out_direction[2]),
    .out_last(slice_out_last[2]),
    .out_error(slice_out_error[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  mda_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_rst_n[3]),
    .in_valid(slice_in_valid[3]),
    .in_data(slice_in_data[3]),
    .in_tag(slice_in_tag[3]),
    .in_offset(slice_in_offset[3]),
    .in_length(slice_in_length[3]),
    .in_kind(slice_in_kind[3]),
    .in_direction(slice_in_direction[3]),
    .in_format(slice_in_format[3]),
    .in_last(slice_in_last[3]),
    .in_hold(slice_in_hold[3]),
    .out_valid(slice_out_valid[3]),
    .out_data(slice_out_data[3]),
    .out_dword_valid(slice_out_dword_valid[3]),
    .out_word_kind(slice_out_word_kind[3]),
    .out_data_offset(slice_out_data_offset[3]),
    .out_meta_offset(slice_out_meta_offset[3]),
    .out_tag(slice_out_tag[3]),
    .out_direction(slice_out_direction[3]),
    .out_last(slice_out_last[3]),
    .out_error(slice_out_error[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // Spine chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:4*SLICE_CHAINS] = '0;

endmodule
