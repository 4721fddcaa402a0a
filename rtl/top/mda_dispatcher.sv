// Hub dispatcher

module mda_dispatcher
  import mda_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  parameter int MERGE_DEPTH = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic host_valid,
  input  logic [255:0] host_data,
  input  logic [TAG_BITS-1:0] host_tag,
  input  logic [OFFSET_BITS-1:0] host_offset,
  input  logic [LENGTH_BITS-1:0] host_length,
  input  logic host_kind,
  input  logic [NSID_BITS-1:0] host_nsid,
  input  logic host_last,
  input  logic host_ready,
  output logic host_room,

  input  logic buf_valid,
  input  logic [255:0] buf_data,
  input  logic [TAG_BITS-1:0] buf_tag,
  input  logic [OFFSET_BITS-1:0] buf_offset,
  input  logic [LENGTH_BITS-1:0] buf_length,
  input  logic buf_kind,
  input  logic [NSID_BITS-1:0] buf_nsid,
  input  logic buf_last,
  input  logic buf_ready,
  output logic buf_room,

  input  logic [31:0][4:0] format_table,

  input  logic [3:0][1:0] credit_return,

  output logic [3:0] slice_in_valid,
  output logic [3:0][SLICE_BITS-1:0] slice_in_data,
  output logic [3:0][LOCAL_TAG_BITS-1:0] slice_in_tag,
  output logic [3:0][OFFSET_BITS-1:0] slice_in_offset,
  output logic [3:0][SLICE_LENGTH_BITS-1:0] slice_in_length,
  output logic [3:0] slice_in_kind,
  output logic [3:0] slice_in_direction,
  output logic [3:0][4:0] slice_in_format,
  output logic [3:0] slice_in_last,
  input  logic [3:0] slice_in_hold
);

  localparam int DWORD_OFFSET_BITS = OFFSET_BITS - 2;
  localparam int ENTRY_BITS = 1 + 1 + 5 + 1 + 3 + DWORD_OFFSET_BITS + LOCAL_TAG_BITS + SLICE_BITS;
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(MERGE_DEPTH + 1);

  // direction 0 is write (host_in), 1 is read (buf_in)
  logic [1:0] capture_valid;
  logic [1:0][255:0] capture_data;
  logic [1:0][TAG_BITS-1:0] capture_tag;
  logic [1:0][OFFSET_BITS-1:0] capture_offset;
  logic [1:0][LENGTH_BITS-1:0] capture_length;
  logic [1:0] capture_kind;
  logic [1:0][NSID_BITS-1:0] capture_nsid;
  logic [1:0] capture_last;
  logic [1:0] capture_ready;
  logic [1:0] room;

  logic [1:0] hub_valid;
  logic [1:0][255:0] hub_data;
  logic [1:0][TAG_BITS-1:0] hub_tag;
  logic [1:0][DWORD_OFFSET_BITS-1:0] hub_offset;
  logic [1:0][DWORD_OFFSET_BITS-1:0] hub_second_offset;
  logic [1:0][3:0] hub_dwords;
  logic [1:0] hub_kind;
  logic [1:0][4:0] hub_format;
  logic [1:0] hub_last;
  logic [1:0] hub_clk;

  logic [1:0] hub_pair;
  logic [1:0][ENTRY_BITS-1:0] first_entry;
  logic [1:0][ENTRY_BITS-1:0] second_entry;

  logic [3:0][1:0] queue_write_first;
  logic [3:0][1:0] queue_write_second;
  logic [3:0][1:0] queue_pop;
  logic [3:0][1:0] queue_head_valid;
  logic [3:0][1:0][ENTRY_BITS-1:0] queue_head;
  logic [3:0][1:0][COUNT_BITS-1:0] queue_count;

  logic [3:0][1:0][CREDIT_BITS-1:0] credit;
  logic [3:0][1:0] queue_ok;
  logic [3:0] last_read;
  logic [3:0] keep_pair;
  logic [3:0] prefer_read;
  logic [3:0] pick_read;
  logic [3:0] issue;
  logic [3:0][ENTRY_BITS-1:0] issue_entry;
  logic [3:0] dispatch_clk;

  assign capture_valid = {buf_valid, host_valid};
  assign capture_data = {buf_data, host_data};
  assign capture_tag = {buf_tag, host_tag};
  assign capture_offset = {buf_offset, host_offset};
  assign capture_length = {buf_length, host_length};
  assign capture_kind = {buf_kind, host_kind};
  assign capture_nsid = {buf_nsid, host_nsid};
  assign capture_last = {buf_last, host_last};
  assign capture_ready = {buf_ready, host_ready};
  assign host_room = room[0];
  assign buf_room = room[1];

  for (genvar d = 0; d < 2; d++) begin : g_direction
    // hub input register with the format lookup
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hub_valid[d] <= 1'b0;
      end else begin
        hub_valid[d] <= capture_valid[d];
      end
    end

    mda_clock_gate u_hub_gate (
      .clk(clk),
      .enable(capture_valid[d]),
      .test_mode(test_mode),
      .gated_clk(hub_clk[d])
    );

    logic [255:0] hub_data_q;
    logic [TAG_BITS-1:0] hub_tag_q;
    logic [DWORD_OFFSET_BITS-1:0] hub_offset_q;
    logic [DWORD_OFFSET_BITS-1:0] hub_second_offset_q;
    logic [3:0] hub_dwords_q;
    logic hub_kind_q;
    logic [4:0] hub_format_q;
    logic hub_last_q;

    always_ff @(posedge hub_clk[d]) begin
      hub_data_q <= capture_data[d];
      hub_tag_q <= capture_tag[d];
      hub_offset_q <= capture_offset[d][OFFSET_BITS-1:2];
      hub_second_offset_q <= capture_offset[d][OFFSET_BITS-1:2] + DWORD_OFFSET_BITS'(4);
      hub_dwords_q <= capture_length[d][LENGTH_BITS-1:2];
      hub_kind_q <= capture_kind[d];
      hub_format_q <= format_table[capture_nsid[d]];
      hub_last_q <= capture_last[d];
    end

    assign hub_data[d] = hub_data_q;
    assign hub_tag[d] = hub_tag_q;
    assign hub_offset[d] = hub_offset_q;
    assign hub_second_offset[d] = hub_second_offset_q;
    assign hub_dwords[d] = hub_dwords_q;
    assign hub_kind[d] = hub_kind_q;
    assign hub_format[d] = hub_format_q;
    assign hub_last[d] = hub_last_q;

    // split into slice beats of 16 bytes
    assign hub_pair[d] = hub_dwords[d] > 4'd4;

    assign first_entry[d] = {
      hub_pair[d],
      hub_last[d] & !hub_pair[d],
      hub_format[d],
      hub_kind[d],
      hub_pair[d] ? 3'd4 : hub_dwords[d][2:0],
      hub_offset[d],
      hub_tag[d][TAG_BITS-1:2],
      hub_data[d][SLICE_BITS-1:0]
    };

    assign second_entry[d] = {
      1'b0,
      hub_last[d],
      hub_format[d],
      hub_kind[d],
      3'(hub_dwords[d] - 4'd4),
      hub_second_offset[d],
      hub_tag[d][TAG_BITS-1:2],
      hub_data[d][2*SLICE_BITS-1:SLICE_BITS]
    };

    // Reserve room for every beat that can still reach the queue: the hub
    // register, the capture register, the beat accepted at the next edge and
    // the one that this ready value lets in.
    logic [3:0] slice_room;

    always_comb begin
      logic [3:0] hub_halves;
      logic [3:0] capture_halves;
      logic capture_pair;
      capture_pair = capture_length[d][LENGTH_BITS-1:2] > 4'd4;
      for (int s = 0; s < 4; s++) begin
        hub_halves = (hub_valid[d] && hub_tag[d][1:0] == 2'(s)) ? (hub_pair[d] ? 4'd2 : 4'd1) : 4'd0;
        capture_halves = (capture_valid[d] && capture_tag[d][1:0] == 2'(s)) ? (capture_pair ? 4'd2 : 4'd1) : 4'd0;
        slice_room[s] = (5'(queue_count[s][d]) + 5'(hub_halves) + 5'(capture_halves)
                         + (capture_ready[d] ? 5'd2 : 5'd0) + 5'd2) <= 5'(QUEUE_DEPTH);
      end
    end

    assign room[d] = &slice_room;
  end

  // queues, one per slice and direction
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar d = 0; d < 2; d++) begin : g_queue
      assign queue_write_first[s][d] = hub_valid[d] & (hub_tag[d][1:0] == 2'(s));
      assign queue_write_second[s][d] = queue_write_first[s][d] & hub_pair[d];

      mda_beat_queue #(
        .DEPTH(QUEUE_DEPTH),
        .WIDTH(ENTRY_BITS)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write_first(queue_write_first[s][d]),
        .write_second(queue_write_second[s][d]),
        .first_data(first_entry[d]),
        .second_data(second_entry[d]),
        .pop(queue_pop[s][d]),
        .head_valid(queue_head_valid[s][d]),
        .head_data(queue_head[s][d]),
        .count(queue_count[s][d])
      );

      assign queue_ok[s][d] = queue_head_valid[s][d] & (credit[s][d] != '0);

      // merger credits, one per merger queue entry
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit[s][d] <= CREDIT_BITS'(MERGE_DEPTH);
        end else begin
          credit[s][d] <= credit[s][d] - CREDIT_BITS'(queue_pop[s][d]) + CREDIT_BITS'(credit_return[s][d]);
        end
      end

      no_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n)
        credit[s][d] <= CREDIT_BITS'(MERGE_DEPTH));
      credit_empty_cover: cover property (@(posedge clk) disable iff (!rst_n)
        queue_head_valid[s][d] && credit[s][d] == '0);
    end

    // Alternate between the two queues, except that the second half of a
    // 32-byte beat follows its first half so the merger can join them.
    assign prefer_read[s] = keep_pair[s] ? last_read[s] : !last_read[s];
    assign pick_read[s] = queue_ok[s][1] & (prefer_read[s] | !queue_ok[s][0]);
    assign issue[s] = !slice_in_hold[s] & (queue_ok[s][0] | queue_ok[s][1]);
    assign queue_pop[s][0] = issue[s] & !pick_read[s];
    assign queue_pop[s][1] = issue[s] & pick_read[s];
    assign issue_entry[s] = pick_read[s] ? queue_head[s][1] : queue_head[s][0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_in_valid[s] <= 1'b0;
        last_read[s] <= 1'b0;
        keep_pair[s] <= 1'b0;
      end else begin
        slice_in_valid[s] <= issue[s];
        if (issue[s]) begin
          last_read[s] <= pick_read[s];
          keep_pair[s] <= issue_entry[s][ENTRY_BITS-1];
        end
      end
    end

    // dispatch register
    mda_clock_gate u_dispatch_gate (
      .clk(clk),
      .enable(issue[s]),
      .test_mode(test_mode),
      .gated_clk(dispatch_clk[s])
    );

    logic [ENTRY_BITS-2:0] dispatch_q;
    logic dispatch_direction_q;

    always_ff @(posedge dispatch_clk[s]) begin
      dispatch_q <= issue_entry[s][ENTRY_BITS-2:0];
      dispatch_direction_q <= pick_read[s];
    end

    assign slice_in_last[s] = dispatch_q[ENTRY_BITS-2];
    assign slice_in_format[s] = dispatch_q[ENTRY_BITS-3 -: 5];
    assign slice_in_kind[s] = dispatch_q[ENTRY_BITS-8];
    assign slice_in_length[s] = {dispatch_q[ENTRY_BITS-9 -: 3], 2'b00};
    assign slice_in_offset[s] = {dispatch_q[ENTRY_BITS-12 -: DWORD_OFFSET_BITS], 2'b00};
    assign slice_in_tag[s] = dispatch_q[SLICE_BITS +: LOCAL_TAG_BITS];
    assign slice_in_data[s] = dispatch_q[SLICE_BITS-1:0];
    assign slice_in_direction[s] = dispatch_direction_q;

    // check the hold handshake with the slice
    hold_respected: assert property (@(posedge clk) disable iff (!rst_n)
      !($past(slice_in_hold[s]) && slice_in_valid[s]));
    hold_cover: cover property (@(posedge clk) disable iff (!rst_n)
      slice_in_hold[s] && (queue_ok[s][0] || queue_ok[s][1]));
  end

endmodule
