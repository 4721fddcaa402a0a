// North port

module mda_north_port
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic check_rst_n,
  input  logic pin_rst_n,
  input  logic ready_ok,
  input  logic test_mode,

  input  logic buf_in_valid,
  output logic buf_in_ready,
  input  logic [255:0] buf_in_data,
  input  logic [TAG_BITS-1:0] buf_in_tag,
  input  logic [OFFSET_BITS-1:0] buf_in_offset,
  input  logic [LENGTH_BITS-1:0] buf_in_length,
  input  logic buf_in_kind,
  input  logic [NSID_BITS-1:0] buf_in_nsid,
  input  logic buf_in_last,

  output logic buf_out_valid,
  input  logic buf_out_ready,
  output logic [255:0] buf_out_data,
  output logic [TAG_BITS-1:0] buf_out_tag,
  output logic [OFFSET_BITS-1:0] buf_out_offset,
  output logic [LENGTH_BITS-1:0] buf_out_length,
  output logic buf_out_kind,
  output logic buf_out_last,
  output logic buf_out_error,

  input  logic in_take,
  output logic in_beat_valid,
  output logic [255:0] in_beat_data,
  output logic [TAG_BITS-1:0] in_beat_tag,
  output logic [OFFSET_BITS-1:0] in_beat_offset,
  output logic [LENGTH_BITS-1:0] in_beat_length,
  output logic in_beat_kind,
  output logic in_beat_last,
  output logic in_capture_valid,
  output logic in_capture_fresh,
  output logic [TAG_BITS-1:0] in_capture_tag,
  output logic [NSID_BITS-1:0] in_capture_nsid,
  output logic in_spare_valid,
  output logic in_spare_load,

  input  logic out_beat_valid,
  output logic out_beat_taken,
  input  logic [255:0] out_beat_data,
  input  logic [TAG_BITS-1:0] out_beat_tag,
  input  logic [OFFSET_BITS-1:0] out_beat_offset,
  input  logic [LENGTH_BITS-1:0] out_beat_length,
  input  logic out_beat_kind,
  input  logic out_beat_last,
  input  logic out_beat_error,

  output logic out_error_event,
  output logic [TAG_BITS-1:0] out_error_tag
);

  // capture buffer reads
  mda_stream_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .check_rst_n(check_rst_n),
    .pin_rst_n(pin_rst_n),
    .ready_ok(ready_ok),
    .test_mode(test_mode),
    .take(in_take),
    .pin_valid(buf_in_valid),
    .pin_ready(buf_in_ready),
    .pin_data(buf_in_data),
    .pin_tag(buf_in_tag),
    .pin_offset(buf_in_offset),
    .pin_length(buf_in_length),
    .pin_kind(buf_in_kind),
    .pin_nsid(buf_in_nsid),
    .pin_last(buf_in_last),
    .beat_valid(in_beat_valid),
    .beat_data(in_beat_data),
    .beat_tag(in_beat_tag),
    .beat_offset(in_beat_offset),
    .beat_length(in_beat_length),
    .beat_kind(in_beat_kind),
    .beat_last(in_beat_last),
    .capture_valid(in_capture_valid),
    .capture_fresh(in_capture_fresh),
    .capture_tag(in_capture_tag),
    .capture_nsid(in_capture_nsid),
    .spare_valid(in_spare_valid),
    .spare_load(in_spare_load)
  );

  // launch buffer writes
  mda_stream_launch u_launch (
    .clk(clk),
    .rst_n(rst_n),
    .check_rst_n(check_rst_n),
    .test_mode(test_mode),
    .beat_valid(out_beat_valid),
    .beat_taken(out_beat_taken),
    .beat_data(out_beat_data),
    .beat_tag(out_beat_tag),
    .beat_offset(out_beat_offset),
    .beat_length(out_beat_length),
    .beat_kind(out_beat_kind),
    .beat_last(out_beat_last),
    .beat_error(out_beat_error),
    .pin_valid(buf_out_valid),
    .pin_ready(buf_out_ready),
    .pin_data(buf_out_data),
    .pin_tag(buf_out_tag),
    .pin_offset(buf_out_offset),
    .pin_length(buf_out_length),
    .pin_kind(buf_out_kind),
    .pin_last(buf_out_last),
    .pin_error(buf_out_error),
    .error_event(out_error_event),
    .error_tag(out_error_tag)
  );

endmodule
