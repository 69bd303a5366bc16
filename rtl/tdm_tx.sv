module tdm_tx (
  input  logic             bit_clk,
  input  logic             core_clk,
  input  logic             test_mode,
  input  logic             reg_rst_n,
  input  logic             dp_zero,
  input  logic [7:0][23:0] lane_word,
  input  logic             slot_load,
  input  logic             frame_load,
  output logic             tdm_bclk,
  output logic             tdm_fsync,
  output logic [7:0]       tdm_data
);

  logic             clk_bit;
  logic [7:0][23:0] shift_q;
  logic             fsync_q;

  // scan shift runs the bit-clock flops on the core clock
  clock_mux u_bit_clock (
    .clk0   (bit_clk),
    .clk1   (core_clk),
    .sel    (test_mode),
    .clk_out(clk_bit)
  );

  // outputs change on the falling edge, the receiver samples on the rising edge
  // The datapath reset zeroes the lanes through the data pins, so they still change only on the
  // falling edge. dp_zero rises a core cycle ahead of the reset that clears lane_word.
  for (genvar l = 0; l < 8; l++) begin : g_lane
    always_ff @(negedge clk_bit or negedge reg_rst_n) begin
      if (!reg_rst_n) begin
        shift_q[l] <= '0;
      end else if (dp_zero) begin
        shift_q[l] <= '0;
      end else if (slot_load) begin
        shift_q[l] <= lane_word[l];
      end else begin
        shift_q[l] <= {shift_q[l][22:0], 1'b0};
      end
    end

    assign tdm_data[l] = shift_q[l][23];
  end

  always_ff @(negedge clk_bit or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      fsync_q <= 1'b0;
    end else begin
      fsync_q <= frame_load;
    end
  end

  assign tdm_fsync = fsync_q;
  assign tdm_bclk = clk_bit;

endmodule
