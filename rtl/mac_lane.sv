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

  logic        gclk;
  logic        gate_enable;
  logic        s4_valid;
  logic        s4_last;
  logic        s5_valid;
  logic        s5_last;
  logic        s6_valid;
  logic        s6_last;
  logic        s7_last;
  logic [63:0] word_q;
  logic [31:0] half_word;
  logic        tag_hit;
  logic        tap_used;
  logic signed [23:0] s4_sample;
  logic signed [33:0] product_low;
  logic signed [32:0] product_high;
  logic signed [41:0] product;
  logic signed [47:0] acc;
  logic [47:0] acc_addend;
  logic [16:0] sum_low;
  logic [16:0] sum_mid_0;
  logic [16:0] sum_mid_1;
  logic [15:0] sum_high_0;
  logic [15:0] sum_high_1;
  logic        carry_mid;
  logic        carry_high;
  logic signed [30:0] acc_scaled;
  logic        overflow;
  logic [23:0] rounded;

  // control, free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_last   <= 1'b0;
      s5_valid  <= 1'b0;
      s5_last   <= 1'b0;
      s6_valid  <= 1'b0;
      s6_last   <= 1'b0;
      s7_last   <= 1'b0;
      out_valid <= 1'b0;
      tap_missing <= 1'b0;
    end else begin
      s4_valid  <= tap_used;
      s4_last   <= tap_used & tap_last;
      s5_valid  <= s4_valid;
      s5_last   <= s4_last;
      s6_valid  <= s5_valid;
      s6_last   <= s5_last;
      s7_last   <= s6_valid & s6_last;
      out_valid <= s7_last;
      tap_missing <= tap_used & ~tag_hit;
    end
  end

  // data registers run only while a group is in the lane
  assign gate_enable = word_load | tap_enable | s4_valid | s5_valid | s6_valid | s7_last;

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
  assign half_word = tap_half ? word_q[63:32] : word_q[31:0];
  assign tag_hit   = (half_word[31:24] == tap_tag) & ~tap_beyond;
  assign tap_used  = tap_enable & tap_valid;

  always_ff @(posedge gclk) begin
    if (tap_used & tag_hit) begin
      s4_sample <= half_word[23:0];
    end else begin
      s4_sample <= '0;
    end
  end

  // stage 5 split partial products
  always_ff @(posedge gclk) begin
    product_low  <= s4_sample * $signed({1'b0, tap_coef[8:0]});
    product_high <= s4_sample * $signed(tap_coef[17:9]);
  end

  // stage 6 product
  always_ff @(posedge gclk) begin
    product <= (42'(product_high) <<< 9) + 42'(product_low);
  end

  // stage 7 accumulate
  // The 48-bit sum is a carry-select adder of three 16-bit sections to keep it in one cycle.
  assign acc_addend  = 48'(product);
  assign sum_low     = {1'b0, acc[15:0]} + {1'b0, acc_addend[15:0]};
  assign sum_mid_0   = {1'b0, acc[31:16]} + {1'b0, acc_addend[31:16]};
  assign sum_mid_1   = {1'b0, acc[31:16]} + {1'b0, acc_addend[31:16]} + 17'd1;
  assign sum_high_0  = acc[47:32] + acc_addend[47:32];
  assign sum_high_1  = acc[47:32] + acc_addend[47:32] + 16'd1;
  assign carry_mid   = sum_low[16];
  assign carry_high  = carry_mid ? sum_mid_1[16] : sum_mid_0[16];

  // The accumulator is loaded with the rounding constant as its output is taken, which is
  // always at least one cycle before the next group's first tap arrives.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= ROUND;
    end else if (s6_valid) begin
      acc[15:0]  <= sum_low[15:0];
      acc[31:16] <= carry_mid ? sum_mid_1[15:0] : sum_mid_0[15:0];
      acc[47:32] <= carry_high ? sum_high_1 : sum_high_0;
    end else if (s7_last) begin
      acc <= ROUND;
    end
  end

  // output rounding and saturation
  assign acc_scaled = acc[47:17];
  assign overflow   = (acc_scaled[30:23] != {8{acc_scaled[23]}});
  assign rounded    = overflow ? {acc_scaled[30], {23{~acc_scaled[30]}}} : acc_scaled[23:0];

  always_ff @(posedge gclk) begin
    if (s7_last) begin
      out_sample <= rounded;
    end
  end

endmodule
