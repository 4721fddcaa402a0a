// Control and status registers

module mda_csr (
  input  logic clk,
  input  logic test_mode,
  input  logic core_rst_n,
  input  logic axi_clk,
  input  logic axi_logic_rst_n,
  input  logic check_axi_rst_n,
  input  logic axi_ready_ok,

  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0] axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,

  input  logic buf_error_event,
  input  logic host_error_event,
  input  logic [7:0] buf_error_tag,
  input  logic [7:0] host_error_tag,
  output logic [31:0][4:0] format_table
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_4102;
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] BUF_ERRORS_WORD = 10'h004;
  localparam logic [9:0] HOST_ERRORS_WORD = 10'h005;
  localparam logic [9:0] BUF_ERROR_TAG_WORD = 10'h006;
  localparam logic [9:0] HOST_ERROR_TAG_WORD = 10'h007;
  localparam logic [4:0] FORMAT_PAGE = 5'h02;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic aw_held;
  logic w_held;
  logic aw_fire;
  logic w_fire;
  logic aw_present;
  logic w_present;
  logic write_do;
  logic bvalid_next;
  logic rvalid_next;
  logic ar_fire;
  logic [9:0] write_word;
  logic [9:0] write_word_next;
  logic [4:0] write_data;
  logic write_strobe;
  logic write_toggle;
  logic write_seen;
  logic write_pulse;
  logic write_enable;
  logic [9:0] read_word;
  logic [31:0] read_value;
  logic [31:0] buf_errors;
  logic [31:0] host_errors;
  logic buf_clear;
  logic host_clear;
  logic table_write;
  logic table_clk;
  logic buf_capture_valid;
  logic [7:0] buf_capture_tag;
  logic host_capture_valid;
  logic [7:0] host_capture_tag;
  logic [31:0] buf_capture_read;
  logic [31:0] host_capture_read;

  function automatic logic mapped(input logic [9:0] word);
    return (word == ID_WORD) | (word == BUF_ERRORS_WORD) | (word == HOST_ERRORS_WORD) | (word == BUF_ERROR_TAG_WORD) |
           (word == HOST_ERROR_TAG_WORD) | (word[9:5] == FORMAT_PAGE);
  endfunction

  // write channel handshake, AW and W in either order
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign aw_present = aw_held | aw_fire;
  assign w_present = w_held | w_fire;
  assign write_do = aw_present & w_present;
  assign write_word_next = aw_fire ? axi_awaddr[11:2] : write_word;
  assign bvalid_next = write_do | (axi_bvalid & !axi_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_logic_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_present & !write_do;
      w_held <= w_present & !write_do;
      axi_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_ready_ok) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
    end else begin
      axi_awready <= !(aw_present & !write_do) & !bvalid_next;
      axi_wready <= !(w_present & !write_do) & !bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      write_word <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      write_data <= {axi_wdata[5:4], axi_wdata[2:0]};
      write_strobe <= axi_wstrb[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_logic_rst_n) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_do) begin
      axi_bresp <= mapped(write_word_next) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // The toggle is cleared by the core reset only. Clearing it with the AXI
  // reset would show a false write to the core side.
  always_ff @(posedge axi_clk) begin
    if (!core_rst_n) begin
      write_toggle <= 1'b0;
    end else if (write_do) begin
      write_toggle <= !write_toggle;
    end
  end

  // Turn each write into a single clk pulse. The toggle changes on an axi_clk
  // edge, which is also a clk edge, so the pulse lasts exactly one clk cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_toggle;
    end
  end

  assign write_pulse = write_toggle ^ write_seen;
  assign write_enable = write_pulse & write_strobe;
  assign buf_clear = write_enable && write_word == BUF_ERRORS_WORD;
  assign host_clear = write_enable && write_word == HOST_ERRORS_WORD;

  // format table, clocked only for a table write or in reset
  assign table_write = write_enable && write_word[9:5] == FORMAT_PAGE;

  mda_clock_gate u_table_gate (
    .clk(clk),
    .enable(table_write | !core_rst_n),
    .test_mode(test_mode),
    .gated_clk(table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!core_rst_n) begin
      format_table <= '0;
    end else if (table_write) begin
      format_table[write_word[4:0]] <= {write_data[0], write_data[1], write_data[2], write_data[4:3]};
    end
  end

  // An error beat is added one edge after its handshake, and a clear on that
  // edge wins. A read adds the error still pending, so that it returns the
  // count before its own edge.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      buf_errors <= '0;
      host_errors <= '0;
    end else begin
      if (buf_clear) begin
        buf_errors <= '0;
      end else begin
        buf_errors <= buf_errors + 32'(buf_error_event);
      end
      if (host_clear) begin
        host_errors <= '0;
      end else begin
        host_errors <= host_errors + 32'(host_error_event);
      end
    end
  end

  // Capture the tag of the first error beat since the last clear
  // The event and its tag come one edge after the handshake, on the edge that
  // also counts the beat, and a clear on that edge wins here as well.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      buf_capture_valid <= 1'b0;
      buf_capture_tag <= '0;
    end else if (buf_clear) begin
      buf_capture_valid <= 1'b0;
      buf_capture_tag <= '0;
    end else if (buf_error_event && !buf_capture_valid) begin
      buf_capture_valid <= 1'b1;
      buf_capture_tag <= buf_error_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      host_capture_valid <= 1'b0;
      host_capture_tag <= '0;
    end else if (host_clear) begin
      host_capture_valid <= 1'b0;
      host_capture_tag <= '0;
    end else if (host_error_event && !host_capture_valid) begin
      host_capture_valid <= 1'b1;
      host_capture_tag <= host_error_tag;
    end
  end

  // A read forwards the capture still pending, as the counters do, so that
  // the tag agrees with a count read on the same edge.
  always_comb begin
    buf_capture_read = {buf_capture_valid, 31'd0} | {24'd0, buf_capture_tag};
    if (buf_error_event && !buf_capture_valid) begin
      buf_capture_read = {1'b1, 23'd0, buf_error_tag};
    end
  end

  always_comb begin
    host_capture_read = {host_capture_valid, 31'd0} | {24'd0, host_capture_tag};
    if (host_error_event && !host_capture_valid) begin
      host_capture_read = {1'b1, 23'd0, host_error_tag};
    end
  end

  // read channel
  assign ar_fire = axi_arvalid & axi_arready;
  assign rvalid_next = ar_fire | (axi_rvalid & !axi_rready);
  assign read_word = axi_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    if (read_word == ID_WORD) begin
      read_value = ID_VALUE;
    end else if (read_word == BUF_ERRORS_WORD) begin
      read_value = buf_errors + 32'(buf_error_event);
    end else if (read_word == HOST_ERRORS_WORD) begin
      read_value = host_errors + 32'(host_error_event);
    end else if (read_word == BUF_ERROR_TAG_WORD) begin
      read_value = buf_capture_read;
    end else if (read_word == HOST_ERROR_TAG_WORD) begin
      read_value = host_capture_read;
    end else if (read_word[9:5] == FORMAT_PAGE) begin
      read_value = {26'd0, format_table[read_word[4:0]][1:0], 1'b0,
                    format_table[read_word[4:0]][2], format_table[read_word[4:0]][3], format_table[read_word[4:0]][4]};
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_logic_rst_n) begin
      axi_rvalid <= 1'b0;
    end else begin
      axi_rvalid <= rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_ready_ok) begin
      axi_arready <= 1'b0;
    end else begin
      axi_arready <= !rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_fire) begin
      axi_rdata <= read_value;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_logic_rst_n) begin
      axi_rresp <= RESP_OKAY;
    end else if (ar_fire) begin
      axi_rresp <= mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // check the AXI4-Lite handshakes
  bvalid_held: assert property (@(posedge axi_clk) disable iff (!check_axi_rst_n)
    !($past(axi_bvalid && !axi_bready) && !axi_bvalid));
  bvalid_held_cover: cover property (@(posedge axi_clk) disable iff (!check_axi_rst_n) axi_bvalid && !axi_bready);
  rvalid_held: assert property (@(posedge axi_clk) disable iff (!check_axi_rst_n)
    !($past(axi_rvalid && !axi_rready) && !(axi_rvalid && $past(axi_rdata) == axi_rdata)));
  rvalid_held_cover: cover property (@(posedge axi_clk) disable iff (!check_axi_rst_n) axi_rvalid && !axi_rready);
  one_write_at_a_time: assert property (@(posedge axi_clk) disable iff (!check_axi_rst_n)
    !(axi_bvalid && (axi_awready || axi_wready)));
  w_before_aw_cover: cover property (@(posedge axi_clk) disable iff (!check_axi_rst_n) w_fire && !aw_present);

endmodule
