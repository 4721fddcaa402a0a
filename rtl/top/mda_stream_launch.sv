// Output stream launch

module mda_stream_launch
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic check_rst_n,
  input  logic test_mode,

  input  logic beat_valid,
  output logic beat_taken,
  input  logic [255:0] beat_data,
  input  logic [TAG_BITS-1:0] beat_tag,
  input  logic [OFFSET_BITS-1:0] beat_offset,
  input  logic [LENGTH_BITS-1:0] beat_length,
  input  logic beat_kind,
  input  logic beat_last,
  input  logic beat_error,

  output logic pin_valid,
  input  logic pin_ready,
  output logic [255:0] pin_data,
  output logic [TAG_BITS-1:0] pin_tag,
  output logic [OFFSET_BITS-1:0] pin_offset,
  output logic [LENGTH_BITS-1:0] pin_length,
  output logic pin_kind,
  output logic pin_last,
  output logic pin_error,

  output logic error_event,
  output logic [TAG_BITS-1:0] error_tag
);

  localparam int SIDEBAND_BITS = TAG_BITS + OFFSET_BITS + LENGTH_BITS + 3;
  localparam int FIELD_BITS = 256 + SIDEBAND_BITS;

  logic skid_valid;
  logic [FIELD_BITS-1:0] skid_fields;
  logic [FIELD_BITS-1:0] beat_fields;
  logic [FIELD_BITS-1:0] main_fields;
  logic [255:0] main_data;
  logic [SIDEBAND_BITS-1:0] main_sideband;
  logic [SIDEBAND_BITS-1:0] beat_sideband;
  logic main_load;
  logic skid_load;
  logic main_clk;
  logic skid_clk;

  assign beat_fields = {beat_data, beat_tag, beat_offset, beat_length, beat_kind, beat_last, beat_error};

  // clear the sideband between beats so that no control pin is left unknown
  assign beat_sideband = beat_valid ? beat_fields[SIDEBAND_BITS-1:0] : '0;

  // The hub sends a beat only while one of the two entries is free, so the
  // skid entry is empty whenever a beat meets a stalled launch register. The
  // pin ready only reaches two clock gate enables and the valid flops, which
  // is all that fits in the budget left inside.
  assign main_load = !pin_valid | pin_ready;
  assign skid_load = beat_valid & pin_valid & !pin_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      pin_valid <= skid_valid | beat_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | skid_load;
    end
  end

  // launch register at the pins, sideband cleared in reset
  mda_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load | !rst_n),
    .test_mode(test_mode),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_fields[FIELD_BITS-1 -: 256] : beat_data;
  end

  always_ff @(posedge main_clk) begin
    if (!rst_n) begin
      main_sideband <= '0;
    end else begin
      main_sideband <= skid_valid ? skid_fields[SIDEBAND_BITS-1:0] : beat_sideband;
    end
  end

  assign main_fields = {main_data, main_sideband};

  // skid entry for a beat sent while the pin stalls
  mda_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_fields <= beat_fields;
  end

  assign {pin_data, pin_tag, pin_offset, pin_length, pin_kind, pin_last, pin_error} = main_fields;

  // report beats that left, and error beats for the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
      error_event <= 1'b0;
    end else begin
      beat_taken <= pin_valid & pin_ready;
      error_event <= pin_valid & pin_ready & pin_error;
    end
  end

  // The tag is sampled on the edge that registers the event, so that it is
  // the tag of the beat that left and not of the one behind it. It shares
  // the launch register's gated clock, which runs on every handshake, so the
  // flop-to-flop path sees the least skew, and it loads only for an error
  // beat, since the CSR reads it with the event alone. It follows a register
  // that reset clears, so it needs no reset of its own.
  always_ff @(posedge main_clk) begin
    if (pin_error) begin
      error_tag <= pin_tag;
    end
  end

  // check the output handshake
  hold_while_stalled: assert property (@(posedge clk) disable iff (!check_rst_n)
    !($past(pin_valid && !pin_ready) && !(pin_valid && $past(main_fields) == main_fields)));
  hold_while_stalled_cover: cover property (@(posedge clk) disable iff (!check_rst_n) pin_valid && !pin_ready);
  no_overrun: assert property (@(posedge clk) disable iff (!check_rst_n) !(beat_valid && skid_valid));
  skid_used_cover: cover property (@(posedge clk) disable iff (!check_rst_n) skid_load);

endmodule
