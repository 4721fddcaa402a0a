// Hub slice beat queue

module mda_beat_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 167
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic write_first,
  input  logic write_second,
  input  logic [WIDTH-1:0] first_data,
  input  logic [WIDTH-1:0] second_data,

  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0][WIDTH-1:0] bank_data;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] count_next;
  logic empty;

  assign write_pointer_next = write_pointer + 1'b1;

  // Even and odd entries form two banks. The two halves of a beat always land
  // in different banks, so each bank needs one write bus instead of a
  // multiplexer in front of every entry.
  assign bank_data[0] = write_pointer[0] ? second_data : first_data;
  assign bank_data[1] = write_pointer[0] ? first_data : second_data;

  // decode the entry write enables
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_write[e] = (write_first & (write_pointer == e[POINTER_BITS-1:0]))
                     | (write_second & (write_pointer_next == e[POINTER_BITS-1:0]));
    end
  end

  // store entries behind per-entry clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    mda_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[e]),
      .test_mode(test_mode),
      .gated_clk(entry_clk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= bank_data[e % 2];
    end

    assign entry[e] = stored;
  end

  // update pointers and occupancy
  assign count_next = count + COUNT_BITS'(write_first) + COUNT_BITS'(write_second) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_first) + POINTER_BITS'(write_second);
      read_pointer <= read_pointer + POINTER_BITS'(pop);
      count <= count_next;
      empty <= count_next == '0;
    end
  end

  // fall through to the incoming first half when empty
  assign head_valid = !empty | write_first;
  assign head_data = empty ? first_data : entry[read_pointer];

  // check occupancy
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) count <= COUNT_BITS'(DEPTH));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));
  nearly_full_cover: cover property (@(posedge clk) disable iff (!rst_n) count >= COUNT_BITS'(DEPTH - 2));
  empty_flag: assert property (@(posedge clk) disable iff (!rst_n) empty == (count == '0));
  pop_cover: cover property (@(posedge clk) disable iff (!rst_n) pop && count != '0);

endmodule
