// Residue tracker with bypass

module mda_slice_tracker
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic s1_valid,
  input  logic [LOCAL_TAG_BITS-1:0] s1_tag,
  input  logic s2_valid,
  input  logic [LOCAL_TAG_BITS-1:0] s2_tag,
  input  logic s3_valid,
  input  logic [LOCAL_TAG_BITS-1:0] s3_tag,

  input  logic s4_valid,
  input  logic [LOCAL_TAG_BITS-1:0] s4_tag,
  input  logic [63:0] s4_entry,
  input  logic s4_open,

  output logic [63:0] s3_entry
);

  logic [63:0] open_tags;
  logic s2_open;
  logic [63:0] macro_data;
  logic [63:0] s2_entry;

  logic s5_valid;
  logic [LOCAL_TAG_BITS-1:0] s5_tag;
  logic [63:0] s5_entry;
  logic s5_clk;

  logic s2_hit_s4;
  logic s2_hit_s5;
  logic s2_hit_s3;
  logic s3_hit_s4;
  logic [63:0] s3_entry_stored;
  logic s3_clk;

  logic read_needed;
  logic write_needed;

  // Skip the accesses that the bypass makes useless
  // A read is not needed when a beat of the same tag one to three ahead will
  // be forwarded in its place, and a write is not needed when the beat right
  // behind, of the same tag, writes the entry again on the next edge. Every
  // later read then finds the newer entry in a bypass or in the macro.
  assign read_needed = s1_valid & ~(s2_valid & (s2_tag == s1_tag)) & ~(s3_valid & (s3_tag == s1_tag))
                       & ~(s4_valid & (s4_tag == s1_tag));
  assign write_needed = s4_valid & ~(s3_valid & (s3_tag == s4_tag));

  // entry memory, written at the S4/S5 edge
  mda_rf_64x64 u_entries (
    .clk(clk),
    .test_mode(test_mode),
    .read_enable(read_needed),
    .read_address(s1_tag),
    .read_data(macro_data),
    .write_enable(write_needed),
    .write_address(s4_tag),
    .write_data(s4_entry)
  );

  // open flags, cleared by reset instead of the memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_tags <= 64'd0;
    end else if (s4_valid) begin
      open_tags[s4_tag] <= s4_open;
    end
  end

  always_ff @(posedge clk) begin
    s2_open <= open_tags[s1_tag];
  end

  // keep the entry written at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  mda_clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_mode(test_mode),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_tag <= s4_tag;
    s5_entry <= s4_entry;
  end

  // Forward distances 2 and 3 in S2, one cycle before they are used: the beat two
  // ahead sits in S4 and the one three ahead in S5, whose write fell on the read edge.
  assign s2_hit_s4 = s4_valid & (s4_tag == s2_tag);
  assign s2_hit_s5 = s5_valid & (s5_tag == s2_tag);
  assign s2_hit_s3 = s3_valid & (s3_tag == s2_tag);

  always_comb begin
    if (s2_hit_s4) begin
      s2_entry = s4_entry;
    end else if (s2_hit_s5) begin
      s2_entry = s5_entry;
    end else if (s2_open) begin
      s2_entry = macro_data;
    end else begin
      s2_entry = 64'd0;
    end
  end

  mda_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_mode(test_mode),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_entry_stored <= s2_entry;
  end

  always_ff @(posedge clk) begin
    s3_hit_s4 <= s2_valid & s2_hit_s3;
  end

  // forward distance 1 from S4
  assign s3_entry = s3_hit_s4 ? s4_entry : s3_entry_stored;

  // skipped accesses
  property skipped_read_forwarded;
    @(posedge clk) disable iff (!rst_n) (s2_valid && $past(s1_valid && !read_needed)) |-> (s2_hit_s3 || s2_hit_s4 || s2_hit_s5);
  endproperty

  property skipped_write_rewritten;
    @(posedge clk) disable iff (!rst_n) (s4_valid && !write_needed) |=> (s4_valid && (s4_tag == $past(s4_tag)));
  endproperty

  assert property (skipped_read_forwarded);
  assert property (skipped_write_rewritten);

  cover property (@(posedge clk) disable iff (!rst_n) s2_valid && $past(s1_valid && !read_needed) && s2_hit_s3);
  cover property (@(posedge clk) disable iff (!rst_n) s2_valid && $past(s1_valid && !read_needed) && !s2_hit_s3 && s2_hit_s4);
  cover property (@(posedge clk) disable iff (!rst_n)
    s2_valid && $past(s1_valid && !read_needed) && !s2_hit_s3 && !s2_hit_s4 && s2_hit_s5);
  cover property (@(posedge clk) disable iff (!rst_n) s4_valid && !write_needed);

  // bypass assertions, checked against the history of the write port
  logic s3_write_one;

  assign s3_write_one = s4_valid && (s4_tag == s3_tag);

  property distance_one_forwarded;
    @(posedge clk) disable iff (!rst_n) (s3_valid && s3_write_one) |-> (s3_entry == s4_entry);
  endproperty

  property distance_two_forwarded;
    @(posedge clk) disable iff (!rst_n)
      (s3_valid && !s3_write_one && $past(s4_valid) && ($past(s4_tag) == s3_tag))
      |-> (s3_entry == $past(s4_entry));
  endproperty

  property distance_three_forwarded;
    @(posedge clk) disable iff (!rst_n)
      (s3_valid && !s3_write_one && !($past(s4_valid) && ($past(s4_tag) == s3_tag))
       && $past(s4_valid, 2) && ($past(s4_tag, 2) == s3_tag))
      |-> (s3_entry == $past(s4_entry, 2));
  endproperty

  property distance_one_selected;
    @(posedge clk) disable iff (!rst_n) s3_valid |-> (s3_hit_s4 == s3_write_one);
  endproperty

  assert property (distance_one_forwarded);
  assert property (distance_two_forwarded);
  assert property (distance_three_forwarded);
  assert property (distance_one_selected);

  cover property (@(posedge clk) disable iff (!rst_n) s3_valid && s3_write_one);
  cover property (@(posedge clk) disable iff (!rst_n)
    s3_valid && !s3_write_one && $past(s4_valid) && ($past(s4_tag) == s3_tag));
  cover property (@(posedge clk) disable iff (!rst_n)
    s3_valid && !s3_write_one && !($past(s4_valid) && ($past(s4_tag) == s3_tag))
    && $past(s4_valid, 2) && ($past(s4_tag, 2) == s3_tag));

endmodule
