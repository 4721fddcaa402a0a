// Edge store with posted writes

module mda_slice_edge_store
  import mda_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic s1_valid,
  input  logic s1_store_read,
  input  logic [LOCAL_TAG_BITS-1:0] s1_tag,
  input  logic s1_direction,
  input  logic s2_valid,
  input  logic [LOCAL_TAG_BITS-1:0] s2_tag,
  input  logic s2_direction,
  input  logic s3_valid,
  input  logic [LOCAL_TAG_BITS-1:0] s3_tag,
  input  logic s3_direction,

  input  logic s4_valid,
  input  logic [LOCAL_TAG_BITS-1:0] s4_tag,
  input  logic s4_direction,
  input  logic [3:0] s4_write_enable,
  input  logic [255:0] s4_write_data,

  input  logic skid_nonempty,
  output logic store_busy,
  output logic in_hold,

  output logic [255:0] s3_bank_data
);

  localparam int BANKS = 4;

  logic [7:0] s1_address;
  logic [7:0] s2_address;
  logic [7:0] s3_address;
  logic [7:0] s4_address;

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0] bank_drain;
  logic [BANKS-1:0] bank_direct;
  logic [BANKS-1:0] bank_post;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write_enable;
  logic [7:0] bank_address [BANKS];
  logic [63:0] bank_write_data [BANKS];
  logic [63:0] bank_read_data [BANKS];

  logic [BANKS-1:0] post_valid_head;
  logic [BANKS-1:0] post_valid_tail;
  logic [7:0] post_address_head [BANKS];
  logic [7:0] post_address_tail [BANKS];
  logic [63:0] post_data_head [BANKS];
  logic [63:0] post_data_tail [BANKS];
  logic [BANKS-1:0] post_clk;

  logic [63:0] s2_bank_data [BANKS];
  logic [63:0] s3_bank_stored [BANKS];
  logic s3_clk;
  logic s3_hit_s4;

  // slot 0 holds write pieces and slot 1 the staged metadata line
  assign s1_address = {s1_tag, 1'b0, s1_direction};
  assign s2_address = {s2_tag, 1'b0, s2_direction};
  assign s3_address = {s3_tag, 1'b0, s3_direction};
  assign s4_address = {s4_tag, 1'b0, s4_direction};

  // Arbitrate each bank: the S1 read wins, a posted write drains when the bank is
  // free, and a new write is posted behind older ones to keep their order.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_read[bank] = s1_valid & s1_store_read & ((bank != 3) | s1_direction);
    assign bank_write[bank] = s4_valid & s4_write_enable[bank];
    assign bank_drain[bank] = post_valid_head[bank] & ~bank_read[bank];
    assign bank_direct[bank] = bank_write[bank] & ~bank_read[bank] & ~post_valid_head[bank];
    assign bank_post[bank] = bank_write[bank] & (bank_read[bank] | post_valid_head[bank]);

    assign bank_enable[bank] = bank_read[bank] | bank_drain[bank] | bank_direct[bank];
    assign bank_write_enable[bank] = ~bank_read[bank];
    assign bank_address[bank] = bank_read[bank] ? s1_address : (bank_drain[bank] ? post_address_head[bank] : s4_address);
    assign bank_write_data[bank] = bank_drain[bank] ? post_data_head[bank] : s4_write_data[64*bank +: 64];

    mda_ram_256x64 u_bank (
      .clk(clk),
      .test_mode(test_mode),
      .enable(bank_enable[bank]),
      .write_enable(bank_write_enable[bank]),
      .address(bank_address[bank]),
      .write_data(bank_write_data[bank]),
      .read_data(bank_read_data[bank])
    );

    // track posted-write occupancy
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        post_valid_head[bank] <= 1'b0;
        post_valid_tail[bank] <= 1'b0;
      end else if (bank_drain[bank]) begin
        post_valid_head[bank] <= post_valid_tail[bank] | bank_post[bank];
        post_valid_tail[bank] <= post_valid_tail[bank] & bank_post[bank];
      end else if (bank_post[bank]) begin
        post_valid_head[bank] <= 1'b1;
        post_valid_tail[bank] <= post_valid_head[bank];
      end
    end

    // store posted words
    logic [7:0] head_address;
    logic [7:0] tail_address;
    logic [63:0] head_data;
    logic [63:0] tail_data;

    mda_clock_gate u_post_gate (
      .clk(clk),
      .enable(bank_drain[bank] | bank_post[bank]),
      .test_mode(test_mode),
      .gated_clk(post_clk[bank])
    );

    always_ff @(posedge post_clk[bank]) begin
      if (bank_drain[bank] && post_valid_tail[bank]) begin
        head_address <= tail_address;
        head_data <= tail_data;
      end else if (bank_drain[bank] || !post_valid_head[bank]) begin
        head_address <= s4_address;
        head_data <= s4_write_data[64*bank +: 64];
      end
      tail_address <= s4_address;
      tail_data <= s4_write_data[64*bank +: 64];
    end

    assign post_address_head[bank] = head_address;
    assign post_address_tail[bank] = tail_address;
    assign post_data_head[bank] = head_data;
    assign post_data_tail[bank] = tail_data;

    // Forward to S2, youngest first: the write now in S4 (two beats ahead), then the
    // posted words. Distance three is always a posted word when it hits this bank.
    always_comb begin
      if (bank_write[bank] && (s4_address == s2_address)) begin
        s2_bank_data[bank] = s4_write_data[64*bank +: 64];
      end else if (post_valid_tail[bank] && (post_address_tail[bank] == s2_address)) begin
        s2_bank_data[bank] = post_data_tail[bank];
      end else if (post_valid_head[bank] && (post_address_head[bank] == s2_address)) begin
        s2_bank_data[bank] = post_data_head[bank];
      end else begin
        s2_bank_data[bank] = bank_read_data[bank];
      end
    end
  end

  // capture bank data into S3
  mda_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_mode(test_mode),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_bank_stored <= s2_bank_data;
  end

  always_ff @(posedge clk) begin
    s3_hit_s4 <= s2_valid & s3_valid & (s3_address == s2_address);
  end

  // forward distance 1 from S4
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_forward
    assign s3_bank_data[64*bank +: 64] = (s3_hit_s4 && s4_write_enable[bank]) ? s4_write_data[64*bank +: 64] : s3_bank_stored[bank];
  end

  // hold the hub while a write is posted or the skid is in use
  assign store_busy = |post_valid_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_hold <= 1'b1;
    end else begin
      in_hold <= store_busy | skid_nonempty;
    end
  end

  // bank assertions
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_check
    property one_access_per_bank;
      @(posedge clk) disable iff (!rst_n) $onehot0({bank_read[bank], bank_drain[bank], bank_direct[bank]});
    endproperty

    // a full buffer is never read over, so it drains before it can lose a write
    property full_buffer_drains;
      @(posedge clk) disable iff (!rst_n) post_valid_tail[bank] |-> bank_drain[bank];
    endproperty

    assert property (one_access_per_bank);
    assert property (full_buffer_drains);

    cover property (@(posedge clk) disable iff (!rst_n) bank_read[bank] && bank_write[bank]);
    cover property (@(posedge clk) disable iff (!rst_n) bank_post[bank]);
    cover property (@(posedge clk) disable iff (!rst_n) post_valid_tail[bank]);
    cover property (@(posedge clk) disable iff (!rst_n) bank_post[bank] && post_valid_head[bank]);
    cover property (@(posedge clk) disable iff (!rst_n) s2_valid && post_valid_head[bank] && (post_address_head[bank] == s2_address));
    cover property (@(posedge clk) disable iff (!rst_n) s2_valid && bank_write[bank] && (s4_address == s2_address));
  end

  // distance-1 forwarding assertion
  property forward_from_own_entry;
    @(posedge clk) disable iff (!rst_n) (s3_valid && s3_hit_s4) |-> (s4_valid && (s3_address == s4_address));
  endproperty

  assert property (forward_from_own_entry);

  cover property (@(posedge clk) disable iff (!rst_n) in_hold);
  cover property (@(posedge clk) disable iff (!rst_n) s3_valid && s3_hit_s4 && (s4_write_enable != 4'd0));

endmodule
