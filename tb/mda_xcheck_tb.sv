// Matheson-MDA unknown-value check after reset

`timescale 1ns / 1ps

module mda_xcheck_tb;

  localparam int CHAINS = 24;
  localparam int RESET_CYCLES = 10;

  logic clk;
  logic axi_clk;
  int cycle;

  logic rst_n;
  logic axi_rst_n;

  logic host_in_valid;
  logic host_in_ready;
  logic [255:0] host_in_data;
  logic [7:0] host_in_tag;
  logic [23:0] host_in_offset;
  logic [5:0] host_in_length;
  logic host_in_kind;
  logic [4:0] host_in_nsid;
  logic host_in_last;

  logic host_out_valid;
  logic host_out_ready;
  logic [255:0] host_out_data;
  logic [7:0] host_out_tag;
  logic [23:0] host_out_offset;
  logic [5:0] host_out_length;
  logic host_out_kind;
  logic host_out_last;
  logic host_out_error;

  logic buf_in_valid;
  logic buf_in_ready;
  logic [255:0] buf_in_data;
  logic [7:0] buf_in_tag;
  logic [23:0] buf_in_offset;
  logic [5:0] buf_in_length;
  logic buf_in_kind;
  logic [4:0] buf_in_nsid;
  logic buf_in_last;

  logic buf_out_valid;
  logic buf_out_ready;
  logic [255:0] buf_out_data;
  logic [7:0] buf_out_tag;
  logic [23:0] buf_out_offset;
  logic [5:0] buf_out_length;
  logic buf_out_kind;
  logic buf_out_last;
  logic buf_out_error;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  mda_top dut (.*);

  // Clocks with coinciding rising edges
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5;
      clk = !clk;
      if (clk)
        axi_clk = !axi_clk;
    end
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Checked outputs
  bit checking;
  int failures;
  int samples;

  task automatic expect_known(string name, logic [1:0] value);
    if (^value === 1'bx) begin
      failures++;
      if (failures <= 20)
        $error("xcheck: %s is %b at cycle %0d", name, value, cycle);
    end
  endtask

  int host_beats;
  int buf_beats;
  int error_beats;
  int responses;

  // sample before each rising edge, once the resets have acted
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      host_beats += int'(host_out_valid === 1'b1 && host_out_ready);
      buf_beats += int'(buf_out_valid === 1'b1 && buf_out_ready);
      error_beats += int'(host_out_valid === 1'b1 && host_out_ready && host_out_error === 1'b1)
                     + int'(buf_out_valid === 1'b1 && buf_out_ready && buf_out_error === 1'b1);
      responses += int'(!axi_clk && axi_bvalid === 1'b1 && axi_bready)
                   + int'(!axi_clk && axi_rvalid === 1'b1 && axi_rready);
      expect_known("host_in_ready", {1'b0, host_in_ready});
      expect_known("buf_in_ready", {1'b0, buf_in_ready});
      expect_known("host_out_valid", {1'b0, host_out_valid});
      expect_known("host_out_last", {1'b0, host_out_last});
      expect_known("host_out_error", {1'b0, host_out_error});
      expect_known("buf_out_valid", {1'b0, buf_out_valid});
      expect_known("buf_out_last", {1'b0, buf_out_last});
      expect_known("buf_out_error", {1'b0, buf_out_error});
      expect_known("axi_awready", {1'b0, axi_awready});
      expect_known("axi_wready", {1'b0, axi_wready});
      expect_known("axi_bvalid", {1'b0, axi_bvalid});
      expect_known("axi_bresp", axi_bresp);
      expect_known("axi_arready", {1'b0, axi_arready});
      expect_known("axi_rvalid", {1'b0, axi_rvalid});
      expect_known("axi_rresp", axi_rresp);
    end
  end

  // Idle values
  task automatic idle_inputs();
    host_in_valid = 0;
    host_in_data = '0;
    host_in_tag = 0;
    host_in_offset = 0;
    host_in_length = 0;
    host_in_kind = 0;
    host_in_nsid = 0;
    host_in_last = 0;
    buf_in_valid = 0;
    buf_in_data = '0;
    buf_in_tag = 0;
    buf_in_offset = 0;
    buf_in_length = 0;
    buf_in_kind = 0;
    buf_in_nsid = 0;
    buf_in_last = 0;
    host_out_ready = 1;
    buf_out_ready = 1;
    axi_awvalid = 0;
    axi_awaddr = 0;
    axi_wvalid = 0;
    axi_wdata = 0;
    axi_wstrb = 0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = 0;
    axi_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  endtask

  // AXI4-Lite accesses, driven at falling clk edges ahead of rising axi_clk edges
  task automatic axi_slot();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  // a handshake is judged at the slot before its rising edge and ended after it
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit aw_done;
    bit w_done;
    aw_done = 0;
    w_done = 0;
    axi_slot();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_wvalid = 1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1;
    for (int guard = 0; guard < 100; guard++) begin
      aw_fire = axi_awvalid && axi_awready === 1'b1;
      w_fire = axi_wvalid && axi_wready === 1'b1;
      b_fire = aw_done && w_done && axi_bvalid === 1'b1;
      axi_slot();
      if (aw_fire) begin
        aw_done = 1;
        axi_awvalid = 0;
      end
      if (w_fire) begin
        w_done = 1;
        axi_wvalid = 0;
      end
      if (b_fire)
        break;
    end
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_bready = 0;
  endtask

  task automatic axi_read(logic [11:0] address);
    bit ar_fire;
    bit r_fire;
    bit ar_done;
    ar_done = 0;
    axi_slot();
    axi_arvalid = 1;
    axi_araddr = address;
    axi_rready = 1;
    for (int guard = 0; guard < 100; guard++) begin
      ar_fire = axi_arvalid && axi_arready === 1'b1;
      r_fire = ar_done && axi_rvalid === 1'b1;
      axi_slot();
      if (ar_fire) begin
        ar_done = 1;
        axi_arvalid = 0;
      end
      if (r_fire)
        break;
    end
    axi_arvalid = 0;
    axi_rready = 0;
  endtask

  // Stream beats, held until taken
  task automatic send_write(logic [7:0] tag, logic [4:0] nsid, int offset, int length, bit last);
    @(negedge clk);
    host_in_valid = 1;
    host_in_tag = tag;
    host_in_nsid = nsid;
    host_in_offset = 24'(offset);
    host_in_length = 6'(length);
    host_in_kind = 0;
    host_in_last = last;
    host_in_data = {8{32'h1234_5678 ^ 32'(offset)}};
    for (int guard = 0; guard < 200 && host_in_ready !== 1'b1; guard++)
      @(negedge clk);
    @(negedge clk);
    host_in_valid = 0;
  endtask

  task automatic send_read(logic [7:0] tag, logic [4:0] nsid, int offset, int length, bit kind,
                           bit last);
    @(negedge clk);
    buf_in_valid = 1;
    buf_in_tag = tag;
    buf_in_nsid = nsid;
    buf_in_offset = 24'(offset);
    buf_in_length = 6'(length);
    buf_in_kind = kind;
    buf_in_last = last;
    buf_in_data = {8{32'h9abc_def0 ^ 32'(offset)}};
    for (int guard = 0; guard < 200 && buf_in_ready !== 1'b1; guard++)
      @(negedge clk);
    @(negedge clk);
    buf_in_valid = 0;
  endtask

  task automatic traffic(int round);
    $display("xcheck: traffic round %0d at cycle %0d", round, cycle);
    axi_write(12'h104, 32'h03);
    axi_write(12'h114, 32'h13);
    axi_write(12'h204, 32'h01);
    axi_read(12'h000);
    axi_read(12'h104);
    axi_read(12'h300);
    fork
      begin
        send_write(8'h01, 5'd1, 0, 32, 0);
        send_write(8'h01, 5'd1, 32, 28, 0);
        send_write(8'h01, 5'd1, 64, 32, 1);
        send_write(8'h06, 5'd30, 0, 32, 1);
        send_write(8'h0b, 5'd5, 0, 20, 0);
        send_write(8'h0b, 5'd5, 24, 16, 1);
      end
      begin
        send_read(8'h22, 5'd1, 0, 32, 0, 0);
        send_read(8'h22, 5'd1, 32, 32, 0, 1);
        send_read(8'h27, 5'd31, 0, 32, 0, 1);
      end
      begin
        repeat (40) begin
          @(negedge clk);
          host_out_ready = cycle % 3 != 0;
          buf_out_ready = cycle % 5 != 1;
        end
        host_out_ready = 1;
        buf_out_ready = 1;
      end
    join
    repeat (100)
      @(negedge clk);
    axi_read(12'h010);
    axi_read(12'h014);
  endtask

  initial begin
    failures = 0;
    samples = 0;
    host_beats = 0;
    buf_beats = 0;
    error_beats = 0;
    responses = 0;
    checking = 0;

    // Leave the design's own assertions off until the resets have acted, because
    // every register starts unknown.
    $assertoff;

    // every input unknown for the first cycles
    rst_n = 1'bx;
    axi_rst_n = 1'bx;
    repeat (3)
      @(negedge clk);

    // both resets, longer than their minimum
    idle_inputs();
    rst_n = 0;
    axi_rst_n = 0;
    $display("xcheck: resets asserted at cycle %0d", cycle);
    repeat (6)
      @(negedge clk);
    checking = 1;
    $asserton;
    repeat (RESET_CYCLES - 6)
      @(negedge clk);
    rst_n = 1;
    axi_slot();
    axi_rst_n = 1;
    $display("xcheck: resets released at cycle %0d", cycle);
    repeat (8)
      @(negedge clk);
    traffic(1);

    // a core reset alone in traffic, then an AXI reset alone
    fork
      traffic(2);
      begin
        repeat (12)
          @(negedge clk);
        rst_n = 0;
        repeat (RESET_CYCLES)
          @(negedge clk);
        rst_n = 1;
        $display("xcheck: core reset in traffic released at cycle %0d", cycle);
      end
    join
    axi_slot();
    axi_rst_n = 0;
    repeat (RESET_CYCLES)
      axi_slot();
    axi_rst_n = 1;
    repeat (8)
      @(negedge clk);
    traffic(3);

    $display("xcheck: %0d cycles sampled, %0d unknown outputs", samples, failures);
    $display("xcheck: %0d host_out and %0d buf_out beats, %0d with error, %0d AXI responses",
             host_beats, buf_beats, error_beats, responses);
    if (host_beats == 0 || buf_beats == 0 || error_beats == 0 || responses == 0) begin
      failures++;
      $error("xcheck: the traffic did not reach every output");
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #20000;
    $error("xcheck: watchdog at cycle %0d", cycle);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
