// Hub dispatcher

module mda_dispatcher
  import mda_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2,
  parameter int WRITE_MERGE_DEPTH = 5,
  parameter int READ_MERGE_DEPTH = 6,
  parameter int WRITE_WIDE_DEPTH = 1,
  parameter int READ_WIDE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic check_rst_n,
  input  logic test_mode,

  input  logic host_valid,
  input  logic [255:0] host_data,
  input  logic [TAG_BITS-1:0] host_tag,
  input  logic [OFFSET_BITS-1:0] host_offset,
  input  logic [LENGTH_BITS-1:0] host_length,
  input  logic host_kind,
  input  logic host_last,
  input  logic host_capture_valid,
  input  logic host_capture_fresh,
  input  logic [TAG_BITS-1:0] host_capture_tag,
  input  logic [NSID_BITS-1:0] host_capture_nsid,
  input  logic host_spare_valid,
  input  logic host_spare_load,
  output logic host_take,

  input  logic buf_valid,
  input  logic [255:0] buf_data,
  input  logic [TAG_BITS-1:0] buf_tag,
  input  logic [OFFSET_BITS-1:0] buf_offset,
  input  logic [LENGTH_BITS-1:0] buf_length,
  input  logic buf_kind,
  input  logic buf_last,
  input  logic buf_capture_valid,
  input  logic buf_capture_fresh,
  input  logic [TAG_BITS-1:0] buf_capture_tag,
  input  logic [NSID_BITS-1:0] buf_capture_nsid,
  input  logic buf_spare_valid,
  input  logic buf_spare_load,
  output logic buf_take,

  input  logic [31:0][4:0] format_table,

  input  logic [3:0][1:0][1:0] credit_return,
  input  logic [3:0][1:0][1:0] wide_return,
  output logic [3:0][1:0] issue_beat,
  output logic [3:0][1:0] issue_wide,
  output logic [3:0][1:0] issue_first,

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
  localparam int ENTRY_BITS = 3 + 1 + 5 + 1 + 4 + DWORD_OFFSET_BITS + LOCAL_TAG_BITS + 2 * SLICE_BITS;
  localparam int CREDIT_BITS = $clog2(((WRITE_MERGE_DEPTH > READ_MERGE_DEPTH) ? WRITE_MERGE_DEPTH : READ_MERGE_DEPTH) + 1);
  localparam int WIDE_BITS = $clog2(((WRITE_WIDE_DEPTH > READ_WIDE_DEPTH) ? WRITE_WIDE_DEPTH : READ_WIDE_DEPTH) + 1);

  // queue entry, one whole input beat
  typedef struct packed {
    logic pair;
    logic first_wide;
    logic second_wide;
    logic last;
    logic [4:0] format;
    logic kind;
    logic [3:0] dwords;
    logic [DWORD_OFFSET_BITS-1:0] offset;
    logic [LOCAL_TAG_BITS-1:0] tag;
    logic [2*SLICE_BITS-1:0] data;
  } entry_t;

  // direction 0 is write (host_in), 1 is read (buf_in)
  logic [1:0] capture_valid;
  logic [1:0][TAG_BITS-1:0] capture_tag;
  logic [1:0] take;
  entry_t [1:0] capture_entry;
  logic [1:0][3:0] capture_dwords;
  logic [1:0][6:0] capture_sector_dword;
  logic [1:0] capture_pair;
  logic [1:0][3:0] capture_first_dwords;
  logic [1:0][7:0] capture_first_end;
  logic [1:0][7:0] capture_second_end;
  logic [1:0] capture_first_wide;
  logic [1:0] capture_second_wide;

  logic [1:0] arrival_valid;
  logic [1:0] arrival_fresh;
  logic [1:0][TAG_BITS-1:0] arrival_tag;
  logic [1:0][NSID_BITS-1:0] arrival_nsid;
  logic [1:0] spare_valid;
  logic [1:0] spare_load;
  logic [1:0][4:0] beat_format;
  logic [1:0][3:0] arrival_count;
  logic [1:0] beat_waits;

  logic [3:0][1:0] queue_write;
  logic [3:0][1:0] queue_full;
  logic [3:0][1:0] queue_pop;
  logic [3:0][1:0] queue_head_valid;
  logic [3:0][1:0][ENTRY_BITS-1:0] queue_head;
  logic [3:0][1:0][QUEUE_DEPTH-1:0] queue_entry_valid;
  logic [3:0][1:0][QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_entry;
  logic [3:0][1:0][$clog2(QUEUE_DEPTH + 1)-1:0] queue_occupancy;
  logic [3:0][1:0] half;

  logic [3:0][1:0][CREDIT_BITS-1:0] credit;
  logic [3:0][1:0][WIDE_BITS-1:0] wide_credit;
  logic [3:0][1:0] wide;
  logic [3:0][1:0] reserve;
  logic [3:0][1:0][CREDIT_BITS-1:0] credit_next;
  logic [3:0][1:0][WIDE_BITS-1:0] wide_next;
  logic [3:0][1:0] credit_one;
  logic [3:0][1:0][DWORD_OFFSET_BITS-1:0] half_offset;
  logic [3:0][1:0][2:0] half_dwords;
  logic [3:0][1:0] credit_two;
  logic [3:0][1:0] wide_one;
  logic [3:0][1:0] queue_ok;
  logic [3:0][1:0] issue_half;
  logic [3:0] last_read;
  logic [3:0] keep_pair;
  logic [3:0] prefer_read;
  logic [3:0] pick_read;
  logic [3:0] issue;
  logic [3:0] dispatch_clk;

  assign capture_valid = {buf_valid, host_valid};
  assign capture_tag = {buf_tag, host_tag};
  assign host_take = take[0];
  assign buf_take = take[1];
  assign arrival_valid = {buf_capture_valid, host_capture_valid};
  assign arrival_fresh = {buf_capture_fresh, host_capture_fresh};
  assign arrival_tag = {buf_capture_tag, host_capture_tag};
  assign arrival_nsid = {buf_capture_nsid, host_capture_nsid};
  assign spare_valid = {buf_spare_valid, host_spare_valid};
  assign spare_load = {buf_spare_load, host_spare_load};

  function automatic logic [3:0] count_down(input logic [3:0] count, input logic step);
    return (step && count != 4'd0) ? count - 4'd1 : count;
  endfunction

  // Formats as the table stood at each beat's arrival
  // A beat looks its format up in the cycle after the pins take it, and keeps
  // that format while it waits in the skid, however long the queue stays full.
  for (genvar d = 0; d < 2; d++) begin : g_format
    logic [4:0] lookup;
    logic [4:0] arrival_format;
    logic [4:0] held_format;
    logic [4:0] spare_format;

    assign lookup = format_table[arrival_nsid[d]];
    assign held_format = arrival_fresh[d] ? lookup : arrival_format;

    always_ff @(posedge clk) begin
      if (arrival_fresh[d]) begin
        arrival_format <= lookup;
      end
      if (spare_load[d]) begin
        spare_format <= held_format;
      end
    end

    assign beat_format[d] = spare_valid[d] ? spare_format : held_format;
  end

  // Order of one tag across the two streams
  // The slice judges a command's state in the order in which it takes beats,
  // so a beat must not reach it ahead of a beat of the same tag that arrived
  // earlier on the other stream. On arrival, a beat that finds such a beat
  // counts the other stream's beats for its slice up to the youngest of its
  // tag (all of that queue when the match is queued), and it stays in the
  // skid until that many have left the queue. Of two beats of one tag that
  // arrive on the same edge, the write goes first.
  for (genvar d = 0; d < 2; d++) begin : g_order
    localparam int OTHER = 1 - d;

    logic [1:0] slice;
    logic [LOCAL_TAG_BITS-1:0] local_tag;
    logic [3:0] slice_match;
    logic queue_match;
    logic [3:0] queued;
    logic spare_same_slice;
    logic spare_match;
    logic arrival_match;
    logic [3:0] arrival_wait;
    logic [3:0] held_wait;
    logic [3:0] spare_wait;
    logic arrival_step;
    logic spare_step;

    assign slice = arrival_tag[d][1:0];
    assign local_tag = arrival_tag[d][TAG_BITS-1:2];

    // look for the tag in each slice's queue of the other stream
    for (genvar s = 0; s < 4; s++) begin : g_match
      logic [QUEUE_DEPTH-1:0] entry_match;

      for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
        entry_t entry;

        assign entry = queue_entry[s][OTHER][e];
        assign entry_match[e] = queue_entry_valid[s][OTHER][e] & (entry.tag == local_tag);
      end

      assign slice_match[s] = |entry_match;
    end

    assign queue_match = slice_match[slice];
    assign queued = 4'(queue_occupancy[slice][OTHER]);

    // The other stream's skid holds its spare entry ahead of its capture
    // register, and its head tag is the spare's while the spare is valid.
    assign spare_same_slice = spare_valid[OTHER] & (capture_tag[OTHER][1:0] == slice);
    assign spare_match = spare_valid[OTHER] & (capture_tag[OTHER] == arrival_tag[d]);
    assign arrival_match = arrival_valid[OTHER] & (arrival_tag[OTHER] == arrival_tag[d])
                         & ((d == 1) | !arrival_fresh[OTHER]);

    always_comb begin
      if (arrival_match) begin
        arrival_count[d] = queued + {3'd0, spare_same_slice} + 4'd1;
      end else if (spare_match) begin
        arrival_count[d] = queued + 4'd1;
      end else if (queue_match) begin
        arrival_count[d] = queued;
      end else begin
        arrival_count[d] = 4'd0;
      end
    end

    // count down with the other stream's departures from the beat's slice
    assign held_wait = arrival_fresh[d] ? arrival_count[d] : arrival_wait;
    assign arrival_step = queue_pop[slice][OTHER];
    assign spare_step = queue_pop[capture_tag[d][1:0]][OTHER];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_wait <= 4'd0;
        spare_wait <= 4'd0;
      end else begin
        arrival_wait <= count_down(held_wait, arrival_step);
        spare_wait <= spare_load[d] ? count_down(held_wait, arrival_step) : count_down(spare_wait, spare_step);
      end
    end

    // The fresh beat's test is kept short: any match at all holds it.
    assign beat_waits[d] = spare_valid[d] ? (spare_wait != 4'd0)
                         : arrival_fresh[d] ? (arrival_match | spare_match | queue_match)
                         : (arrival_wait != 4'd0);

    // A waiting beat has beats of its slice ahead of it on the other stream.
    logic [1:0] head_slice;

    assign head_slice = capture_tag[d][1:0];

    wait_has_cause: assert property (@(posedge clk) disable iff (!check_rst_n)
      capture_valid[d] && beat_waits[d] |-> queue_head_valid[head_slice][OTHER]
        || (spare_valid[OTHER] && capture_tag[OTHER][1:0] == head_slice)
        || (arrival_valid[OTHER] && arrival_tag[OTHER][1:0] == head_slice));
    wait_cover: cover property (@(posedge clk) disable iff (!check_rst_n)
      capture_valid[d] && beat_waits[d]);
  end

  // A slice beat yields more than two words only when it is a write of
  // four dwords from an odd dword, with a held dword joined at each end,
  // or a read data beat that covers a sector end and takes staged
  // metadata along. Both are known at the capture, and only those beats
  // need a wide credit for the merger's third and fourth word slots. The
  // test uses 512-byte sectors, whose ends include those of 4096-byte ones.
  // The flags are stored with the beat to keep them off the issue path.
  // The first half of a write pair ends on a dword whose partner comes in
  // the second half, so it never joins at its end. A read pair covers at
  // most one sector end, in one half. Each pair therefore needs at most
  // one wide credit, and its halves never wait apart for a second one.
  assign capture_dwords = {buf_length[LENGTH_BITS-1:2], host_length[LENGTH_BITS-1:2]};
  assign capture_sector_dword = {buf_offset[8:2], host_offset[8:2]};

  for (genvar d = 0; d < 2; d++) begin : g_capture
    assign capture_pair[d] = capture_dwords[d] > 4'd4;
    assign capture_first_dwords[d] = capture_pair[d] ? 4'd4 : capture_dwords[d];
    assign capture_first_end[d] = {1'b0, capture_sector_dword[d]} + {4'd0, capture_first_dwords[d]};
    assign capture_second_end[d] = {1'b0, capture_sector_dword[d]} + {4'd0, capture_dwords[d]};
  end

  assign capture_first_wide[0] = !capture_pair[0] & (capture_dwords[0] == 4'd4) & capture_sector_dword[0][0];
  assign capture_second_wide[0] = (capture_dwords[0] == 4'd8) & capture_sector_dword[0][0];
  assign capture_first_wide[1] = !buf_kind & capture_first_end[1][7];
  assign capture_second_wide[1] = !buf_kind & capture_second_end[1][7] & !capture_first_end[1][7];

  // build the entries
  assign capture_entry[0] = '{
    pair: capture_pair[0],
    first_wide: capture_first_wide[0],
    second_wide: capture_second_wide[0],
    last: host_last,
    format: beat_format[0],
    kind: host_kind,
    dwords: host_length[LENGTH_BITS-1:2],
    offset: host_offset[OFFSET_BITS-1:2],
    tag: host_tag[TAG_BITS-1:2],
    data: host_data
  };

  assign capture_entry[1] = '{
    pair: capture_pair[1],
    first_wide: capture_first_wide[1],
    second_wide: capture_second_wide[1],
    last: buf_last,
    format: beat_format[1],
    kind: buf_kind,
    dwords: buf_length[LENGTH_BITS-1:2],
    offset: buf_offset[OFFSET_BITS-1:2],
    tag: buf_tag[TAG_BITS-1:2],
    data: buf_data
  };

  // take the captured beat when its queue has a free entry and it need not wait
  for (genvar d = 0; d < 2; d++) begin : g_direction
    assign take[d] = capture_valid[d] & !queue_full[capture_tag[d][1:0]][d] & !beat_waits[d];
  end

  // queues, one per slice and direction
  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar d = 0; d < 2; d++) begin : g_queue
      entry_t head;
      logic pair;

      assign queue_write[s][d] = take[d] & (capture_tag[d][1:0] == 2'(s));

      mda_beat_queue #(
        .DEPTH(QUEUE_DEPTH),
        .WIDTH(ENTRY_BITS)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .check_rst_n(check_rst_n),
        .test_mode(test_mode),
        .write(queue_write[s][d]),
        .write_data(capture_entry[d]),
        .full(queue_full[s][d]),
        .pop(queue_pop[s][d]),
        .head_valid(queue_head_valid[s][d]),
        .head_data(queue_head[s][d]),
        .entry_valid(queue_entry_valid[s][d]),
        .entry_data(queue_entry[s][d]),
        .occupancy(queue_occupancy[s][d])
      );

      // A beat of more than 16 bytes leaves as two slice beats, and the entry
      // is freed with the second.
      assign head = queue_head[s][d];
      assign pair = head.pair;

      logic [3:0] beat_dwords;

      assign beat_dwords = half[s][d] ? (head.dwords - 4'd4) : (pair ? 4'd4 : head.dwords);
      assign half_offset[s][d] = head.offset + (half[s][d] ? DWORD_OFFSET_BITS'(4) : DWORD_OFFSET_BITS'(0));
      assign half_dwords[s][d] = beat_dwords[2:0];
      assign wide[s][d] = half[s][d] ? head.second_wide : head.first_wide;

      // The first half of a pair also reserves the third and fourth slots
      // unless the second half takes its own, so that the merger can fill
      // them with the second half when the two join.
      assign reserve[s][d] = wide[s][d] | (pair & !half[s][d] & !head.second_wide);

      // The first half of a pair waits for credits for both halves, so the
      // second can follow on the next cycle and join it in the merger. A
      // first half sent alone would leave as an output beat of its own.
      logic enough_credit;

      assign enough_credit = (pair & !half[s][d]) ? credit_two[s][d] : credit_one[s][d];
      assign queue_ok[s][d] = queue_head_valid[s][d] & enough_credit
                            & (!reserve[s][d] | wide_one[s][d]);
      assign issue_beat[s][d] = issue_half[s][d];
      assign issue_wide[s][d] = issue_half[s][d] & reserve[s][d];
      assign issue_first[s][d] = issue_half[s][d] & pair & !half[s][d];
      assign queue_pop[s][d] = issue_half[s][d] & (half[s][d] | !pair);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          half[s][d] <= 1'b0;
        end else if (issue_half[s][d]) begin
          half[s][d] <= !half[s][d] & pair;
        end
      end

      // Merger credits, one per merger queue entry. The tests on the count
      // are registered to keep them off the issue path.
      localparam int MERGE_DEPTH = (d == 0) ? WRITE_MERGE_DEPTH : READ_MERGE_DEPTH;

      assign credit_next[s][d] = credit[s][d] - CREDIT_BITS'(issue_half[s][d]) + CREDIT_BITS'(credit_return[s][d]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit[s][d] <= CREDIT_BITS'(MERGE_DEPTH);
          credit_one[s][d] <= 1'b1;
          credit_two[s][d] <= 1'b1;
        end else begin
          credit[s][d] <= credit_next[s][d];
          credit_one[s][d] <= credit_next[s][d] != '0;
          credit_two[s][d] <= credit_next[s][d] > CREDIT_BITS'(1);
        end
      end

      // wide credits, one per entry of the merger's third and fourth slots
      localparam int WIDE_DEPTH = (d == 0) ? WRITE_WIDE_DEPTH : READ_WIDE_DEPTH;

      assign wide_next[s][d] = wide_credit[s][d] - WIDE_BITS'(issue_wide[s][d]) + WIDE_BITS'(wide_return[s][d]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wide_credit[s][d] <= WIDE_BITS'(WIDE_DEPTH);
          wide_one[s][d] <= 1'b1;
        end else begin
          wide_credit[s][d] <= wide_next[s][d];
          wide_one[s][d] <= wide_next[s][d] != '0;
        end
      end

      credit_flags_agree: assert property (@(posedge clk) disable iff (!check_rst_n)
        credit_one[s][d] == (credit[s][d] != '0) && credit_two[s][d] == (credit[s][d] > CREDIT_BITS'(1))
        && wide_one[s][d] == (wide_credit[s][d] != '0));

      no_wide_overflow: assert property (@(posedge clk) disable iff (!check_rst_n)
        wide_credit[s][d] <= WIDE_BITS'(WIDE_DEPTH));
      wide_empty_cover: cover property (@(posedge clk) disable iff (!check_rst_n)
        queue_head_valid[s][d] && reserve[s][d] && wide_credit[s][d] == '0);

      no_credit_overflow: assert property (@(posedge clk) disable iff (!check_rst_n)
        credit[s][d] <= CREDIT_BITS'(MERGE_DEPTH));
      credit_empty_cover: cover property (@(posedge clk) disable iff (!check_rst_n)
        queue_head_valid[s][d] && credit[s][d] == '0);
    end

    // Alternate between the two queues, except that the second half of a
    // 32-byte beat follows its first half so the merger can join them.
    entry_t selected;
    logic selected_half;
    logic selected_pair;

    assign prefer_read[s] = keep_pair[s] ? last_read[s] : !last_read[s];
    assign pick_read[s] = queue_ok[s][1] & (prefer_read[s] | !queue_ok[s][0]);
    assign issue[s] = !slice_in_hold[s] & (queue_ok[s][0] | queue_ok[s][1]);
    assign issue_half[s][0] = issue[s] & !pick_read[s];
    assign issue_half[s][1] = issue[s] & pick_read[s];
    assign selected = pick_read[s] ? queue_head[s][1] : queue_head[s][0];
    assign selected_half = pick_read[s] ? half[s][1] : half[s][0];
    assign selected_pair = selected.pair;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_in_valid[s] <= 1'b0;
        last_read[s] <= 1'b0;
        keep_pair[s] <= 1'b0;
      end else begin
        slice_in_valid[s] <= issue[s];
        if (issue[s]) begin
          last_read[s] <= pick_read[s];
          keep_pair[s] <= selected_pair & !selected_half;
        end
      end
    end

    // dispatch register, bytes 16 to 31 at offset + 16 for the second half
    mda_clock_gate u_dispatch_gate (
      .clk(clk),
      .enable(issue[s]),
      .test_mode(test_mode),
      .gated_clk(dispatch_clk[s])
    );

    logic [SLICE_BITS-1:0] dispatch_data;
    logic [LOCAL_TAG_BITS-1:0] dispatch_tag;
    logic [DWORD_OFFSET_BITS-1:0] dispatch_offset;
    logic [2:0] dispatch_dwords;
    logic dispatch_kind;
    logic dispatch_direction;
    logic [4:0] dispatch_format;
    logic dispatch_last;

    always_ff @(posedge dispatch_clk[s]) begin
      dispatch_data <= selected_half ? selected.data[2*SLICE_BITS-1:SLICE_BITS] : selected.data[SLICE_BITS-1:0];
      dispatch_tag <= selected.tag;
      dispatch_offset <= pick_read[s] ? half_offset[s][1] : half_offset[s][0];
      dispatch_dwords <= pick_read[s] ? half_dwords[s][1] : half_dwords[s][0];
      dispatch_kind <= selected.kind;
      dispatch_direction <= pick_read[s];
      dispatch_format <= selected.format;
      dispatch_last <= selected.last & (selected_half | !selected_pair);
    end

    assign slice_in_last[s] = dispatch_last;
    assign slice_in_format[s] = dispatch_format;
    assign slice_in_kind[s] = dispatch_kind;
    assign slice_in_length[s] = {dispatch_dwords, 2'b00};
    assign slice_in_offset[s] = {dispatch_offset, 2'b00};
    assign slice_in_tag[s] = dispatch_tag;
    assign slice_in_data[s] = dispatch_data;
    assign slice_in_direction[s] = dispatch_direction;

    // check the hold handshake with the slice
    hold_respected: assert property (@(posedge clk) disable iff (!check_rst_n)
      !($past(slice_in_hold[s]) && slice_in_valid[s]));
    hold_cover: cover property (@(posedge clk) disable iff (!check_rst_n)
      slice_in_hold[s] && (queue_ok[s][0] || queue_ok[s][1]));
  end

endmodule
