// Hub merger

module mda_merger
  import mda_pkg::*;
#(
  parameter int MERGE_DEPTH = 6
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

  output logic [3:0][1:0] credit_return,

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
  localparam int DWORD_OFFSET_BITS = OFFSET_BITS - 2;
  localparam int ENTRY_BITS = 2 + LOCAL_TAG_BITS + 2 * WORD_OFFSET_BITS + 4 + 8 + 256;
  localparam int OFFER_BITS = 256 + DWORD_OFFSET_BITS + LENGTH_BITS + 1 + LOCAL_TAG_BITS + 2;

  // merger input registers, one per slice
  logic [3:0] input_valid;
  logic [3:0] input_direction;
  logic [3:0][ENTRY_BITS-1:0] input_entry;
  logic [3:0] input_clk;

  // offer registers, one per slice and direction, hold the packed beat
  logic [3:0][1:0] offer_ready;
  logic [3:0][1:0][OFFER_BITS-1:0] offer;
  logic [3:0][1:0] grant;

  // launch credits, one per entry of the launch buffer at the pins
  logic [1:0][1:0] launch_credit;
  logic [1:0] launch_free;

  for (genvar s = 0; s < 4; s++) begin : g_input
    logic input_direction_q;
    logic [ENTRY_BITS-1:0] input_entry_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_valid[s] <= 1'b0;
      end else begin
        input_valid[s] <= slice_out_valid[s];
      end
    end

    mda_clock_gate u_input_gate (
      .clk(clk),
      .enable(slice_out_valid[s]),
      .test_mode(test_mode),
      .gated_clk(input_clk[s])
    );

    always_ff @(posedge input_clk[s]) begin
      input_direction_q <= slice_out_direction[s];
      input_entry_q <= {
        slice_out_error[s],
        slice_out_last[s],
        slice_out_tag[s],
        slice_out_meta_offset[s][OFFSET_BITS-1:3],
        slice_out_data_offset[s][OFFSET_BITS-1:3],
        slice_out_word_kind[s],
        slice_out_dword_valid[s],
        slice_out_data[s]
      };
    end

    assign input_direction[s] = input_direction_q;
    assign input_entry[s] = input_entry_q;

    word_aligned_offsets: assert property (@(posedge clk) disable iff (!rst_n)
      !(slice_out_valid[s] && (slice_out_data_offset[s][2:0] != 3'd0 || slice_out_meta_offset[s][2:0] != 3'd0)));
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar d = 0; d < 2; d++) begin : g_direction
      logic head_valid;
      logic follower;
      logic [ENTRY_BITS-1:0] head;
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
      logic [DWORD_OFFSET_BITS-1:0] run_address;
      logic [WORD_OFFSET_BITS-1:0] run_next;
      logic run_kind;
      logic run_partial;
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
      logic [DWORD_OFFSET_BITS-1:0] offer_address;
      logic [WORD_OFFSET_BITS-1:0] offer_next;
      logic [LENGTH_BITS-1:0] offer_length;
      logic offer_kind;
      logic [LOCAL_TAG_BITS-1:0] offer_tag;
      logic offer_last;
      logic offer_error;

      mda_merge_queue #(
        .DEPTH(MERGE_DEPTH),
        .WIDTH(ENTRY_BITS)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .write(input_valid[s] & (input_direction[s] == 1'(d))),
        .write_data(input_entry[s]),
        .pop(pop),
        .head_valid(head_valid),
        .head_data(head),
        .follower(follower)
      );

      assign head_error = head[ENTRY_BITS-1];
      assign head_last = head[ENTRY_BITS-2];
      assign head_tag = head[ENTRY_BITS-3 -: LOCAL_TAG_BITS];

      // The join takes the leading whole words of one kind in slots 0 and 1
      // of an untouched beat and leaves the rest of it for the next load, but
      // only where the next word is of the other kind, since staged metadata
      // must leave with the end of its sector's data. It is decoded from the
      // head directly to keep the run extraction off this path.
      assign head_lead_one = (consumed == 4'b0000) & (head[257:256] == 2'b11);
      assign head_lead_two = head_lead_one & (head[259:258] == 2'b11) & (head[264] == head[265]);
      assign join_final = (head[263:260] == 4'b0000) & (head_lead_two | (head[259:258] == 2'b00));
      assign lead_complete = head_lead_two ? ((head[261:260] != 2'b11) | (head[266] != head[264]))
                                           : ((head[259:258] != 2'b11) | (head[265] != head[264]));
      assign join_last = head_last & (join_final | run_none);

      // At a sector end the beat can open with a word of the other kind. The
      // join then takes the word in slot 1 alone and leaves slot 0 behind.
      assign head_second_lead = (consumed == 4'b0000) & (head[257:256] == 2'b11) & (head[259:258] == 2'b11)
                              & (head[265] != head[264]) & ((head[261:260] != 2'b11) | (head[266] != head[265]));
      assign offer_kind_base = offer_kind ? head[268 + WORD_OFFSET_BITS +: WORD_OFFSET_BITS] : head[268 +: WORD_OFFSET_BITS];
      assign join_first_word = join_second ? head[127:64] : head[63:0];

      mda_run_extract u_extract (
        .data(head[255:0]),
        .dword_valid(head[263:256]),
        .word_kind(head[267:264]),
        .data_offset(head[268 +: WORD_OFFSET_BITS]),
        .meta_offset(head[268 + WORD_OFFSET_BITS +: WORD_OFFSET_BITS]),
        .consumed(consumed),
        .none(run_none),
        .words(run_words),
        .count(run_count),
        .address(run_address),
        .next_word(run_next),
        .kind(run_kind),
        .partial(run_partial),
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
      assign holdable = head_valid & follower & !head_error & !head_last & !run_none & !run_partial & run_final
                      & ((run_count == 3'd1) | (run_count == 3'd2)) & ((consumed == 4'b0000) | !run_kind);

      assign join_run = offer_waiting & head_valid & !head_error & (head_tag == offer_tag)
                      & (((lead_first | join_second) & (offer_kind_base == offer_next))
                         | (run_none & head_last));
      assign lead_first = head_lead_one & lead_complete & (head[264] == offer_kind);
      assign join_second = !lead_first & head_second_lead & (head[265] == offer_kind);
      assign join_words = join_run & !run_none;

      // drop a slice beat with neither words nor flags
      assign drop = head_valid & run_none & !head_last & !head_error;

      assign offer_free = !offer_ready[s][d] | grant[s][d];
      assign load = head_valid & !drop & !offer_waiting & offer_free;
      assign consume = drop | load | join_run;
      assign pop = drop | (join_run & !join_second & (join_final | run_none)) | (load & run_final);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          consumed <= 4'b0000;
          offer_ready[s][d] <= 1'b0;
          offer_waiting <= 1'b0;
          offer_one <= 1'b0;
          credit_return[s][d] <= 1'b0;
        end else begin
          credit_return[s][d] <= pop;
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
            offer_words[191:128] <= (join_words & !join_second & head_lead_two) ? head[127:64] : 64'd0;
            offer_words[127:64] <= join_words ? join_first_word : 64'd0;
          end else begin
            offer_words[255:192] <= (join_words & !join_second & head_lead_two) ? head[127:64] : 64'd0;
            offer_words[191:128] <= join_words ? join_first_word : 64'd0;
          end
          offer_length <= offer_length + {1'b0, join_words & !join_second & head_lead_two,
                                          join_words & (join_second | !head_lead_two), 3'b000};
          offer_last <= join_run & !join_second & join_last;
        end else begin
          offer_words <= run_words;
          offer_address <= run_address;
          offer_next <= run_next;
          if (run_none) begin
            offer_length <= 6'd0;
          end else if (run_partial) begin
            offer_length <= 6'd4;
          end else begin
            offer_length <= {run_count, 3'b000};
          end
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
    assign beat_offset[d] = {selected[LENGTH_BITS + LOCAL_TAG_BITS + 3 +: DWORD_OFFSET_BITS], 2'b00};
    assign beat_length[d] = selected[LOCAL_TAG_BITS + 3 +: LENGTH_BITS];
    assign beat_kind[d] = selected[LOCAL_TAG_BITS + 2];
    assign beat_tag[d] = {selected[2 +: LOCAL_TAG_BITS], stream_slice};
    assign beat_last[d] = selected[1];
    assign beat_error[d] = selected[0];

    credit_bound: assert property (@(posedge clk) disable iff (!rst_n) launch_credit[d] <= 2'd2);
    launch_full_cover: cover property (@(posedge clk) disable iff (!rst_n) launch_credit[d] == 2'd0 && !beat_taken[d]);
  end

endmodule
