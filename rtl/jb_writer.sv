module jb_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             odd_cycle,
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [3:0]       smp_flow,
  input  logic [5:0]       smp_chan,
  input  logic [31:0]      smp_index,
  input  logic [23:0]      smp_data,
  input  logic             win_valid,
  input  logic             win_accept,
  input  logic [3:0]       win_flow,
  input  logic [31:0]      win_lo,
  input  logic [31:0]      win_hi,
  input  logic [15:0]      cfg_enable,
  input  logic [15:0][5:0] cfg_first,
  input  logic [15:0][6:0] cfg_count,
  input  logic [15:0]      running,
  input  logic             frame_tick,
  input  logic             step_valid,
  input  logic [7:0]       step_size,
  output logic             wr_valid,
  output logic [2:0]       wr_bank,
  output logic [8:0]       wr_addr,
  output logic             wr_half,
  output logic             wr_both,
  output logic [31:0]      wr_data,
  output logic [15:0]      filling,
  output logic             cnt_late_inc,
  output logic             cnt_early_inc
);

  localparam logic [7:0] SILENCE = 8'd128;

  function automatic logic [3:0] lowest_flow(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  // packet window
  logic        window_accept;
  logic [3:0]  window_flow;
  logic [31:0] window_lo;
  logic [31:0] window_hi;

  // sample stage
  logic        sample_valid;
  logic [3:0]  sample_flow;
  logic [5:0]  sample_chan;
  logic [31:0] sample_index;
  logic [23:0] sample_data;
  logic        sample_late;
  logic        sample_early;
  logic        sample_owned;
  logic        sample_write;
  logic        sample_done;
  logic        output_free;
  logic        sample_take;

  // zero fill
  logic [15:0] fill_pending;
  logic        fill_active;
  logic [3:0]  fill_flow;
  logic [6:0]  fill_channel;
  logic [6:0]  fill_end;
  logic [5:0]  fill_word;
  logic        fill_take;
  logic [3:0]  fill_next;
  logic [7:0]  fill_sum;
  logic [6:0]  fill_next_end;

  // silence
  logic [15:0][7:0] silence;
  logic [15:0]      silence_armed;
  logic [15:0]      silence_fill;
  logic [15:0]      written;
  logic [8:0]       silence_step;
  logic [15:0]      enable_q;
  logic [15:0]      enable_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_accept <= 1'b0;
      window_flow   <= '0;
      window_lo     <= '0;
      window_hi     <= '0;
    end else if (win_valid) begin
      window_accept <= win_accept;
      window_flow   <= win_flow;
      window_lo     <= win_lo;
      window_hi     <= win_hi;
    end
  end

  // window decision per sample
  assign sample_late  = $signed(sample_index - window_lo) < 0;
  assign sample_early = $signed(sample_index - window_hi) > 0;
  assign sample_owned = window_accept & (sample_flow == window_flow);
  assign sample_write = sample_owned & ~sample_late & ~sample_early
                      & cfg_enable[sample_flow] & running[sample_flow] & ~filling[sample_flow];
  assign output_free  = ~wr_valid | ~odd_cycle;
  assign sample_take  = sample_valid & sample_write & output_free;
  assign sample_done  = sample_valid & (~sample_write | output_free);
  assign smp_ready    = ~sample_valid | sample_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid  <= 1'b0;
      cnt_late_inc  <= 1'b0;
      cnt_early_inc <= 1'b0;
    end else begin
      if (smp_valid && smp_ready) begin
        sample_valid <= 1'b1;
      end else if (sample_done) begin
        sample_valid <= 1'b0;
      end
      cnt_late_inc  <= sample_done & sample_owned & sample_late;
      cnt_early_inc <= sample_done & sample_owned & ~sample_late & sample_early;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      sample_flow  <= smp_flow;
      sample_chan  <= smp_chan;
      sample_index <= smp_index;
      sample_data  <= smp_data;
    end
  end

  // odd-slot write request
  // Samples go ahead of the zero fill.
  assign fill_take = fill_active & output_free & ~(sample_valid & sample_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_bank  <= '0;
      wr_addr  <= '0;
      wr_half  <= 1'b0;
      wr_both  <= 1'b0;
      wr_data  <= '0;
    end else if (sample_take) begin
      wr_valid <= 1'b1;
      wr_bank  <= sample_chan[2:0];
      wr_addr  <= {sample_chan[5:3], sample_index[6:1]};
      wr_half  <= sample_index[0];
      wr_both  <= 1'b0;
      wr_data  <= {sample_index[14:7], sample_data};
    end else if (fill_take) begin
      wr_valid <= 1'b1;
      wr_bank  <= fill_channel[2:0];
      wr_addr  <= {fill_channel[5:3], fill_word};
      wr_half  <= 1'b0;
      wr_both  <= 1'b1;
      wr_data  <= '0;
    end else if (!odd_cycle) begin
      wr_valid <= 1'b0;
    end
  end

  // zero fill, one flow at a time
  assign enable_rise   = cfg_enable & ~enable_q;
  assign fill_next     = lowest_flow(fill_pending);
  assign fill_sum      = {2'b00, cfg_first[fill_next]} + {1'b0, cfg_count[fill_next]};
  assign fill_next_end = (fill_sum > 8'd64) ? 7'd64 : fill_sum[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q     <= '0;
      fill_pending <= '0;
      fill_active  <= 1'b0;
      fill_flow    <= '0;
      fill_channel <= '0;
      fill_end     <= '0;
      fill_word    <= '0;
    end else begin
      enable_q     <= cfg_enable;
      fill_pending <= (fill_pending | enable_rise | silence_fill) & cfg_enable;
      if (fill_active) begin
        if (!cfg_enable[fill_flow] || fill_channel >= fill_end) begin
          fill_active <= 1'b0;
        end else if (fill_take) begin
          fill_word <= fill_word + 6'd1;
          if (fill_word == 6'd63) begin
            fill_channel <= fill_channel + 7'd1;
          end
        end
      end else if (|fill_pending) begin
        fill_active  <= 1'b1;
        fill_flow    <= fill_next;
        fill_channel <= {1'b0, cfg_first[fill_next]};
        fill_end     <= fill_next_end;
        fill_word    <= '0;
        fill_pending[fill_next] <= 1'b0;
      end
    end
  end

  always_comb begin
    filling = fill_pending;
    if (fill_active) begin
      filling[fill_flow] = 1'b1;
    end
  end

  // silence counters in samples of local time
  assign silence_step = {8'd0, frame_tick} + (step_valid ? {1'b0, step_size} : 9'd0);

  always_comb begin
    written = '0;
    if (sample_take) begin
      written[sample_flow] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silence       <= '0;
      silence_armed <= '0;
      silence_fill  <= '0;
    end else begin
      for (int f = 0; f < 16; f++) begin
        silence_fill[f] <= 1'b0;
        if (written[f] || !running[f]) begin
          silence[f]       <= '0;
          silence_armed[f] <= 1'b1;
        end else begin
          if ({1'b0, silence[f]} + silence_step >= {1'b0, SILENCE}) begin
            silence[f] <= SILENCE;
          end else begin
            silence[f] <= silence[f] + silence_step[7:0];
          end
          if (silence[f] == SILENCE && silence_armed[f] && !filling[f]) begin
            silence_armed[f] <= 1'b0;
            silence_fill[f]  <= 1'b1;
          end
        end
      end
    end
  end

endmodule
