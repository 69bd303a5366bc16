module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        word_load,
  input  logic [63:0] bank_word,
  input  logic        tap_enable,
  input  logic        tap_half,
  input  logic        tap_valid,
  input  logic        tap_last,
  input  logic        tap_beyond,
  input  logic [7:0]  tap_tag,
  input  logic [17:0] tap_coef,
  output logic        tap_missing,
  output logic        out_valid,
  output logic [23:0] out_sample
);

  localparam logic signed [47:0] ROUND = 48'sd65536;

  function automatic logic [47:0] majority(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic        gclk;
  logic        gate_enable;
  logic        s4_valid;
  logic        s4_last;
  logic        s5_valid;
  logic        s5_last;
  logic        s6_valid;
  logic        s6_last;
  logic        s7_last;
  logic        s7_first;
  logic        f1_valid;
  logic        f2_valid;
  logic        f3_valid;
  logic [63:0] word_q;
  logic [31:0] half_word;
  logic        tag_equal;
  logic        tag_zero;
  logic        tap_used;
  logic signed [23:0] s4_sample;
  logic [47:0] multiplicand;
  logic [9:0][47:0] rows;
  logic [6:0][47:0] level_1;
  logic [4:0][47:0] level_2;
  logic [3:0][47:0] level_3;
  logic [3:0][47:0] partial;
  logic [2:0][47:0] level_4;
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [47:0] base_sum;
  logic [47:0] base_carry;
  logic [47:0] merge_sum;
  logic [47:0] merge_carry;
  logic [47:0] acc_sum;
  logic [47:0] acc_carry;
  logic [16:0] final_low;
  logic [16:0] final_middle;
  logic [15:0] final_high;
  logic [31:0] final_sum;
  logic [31:0] final_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] acc_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [30:0] acc_scaled;
  logic        overflow;
  logic [23:0] rounded;

  // control, free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid    <= 1'b0;
      s4_last     <= 1'b0;
      s5_valid    <= 1'b0;
      s5_last     <= 1'b0;
      s6_valid    <= 1'b0;
      s6_last     <= 1'b0;
      s7_last     <= 1'b0;
      s7_first    <= 1'b1;
      f1_valid    <= 1'b0;
      f2_valid    <= 1'b0;
      f3_valid    <= 1'b0;
      out_valid   <= 1'b0;
      tap_missing <= 1'b0;
    end else begin
      s4_valid    <= tap_used;
      s4_last     <= tap_used & tap_last;
      s5_valid    <= s4_valid;
      s5_last     <= s4_last;
      s6_valid    <= s5_valid;
      s6_last     <= s5_last;
      s7_last     <= s6_valid & s6_last;
      f1_valid    <= s7_last;
      f2_valid    <= f1_valid;
      f3_valid    <= f2_valid;
      out_valid   <= f3_valid;
      if (s6_valid) begin
        s7_first <= s6_last;
      end
      tap_missing <= tap_used & (tap_beyond | (~tag_equal & ~tag_zero));
    end
  end

  // data registers run only while a group is in the lane
  assign gate_enable = word_load | tap_enable | s4_valid | s5_valid | s6_valid | s7_last
                     | f1_valid | f2_valid | f3_valid;

  clock_gate u_gate (
    .clk    (clk),
    .enable (gate_enable),
    .test_en(test_mode),
    .gclk   (gclk)
  );

  // stage 3 bank word
  always_ff @(posedge gclk) begin
    if (word_load) begin
      word_q <= bank_word;
    end
  end

  // stage 4 half, tag and newest checks
  // A half with a zero tag is a zero word from a fill, so it reads as a present zero.
  assign half_word = tap_half ? word_q[63:32] : word_q[31:0];
  assign tag_equal = (half_word[31:24] == tap_tag);
  assign tag_zero  = (half_word[31:24] == 8'd0);
  assign tap_used  = tap_enable & tap_valid;

  always_ff @(posedge gclk) begin
    if (tap_used & tag_equal & ~tap_beyond) begin
      s4_sample <= half_word[23:0];
    end else begin
      s4_sample <= '0;
    end
  end

  // stage 5 radix-4 Booth partial products, compressed to four rows
  // Every row is sign-extended to the full 48 bits, and the +1 of each negated row goes into one
  // extra row, so all sums are exact modulo 2^48 and need no sign correction later.
  assign multiplicand = 48'(s4_sample);

  always_comb begin
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic        negative;
    logic [47:0] magnitude;
    rows[9] = '0;
    for (int j = 0; j < 9; j++) begin
      digit    = {tap_coef[2 * j + 1], tap_coef[2 * j], (j == 0) ? 1'b0 : tap_coef[2 * j - 1]};
      one      = digit[1] ^ digit[0];
      two      = (digit == 3'b011) | (digit == 3'b100);
      negative = digit[2] & ~(digit[1] & digit[0]);
      if (one) begin
        magnitude = multiplicand;
      end else if (two) begin
        magnitude = multiplicand << 1;
      end else begin
        magnitude = '0;
      end
      if (negative) begin
        magnitude = ~magnitude;
      end
      rows[j] = magnitude << (2 * j);
      rows[9][2 * j] = negative;
    end

    for (int i = 0; i < 3; i++) begin
      level_1[2 * i]     = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      level_1[2 * i + 1] = majority(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level_1[6] = rows[9];

    for (int i = 0; i < 2; i++) begin
      level_2[2 * i]     = level_1[3 * i] ^ level_1[3 * i + 1] ^ level_1[3 * i + 2];
      level_2[2 * i + 1] = majority(level_1[3 * i], level_1[3 * i + 1], level_1[3 * i + 2]);
    end
    level_2[4] = level_1[6];

    level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
    level_3[1] = majority(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
    level_3[3] = level_2[4];
  end

  always_ff @(posedge gclk) begin
    partial <= level_3;
  end

  // stage 6 product register, in carry-save form
  // The product stays as a sum and a carry row. A final carry-propagate add here would be a
  // 48-bit chain in one cycle, so it is made once per output instead.
  always_comb begin
    level_4[0] = partial[0] ^ partial[1] ^ partial[2];
    level_4[1] = majority(partial[0], partial[1], partial[2]);
    level_4[2] = partial[3];
  end

  always_ff @(posedge gclk) begin
    product_sum   <= level_4[0] ^ level_4[1] ^ level_4[2];
    product_carry <= majority(level_4[0], level_4[1], level_4[2]);
  end

  // stage 7 accumulate, in carry-save form
  // The product rows go into the accumulator rows through two 3:2 levels, so the 48-bit
  // accumulate takes one cycle. The first tap of a group starts from the rounding constant.
  assign base_sum   = s7_first ? ROUND : acc_sum;
  assign base_carry = s7_first ? 48'd0 : acc_carry;
  assign merge_sum   = base_sum ^ base_carry ^ product_sum;
  assign merge_carry = majority(base_sum, base_carry, product_sum);

  always_ff @(posedge gclk) begin
    if (s6_valid) begin
      acc_sum   <= merge_sum ^ merge_carry ^ product_carry;
      acc_carry <= majority(merge_sum, merge_carry, product_carry);
    end
  end

  // output: the carry-propagate add in three 16-bit steps, then rounding and saturation
  always_ff @(posedge gclk) begin
    if (s7_last) begin
      final_low     <= {1'b0, acc_sum[15:0]} + {1'b0, acc_carry[15:0]};
      final_sum     <= acc_sum[47:16];
      final_carry   <= acc_carry[47:16];
    end
    if (f1_valid) begin
      final_middle  <= {1'b0, final_sum[15:0]} + {1'b0, final_carry[15:0]} + {16'd0, final_low[16]};
    end
    if (f2_valid) begin
      final_high    <= final_sum[31:16] + final_carry[31:16] + {15'd0, final_middle[16]};
    end
  end

  assign acc_total  = {final_high, final_middle[15:0], final_low[15:0]};
  assign acc_scaled = acc_total[47:17];
  assign overflow   = (acc_scaled[30:23] != {8{acc_scaled[23]}});
  assign rounded    = overflow ? {acc_scaled[30], {23{~acc_scaled[30]}}} : acc_scaled[23:0];

  always_ff @(posedge gclk) begin
    if (f3_valid) begin
      out_sample <= rounded;
    end
  end

endmodule
