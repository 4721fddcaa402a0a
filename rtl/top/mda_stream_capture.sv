// Input stream capture

module mda_stream_capture
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic ready_ok,
  input  logic test_mode,
  input  logic room,

  input  logic pin_valid,
  output logic pin_ready,
  input  logic [255:0] pin_data,
  input  logic [TAG_BITS-1:0] pin_tag,
  input  logic [OFFSET_BITS-1:0] pin_offset,
  input  logic [LENGTH_BITS-1:0] pin_length,
  input  logic pin_kind,
  input  logic [NSID_BITS-1:0] pin_nsid,
  input  logic pin_last,

  output logic beat_valid,
  output logic [255:0] beat_data,
  output logic [TAG_BITS-1:0] beat_tag,
  output logic [OFFSET_BITS-1:0] beat_offset,
  output logic [LENGTH_BITS-1:0] beat_length,
  output logic beat_kind,
  output logic [NSID_BITS-1:0] beat_nsid,
  output logic beat_last
);

  logic capture_clk;

  // ready at the pin, room reserved by the hub for every beat in flight
  always_ff @(posedge clk) begin
    if (!ready_ok) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= room;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pin_valid & pin_ready;
    end
  end

  // capture the beat straight from the pins
  mda_clock_gate u_capture_gate (
    .clk(clk),
    .enable(pin_ready),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_data <= pin_data;
    beat_tag <= pin_tag;
    beat_offset <= pin_offset;
    beat_length <= pin_length;
    beat_kind <= pin_kind;
    beat_nsid <= pin_nsid;
    beat_last <= pin_last;
  end

  // check the port against reset
  no_accept_in_reset: assert property (@(posedge clk) !(!rst_n && pin_valid && pin_ready));
  no_accept_in_reset_cover: cover property (@(posedge clk) !rst_n && pin_valid);

endmodule
