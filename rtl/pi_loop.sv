module pi_loop (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              reg_rst_n,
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
  input  logic [15:0]       step_low,
  input  logic [15:0]       filling,
  input  logic [15:0]       run_mask,
  input  logic [15:0]       step_clear,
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
  output logic [15:0]       running,
  output logic [15:0]       waiting_first,
  output logic [15:0]       averaging,
  output logic [15:0]       step_pending,
  output logic              cnt_restart_inc
);

  localparam logic [31:0] ONE = 32'h8000_0000;
  localparam logic signed [31:0] ERROR_LIMIT = 32'sh0100_0000;

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    FIRST_OFFSET,
    FIRST,
    READ,
    LOOP_ERROR,
    LOOP_CHECK,
    LOOP_SHIFT,
    LOOP_INTEGRATE,
    LOOP_RATIO,
    WRITE,
    FINISH
  } state_t;

  state_t state;

  // packet
  logic [3:0]  flow;
  logic [31:0] ts;
  logic [31:0] ts_last;
  logic [15:0] samples;
  logic [31:0] arrival;
  logic        first_packet;
  logic        drop;
  logic        restart;
  logic        average_done;
  logic [6:0]  link;
  logic [31:0] start_alt;

  // window
  logic [31:0] base;
  logic [31:0] window_lo;
  logic [31:0] window_hi;
  logic        ts_late;
  logic        ts_early;
  logic        last_late;
  logic        last_early;
  logic        first_outside;
  logic        all_outside;
  logic        outside_q;

  // flow-state words
  logic [2:0]  read_issued;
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
  logic [15:0] acc;
  logic [15:0] acc_prev;
  logic [15:0] acc_eff;
  logic [15:0] delta;
  logic signed [31:0] error_q;
  logic signed [31:0] error_raw;
  logic signed [31:0] error;
  logic signed [31:0] new_sum;
  logic signed [47:0] error_shifted;
  logic [4:0]  shift;
  logic signed [31:0] term;
  logic signed [32:0] limit;
  logic signed [32:0] loop_sum;
  logic signed [31:0] loop_clamped;
  logic [7:0]  restart_limit;

  // writes
  logic [1:0]  write_index;
  logic [3:0]  write_mask;
  logic        write_last;

  // flags
  logic [15:0] enable_q;
  logic [15:0] enable_rise;
  logic [15:0] enable_fall;
  logic        set_running;
  logic        clear_running;
  logic        clear_averaging;

  assign link          = (link_offset < 7'd17) ? 7'd17 : (link_offset > 7'd112) ? 7'd112 : link_offset;
  assign restart_limit = (restart_count == 8'd0) ? 8'd1 : restart_count;
  assign limit         = $signed({10'd0, ratio_limit, 7'd0});

  // packet sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      flow         <= '0;
      ts           <= '0;
      ts_last      <= '0;
      samples      <= '0;
      arrival      <= '0;
      first_packet <= 1'b0;
      drop         <= 1'b0;
      restart      <= 1'b0;
      average_done <= 1'b0;
      read_issued  <= '0;
      write_index  <= '0;
      write_mask   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (hdr_valid && !hdr_ready) begin
            flow         <= hdr_flow;
            ts           <= hdr_ts;
            ts_last      <= hdr_ts + {16'd0, hdr_samples} - 32'd1;
            samples      <= hdr_samples;
            arrival      <= local_time;
            restart      <= 1'b0;
            average_done <= 1'b0;
            state        <= CHECK;
          end
        end
        CHECK: begin
          first_packet <= waiting_first[flow];
          read_issued  <= '0;
          write_index  <= '0;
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
          state <= FIRST;
        end
        FIRST: begin
          write_mask <= 4'b1111;
          state      <= WRITE;
        end
        READ: begin
          if (!odd_cycle && read_issued != 3'd4) begin
            read_issued <= read_issued + 3'd1;
          end
          if (read_valid_pipe[2] && read_word_pipe[2] == 2'd3) begin
            state <= LOOP_ERROR;
          end
        end
        LOOP_ERROR: begin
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
          state <= LOOP_INTEGRATE;
        end
        LOOP_INTEGRATE: begin
          state <= LOOP_RATIO;
        end
        LOOP_RATIO: begin
          state <= WRITE;
        end
        WRITE: begin
          if (!odd_cycle) begin
            write_mask[write_index] <= 1'b0;
            if (write_last) begin
              state <= FINISH;
            end
          end
          if (!odd_cycle || !write_mask[write_index]) begin
            write_index <= write_index + 2'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign write_last = (write_mask & ~(4'b0001 << write_index)) == 4'b0000;

  // packet window
  assign window_lo     = base - 32'd13;
  assign window_hi     = base + 32'd110;
  assign ts_late       = $signed(ts - base + 32'd13) < 0;
  assign ts_early      = $signed(ts - base - 32'd110) > 0;
  assign last_late     = $signed(ts_last - base + 32'd13) < 0;
  assign last_early    = $signed(ts_last - base - 32'd110) > 0;
  assign first_outside = (samples != 16'd0) & (ts_late | last_early);
  assign all_outside   = (samples != 16'd0) & (last_late | ts_early);

  // flow-state reads
  // Read data returns three cycles after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_pipe <= '0;
      read_word_pipe  <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[1:0], (state == READ) & ~odd_cycle & (read_issued != 3'd4)};
      read_word_pipe  <= {read_word_pipe[1:0], read_issued[1:0]};
    end
  end

  always_comb begin
    fs_req   = 1'b0;
    fs_we    = 1'b0;
    fs_addr  = {flow, 2'd0};
    fs_wdata = '0;
    if (state == READ && !odd_cycle && read_issued != 3'd4) begin
      fs_req  = 1'b1;
      fs_addr = {flow, read_issued[1:0]};
    end else if (state == WRITE && !odd_cycle && write_mask[write_index]) begin
      fs_req  = 1'b1;
      fs_we   = 1'b1;
      fs_addr = {flow, write_index};
      case (write_index)
        2'd0: fs_wdata = {integrator, ratio};
        2'd1: fs_wdata = {base, 32'd0};
        2'd2: fs_wdata = {set_point, newest};
        default: fs_wdata = {outside_count, average_count, 20'd0, average_sum};
      endcase
    end
  end

  // loop arithmetic
  assign delta         = ts[15:0] - base[15:0] + acc_eff;
  assign new_sum       = average_sum + error_q;
  assign error_raw     = error_q - set_point;
  assign error_shifted = 48'(error) <<< 15;
  assign shift         = (state == LOOP_SHIFT) ? ki_shift : kp_shift;
  assign loop_sum      = 33'(integrator) + 33'(term);

  always_comb begin
    if (loop_sum > limit) begin
      loop_clamped = 32'(limit);
    end else if (loop_sum < -limit) begin
      loop_clamped = 32'(-limit);
    end else begin
      loop_clamped = loop_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    // first packet start
    if (state == CHECK) begin
      base      <= arrival - {25'd0, link};
      start_alt <= cfg_offset[flow];
    end
    if (state == FIRST_OFFSET) begin
      base      <= base + start_alt;
      start_alt <= ts_last + 32'd1 - {25'd0, link};
    end

    // a first packet outside the window of its start replaces the working offset
    if (state == FIRST) begin
      if (first_outside) begin
        base <= start_alt;
      end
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
          base     <= fs_rdata[63:32];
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

    if (state == LOOP_ERROR) begin
      error_q   <= $signed({delta, 16'd0} - {16'd0, fraction});
      outside_q <= all_outside;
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
        if (samples != 16'd0 && $signed(ts_last - newest) > 0) begin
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

    // proportional and integral terms
    // Adding 1.0 to the ratio only inverts bit 31 because the clamped term stays within 2^23.
    if (state == LOOP_SHIFT || state == LOOP_INTEGRATE) begin
      term <= 32'(error_shifted >>> shift);
    end
    if (state == LOOP_INTEGRATE) begin
      integrator <= loop_clamped;
    end
    if (state == LOOP_RATIO) begin
      ratio <= {~loop_clamped[31], loop_clamped[30:0]};
    end
  end

  // step offset of the read position just read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_eff <= '0;
    end else if (read_valid_pipe[0] && read_word_pipe[0] == 2'd1) begin
      acc_eff <= step_pending[flow] ? acc_prev : acc;
    end
  end

  // accumulated ts_sync steps
  // Only the low 16 bits reach the error, so only they are kept.
  always_ff @(posedge clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      acc      <= '0;
      acc_prev <= '0;
    end else if (step_valid) begin
      acc      <= acc + step_low;
      acc_prev <= acc;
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
      hdr_ready       <= 1'b0;
      cnt_restart_inc <= 1'b0;
    end else begin
      win_valid       <= (state == FINISH);
      hdr_ready       <= (state == FINISH);
      cnt_restart_inc <= (state == FINISH) & ~drop & restart;
      if (state == FINISH) begin
        win_accept <= ~drop & cfg_enable[flow] & ~filling[flow];
        win_flow   <= flow;
        win_lo     <= window_lo;
        win_hi     <= window_hi;
      end
    end
  end

  // per-flow flags
  assign set_running     = (state == FINISH) & ~drop & first_packet & cfg_enable[flow] & ~filling[flow];
  assign clear_running   = (state == FINISH) & ~drop & restart;
  assign clear_averaging = (state == FINISH) & ~drop & average_done;
  assign enable_rise     = cfg_enable & ~enable_q;
  assign enable_fall     = ~cfg_enable & enable_q;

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
