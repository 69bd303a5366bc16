module pi_loop (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              odd_cycle,
  input  logic              hdr_valid,
  output logic              hdr_ready,
  input  logic [3:0]        hdr_flow,
  input  logic [31:0]       hdr_ts,
  input  logic [15:0]       hdr_samples,
  input  logic [15:0]       cfg_enable,
  input  logic [15:0][31:0] cfg_offset,
  input  logic [6:0]        link_offset,
  input  logic [4:0]        kp_shift,
  input  logic [4:0]        ki_shift,
  input  logic [15:0]       ratio_limit,
  input  logic [7:0]        restart_count,
  input  logic [31:0]       local_time,
  input  logic              step_valid,
  input  logic [31:0]       step_sum,
  input  logic [15:0]       step_sum_prev,
  input  logic [15:0]       filling,
  input  logic [15:0]       run_mask,
  input  logic [15:0]       step_clear,
  input  logic [15:0]       scrub_hold,
  input  logic              undecided,
  output logic              fs_req,
  output logic              fs_we,
  output logic [5:0]        fs_addr,
  output logic [63:0]       fs_wdata,
  input  logic [63:0]       fs_rdata,
  output logic              win_valid,
  output logic              win_accept,
  output logic [3:0]        win_flow,
  output logic [31:0]       win_lo,
  output logic [31:0]       win_hi,
  output logic [31:0]       win_ts,
  output logic [15:0]       running,
  output logic [15:0]       waiting_first,
  output logic [15:0]       averaging,
  output logic [15:0]       step_pending,
  output logic [15:0]       fill_request,
  output logic [15:0]       silence_clear,
  output logic [15:0]       header_busy,
  output logic              cnt_restart_inc
);

  localparam logic [31:0] ONE = 32'h8000_0000;
  localparam logic signed [31:0] ERROR_LIMIT = 32'sh0100_0000;
  localparam logic signed [47:0] TERM_LIMIT = 48'sh0000_0100_0000;

  // Every 32-bit sum, difference or comparison below is made in two 16-bit steps, one state
  // each, and the loop terms are clamped to 2^24 first so that their sums fit 27 bits.
  typedef enum logic [4:0] {
    IDLE,
    PREPARE,
    CHECK,
    FIRST_OFFSET,
    FIRST_START,
    FIRST_WINDOW,
    FIRST_BOUNDS,
    FIRST_COMPARE,
    FIRST_CHECK,
    FIRST_DECIDE,
    FIRST_PREPARE,
    FIRST_REBASE,
    READ,
    LOOP_WINDOW,
    LOOP_BOUNDS,
    LOOP_COMPARE,
    LOOP_FLAGS,
    LOOP_CHECK,
    LOOP_SHIFT,
    LOOP_SATURATE,
    LOOP_ADD,
    LOOP_SUM,
    LOOP_BOUND,
    LOOP_CLAMP,
    WRITE,
    SCRUB_WAIT,
    FINISH
  } state_t;

  state_t state;
  logic   idle_q;

  // packet
  logic [3:0]  flow;
  logic [31:0] ts;
  logic [31:0] ts_last;
  logic        samples_zero;
  logic [15:0] samples_less;
  logic [31:0] arrival;
  logic [31:0] arrival_sum;
  logic        first_packet;
  logic        first_taken;
  logic        fallback;
  logic        drop;
  logic        restart;
  logic        average_done;
  logic        held;
  logic [6:0]  link;
  logic [15:0] one_less_link;
  logic [31:0] start_alt;

  // window
  logic [31:0] base;
  logic [31:0] base_rebased;
  logic [31:0] window_lo;
  logic [31:0] window_hi;
  logic [16:0] low_a;
  logic [16:0] low_b;
  logic [16:0] low_d;
  logic [16:0] low_e;
  logic [16:0] low_f;
  logic [15:0] high_b;
  logic [15:0] high_d;
  // only the borrow or the sign of these is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] low_c;
  logic [15:0] high_a;
  logic [15:0] high_c;
  logic [13:0] bound_over_low;
  logic [13:0] bound_under_low;
  logic [13:0] bound_over_high;
  logic [13:0] bound_under_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        outside_q;
  logic        first_outside;
  logic        newest_replace;

  // read position of a first packet, with the step sum of the cycle it is written in
  logic [16:0] position_low;
  logic [15:0] position_high;
  logic [31:0] position_word;
  logic [1:0]  settle;
  logic        step_recent;
  logic        step_valid_q;

  // flow-state words
  logic [2:0]  read_issued;
  logic        read_request;
  logic [2:0]  read_valid_pipe;
  logic [2:0][1:0] read_word_pipe;
  logic signed [31:0] integrator;
  logic [31:0] ratio;
  logic [15:0] fraction;
  logic signed [31:0] set_point;
  logic [31:0] newest;
  logic [7:0]  outside_count;
  logic [3:0]  average_count;
  logic signed [31:0] average_sum;

  // loop arithmetic
  logic [15:0] acc_eff;
  logic [15:0] delta;
  logic [15:0] fraction_negated;
  logic        fraction_borrow;
  logic signed [31:0] error_q;
  logic signed [31:0] error_raw;
  logic signed [31:0] error;
  logic signed [31:0] new_sum;
  logic signed [47:0] error_shifted;
  logic signed [47:0] term_i_wide;
  logic signed [47:0] term_p_wide;
  logic signed [25:0] term_i;
  logic signed [25:0] term_p;
  logic signed [25:0] term;
  logic        second_term;
  logic [13:0] loop_low;
  logic signed [26:0] loop_sum;
  logic signed [31:0] loop_clamped;
  logic [22:0] limit;
  logic [31:0] limit_negative;
  logic [15:0] limit_negated;
  logic [7:0]  restart_limit;
  logic [4:0]  proportional_shift;
  logic [4:0]  integral_shift;

  // writes
  logic [1:0]  write_step;
  logic [1:0]  write_word;
  logic [3:0]  write_mask;
  logic        write_ready;
  logic        write_issue;
  logic        write_last;

  // flags
  logic [15:0] enable_q;
  logic [15:0] enable_rise;
  logic [15:0] enable_fall;
  logic        set_running;
  logic        clear_running;
  logic        clear_averaging;
  logic        quiet;

  // header hand-over
  // A header is taken only once the writer has decided every sample of the one before, because
  // the writer keeps one window. idle_q is a copy of state == IDLE in a flop of its own, because
  // hdr_ready reaches the parser's read enable in the same cycle.
  assign hdr_ready = idle_q & hdr_valid & ~undecided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
    end else if (state == IDLE) begin
      idle_q <= ~hdr_ready;
    end else begin
      idle_q <= (state >= FINISH);
    end
  end

  // settings of one packet, taken with its header
  // A host write during the decision then changes only the next packet.
  assign limit_negated = 16'd0 - ratio_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link               <= 7'd64;
      one_less_link      <= 16'hFFC1;
      restart_limit      <= 8'd8;
      limit              <= '0;
      limit_negative     <= '0;
      proportional_shift <= '0;
      integral_shift     <= '0;
    end else begin
      if (hdr_ready) begin
        if (link_offset < 7'd17) begin
          link <= 7'd17;
        end else if (link_offset > 7'd111) begin
          link <= 7'd111;
        end else begin
          link <= link_offset;
        end
        restart_limit      <= (restart_count == 8'd0) ? 8'd1 : restart_count;
        limit              <= {ratio_limit, 7'd0};
        limit_negative     <= (ratio_limit == 16'd0) ? 32'd0 : {9'h1FF, limit_negated, 7'd0};
        proportional_shift <= kp_shift;
        integral_shift     <= ki_shift;
      end
      one_less_link <= 16'd1 - {9'd0, link};
    end
  end

  // packet sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      flow         <= '0;
      ts           <= '0;
      samples_zero <= 1'b1;
      samples_less <= '0;
      arrival      <= '0;
      arrival_sum  <= '0;
      first_packet <= 1'b0;
      fallback     <= 1'b0;
      drop         <= 1'b0;
      restart      <= 1'b0;
      average_done <= 1'b0;
      second_term  <= 1'b0;
      read_issued  <= '0;
      write_step   <= '0;
      write_mask   <= '0;
      settle       <= '0;
    end else begin
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      case (state)
        IDLE: begin
          if (hdr_ready) begin
            flow         <= hdr_flow;
            ts           <= hdr_ts;
            samples_zero <= (hdr_samples == 16'd0);
            samples_less <= hdr_samples - 16'd1;
            arrival      <= local_time;
            arrival_sum  <= step_sum;
            restart      <= 1'b0;
            average_done <= 1'b0;
            fallback     <= 1'b0;
            state        <= PREPARE;
          end
        end
        PREPARE: begin
          state <= CHECK;
        end
        CHECK: begin
          first_packet <= waiting_first[flow];
          read_issued  <= '0;
          write_step   <= '0;
          if (!cfg_enable[flow] || filling[flow]) begin
            drop  <= 1'b1;
            state <= FINISH;
          end else if (waiting_first[flow] && run_mask[flow]) begin
            drop  <= 1'b1;
            state <= FINISH;
          end else if (waiting_first[flow]) begin
            drop  <= 1'b0;
            state <= FIRST_OFFSET;
          end else if (running[flow]) begin
            drop  <= 1'b0;
            state <= READ;
          end else begin
            drop  <= 1'b1;
            state <= FINISH;
          end
        end
        FIRST_OFFSET: begin
          state <= FIRST_START;
        end
        FIRST_START: begin
          state <= FIRST_WINDOW;
        end
        FIRST_WINDOW: begin
          state <= FIRST_BOUNDS;
        end
        FIRST_BOUNDS: begin
          if (fallback) begin
            state <= FIRST_PREPARE;
          end else begin
            state <= FIRST_COMPARE;
          end
        end
        FIRST_COMPARE: begin
          state <= FIRST_CHECK;
        end
        FIRST_CHECK: begin
          state <= FIRST_DECIDE;
        end
        FIRST_DECIDE: begin
          if (first_outside) begin
            fallback <= 1'b1;
            state    <= FIRST_WINDOW;
          end else begin
            state <= FIRST_PREPARE;
          end
        end
        FIRST_PREPARE: begin
          state <= FIRST_REBASE;
        end
        FIRST_REBASE: begin
          write_mask <= 4'b1111;
          settle     <= '0;
          state      <= WRITE;
        end
        READ: begin
          if (read_request) begin
            read_issued <= read_issued + 3'd1;
          end
          if (read_valid_pipe[2] && read_word_pipe[2] == 2'd3) begin
            state <= LOOP_WINDOW;
          end
        end
        LOOP_WINDOW: begin
          state <= LOOP_BOUNDS;
        end
        LOOP_BOUNDS: begin
          state <= LOOP_COMPARE;
        end
        LOOP_COMPARE: begin
          state <= LOOP_FLAGS;
        end
        LOOP_FLAGS: begin
          state <= LOOP_CHECK;
        end
        LOOP_CHECK: begin
          if (outside_q) begin
            restart    <= (outside_count + 8'd1 >= restart_limit);
            write_mask <= 4'b1000;
            state      <= WRITE;
          end else if (averaging[flow]) begin
            average_done <= (average_count == 4'd7);
            write_mask   <= 4'b1101;
            state        <= WRITE;
          end else begin
            write_mask <= 4'b1101;
            state      <= LOOP_SHIFT;
          end
        end
        LOOP_SHIFT: begin
          state <= LOOP_SATURATE;
        end
        LOOP_SATURATE: begin
          second_term <= 1'b0;
          state       <= LOOP_ADD;
        end
        LOOP_ADD: begin
          state <= LOOP_SUM;
        end
        LOOP_SUM: begin
          state <= LOOP_BOUND;
        end
        LOOP_BOUND: begin
          state <= LOOP_CLAMP;
        end
        LOOP_CLAMP: begin
          second_term <= 1'b1;
          if (second_term) begin
            state <= WRITE;
          end else begin
            state <= LOOP_ADD;
          end
        end
        WRITE: begin
          if (write_issue || !write_mask[write_word]) begin
            write_step <= write_step + 2'd1;
          end
          if (write_issue) begin
            write_mask[write_word] <= 1'b0;
          end
          if (write_last && held) begin
            state <= SCRUB_WAIT;
          end else if (write_last) begin
            state <= FINISH;
          end
        end
        SCRUB_WAIT: begin
          if (!held) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // write order
  // A first packet writes its read position first, so that running can be set with that write.
  // That write waits two cycles after the position is formed and after a step, because its
  // step sum comes through a two-cycle adder.
  assign step_recent = step_valid | step_valid_q;
  assign write_word  = (first_packet && !write_step[1]) ? {1'b0, ~write_step[0]} : write_step;
  assign write_ready = (write_word != 2'd1) | ((settle == 2'd3) & ~step_recent);
  assign write_issue = (state == WRITE) & ~odd_cycle & write_mask[write_word] & write_ready;
  assign write_last  = write_issue & ((write_mask & ~(4'b0001 << write_word)) == 4'b0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
    end else begin
      step_valid_q <= step_valid;
    end
  end

  // window hold
  // A header that may have read a read position whose trailing zero writes are still to come
  // passes its window on only after the sequencer has released them, so that every sample
  // decided with that window reaches the writer behind them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= scrub_hold[flow];
    end
  end

  always_ff @(posedge clk) begin
    position_low  <= {1'b0, base_rebased[15:0]} + {1'b0, step_sum[15:0]};
    position_high <= base_rebased[31:16] + step_sum[31:16];
    position_word <= {position_high + {15'd0, position_low[16]}, position_low[15:0]};
  end

  // flow-state reads
  // Read data returns three cycles after the request.
  assign read_request = (state == READ) & ~odd_cycle & (read_issued != 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_pipe <= '0;
      read_word_pipe  <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], read_request};
      read_word_pipe  <= {read_word_pipe[1:0], read_issued[1:0]};
    end
  end

  always_comb begin
    fs_req   = 1'b0;
    fs_we    = 1'b0;
    fs_addr  = {flow, 2'd0};
    fs_wdata = '0;
    if (read_request) begin
      fs_req  = 1'b1;
      fs_addr = {flow, read_issued[1:0]};
    end else if (write_issue) begin
      fs_req  = 1'b1;
      fs_we   = 1'b1;
      fs_addr = {flow, write_word};
      case (write_word)
        2'd0: fs_wdata = {integrator, ratio};
        2'd1: fs_wdata = {position_word, 32'd0};
        2'd2: fs_wdata = {set_point, newest};
        default: fs_wdata = {outside_count, average_count, 20'd0, average_sum};
      endcase
    end
  end

  // loop terms and their clamp
  assign error_shifted = 48'(error) <<< 15;
  assign term          = second_term ? term_p : term_i;

  always_comb begin
    if (bound_over_high[13]) begin
      loop_clamped = {9'd0, limit};
    end else if (bound_under_high[13]) begin
      loop_clamped = limit_negative;
    end else begin
      loop_clamped = 32'(loop_sum);
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      PREPARE: begin
        low_a <= {1'b0, ts[15:0]} + {1'b0, samples_less};
        low_b <= {1'b0, arrival[15:0]} - {10'd0, link};
      end
      CHECK: begin
        ts_last   <= {ts[31:16] + {16{samples_zero}} + {15'd0, low_a[16]}, low_a[15:0]};
        base      <= {arrival[31:16] - {15'd0, low_b[16]}, low_b[15:0]};
        start_alt <= cfg_offset[flow];
      end
      FIRST_OFFSET: begin
        low_a <= {1'b0, base[15:0]} + {1'b0, start_alt[15:0]};
        low_b <= {1'b0, ts_last[15:0]} + {1'b0, one_less_link};
      end
      FIRST_START: begin
        base      <= {base[31:16] + start_alt[31:16] + {15'd0, low_a[16]}, low_a[15:0]};
        start_alt <= {ts_last[31:16] + 16'hFFFF + {15'd0, low_b[16]}, low_b[15:0]};
      end
      FIRST_WINDOW, LOOP_WINDOW: begin
        low_a <= {1'b0, base[15:0]} - 17'd13;
        low_b <= {1'b0, base[15:0]} + 17'd110;
        delta             <= ts[15:0] - base[15:0] + acc_eff;
        fraction_negated  <= 16'd0 - fraction;
        fraction_borrow   <= (fraction != 16'd0);
      end
      FIRST_BOUNDS, LOOP_BOUNDS: begin
        window_lo <= {base[31:16] - {15'd0, low_a[16]}, low_a[15:0]};
        window_hi <= {base[31:16] + {15'd0, low_b[16]}, low_b[15:0]};
        error_q   <= {delta - {15'd0, fraction_borrow}, fraction_negated};
      end
      FIRST_COMPARE: begin
        low_a <= {1'b0, ts[15:0]} - {1'b0, window_lo[15:0]};
        low_b <= {1'b0, ts_last[15:0]} - {1'b0, window_hi[15:0]};
      end
      FIRST_CHECK: begin
        first_outside <= ~samples_zero & (high_a[15] | (~high_b[15] & ((high_b != 16'd0) | (low_b[15:0] != 16'd0))));
      end
      FIRST_DECIDE: begin
        if (first_outside) begin
          base <= start_alt;
        end
      end
      FIRST_PREPARE: begin
        low_a <= {1'b0, base[15:0]} - {1'b0, arrival_sum[15:0]};
      end
      FIRST_REBASE: begin
        base_rebased <= {base[31:16] - arrival_sum[31:16] - {15'd0, low_a[16]}, low_a[15:0]};
      end
      LOOP_COMPARE: begin
        low_a <= {1'b0, ts_last[15:0]} - {1'b0, window_lo[15:0]};
        low_b <= {1'b0, ts[15:0]} - {1'b0, window_hi[15:0]};
        low_c <= {1'b0, newest[15:0]} - {1'b0, window_lo[15:0]};
        low_d <= {1'b0, ts_last[15:0]} - {1'b0, newest[15:0]};
        low_e <= {1'b0, average_sum[15:0]} + {1'b0, error_q[15:0]};
        low_f <= {1'b0, error_q[15:0]} - {1'b0, set_point[15:0]};
      end
      LOOP_FLAGS: begin
        outside_q      <= ~samples_zero & (high_a[15] | (~high_b[15] & ((high_b != 16'd0) | (low_b[15:0] != 16'd0))));
        newest_replace <= ~samples_zero & (high_c[15] | (~high_d[15] & ((high_d != 16'd0) | (low_d[15:0] != 16'd0))));
        new_sum        <= {average_sum[31:16] + error_q[31:16] + {15'd0, low_e[16]}, low_e[15:0]};
        error_raw      <= {error_q[31:16] - set_point[31:16] - {15'd0, low_f[16]}, low_f[15:0]};
      end
      LOOP_SHIFT: begin
        term_i_wide <= error_shifted >>> integral_shift;
        term_p_wide <= error_shifted >>> proportional_shift;
      end
      LOOP_SATURATE: begin
        if (term_i_wide > TERM_LIMIT) begin
          term_i <= 26'(TERM_LIMIT);
        end else if (term_i_wide < -TERM_LIMIT) begin
          term_i <= 26'(-TERM_LIMIT);
        end else begin
          term_i <= 26'(term_i_wide);
        end
        if (term_p_wide > TERM_LIMIT) begin
          term_p <= 26'(TERM_LIMIT);
        end else if (term_p_wide < -TERM_LIMIT) begin
          term_p <= 26'(-TERM_LIMIT);
        end else begin
          term_p <= 26'(term_p_wide);
        end
      end
      LOOP_ADD: begin
        loop_low <= {1'b0, integrator[12:0]} + {1'b0, term[12:0]};
      end
      LOOP_SUM: begin
        loop_sum <= {14'($signed(integrator[25:13])) + 14'($signed(term[25:13])) + {13'd0, loop_low[13]}, loop_low[12:0]};
      end
      LOOP_BOUND: begin
        bound_over_low  <= {1'b0, limit[12:0]} - {1'b0, loop_sum[12:0]};
        bound_under_low <= {1'b0, loop_sum[12:0]} + {1'b0, limit[12:0]};
      end
      default: begin
      end
    endcase
    if (read_valid_pipe[2] && read_word_pipe[2] == 2'd1) begin
      base <= fs_rdata[63:32];
    end
  end

  // upper halves of the comparisons, from their lower halves
  assign high_a = (state == FIRST_CHECK) ? (ts[31:16] - window_lo[31:16] - {15'd0, low_a[16]})
                                         : (ts_last[31:16] - window_lo[31:16] - {15'd0, low_a[16]});
  assign high_b = (state == FIRST_CHECK) ? (ts_last[31:16] - window_hi[31:16] - {15'd0, low_b[16]})
                                         : (ts[31:16] - window_hi[31:16] - {15'd0, low_b[16]});
  assign high_c = newest[31:16] - window_lo[31:16] - {15'd0, low_c[16]};
  assign high_d = ts_last[31:16] - newest[31:16] - {15'd0, low_d[16]};

  // The bounds are L - sum and sum + L, and a negative one means the sum lies beyond it.
  assign bound_over_high  = {4'd0, limit[22:13]} - 14'(loop_sum[26:13]) - {13'd0, bound_over_low[13]};
  assign bound_under_high = 14'(loop_sum[26:13]) + {4'd0, limit[22:13]} + {13'd0, bound_under_low[13]};

  always_ff @(posedge clk) begin
    // a first packet starts from zero
    if (state == FIRST_CHECK) begin
      integrator    <= '0;
      ratio         <= ONE;
      set_point     <= '0;
      newest        <= ts_last;
      outside_count <= '0;
      average_count <= '0;
      average_sum   <= '0;
    end

    // words as they return
    if (read_valid_pipe[2]) begin
      case (read_word_pipe[2])
        2'd0: begin
          integrator <= fs_rdata[63:32];
          ratio      <= fs_rdata[31:0];
        end
        2'd1: begin
          fraction <= fs_rdata[31:16];
        end
        2'd2: begin
          set_point <= fs_rdata[63:32];
          newest    <= fs_rdata[31:0];
        end
        default: begin
          outside_count <= fs_rdata[63:56];
          average_count <= fs_rdata[55:52];
          average_sum   <= fs_rdata[31:0];
        end
      endcase
    end

    if (state == LOOP_CHECK) begin
      if (outside_q) begin
        if (outside_count + 8'd1 >= restart_limit) begin
          outside_count <= '0;
        end else begin
          outside_count <= outside_count + 8'd1;
        end
      end else begin
        outside_count <= '0;
        if (newest_replace) begin
          newest <= ts_last;
        end
        if (averaging[flow]) begin
          average_sum   <= new_sum;
          average_count <= average_count + 4'd1;
          if (average_count == 4'd7) begin
            set_point <= new_sum >>> 3;
          end
        end
      end
      if (error_raw > ERROR_LIMIT) begin
        error <= ERROR_LIMIT;
      end else if (error_raw < -ERROR_LIMIT) begin
        error <= -ERROR_LIMIT;
      end else begin
        error <= error_raw;
      end
    end

    // Adding 1.0 to the ratio only inverts bit 31 because the clamped term stays within 2^23.
    if (state == LOOP_CLAMP) begin
      if (second_term) begin
        ratio <= {~loop_clamped[31], loop_clamped[30:0]};
      end else begin
        integrator <= loop_clamped;
      end
    end
  end

  // step offset of the read position about to be read
  // A flow in the new frame's run mask counts as stepped from the first cycle of that frame,
  // one cycle before its step_pending flag is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_eff <= '0;
    end else if (read_request && read_issued[1:0] == 2'd1) begin
      if (step_pending[flow] || (step_valid && running[flow])) begin
        acc_eff <= step_sum_prev;
      end else begin
        acc_eff <= step_sum[15:0];
      end
    end
  end

  // window to the writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid       <= 1'b0;
      win_accept      <= 1'b0;
      win_flow        <= '0;
      win_lo          <= '0;
      win_hi          <= '0;
      cnt_restart_inc <= 1'b0;
      fill_request    <= '0;
      silence_clear   <= '0;
    end else begin
      win_valid       <= (state == FINISH);
      cnt_restart_inc <= (state == FINISH) & ~drop & restart;
      fill_request    <= '0;
      silence_clear   <= '0;
      if (state == FINISH) begin
        win_accept <= ~drop & cfg_enable[flow] & ~filling[flow] & (~first_packet | first_taken);
        win_flow   <= flow;
        win_lo     <= window_lo;
        win_hi     <= window_hi;
        if (clear_running) begin
          fill_request[flow] <= 1'b1;
        end
      end
      if (quiet) begin
        silence_clear[flow] <= 1'b1;
      end
    end
  end

  // ts holds until the next header is taken, at the earliest in the cycle of win_valid
  assign win_ts = ts;

  // The flow of the header in hand holds off its silence fill until the header is decided, so a
  // header that arrives just before a frame boundary still clears the count in time.
  always_comb begin
    header_busy = '0;
    if (state != IDLE) begin
      header_busy[flow] = 1'b1;
    end
  end

  // per-flow flags
  // A first packet sets running in the cycle of its read-position write.
  assign set_running     = write_issue & (write_word == 2'd1) & first_packet
                         & waiting_first[flow] & cfg_enable[flow] & ~filling[flow];
  assign clear_running   = (state == FINISH) & ~drop & restart;
  assign clear_averaging = (state == FINISH) & ~drop & average_done;
  assign quiet           = set_running | ((state == LOOP_CHECK) & ~outside_q & ~samples_zero);
  assign enable_rise     = cfg_enable & ~enable_q;
  assign enable_fall     = ~cfg_enable & enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_taken <= 1'b0;
    end else if (state == CHECK) begin
      first_taken <= 1'b0;
    end else if (set_running) begin
      first_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q      <= '0;
      running       <= '0;
      waiting_first <= '0;
      averaging     <= '0;
      step_pending  <= '0;
    end else begin
      enable_q <= cfg_enable;
      for (int f = 0; f < 16; f++) begin
        if (enable_rise[f]) begin
          running[f]       <= 1'b0;
          waiting_first[f] <= 1'b1;
          averaging[f]     <= 1'b0;
        end else if (enable_fall[f]) begin
          running[f]       <= 1'b0;
          waiting_first[f] <= 1'b0;
          averaging[f]     <= 1'b0;
        end else if (flow == 4'(f)) begin
          if (set_running) begin
            running[f]       <= 1'b1;
            waiting_first[f] <= 1'b0;
            averaging[f]     <= 1'b1;
          end
          if (clear_running) begin
            running[f]       <= 1'b0;
            waiting_first[f] <= 1'b1;
          end
          if (clear_averaging) begin
            averaging[f] <= 1'b0;
          end
        end
        if (step_valid && running[f]) begin
          step_pending[f] <= 1'b1;
        end else if (step_clear[f]) begin
          step_pending[f] <= 1'b0;
        end
      end
    end
  end

endmodule
