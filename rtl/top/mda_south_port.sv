// South port

module mda_south_port
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic check_rst_n,
  input  logic pin_rst_n,
  input  logic ready_ok,
  input  logic test_mode,

  input  logic host_in_valid,
  output logic host_in_ready,
  input  logic [255:0] host_in_data,
  input  logic [TAG_BITS-1:0] host_in_tag,
  input  logic [OFFSET_BITS-1:0] host_in_offset,
  input  logic [LENGTH_BITS-1:0] host_in_length,
  input  logic host_in_kind,
  input  logic [NSID_BITS-1:0] host_in_nsid,
  input  logic host_in_last,

  output logic host_out_valid,
  input  logic host_out_ready,
  output logic [255:0] host_out_data,
  output logic [TAG_BITS-1:0] host_out_tag,
  output logic [OFFSET_BITS-1:0] host_out_offset,
  output logic [LENGTH_BITS-1:0] host_out_length,
  output logic host_out_kind,
  output logic host_out_last,
  output logic host_out_error,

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

  // capture host writes
  mda_stream_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .check_rst_n(check_rst_n),
    .pin_rst_n(pin_rst_n),
    .ready_ok(ready_ok),
    .test_mode(test_mode),
    .take(in_take),
    .pin_valid(host_in_valid),
    .pin_ready(host_in_ready),
    .pin_data(host_in_data),
    .pin_tag(host_in_tag),
    .pin_offset(host_in_offset),
    .pin_length(host_in_length),
    .pin_kind(host_in_kind),
    .pin_nsid(host_in_nsid),
    .pin_last(host_in_last),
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

  // launch host reads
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
    .pin_valid(host_out_valid),
    .pin_ready(host_out_ready),
    .pin_data(host_out_data),
    .pin_tag(host_out_tag),
    .pin_offset(host_out_offset),
    .pin_length(host_out_length),
    .pin_kind(host_out_kind),
    .pin_last(host_out_last),
    .pin_error(host_out_error),
    .error_event(out_error_event),
    .error_tag(out_error_tag)
  );

endmodule
