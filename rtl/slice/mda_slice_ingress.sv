// Slice ingress skid and S1 register

module mda_slice_ingress
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic in_valid,
  input  logic [SLICE_BITS-1:0] in_data,
  input  logic [LOCAL_TAG_BITS-1:0] in_tag,
  input  logic [OFFSET_BITS-1:0] in_offset,
  input  logic [SLICE_LENGTH_BITS-1:0] in_length,
  input  logic in_kind,
  input  logic in_direction,
  input  logic [4:0] in_format,
  input  logic in_last,

  input  logic store_busy,
  output logic skid_nonempty,

  output logic s1_valid,
  output logic [SLICE_BITS-1:0] s1_data,
  output logic [LOCAL_TAG_BITS-1:0] s1_tag,
  output logic [21:0] s1_dword,
  output logic [2:0] s1_dwords,
  output logic s1_kind,
  output logic s1_direction,
  output logic [4:0] s1_format,
  output logic s1_last,
  output logic s1_store_read
);

  localparam int BEAT_WIDTH = SLICE_BITS + LOCAL_TAG_BITS + 22 + 12;

  logic in_store_read;
  logic in_write_edge;
  logic in_read_edge;
  logic [BEAT_WIDTH-1:0] in_beat;

  logic [BEAT_WIDTH-1:0] skid_entry [2];
  logic [1:0] skid_count;
  logic skid_read_pointer;
  logic skid_write_pointer;

  logic [BEAT_WIDTH-1:0] head_beat;
  logic head_valid;
  logic head_store_read;
  logic head_pop;
  logic skid_push;
  logic skid_pop;
  logic [1:0] skid_count_next;

  logic [BEAT_WIDTH-1:0] s1_beat;
  logic s1_clk;
  logic [1:0] entry_clk;
  logic [1:0] entry_load;

  // flag beats that read the edge store in S1
  assign in_write_edge = in_offset[2] | (in_offset[2] ^ in_length[2]);
  assign in_read_edge = ~in_kind & ((in_offset[8:3] == 6'd63) | (in_length[4] & (in_offset[8:3] == 6'd62)));
  assign in_store_read = in_direction ? in_read_edge : in_write_edge;

  assign in_beat = {in_store_read, in_last, in_format, in_direction, in_kind, in_length[4:2], in_offset[23:2], in_tag, in_data};

  // choose the oldest beat
  assign head_beat = (skid_count != 2'd0) ? skid_entry[skid_read_pointer] : in_beat;
  assign head_valid = (skid_count != 2'd0) | in_valid;
  assign head_store_read = head_beat[BEAT_WIDTH-1];

  // A beat that reads the edge store waits while a posted write is pending, so no
  // posted-write buffer can overflow.
  assign head_pop = head_valid & ~(head_store_read & store_busy);

  assign skid_pop = (skid_count != 2'd0) & head_pop;
  assign skid_push = in_valid & ((skid_count != 2'd0) | ~head_pop);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // update skid pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_pop) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
    end
  end

  assign skid_nonempty = (skid_count != 2'd0);

  // store skid entries
  assign entry_load[0] = skid_push & ~skid_write_pointer;
  assign entry_load[1] = skid_push & skid_write_pointer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic [BEAT_WIDTH-1:0] stored_beat;

    mda_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[entry]),
      .test_mode(test_mode),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      stored_beat <= in_beat;
    end

    assign skid_entry[entry] = stored_beat;
  end

  // S1 valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= head_pop;
    end
  end

  // S1 beat
  mda_clock_gate u_s1_gate (
    .clk(clk),
    .enable(head_pop),
    .test_mode(test_mode),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_beat <= head_beat;
  end

  assign {s1_store_read, s1_last, s1_format, s1_direction, s1_kind, s1_dwords, s1_dword, s1_tag, s1_data} = s1_beat;

  // input contract
  property beat_is_dword_aligned;
    @(posedge clk) disable iff (!rst_n)
      in_valid |-> ((in_offset[1:0] == 2'd0) && (in_length[1:0] == 2'd0) && (in_length >= 5'd4) && (in_length <= 5'd16));
  endproperty

  property read_beat_is_word_aligned;
    @(posedge clk) disable iff (!rst_n) (in_valid && in_direction) |-> ((in_offset[2] == 1'b0) && (in_length[2] == 1'b0));
  endproperty

  assert property (beat_is_dword_aligned);
  assert property (read_beat_is_word_aligned);

  cover property (@(posedge clk) disable iff (!rst_n) in_valid && !in_direction && in_offset[2]);
  cover property (@(posedge clk) disable iff (!rst_n) in_valid && in_direction);

  // skid assertions
  property skid_no_overflow;
    @(posedge clk) disable iff (!rst_n) (skid_count == 2'd2) |-> !in_valid;
  endproperty

  assert property (skid_no_overflow);
  cover property (@(posedge clk) disable iff (!rst_n) skid_count == 2'd2);
  cover property (@(posedge clk) disable iff (!rst_n) in_valid && head_store_read && store_busy);

endmodule
