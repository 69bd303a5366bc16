module jb_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             odd_cycle,
  input  logic             smp_valid,
  output logic             smp_ready,
  input  logic [3:0]       smp_flow,
  input  logic             smp_packet,
  input  logic [5:0]       smp_chan,
  // the high half of a sample index is taken from its window's timestamp
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      smp_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]      smp_data,
  input  logic             win_valid,
  input  logic             win_accept,
  input  logic [3:0]       win_flow,
  input  logic [31:0]      win_lo,
  input  logic [31:0]      win_hi,
  input  logic [31:0]      win_ts,
  input  logic [15:0]      cfg_enable,
  input  logic [15:0][5:0] cfg_first,
  input  logic [15:0][6:0] cfg_count,
  input  logic [15:0]      running,
  input  logic [15:0]      fill_request,
  input  logic [15:0]      silence_clear,
  input  logic [15:0]      header_busy,
  input  logic             scrub_valid,
  input  logic [3:0]       scrub_flow,
  input  logic [6:0]       scrub_start,
  input  logic [7:0]       scrub_count,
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
  output logic             undecided,
  output logic             cnt_late_inc,
  output logic             cnt_early_inc
);

  localparam logic [7:0] SILENCE = 8'd128;
  localparam int DEPTH = 12;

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

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(DEPTH - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [6:0] channel_end(input logic [5:0] first, input logic [6:0] count);
    logic [7:0] sum;
    sum = {2'b00, first} + {1'b0, count};
    if (sum > 8'd64) begin
      return 7'd64;
    end
    return sum[6:0];
  endfunction

  // packet window
  logic        window_accept;
  logic [3:0]  window_flow;
  logic [31:0] window_lo;
  logic [31:0] window_hi;
  logic [31:0] window_ts;
  logic [31:0] window_lo_offset;
  logic [31:0] window_hi_offset;
  logic        window_packet;

  // samples waiting for their packet's window
  typedef struct packed {
    logic [3:0]  flow;
    logic [5:0]  chan;
    logic [15:0] index;
    logic [23:0] data;
  } sample_t;

  typedef struct packed {
    logic        owned;
    logic        late;
    logic        early;
    logic [3:0]  flow;
    logic [5:0]  chan;
    logic [14:0] index;
    logic [23:0] data;
  } entry_t;

  sample_t     samples [DEPTH];
  logic [3:0]  tail_slot;
  logic [3:0]  check_slot;
  logic [3:0]  waiting_count;
  logic [3:0]  waiting_count_next;
  logic        waiting_push;
  logic        check_issue;
  logic        check_valid;
  sample_t     check_sample;
  logic [15:0] check_number;
  logic [31:0] check_number_wide;

  // sample queue, two entries decided with their own packet's window
  entry_t      entry_in;
  entry_t      queue [2];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  logic        head_valid;
  entry_t      head;
  logic        head_write;
  logic        output_free;
  logic        sample_take;

  // zero fill
  logic [15:0] fill_pending;
  logic        fill_active;
  logic [3:0]  fill_flow;
  logic [6:0]  fill_channel;
  logic [6:0]  fill_end;
  logic [5:0]  fill_word;
  logic        fill_busy;
  logic        fill_take;
  logic [3:0]  fill_next;
  logic        fill_any;

  // trailing zero writes behind the read position
  logic [15:0]      scrub_pending;
  logic [15:0][6:0] scrub_first;
  logic [15:0][7:0] scrub_total;
  logic [8:0]       scrub_merged;
  logic             scrub_accept;
  logic             scrub_active;
  logic             scrub_busy;
  logic [3:0]       scrub_next;
  logic [6:0]       scrub_channel;
  logic [6:0]       scrub_end;
  logic [6:0]       scrub_begin;
  logic [7:0]       scrub_length;
  logic [6:0]       scrub_sample;
  logic [7:0]       scrub_left;
  logic             scrub_pair;
  logic             scrub_take;
  logic             scrub_channel_done;

  // silence
  logic [15:0][7:0] silence;
  logic [15:0]      silence_armed;
  logic [15:0]      silence_fill;
  logic [15:0]      written;
  logic [8:0]       silence_step;
  logic [7:0]       step_held;
  logic [15:0]      enable_q;
  logic [15:0]      enable_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_accept    <= 1'b0;
      window_flow      <= '0;
      window_lo        <= '0;
      window_hi        <= '0;
      window_ts        <= '0;
      window_lo_offset <= '0;
      window_hi_offset <= '0;
      window_packet    <= 1'b0;
    end else if (win_valid) begin
      window_accept    <= win_accept;
      window_flow      <= win_flow;
      window_lo        <= win_lo;
      window_hi        <= win_hi;
      window_ts        <= win_ts;
      window_lo_offset <= win_lo - win_ts;
      window_hi_offset <= win_hi - win_ts;
      window_packet    <= ~window_packet;
    end
  end

  // waiting samples
  // Clock recovery takes a header only when no sample is left undecided, so the waiting samples
  // belong to the last header handed over, and the window is theirs once window_packet matches
  // smp_packet. smp_ready and undecided come from registers, so neither the parser nor clock
  // recovery waits on the queue's logic.
  assign waiting_push       = smp_valid & smp_ready;
  assign waiting_count_next = waiting_count + 4'(waiting_push) - 4'(check_issue);
  assign check_issue  = (waiting_count != 4'd0) & (window_packet == smp_packet)
                      & ({1'b0, queue_count} + {2'b00, check_valid} < 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_slot     <= '0;
      check_slot    <= '0;
      waiting_count <= '0;
      undecided     <= 1'b0;
      smp_ready     <= 1'b1;
    end else begin
      if (waiting_push) begin
        tail_slot <= next_slot(tail_slot);
      end
      if (check_issue) begin
        check_slot <= next_slot(check_slot);
      end
      waiting_count <= waiting_count_next;
      undecided     <= (waiting_count_next != 4'd0) | check_issue;
      smp_ready     <= (waiting_count_next < 4'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (waiting_push) begin
      samples[tail_slot] <= {smp_flow, smp_chan, smp_index[15:0], smp_data};
    end
  end

  // window checks, one sample per cycle in two steps
  // A packet's samples follow its timestamp by fewer than 2^16, so the sample's number in its
  // packet comes from the low halves, and the checks compare that number with the window's
  // edges taken against the timestamp, in the same 32-bit wrap as index - edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= check_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (check_issue) begin
      check_sample <= samples[check_slot];
      check_number <= samples[check_slot].index - window_ts[15:0];
    end
  end

  assign check_number_wide = {16'd0, check_number};
  assign entry_in.owned = window_accept & (check_sample.flow == window_flow);
  assign entry_in.late  = $signed(check_number_wide - window_lo_offset) < 0;
  assign entry_in.early = $signed(check_number_wide - window_hi_offset) > 0;
  assign entry_in.flow  = check_sample.flow;
  assign entry_in.chan  = check_sample.chan;
  assign entry_in.index = check_sample.index[14:0];
  assign entry_in.data  = check_sample.data;

  assign queue_push       = check_valid;
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);
  assign head_valid       = (queue_count != 2'd0);
  assign head             = queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue[0] <= queue[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue[0] <= entry_in;
      end else begin
        queue[1] <= entry_in;
      end
    end
  end

  // queue head
  assign head_write  = head.owned & ~head.late & ~head.early
                     & cfg_enable[head.flow] & running[head.flow] & ~filling[head.flow];
  assign output_free = ~wr_valid | ~odd_cycle;
  assign sample_take = head_valid & head_write & output_free & ~scrub_busy & ~(|scrub_pending);
  assign queue_pop   = head_valid & (~head_write | sample_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_late_inc  <= 1'b0;
      cnt_early_inc <= 1'b0;
    end else begin
      cnt_late_inc  <= queue_pop & head.owned & head.late;
      cnt_early_inc <= queue_pop & head.owned & ~head.late & head.early;
    end
  end

  // odd-slot write request
  // Trailing zero writes go ahead of samples, and samples ahead of the zero fill. Samples also
  // wait while a request is pending behind another flow's zero writes, because a sample decided
  // with the new read position may lie in the slots that the request clears.
  assign scrub_busy = scrub_active & (scrub_channel < scrub_end);
  assign scrub_take = scrub_busy & output_free;
  assign fill_busy  = fill_active & cfg_enable[fill_flow] & (fill_channel < fill_end);
  assign fill_take  = fill_busy & output_free & ~scrub_busy & ~(head_valid & head_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_bank  <= '0;
      wr_addr  <= '0;
      wr_half  <= 1'b0;
      wr_both  <= 1'b0;
      wr_data  <= '0;
    end else if (scrub_take) begin
      wr_valid <= 1'b1;
      wr_bank  <= scrub_channel[2:0];
      wr_addr  <= {scrub_channel[5:3], scrub_sample[6:1]};
      wr_half  <= scrub_sample[0];
      wr_both  <= scrub_pair;
      wr_data  <= '0;
    end else if (sample_take) begin
      wr_valid <= 1'b1;
      wr_bank  <= head.chan[2:0];
      wr_addr  <= {head.chan[5:3], head.index[6:1]};
      wr_half  <= head.index[0];
      wr_both  <= 1'b0;
      wr_data  <= {head.index[14:7], head.data};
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

  // trailing zero requests, merged per flow
  // A request for a flow that is not running is dropped, because its restart or enable fill
  // clears the whole channel anyway.
  assign scrub_accept = scrub_valid & cfg_enable[scrub_flow] & running[scrub_flow] & ~filling[scrub_flow]
                      & (scrub_count != 8'd0);
  assign scrub_merged = {1'b0, scrub_total[scrub_flow]} + {1'b0, scrub_count};
  assign scrub_next   = lowest_flow(scrub_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_pending <= '0;
      scrub_first   <= '0;
      scrub_total   <= '0;
    end else begin
      if (!scrub_active && (|scrub_pending)) begin
        scrub_pending[scrub_next] <= 1'b0;
      end
      if (scrub_accept) begin
        scrub_pending[scrub_flow] <= 1'b1;
        if (scrub_pending[scrub_flow] && !(!scrub_active && scrub_next == scrub_flow)) begin
          scrub_total[scrub_flow] <= (scrub_merged > 9'd128) ? 8'd128 : scrub_merged[7:0];
        end else begin
          scrub_first[scrub_flow] <= scrub_start;
          scrub_total[scrub_flow] <= scrub_count;
        end
      end
    end
  end

  // one channel at a time, whole words where both halves are due
  assign scrub_pair         = ~scrub_sample[0] & (scrub_left >= 8'd2);
  assign scrub_channel_done = scrub_take & (scrub_left <= (scrub_pair ? 8'd2 : 8'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_active  <= 1'b0;
      scrub_channel <= '0;
      scrub_end     <= '0;
      scrub_begin   <= '0;
      scrub_length  <= '0;
      scrub_sample  <= '0;
      scrub_left    <= '0;
    end else if (!scrub_active) begin
      if ((|scrub_pending) && cfg_enable[scrub_next] && running[scrub_next]) begin
        scrub_active  <= 1'b1;
        scrub_channel <= {1'b0, cfg_first[scrub_next]};
        scrub_end     <= channel_end(cfg_first[scrub_next], cfg_count[scrub_next]);
        scrub_begin   <= scrub_first[scrub_next];
        scrub_length  <= scrub_total[scrub_next];
        scrub_sample  <= scrub_first[scrub_next];
        scrub_left    <= scrub_total[scrub_next];
      end
    end else if (!scrub_busy) begin
      scrub_active <= 1'b0;
    end else if (scrub_channel_done) begin
      scrub_channel <= scrub_channel + 7'd1;
      scrub_sample  <= scrub_begin;
      scrub_left    <= scrub_length;
    end else if (scrub_take) begin
      scrub_sample <= scrub_sample + (scrub_pair ? 7'd2 : 7'd1);
      scrub_left   <= scrub_left - (scrub_pair ? 8'd2 : 8'd1);
    end
  end

  // zero fill, one flow at a time
  assign enable_rise = cfg_enable & ~enable_q;

  // The next flow to fill is chosen a cycle ahead, and the fill starts only if it is still due.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_next <= '0;
      fill_any  <= 1'b0;
    end else begin
      fill_next <= lowest_flow(fill_pending);
      fill_any  <= |fill_pending;
    end
  end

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
      fill_pending <= (fill_pending | enable_rise | fill_request | silence_fill) & cfg_enable;
      if (fill_active) begin
        if (!fill_busy) begin
          fill_active <= 1'b0;
        end else if (fill_take) begin
          fill_word <= fill_word + 6'd1;
          if (fill_word == 6'd63) begin
            fill_channel <= fill_channel + 7'd1;
          end
        end
      end else if (fill_any && fill_pending[fill_next]) begin
        fill_active  <= 1'b1;
        fill_flow    <= fill_next;
        fill_channel <= {1'b0, cfg_first[fill_next]};
        fill_end     <= channel_end(cfg_first[fill_next], cfg_count[fill_next]);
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
  // A step counts at the boundary after its frame, because that frame still reads the taps of
  // the read position before the step.
  assign silence_step = frame_tick ? (9'd1 + {1'b0, step_held}) : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_held <= '0;
    end else if (step_valid) begin
      step_held <= step_size;
    end else if (frame_tick) begin
      step_held <= '0;
    end
  end

  always_comb begin
    written = '0;
    if (sample_take) begin
      written[head.flow] = 1'b1;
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
        end else if (silence_clear[f]) begin
          silence[f] <= '0;
        end else begin
          if ({1'b0, silence[f]} + silence_step >= {1'b0, SILENCE}) begin
            silence[f] <= SILENCE;
          end else begin
            silence[f] <= silence[f] + silence_step[7:0];
          end
          if (silence[f] == SILENCE && silence_armed[f] && !filling[f] && !header_busy[f]) begin
            silence_armed[f] <= 1'b0;
            silence_fill[f]  <= 1'b1;
          end
        end
      end
    end
  end

endmodule
