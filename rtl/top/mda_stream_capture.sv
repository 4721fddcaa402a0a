// Input stream capture

module mda_stream_capture
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic check_rst_n,
  input  logic pin_rst_n,
  input  logic ready_ok,
  input  logic test_mode,
  input  logic take,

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
  output logic beat_last,

  output logic capture_valid,
  output logic capture_fresh,
  output logic [TAG_BITS-1:0] capture_tag,
  output logic [NSID_BITS-1:0] capture_nsid,
  output logic spare_valid,
  output logic spare_load
);

  localparam int FIELD_BITS = 256 + TAG_BITS + OFFSET_BITS + LENGTH_BITS + 1 + 1;

  logic capture_valid_next;
  logic spare_valid_next;
  logic capture_taken;
  logic spare_taken;
  logic capture_stays;
  logic move;
  logic [FIELD_BITS-1:0] capture_fields;
  logic [FIELD_BITS-1:0] spare_fields;
  logic [FIELD_BITS-1:0] head_fields;
  logic capture_clk;
  logic spare_clk;

  // The capture register takes the pins on every cycle with ready high. The
  // spare entry behind it keeps the older beat when the hub cannot take it,
  // so the ready at the pin only has to look at the occupancy.
  assign spare_taken = take & spare_valid;
  assign capture_taken = take & !spare_valid & capture_valid;
  assign capture_stays = capture_valid & !capture_taken;
  assign move = capture_stays & (!spare_valid | spare_taken);
  assign spare_valid_next = move | (spare_valid & !spare_taken);
  assign capture_valid_next = (pin_valid & pin_ready) | (capture_stays & !move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_fresh <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
      capture_fresh <= pin_valid & pin_ready;
      spare_valid <= spare_valid_next;
    end
  end

  // ready at the pin while at most one entry is taken
  always_ff @(posedge clk) begin
    if (!ready_ok) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= !(capture_valid_next & spare_valid_next);
    end
  end

  // capture the beat straight from the pins
  mda_clock_gate u_capture_gate (
    .clk(clk),
    .enable(pin_ready),
    .test_mode(test_mode),
    .gated_clk(capture_clk)
  );

  // The namespace stays with the capture register alone: the hub looks the
  // format up while the beat is fresh and keeps it from then on.
  always_ff @(posedge capture_clk) begin
    capture_fields <= {pin_data, pin_tag, pin_offset, pin_length, pin_kind, pin_last};
    capture_nsid <= pin_nsid;
  end

  assign capture_tag = capture_fields[FIELD_BITS-257 -: TAG_BITS];
  assign spare_load = move;

  // move an untaken beat into the spare entry
  mda_clock_gate u_spare_gate (
    .clk(clk),
    .enable(move),
    .test_mode(test_mode),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_fields <= capture_fields;
  end

  // present the older beat first
  assign head_fields = spare_valid ? spare_fields : capture_fields;
  assign beat_valid = capture_valid | spare_valid;
  assign {beat_data, beat_tag, beat_offset, beat_length, beat_kind, beat_last} = head_fields;

  // check the port against reset and overflow
  no_accept_in_reset: assert property (@(posedge clk) disable iff (!pin_rst_n) !(!rst_n && pin_valid && pin_ready));
  no_accept_in_reset_cover: cover property (@(posedge clk) disable iff (!pin_rst_n) !rst_n && pin_valid);
  no_overwrite: assert property (@(posedge clk) disable iff (!check_rst_n)
    !(pin_ready && capture_stays && !move));
  spare_used_cover: cover property (@(posedge clk) disable iff (!check_rst_n) move && pin_valid && pin_ready);

endmodule
