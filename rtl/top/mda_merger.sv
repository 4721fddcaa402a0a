// Hub merger

module mda_merger
  import mda_pkg::*;
#(
  parameter int WRITE_MERGE_DEPTH = 5,
  parameter int READ_MERGE_DEPTH = 6,
  parameter int WRITE_WIDE_DEPTH = 1,
  parameter int READ_WIDE_DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic check_rst_n,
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
  input  logic [3:0][1:0] issue_first,
  output logic [3:0][1:0][1:0] credit_return,
  output logic [3:0][1:0][1:0] wide_return,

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

  // Merger queue entry, one slice beat of whole words or two joined halves.
  // Slots 0 and 1 are kept in the join queue, slots 2 and 3 in a shorter
  // queue of their own.
  typedef struct packed {
    logic [1:0] reserved;
    logic error;
    logic last;
    logic [LOCAL_TAG_BITS-1:0] tag;
    logic [WORD_OFFSET_BITS-1:0] meta_offset;
    logic [WORD_OFFSET_BITS-1:0] data_offset;
    logic [3:0] word_kind;
    logic [3:0] word_valid;
  } control_t;

  // A read beat carries one kind, so its entry keeps a single offset.
  typedef struct packed {
    logic [1:0] reserved;
    logic error;
    logic last;
    logic [LOCAL_TAG_BITS-1:0] tag;
    logic [WORD_OFFSET_BITS-1:0] offset;
    logic kind;
    logic [3:0] word_valid;
  } read_control_t;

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

  localparam int CONTROL_BITS = $bits(control_t);
  localparam int READ_CONTROL_BITS = $bits(read_control_t);

  logic [3:0][3:0] slice_word_valid;

  // queue heads seen by the stream side
  logic [3:0][1:0] head_valid;
  beat_t head [4][2];
  logic [3:0][1:0] pop;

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
    word_aligned_offsets: assert property (@(posedge clk) disable iff (!check_rst_n)
      !(slice_out_valid[s] && (slice_out_data_offset[s][2:0] != 3'd0 || slice_out_meta_offset[s][2:0] != 3'd0)));
    whole_words: assert property (@(posedge clk) disable iff (!check_rst_n)
      !(slice_out_valid[s] && ({slice_out_dword_valid[s][7], slice_out_dword_valid[s][5],
                                slice_out_dword_valid[s][3], slice_out_dword_valid[s][1]}
                               != {slice_out_dword_valid[s][6], slice_out_dword_valid[s][4],
                                   slice_out_dword_valid[s][2], slice_out_dword_valid[s][0]})));
    slots_from_zero: assert property (@(posedge clk) disable iff (!check_rst_n)
      !(slice_out_valid[s] && ((word_valid & (word_valid + 4'b0001)) != 4'b0000)));
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    control_t arriving;
    logic [1:0] arrive_wide;
    logic [1:0] arrive_first;
    logic [1:0] flag_valid;
    logic wide;
    logic first;
    logic arrive_error;
    logic arrive_empty;
    logic arrive_two;
    logic arrive_has_data;
    logic arrive_has_meta;
    logic [127:0] upper_data;

    // held first half
    logic held;
    logic held_direction;
    logic [1:0] held_kind;
    logic [WORD_OFFSET_BITS-1:0] held_data_offset;
    logic [WORD_OFFSET_BITS-1:0] held_meta_offset;
    logic held_reserved;
    logic [1:0] held_data_count;
    logic [1:0] held_meta_count;
    logic data_follows;
    logic meta_follows;
    logic joinable;
    logic hold;
    logic held_clk;
    control_t merged;

    assign arriving = '{
      reserved: {1'b0, wide},
      error: slice_out_error[s],
      last: slice_out_last[s],
      tag: slice_out_tag[s],
      meta_offset: slice_out_meta_offset[s][OFFSET_BITS-1:3],
      data_offset: slice_out_data_offset[s][OFFSET_BITS-1:3],
      word_kind: slice_out_word_kind[s],
      word_valid: slice_word_valid[s]
    };

    assign wide = slice_out_direction[s] ? arrive_wide[1] : arrive_wide[0];
    assign first = slice_out_direction[s] ? arrive_first[1] : arrive_first[0];
    assign arrive_error = slice_out_error[s];
    assign arrive_empty = slice_word_valid[s] == 4'b0000;
    assign arrive_two = slice_word_valid[s][3:2] == 2'b00;
    assign arrive_has_data = (slice_word_valid[s] & ~slice_out_word_kind[s]) != 4'b0000;
    assign arrive_has_meta = (slice_word_valid[s] & slice_out_word_kind[s]) != 4'b0000;

    // A first half of two words waits one edge in its queue, unpublished,
    // for the second half. The second half joins it in slots 2 and 3 when
    // each kind's words run on from those of the first half.
    assign held_data_count = 2'(!held_kind[0]) + 2'(!held_kind[1]);
    assign held_meta_count = 2'(held_kind[0]) + 2'(held_kind[1]);
    assign data_follows = (held_data_count == 2'd0) | !arrive_has_data
                        | (held_data_offset + WORD_OFFSET_BITS'(held_data_count) == arriving.data_offset);
    assign meta_follows = (held_meta_count == 2'd0) | !arrive_has_meta
                        | (held_meta_offset + WORD_OFFSET_BITS'(held_meta_count) == arriving.meta_offset);

    // A read entry keeps one kind, so a read second half must match it.
    logic kinds_fit;

    assign kinds_fit = !held_direction | arrive_empty
                     | (held_kind[0] ? !arrive_has_data : !arrive_has_meta);
    assign joinable = held & slice_out_valid[s] & (slice_out_direction[s] == held_direction)
                    & !first & !arrive_error & arrive_two & data_follows & meta_follows & kinds_fit
                    & (held_reserved | wide);

    assign hold = slice_out_valid[s] & first & (slice_word_valid[s] == 4'b0011) & !arrive_error
                & !slice_out_last[s];

    assign merged = '{
      reserved: 2'(held_reserved) + 2'(wide),
      error: 1'b0,
      last: slice_out_last[s],
      tag: slice_out_tag[s],
      meta_offset: (held_meta_count != 2'd0) ? held_meta_offset : arriving.meta_offset,
      data_offset: (held_data_count != 2'd0) ? held_data_offset : arriving.data_offset,
      word_kind: {slice_out_word_kind[s][1:0], held_kind},
      word_valid: {slice_word_valid[s][1:0], 2'b11}
    };

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= 1'b0;
      end else begin
        held <= hold;
      end
    end

    // The held half's fields change only when a half is held.
    mda_clock_gate u_held_gate (
      .clk(clk),
      .enable(hold),
      .test_mode(test_mode),
      .gated_clk(held_clk)
    );

    always_ff @(posedge held_clk) begin
      held_direction <= slice_out_direction[s];
      held_kind <= slice_out_word_kind[s][1:0];
      held_data_offset <= arriving.data_offset;
      held_meta_offset <= arriving.meta_offset;
      held_reserved <= wide;
    end

    // slots 2 and 3 take the second half of a join, else the beat's own
    assign upper_data = joinable ? slice_out_data[s][127:0] : slice_out_data[s][255:128];

    for (genvar d = 0; d < 2; d++) begin : g_direction
      localparam int STORED_BITS = (d == 0) ? CONTROL_BITS : READ_CONTROL_BITS;
      localparam int MERGE_DEPTH = (d == 0) ? WRITE_MERGE_DEPTH : READ_MERGE_DEPTH;
      logic arrive;
      logic join_here;
      logic held_here;
      logic drop;
      logic store;
      logic [1:0] publish;
      logic [STORED_BITS-1:0] arriving_bits;
      logic [STORED_BITS-1:0] merged_bits;
      logic [STORED_BITS-1:0] head_bits;
      logic [127:0] lower_head;
      logic [127:0] upper_head;
      logic upper_valid;
      logic queue_valid;
      control_t stored_head;

      assign arrive = slice_out_valid[s] & (slice_out_direction[s] == 1'(d));

      // Each issued beat leaves its flags here, in issue order, and the slice
      // returns exactly one output beat for it.
      mda_merge_queue #(
        .DEPTH(MERGE_DEPTH),
        .WIDTH(2)
      ) u_flags (
        .clk(clk),
        .rst_n(rst_n),
        .check_rst_n(check_rst_n),
        .test_mode(test_mode),
        .write(issue_beat[s][d]),
        .write_data({issue_first[s][d], issue_wide[s][d]}),
        .pop(arrive),
        .head_valid(flag_valid[d]),
        .head_data({arrive_first[d], arrive_wide[d]})
      );

      assign held_here = held & (held_direction == 1'(d));
      assign join_here = joinable & held_here;

      // drop a slice beat with neither words nor flags
      assign drop = arrive & !join_here & arrive_empty & !slice_out_last[s] & !arrive_error;
      assign store = arrive & !join_here & !drop;
      assign publish = 2'(held_here) + 2'(store & !hold);

      if (d == 0) begin : g_write_entry
        assign arriving_bits = arriving;
        assign merged_bits = merged;
        assign stored_head = head_bits;
      end else begin : g_read_entry
        read_control_t packed_entry;
        read_control_t packed_merged;
        read_control_t unpacked_entry;

        assign packed_entry = '{
          reserved: arriving.reserved,
          error: arriving.error,
          last: arriving.last,
          tag: arriving.tag,
          offset: arriving.word_kind[0] ? arriving.meta_offset : arriving.data_offset,
          kind: arriving.word_kind[0],
          word_valid: arriving.word_valid
        };
        assign packed_merged = '{
          reserved: merged.reserved,
          error: merged.error,
          last: merged.last,
          tag: merged.tag,
          offset: held_kind[0] ? held_meta_offset : held_data_offset,
          kind: held_kind[0],
          word_valid: merged.word_valid
        };
        assign arriving_bits = packed_entry;
        assign merged_bits = packed_merged;
        assign unpacked_entry = head_bits;
        assign stored_head = '{
          reserved: unpacked_entry.reserved,
          error: unpacked_entry.error,
          last: unpacked_entry.last,
          tag: unpacked_entry.tag,
          meta_offset: unpacked_entry.offset,
          data_offset: unpacked_entry.offset,
          word_kind: {4{unpacked_entry.kind}} & unpacked_entry.word_valid,
          word_valid: unpacked_entry.word_valid
        };

        one_read_kind: assert property (@(posedge clk) disable iff (!check_rst_n)
          !(arrive && slice_out_word_kind[s] != 4'b0000 && slice_out_word_kind[s] != slice_word_valid[s]));
        read_meta_cover: cover property (@(posedge clk) disable iff (!check_rst_n)
          arrive && slice_out_word_kind[s] != 4'b0000);
      end

      mda_join_queue #(
        .DEPTH(MERGE_DEPTH),
        .DATA_WIDTH(128),
        .CONTROL_WIDTH(STORED_BITS)
      ) u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .check_rst_n(check_rst_n),
        .test_mode(test_mode),
        .write(store),
        .write_data(slice_out_data[s][127:0]),
        .write_control(arriving_bits),
        .rewrite(join_here),
        .rewrite_control(merged_bits),
        .publish(publish),
        .pop(pop[s][d]),
        .head_valid(queue_valid),
        .head_data(lower_head),
        .head_control(head_bits)
      );

      mda_merge_queue #(
        .DEPTH((d == 0) ? WRITE_WIDE_DEPTH : READ_WIDE_DEPTH),
        .WIDTH(128)
      ) u_upper (
        .clk(clk),
        .rst_n(rst_n),
        .check_rst_n(check_rst_n),
        .test_mode(test_mode),
        .write((store & slice_word_valid[s][2]) | (join_here & slice_word_valid[s][0])),
        .write_data(upper_data),
        .pop(pop[s][d] & stored_head.word_valid[2]),
        .head_valid(upper_valid),
        .head_data(upper_head)
      );

      assign head_valid[s][d] = queue_valid;
      assign head[s][d] = '{
        error: stored_head.error,
        last: stored_head.last,
        tag: stored_head.tag,
        meta_offset: stored_head.meta_offset,
        data_offset: stored_head.data_offset,
        word_kind: stored_head.word_kind,
        word_valid: stored_head.word_valid,
        data: {upper_head, lower_head}
      };

      // A joined second half and a dropped beat return their credits at
      // once, the others when their entry leaves for the stream stage.
      assign credit_return[s][d] = 2'(pop[s][d]) + 2'(join_here | drop);
      assign wide_return[s][d] = (pop[s][d] ? stored_head.reserved : 2'd0) + 2'(drop & wide);

      reserved_arrival: assert property (@(posedge clk) disable iff (!check_rst_n) !(arrive && !flag_valid[d]));
      wide_reserved: assert property (@(posedge clk) disable iff (!check_rst_n)
        !(arrive && slice_word_valid[s][2] && !wide));
      upper_present: assert property (@(posedge clk) disable iff (!check_rst_n)
        !(queue_valid && stored_head.word_valid[2] && !upper_valid));
      wide_cover: cover property (@(posedge clk) disable iff (!check_rst_n) arrive && slice_word_valid[s][2]);
      join_cover: cover property (@(posedge clk) disable iff (!check_rst_n) join_here && !arrive_empty);
      held_alone_cover: cover property (@(posedge clk) disable iff (!check_rst_n) held_here && !join_here);
    end

    join_reserved_cover: cover property (@(posedge clk) disable iff (!check_rst_n) joinable && !held_reserved);
  end

  // stream stage and round-robin among the slices for each output stream
  for (genvar d = 0; d < 2; d++) begin : g_stream
    logic [1:0] round_robin;
    logic candidate_valid;
    logic [1:0] candidate;
    logic stage_free;
    logic grant;
    logic emit;
    logic stage_valid;
    logic [1:0] stage_slice;
    logic [3:0] consumed;
    beat_t stage;
    beat_t selected;
    logic stage_clk;

    logic run_none;
    logic [255:0] run_words;
    logic [2:0] run_count;
    logic [WORD_OFFSET_BITS-1:0] run_address;
    logic run_kind;
    logic run_final;
    logic [3:0] run_consumed;

    // The launch buffer at the pins has two entries. A credit comes back one
    // edge after a beat leaves the pins, and the taken flag is added here so
    // that the freed entry can be refilled at once.
    assign launch_free[d] = (launch_credit[d] != 2'd0) | beat_taken[d];

    // pick the next slice from the queue heads alone, to keep the stage off this path
    always_comb begin
      logic [1:0] slice;
      candidate_valid = 1'b0;
      candidate = 2'd0;
      for (int i = 1; i <= 4; i++) begin
        slice = round_robin + 2'(i);
        if (!candidate_valid && head_valid[slice][d]) begin
          candidate_valid = 1'b1;
          candidate = slice;
        end
      end
    end

    assign emit = stage_valid & launch_free[d];
    assign stage_free = !stage_valid | (emit & run_final);
    assign grant = candidate_valid & stage_free;

    for (genvar s = 0; s < 4; s++) begin : g_pop
      assign pop[s][d] = grant & (candidate == 2'(s));
    end

    assign selected = head[candidate][d];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        round_robin <= 2'd0;
        launch_credit[d] <= 2'd2;
        stage_valid <= 1'b0;
        consumed <= 4'b0000;
      end else begin
        if (grant) begin
          round_robin <= candidate;
        end
        launch_credit[d] <= launch_credit[d] + 2'(beat_taken[d]) - 2'(emit);
        if (stage_free) begin
          stage_valid <= candidate_valid;
          consumed <= 4'b0000;
        end else if (emit) begin
          consumed <= run_consumed;
        end
      end
    end

    // stage register, one entry per stream
    mda_clock_gate u_stage_gate (
      .clk(clk),
      .enable(grant),
      .test_mode(test_mode),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= selected;
      stage_slice <= candidate;
    end

    mda_run_extract u_extract (
      .data(stage.data),
      .word_valid(stage.word_valid),
      .word_kind(stage.word_kind),
      .data_offset(stage.data_offset),
      .meta_offset(stage.meta_offset),
      .consumed(consumed),
      .none(run_none),
      .words(run_words),
      .count(run_count),
      .address(run_address),
      .kind(run_kind),
      .final_run(run_final),
      .consumed_next(run_consumed)
    );

    assign beat_valid[d] = emit;
    assign beat_data[d] = run_words;
    assign beat_offset[d] = {run_address, 3'b000};
    assign beat_length[d] = {run_count, 3'b000};
    assign beat_kind[d] = run_kind;
    assign beat_tag[d] = {stage.tag, stage_slice};
    assign beat_last[d] = stage.last & run_final;
    assign beat_error[d] = stage.error;

    credit_bound: assert property (@(posedge clk) disable iff (!check_rst_n) launch_credit[d] <= 2'd2);
    launch_full_cover: cover property (@(posedge clk) disable iff (!check_rst_n) launch_credit[d] == 2'd0 && !beat_taken[d]);
    empty_only_flagged: assert property (@(posedge clk) disable iff (!check_rst_n)
      !(emit && run_none && !stage.last && !stage.error));
    multi_run_cover: cover property (@(posedge clk) disable iff (!check_rst_n) emit && !run_final);
  end

endmodule
