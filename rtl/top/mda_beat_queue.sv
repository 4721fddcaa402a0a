// Hub beat queue

module mda_beat_queue #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 295
) (
  input  logic clk,
  input  logic rst_n,
  input  logic check_rst_n,
  input  logic test_mode,

  input  logic write,
  input  logic [WIDTH-1:0] write_data,
  output logic full,

  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] entry_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry_data,
  output logic [$clog2(DEPTH + 1)-1:0] occupancy
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // store entries behind per-entry clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_write[e] = write & (write_pointer == POINTER_BITS'(e));

    mda_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .test_mode(test_mode),
      .gated_clk(entry_clk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= write_data;
    end

    assign entry[e] = stored;
  end

  // update pointers and occupancy
  assign count_next = count + COUNT_BITS'(write) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
      head_valid <= count_next != '0;
      full <= count_next == COUNT_BITS'(DEPTH);
    end
  end

  assign head_data = entry[read_pointer];
  assign occupancy = count;

  // every entry with its place behind the head
  for (genvar e = 0; e < DEPTH; e++) begin : g_view
    logic [POINTER_BITS:0] place;

    assign place = (e >= read_pointer) ? (POINTER_BITS + 1)'(e - read_pointer)
                                       : (POINTER_BITS + 1)'(e + DEPTH - read_pointer);
    assign entry_valid[e] = place < (POINTER_BITS + 1)'(count);
    assign entry_data[e] = entry[e];
  end

  // check occupancy
  no_overflow: assert property (@(posedge clk) disable iff (!check_rst_n) !(write && full));
  no_underflow: assert property (@(posedge clk) disable iff (!check_rst_n) !(pop && !head_valid));
  full_cover: cover property (@(posedge clk) disable iff (!check_rst_n) full);
  flags_agree: assert property (@(posedge clk) disable iff (!check_rst_n)
    head_valid == (count != '0) && full == (count == COUNT_BITS'(DEPTH)));

endmodule
