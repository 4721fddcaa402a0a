// Hub merger

module mda_merger
  import mda_pkg::*;
#(
  parameter int MERGE_DEPTH = 6,
  parameter int WRITE_WIDE_DEPTH = 1,
  parameter int READ_WIDE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [3:0] slice_out_valid,
  input  logic [3:0][OUT_WORDS*64-1:0] slice_out_data,
  input  logic [3:0][2*OUT_WORDS-1:0] slice_out_dword_valid,
  input  logic [3:0][OUT_WORDS-1:0] slice_out_word_kind,
  input  logic [3:0][OFFSET_BITS-1:0] slice_out_data_offset,
  input  logic [3:0][OFFSET_BITS-1:0] slice_out_meta_offset,
  input  logic [3:0][LOCAL_TAG_BITS-1:0] slice_out_tag,
  input  logic [3:0] slice_out_direction,
  input  logic [3:0] slice_out_last,
  input  logic [3:0] slice_out_error,

  input  logic [3:0][1:0] issue_beat,
  input  logic [3:0][1:0] issue_wide,
  output logic [3:0][1:0] credit_return,
  output logic [3:0][1:0] wide_return,

  output logic [1:0] beat_valid,
  input  logic [1:0] beat_taken,
  output logic [1:0][255:0] beat_data,
  output logic [1:0][TAG_BITS-1:0] beat_tag,
  output logic [1:0][OFFSET_BITS-1:0] beat_offset,
  output logic [1:0][LENGTH_BITS-1:0] beat_length,
  output logic [1:0] beat_kind,
  output logic [1:0] beat_last,
  output logic [1:0] beat_error
);

  localparam int WORD_OFFSET_BITS = OFFSET_BITS - 3;
  localparam int ENTRY_BITS = 3 + LOCAL_TAG_BITS + 2 * WORD_OFFSET_BITS + 4 + 4 + 128;
  localparam int OFFER_BITS = 256 + WORD_OFFSET_BITS + LENGTH_BITS + 1 + LOCAL_TAG_BITS + 2;

  // Merger queue entry, one slice beat of whole words. Slots 0 and 1 are
  // kept here and slots 2 and 3 in a shorter queue of their own.
  typedef struct packed {
    logic wide;
    logic error;
    logic last;
    logic [LOCAL_TAG_BITS-1:0] tag;
    logic [WORD_OFFSET_BITS-1:0] meta_offset;
    logic [WORD_OFFSET_BITS-1:0] data_offset;
    logic [3:0] word_kind;
    logic [3:0] word_valid;
    logic [127:0] data;
  } entry_t;

  typedef struct packed {
    logic error;
    logic last;
    logic [LOCAL_TAG_BITS-1:0] tag;
    logic [WORD_OFFSET_BITS-1:0] meta_offset;
    logic [WORD_OFFSET_BITS-1:0] data_offset;
    logic [3:0] word_kind;
    logic [3:0] word_valid;
    logic [255:0] data;
  } beat_t;

  // A read beat carries one kind, so its entry keeps a single offset.
  typedef struct packed {
    logic wide;
    logic error;
    logic last;
    logic [LOCAL_TAG_BITS-1:0] tag;
    logic [WORD_OFFSET_BITS-1:0] offset;
    logic kind;
    logic [3:0] word_valid;
    logic [127:0] data;
  } read_entry_t;

  localparam int READ_ENTRY_BITS = $bits(read_entry_t);

  logic [3:0][3:0] slice_word_valid;

  // offer registers, one per slice and direction, hold the packed beat
  logic [3:0][1:0] offer_ready;
  logic [3:0][1:0][OFFER_BITS-1:0] offer;
  logic [3:0][1:0] grant;

  // launch credits, one per entry of the launch buffer at the pins
  logic [1:0][1:0] launch_credit;
  logic [1:0] launch_free;

  for (genvar s = 0; s < 4; s++) begin : g_input
    logic [3:0] word_valid;

    for (genvar i = 0; i < 4; i++) begin : g_word
      assign word_valid[i] = slice_out_dword_valid[s][2*i] | slice_out_dword_valid[s][2*i+1];
    end

    assign slice_word_valid[s] = word_valid;

    // The slice sends whole words from slot 0 up, so a word is kept by its
    // valid bit alone and the offsets are word addresses.
    word_aligned_offsets: assert property (@(posedge clk) disable iff (!rst_n)
      !(slice_out_valid[s] && (slice_out_data_offset[s][2:0] != 3'd0 || slice_out_meta_offset[s][2:0] != 3'd0)));
    whole_words: assert property (@(posedge clk) disable iff (!rst_n)
      !(slice_out_valid[s] && ({slice_out_dword_valid[s][7], slice_out_dword_valid[s][5],
                                slice_out_dword_valid[s][3], slice_out_dword_valid[s][1]}
                               != {slice_out_dword_valid[s][6], slice_out_dword_valid[s][4],
                                   slice_out_dword_valid[s][2], slice_out_dword_valid[s][0]})));
    slots_from_zero: assert property (@(posedge clk) disable iff (!rst_n)
      !(slice_out_valid[s] && ((word_valid & (word_valid + 4'b0001)) != 4'b0000)));
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar d = 0; d < 2; d++) begin : g_direction
      logic head_valid;
      logic follower;
      localparam int STORED_BITS = (d == 0) ? ENTRY_BITS : READ_ENTRY_BITS;
      logic [STORED_BITS-1:0] arriving_bits;
      logic [STORED_BITS-1:0] head_bits;
      entry_t stored_head;
      beat_t head;
      logic arrive;
      logic arrive_wide;
      logic upper_valid;
      logic [127:0] upper_head;
      logic flag_valid;
      logic flag_follower;
      entry_t arriving;
      logic pop;
      logic [3:0] consumed;
      logic head_error;
      logic head_last;
      logic [LOCAL_TAG_BITS-1:0] head_tag;
      logic lead_first;
      logic head_lead_one;
      logic head_lead_two;
      logic join_words;
      logic lead_complete;
      logic join_final;
      logic join_last;
      logic head_second_lead;
      logic join_second;
      logic [WORD_OFFSET_BITS-1:0] offer_kind_base;
      logic [63:0] join_first_word;
      logic run_none;
      logic [255:0] run_words;
      logic [2:0] run_count;
      logic [WORD_OFFSET_BITS-1:0] run_address;
      logic [WORD_OFFSET_BITS-1:0] run_next;
      logic run_kind;
      logic run_final;
      logic [3:0] run_consumed;
      logic run_last;
      logic holdable;
      logic join_run;
      logic drop;
      logic offer_free;
      logic load;
      logic consume;
      logic offer_clk;

      logic offer_waiting;
      logic offer_one;
      logic [255:0] offer_words;
      logic [WORD_OFFSET_BITS-1:0] offer_address;
      logic [WORD_OFFSET_BITS-1:0] offer_next;
      logic [LENGTH_BITS-1:0] offer_length;
      logic offer_kind;
      logic [LOCAL_TAG_BITS-1:0] offer_tag;
      logic offer_last;
      logic offer_error;

      // Each issued beat leaves its wide reservation here, in issue order,
      // and the slice returns exactly one output beat for it.
      assign arrive = slice_out_valid[s] & (slice_out_direction[s] == 1'(d));

      mda_merge_queue #(
        .DEPTH(MERGE_DEPTH),
        .WIDTH(1)
      ) u_flags (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write(issue_beat[s][d]),
        .write_data(issue_wide[s][d]),
        .pop(arrive),
        .head_valid(flag_valid),
        .head_data(arrive_wide),
        .follower(flag_follower)
      );

      assign arriving = '{
        wide: arrive_wide,
        error: slice_out_error[s],
        last: slice_out_last[s],
        tag: slice_out_tag[s],
        meta_offset: slice_out_meta_offset[s][OFFSET_BITS-1:3],
        data_offset: slice_out_data_offset[s][OFFSET_BITS-1:3],
        word_kind: slice_out_word_kind[s],
        word_valid: slice_word_valid[s],
        data: slice_out_data[s][127:0]
      };

      if (d == 0) begin : g_write_entry
        assign arriving_bits = arriving;
        assign stored_head = head_bits;
      end else begin : g_read_entry
        read_entry_t packed_entry;
        read_entry_t unpacked_entry;

        assign packed_entry = '{
          wide: arriving.wide,
          error: arriving.error,
          last: arriving.last,
          tag: arriving.tag,
          offset: arriving.word_kind[0] ? arriving.meta_offset : arriving.data_offset,
          kind: arriving.word_kind[0],
          word_valid: arriving.word_valid,
          data: arriving.data
        };
        assign arriving_bits = packed_entry;
        assign unpacked_entry = head_bits;
        assign stored_head = '{
          wide: unpacked_entry.wide,
          error: unpacked_entry.error,
          last: unpacked_entry.last,
          tag: unpacked_entry.tag,
          meta_offset: unpacked_entry.offset,
          data_offset: unpacked_entry.offset,
          word_kind: {4{unpacked_entry.kind}} & unpacked_entry.word_valid,
          word_valid: unpacked_entry.word_valid,
          data: unpacked_entry.data
        };

        one_read_kind: assert property (@(posedge clk) disable iff (!rst_n)
          !(arrive && slice_out_word_kind[s] != 4'b0000 && slice_out_word_kind[s] != slice_word_valid[s]));
        read_meta_cover: cover property (@(posedge clk) disable iff (!rst_n)
          arrive && slice_out_word_kind[s] != 4'b0000);
      end

      mda_merge_queue #(
        .DEPTH(MERGE_DEPTH),
        .WIDTH(STORED_BITS)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write(arrive),
        .write_data(arriving_bits),
        .pop(pop),
        .head_valid(head_valid),
        .head_data(head_bits),
        .follower(follower)
      );

      mda_merge_queue #(
        .DEPTH((d == 0) ? WRITE_WIDE_DEPTH : READ_WIDE_DEPTH),
        .WIDTH(128)
      ) u_upper (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write(arrive & slice_word_valid[s][2]),
        .write_data(slice_out_data[s][255:128]),
        .pop(pop & stored_head.word_valid[2]),
        .head_valid(upper_valid),
        .head_data(upper_head),
        .follower()
      );

      // The wide reservation ends when its beat leaves the queue.
      assign wide_return[s][d] = pop & stored_head.wide;

      assign head = '{
        error: stored_head.error,
        last: stored_head.last,
        tag: stored_head.tag,
        meta_offset: stored_head.meta_offset,
        data_offset: stored_head.data_offset,
        word_kind: stored_head.word_kind,
        word_valid: stored_head.word_valid,
        data: {upper_head, stored_head.data}
      };

      reserved_arrival: assert property (@(posedge clk) disable iff (!rst_n) !(arrive && !flag_valid));
      wide_reserved: assert property (@(posedge clk) disable iff (!rst_n)
        !(arrive && slice_word_valid[s][2] && !arrive_wide));
      upper_present: assert property (@(posedge clk) disable iff (!rst_n)
        !(head_valid && stored_head.word_valid[2] && !upper_valid));
      wide_cover: cover property (@(posedge clk) disable iff (!rst_n) arrive && slice_word_valid[s][2]);
      assign head_error = head.error;
      assign head_last = head.last;
      assign head_tag = head.tag;

      // The join takes the leading words of one kind in slots 0 and 1 of an
      // untouched beat and leaves the rest of it for the next load, but only
      // where the next word is of the other kind, since staged metadata must
      // leave with the end of its sector's data. It is decoded from the head
      // directly to keep the run extraction off this path.
      assign head_lead_one = (consumed == 4'b0000) & head.word_valid[0];
      assign head_lead_two = head_lead_one & head.word_valid[1] & (head.word_kind[0] == head.word_kind[1]);
      assign join_final = (head.word_valid[3:2] == 2'b00) & (head_lead_two | !head.word_valid[1]);
      assign lead_complete = head_lead_two ? (!head.word_valid[2] | (head.word_kind[2] != head.word_kind[0]))
                                           : (!head.word_valid[1] | (head.word_kind[1] != head.word_kind[0]));
      assign join_last = head_last & (join_final | run_none);

      // At a sector end the beat can open with a word of the other kind. The
      // join then takes the word in slot 1 alone and leaves slot 0 behind.
      assign head_second_lead = (consumed == 4'b0000) & head.word_valid[0] & head.word_valid[1]
                              & (head.word_kind[1] != head.word_kind[0])
                              & (!head.word_valid[2] | (head.word_kind[2] != head.word_kind[1]));
      assign offer_kind_base = offer_kind ? head.meta_offset : head.data_offset;
      assign join_first_word = join_second ? head.data[127:64] : head.data[63:0];

      mda_run_extract u_extract (
        .data(head.data),
        .word_valid(head.word_valid),
        .word_kind(head.word_kind),
        .data_offset(head.data_offset),
        .meta_offset(head.meta_offset),
        .consumed(consumed),
        .none(run_none),
        .words(run_words),
        .count(run_count),
        .address(run_address),
        .next_word(run_next),
        .kind(run_kind),
        .final_run(run_final),
        .consumed_next(run_consumed)
      );

      assign run_last = head_last & run_final;

      // A final run of one or two whole words waits one cycle in the offer
      // register for the next slice beat of its command, so the two halves of
      // a 32-byte input beat leave as one output beat. The second half
      // arrives one cycle after the first, so a stored head with nothing
      // behind it has no partner coming and is not held. A metadata run that
      // follows data in its beat ends a sector and is not held either, since
      // the next beat opens with data.
      assign holdable = head_valid & follower & !head_error & !head_last & !run_none & run_final
                      & ((run_count == 3'd1) | (run_count == 3'd2)) & ((consumed == 4'b0000) | !run_kind);

      assign join_run = offer_waiting & head_valid & !head_error & (head_tag == offer_tag)
                      & (((lead_first | join_second) & (offer_kind_base == offer_next))
                         | (run_none & head_last));
      assign lead_first = head_lead_one & lead_complete & (head.word_kind[0] == offer_kind);
      assign join_second = !lead_first & head_second_lead & (head.word_kind[1] == offer_kind);
      assign join_words = join_run & !run_none;

      // drop a slice beat with neither words nor flags
      assign drop = head_valid & run_none & !head_last & !head_error;

      assign offer_free = !offer_ready[s][d] | grant[s][d];
      assign load = head_valid & !drop & !offer_waiting & offer_free;
      assign consume = drop | load | join_run;
      assign pop = drop | (join_run & !join_second & (join_final | run_none)) | (load & run_final);

      // Each freed queue entry returns its credit to the dispatcher at once.
      assign credit_return[s][d] = pop;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          consumed <= 4'b0000;
          offer_ready[s][d] <= 1'b0;
          offer_waiting <= 1'b0;
          offer_one <= 1'b0;
        end else begin
          if (pop) begin
            consumed <= 4'b0000;
          end else if (join_run) begin
            consumed <= join_second ? 4'b0010 : {2'b00, head_lead_two, 1'b1};
          end else if (consume) begin
            consumed <= run_consumed;
          end
          if (offer_waiting) begin
            offer_waiting <= 1'b0;
            offer_ready[s][d] <= 1'b1;
          end else if (load) begin
            offer_waiting <= holdable;
            offer_one <= run_count == 3'd1;
            offer_ready[s][d] <= !holdable;
          end else if (grant[s][d]) begin
            offer_ready[s][d] <= 1'b0;
          end
        end
      end

      // The offer register is opened for every waiting cycle, so that the join
      // decision reaches data pins only and not the clock gate enable. A
      // waiting offer has zeros past its words and no last.
      mda_clock_gate u_offer_gate (
        .clk(clk),
        .enable(load | offer_waiting),
        .test_mode(test_mode),
        .gated_clk(offer_clk)
      );

      always_ff @(posedge offer_clk) begin
        if (offer_waiting) begin
          if (offer_one) begin
            offer_words[255:192] <= 64'd0;
            offer_words[191:128] <= (join_words & !join_second & head_lead_two) ? head.data[127:64] : 64'd0;
            offer_words[127:64] <= join_words ? join_first_word : 64'd0;
          end else begin
            offer_words[255:192] <= (join_words & !join_second & head_lead_two) ? head.data[127:64] : 64'd0;
            offer_words[191:128] <= join_words ? join_first_word : 64'd0;
          end
          offer_length <= offer_length + {1'b0, join_words & !join_second & head_lead_two,
                                          join_words & (join_second | !head_lead_two), 3'b000};
          offer_last <= join_run & !join_second & join_last;
        end else begin
          offer_words <= run_words;
          offer_address <= run_address;
          offer_next <= run_next;
          offer_length <= {run_count, 3'b000};
          offer_kind <= run_kind;
          offer_tag <= head_tag;
          offer_last <= run_last;
          offer_error <= head_error;
        end
      end

      assign offer[s][d] = {offer_words, offer_address, offer_length, offer_kind, offer_tag, offer_last, offer_error};

      hold_cover: cover property (@(posedge clk) disable iff (!rst_n) load && holdable && run_count == 3'd1);
      join_cover: cover property (@(posedge clk) disable iff (!rst_n) join_run && !run_none);
      no_lost_grant: assert property (@(posedge clk) disable iff (!rst_n) !(grant[s][d] && !offer_ready[s][d]));
    end
  end

  // round-robin among the slices for each output stream
  for (genvar d = 0; d < 2; d++) begin : g_stream
    logic [1:0] round_robin;
    logic [3:0] stream_grant;
    logic stream_granted;
    logic [1:0] stream_slice;
    logic [OFFER_BITS-1:0] selected;

    // The launch buffer at the pins has two entries. A credit comes back one
    // edge after a beat leaves the pins, and the taken flag is added here so
    // that the freed entry can be refilled at once.
    assign launch_free[d] = (launch_credit[d] != 2'd0) | beat_taken[d];

    always_comb begin
      logic [1:0] slice;
      stream_granted = 1'b0;
      stream_slice = 2'd0;
      stream_grant = 4'b0000;
      for (int i = 1; i <= 4; i++) begin
        slice = round_robin + 2'(i);
        if (!stream_granted && launch_free[d] && offer_ready[slice][d]) begin
          stream_granted = 1'b1;
          stream_slice = slice;
          stream_grant[slice] = 1'b1;
        end
      end
    end

    for (genvar s = 0; s < 4; s++) begin : g_grant
      assign grant[s][d] = stream_grant[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        round_robin <= 2'd0;
        launch_credit[d] <= 2'd2;
      end else begin
        if (stream_granted) begin
          round_robin <= stream_slice;
        end
        launch_credit[d] <= launch_credit[d] + 2'(beat_taken[d]) - 2'(stream_granted);
      end
    end

    assign selected = offer[stream_slice][d];
    assign beat_valid[d] = stream_granted;
    assign beat_data[d] = selected[OFFER_BITS-1 -: 256];
    assign beat_offset[d] = {selected[LENGTH_BITS + LOCAL_TAG_BITS + 3 +: WORD_OFFSET_BITS], 3'b000};
    assign beat_length[d] = selected[LOCAL_TAG_BITS + 3 +: LENGTH_BITS];
    assign beat_kind[d] = selected[LOCAL_TAG_BITS + 2];
    assign beat_tag[d] = {selected[2 +: LOCAL_TAG_BITS], stream_slice};
    assign beat_last[d] = selected[1];
    assign beat_error[d] = selected[0];

    credit_bound: assert property (@(posedge clk) disable iff (!rst_n) launch_credit[d] <= 2'd2);
    launch_full_cover: cover property (@(posedge clk) disable iff (!rst_n) launch_credit[d] == 2'd0 && !beat_taken[d]);
  end

endmodule
