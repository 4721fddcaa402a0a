// Merger join queue

module mda_join_queue #(
  parameter int DEPTH = 6,
  parameter int DATA_WIDTH = 128,
  parameter int CONTROL_WIDTH = 60
) (
  input  logic clk,
  input  logic rst_n,
  input  logic check_rst_n,
  input  logic test_mode,

  input  logic write,
  input  logic [DATA_WIDTH-1:0] write_data,
  input  logic [CONTROL_WIDTH-1:0] write_control,
  input  logic rewrite,
  input  logic [CONTROL_WIDTH-1:0] rewrite_control,
  input  logic [1:0] publish,

  input  logic pop,
  output logic head_valid,
  output logic [DATA_WIDTH-1:0] head_data,
  output logic [CONTROL_WIDTH-1:0] head_control
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] last_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [CONTROL_WIDTH-1:0] control_in;
  logic [DATA_WIDTH-1:0] data_entry [DEPTH];
  logic [CONTROL_WIDTH-1:0] control_entry [DEPTH];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // A write and a rewrite never fall on the same edge.
  assign control_in = rewrite ? rewrite_control : write_control;

  // store data and control behind their own clock gates
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic data_write;
    logic control_write;
    logic data_clk;
    logic control_clk;
    logic [DATA_WIDTH-1:0] data_stored;
    logic [CONTROL_WIDTH-1:0] control_stored;

    assign data_write = write & (write_pointer == POINTER_BITS'(e));
    assign control_write = data_write | (rewrite & (last_pointer == POINTER_BITS'(e)));

    mda_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_write),
      .test_mode(test_mode),
      .gated_clk(data_clk)
    );

    mda_clock_gate u_control_gate (
      .clk(clk),
      .enable(control_write),
      .test_mode(test_mode),
      .gated_clk(control_clk)
    );

    always_ff @(posedge data_clk) begin
      data_stored <= write_data;
    end

    always_ff @(posedge control_clk) begin
      control_stored <= control_in;
    end

    assign data_entry[e] = data_stored;
    assign control_entry[e] = control_stored;
  end

  // Entries become visible when published, one edge after the write for a
  // first half that waits for its partner.
  assign count_next = count + COUNT_BITS'(publish) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      last_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= advance(write_pointer);
        last_pointer <= write_pointer;
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count_next;
      head_valid <= count_next != '0;
    end
  end

  assign head_data = data_entry[read_pointer];
  assign head_control = control_entry[read_pointer];

  // check occupancy against the credits
  no_overflow: assert property (@(posedge clk) disable iff (!check_rst_n)
    !(publish != 2'd0 && !pop && count == COUNT_BITS'(DEPTH)));
  no_clash: assert property (@(posedge clk) disable iff (!check_rst_n) !(write && rewrite));
  no_underflow: assert property (@(posedge clk) disable iff (!check_rst_n) !(pop && !head_valid));
  full_cover: cover property (@(posedge clk) disable iff (!check_rst_n) count == COUNT_BITS'(DEPTH));

endmodule
