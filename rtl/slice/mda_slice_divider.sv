// Extended-LBA unit position

module mda_slice_divider
  import mda_pkg::*;
(
  input  logic clk,
  input  logic test_mode,

  input  logic s1_valid,
  input  logic [21:0] s1_dword,
  input  logic s2_valid,
  input  logic [10:0] s2_word_low,

  output logic [6*15-1:0] s3_unit,
  output logic [6*10-1:0] s3_unit_word
);

  // Formats 512+8, 512+16, 512+64, 4096+8, 4096+16 and 4096+64, in that order. Each
  // unit U is 8 * 2^shift * (2^n + 1), so floor(o / U) = floor(y / (2^n + 1)) with
  // y = o >> (3 + shift). The reciprocal is rounded up so that its error over every
  // offset stays below one, and the estimate is the quotient or one more.
  localparam int FORMATS = 6;
  localparam int UNIT_WORDS [FORMATS] = '{65, 66, 72, 513, 514, 520};
  localparam int SECTOR_WORDS_LOG [FORMATS] = '{6, 6, 6, 9, 9, 9};
  localparam int META_WORDS_LOG [FORMATS] = '{0, 1, 3, 0, 1, 3};
  localparam int PRE_SHIFT [FORMATS] = '{3, 4, 6, 3, 4, 6};
  localparam longint RECIPROCAL [FORMATS] = '{64'd4033, 64'd993, 64'd3641, 64'd261633, 64'd65281, 64'd4033};
  localparam int RECIPROCAL_SHIFT [FORMATS] = '{18, 15, 15, 27, 24, 18};

  logic [15:0] s1_estimate [FORMATS];
  logic [15:0] s2_estimate [FORMATS];
  logic [14:0] s2_unit [FORMATS];
  logic [9:0] s2_unit_word [FORMATS];
  logic s2_clk;
  logic s3_clk;

  // estimate the quotient in S1
  for (genvar format = 0; format < FORMATS; format++) begin : g_estimate
    logic [20:0] dividend;
    logic [47:0] product;

    assign dividend = 21'(s1_dword >> (PRE_SHIFT[format] - 2));
    assign product = {27'd0, dividend} * 48'(RECIPROCAL[format]);
    assign s1_estimate[format] = 16'(product >> RECIPROCAL_SHIFT[format]);
  end

  mda_clock_gate u_s2_gate (
    .clk(clk),
    .enable(s1_valid),
    .test_mode(test_mode),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_estimate <= s1_estimate;
  end

  // Correct the estimate in S2, in words: the remainder lies in [-U, U), so 11 bits
  // hold it, and both outcomes are summed at once to avoid chained adders.
  for (genvar format = 0; format < FORMATS; format++) begin : g_correct
    logic [10:0] sector_part;
    logic [10:0] meta_part;
    logic [10:0] remainder_estimate;
    logic [9:0] remainder_fixed;

    assign sector_part = 11'(s2_estimate[format] << SECTOR_WORDS_LOG[format]);
    assign meta_part = 11'(s2_estimate[format] << META_WORDS_LOG[format]);
    assign remainder_estimate = s2_word_low - sector_part - meta_part;
    assign remainder_fixed = 10'(s2_word_low + 11'(UNIT_WORDS[format]) - sector_part - meta_part);

    always_comb begin
      if (remainder_estimate[10]) begin
        s2_unit[format] = 15'(s2_estimate[format] - 16'd1);
        s2_unit_word[format] = remainder_fixed;
      end else begin
        s2_unit[format] = s2_estimate[format][14:0];
        s2_unit_word[format] = remainder_estimate[9:0];
      end
    end
  end

  mda_clock_gate u_s3_gate (
    .clk(clk),
    .enable(s2_valid),
    .test_mode(test_mode),
    .gated_clk(s3_clk)
  );

  for (genvar format = 0; format < FORMATS; format++) begin : g_stage
    always_ff @(posedge s3_clk) begin
      s3_unit[15*format +: 15] <= s2_unit[format];
      s3_unit_word[10*format +: 10] <= s2_unit_word[format];
    end
  end

endmodule
