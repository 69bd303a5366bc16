`timescale 1ns/1ps

module pi_loop_tb;

  // A frame of the bench is 64 core cycles instead of 2,560. Clock recovery sees a frame only
  // through local time, the run mask and the sequencer's write of the read position, so the
  // shorter frame changes nothing it computes, and 200,000 frames run in seconds. A header comes
  // in cycle 10, 11 or 12, after the sequencer's write, and must be done 8 cycles before the end.
  localparam int FRAME = 64;
  localparam int HEADER_CYCLE = 10;
  localparam int QUIET_CYCLES = 8;
  localparam int FILL_CYCLES = 4;
  localparam int MISMATCHES_SHOWN = 5;
  localparam logic [31:0] ONE = 32'h8000_0000;

  // The second half's mean may miss the sender by 2.5 samples over its frames (25 ppm at 200,000
  // frames): one for the timestamps' truncation, one because a single sample of error already
  // drives P = 2^-8 (3,906 ppm) past the 1,000 ppm limit, and 0.5 for the overshoot, which P ends
  // within (1,000 + 100 ppm) x 2^8 = 0.28 sample against the clamped integrator.
  localparam real TOLERANCE_SAMPLES = 2.5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        odd_cycle;
  logic        hdr_valid;
  logic        hdr_ready;
  logic [31:0] hdr_ts;
  logic [15:0] cfg_enable;
  logic [15:0][31:0] cfg_offset;
  logic [6:0]  link_offset;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [15:0] ratio_limit;
  logic [31:0] local_time;
  logic [15:0] filling;
  logic [15:0] run_mask;
  logic        fs_req;
  logic        fs_we;
  logic [5:0]  fs_addr;
  logic [63:0] fs_wdata;
  logic [63:0] fs_rdata;
  logic        win_valid;
  logic        win_accept;
  logic [3:0]  win_flow;
  logic [31:0] win_lo;
  logic [31:0] win_hi;
  logic [31:0] win_ts;
  logic [15:0] running;
  logic [15:0] waiting_first;
  logic [15:0] averaging;
  logic [15:0] step_pending;
  logic [15:0] fill_request;
  logic [15:0] silence_clear;
  logic [15:0] header_busy;
  logic        cnt_restart_inc;

  always #4.069 clk = ~clk;

  pi_loop dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .odd_cycle      (odd_cycle),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_flow       (4'd0),
    .hdr_ts         (hdr_ts),
    .hdr_samples    (16'd0),
    .cfg_enable     (cfg_enable),
    .cfg_offset     (cfg_offset),
    .link_offset    (link_offset),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .ratio_limit    (ratio_limit),
    .restart_count  (8'd8),
    .local_time     (local_time),
    .step_valid     (1'b0),
    .step_sum       (32'd0),
    .step_sum_prev  (16'd0),
    .filling        (filling),
    .run_mask       (run_mask),
    .step_clear     (16'd0),
    .scrub_hold     (16'd0),
    .undecided      (1'b0),
    .fs_req         (fs_req),
    .fs_we          (fs_we),
    .fs_addr        (fs_addr),
    .fs_wdata       (fs_wdata),
    .fs_rdata       (fs_rdata),
    .win_valid      (win_valid),
    .win_accept     (win_accept),
    .win_flow       (win_flow),
    .win_lo         (win_lo),
    .win_hi         (win_hi),
    .win_ts         (win_ts),
    .running        (running),
    .waiting_first  (waiting_first),
    .averaging      (averaging),
    .step_pending   (step_pending),
    .fill_request   (fill_request),
    .silence_clear  (silence_clear),
    .header_busy    (header_busy),
    .cnt_restart_inc(cnt_restart_inc)
  );

  // expectations
  logic [31:0] expect_words [0:2047];
  int          senders;
  int          frames;
  int          spacing;
  int          every;
  int          base;
  int          sender_word;
  int          ppm;

  // sender and frame counters
  logic        active = 1'b0;
  logic        done;
  int          cycle;
  int          frame;
  int          frame_failures;
  int          fill_left;
  logic [15:0] enable_q;

  // flow-state macro, with clock recovery's requests taken in even cycles and its accesses in odd
  // cycles, read data registered once more, as the sequencer serves them
  logic [63:0] state_words [0:63];
  logic        macro_request;
  logic        macro_write;
  logic [5:0]  macro_address;
  logic [63:0] macro_data;
  logic [63:0] macro_out;
  logic        sequencer_read;
  logic        sequencer_write;
  logic [5:0]  sequencer_address;
  logic [63:0] sequencer_data;
  logic [31:0] sequencer_ratio;

  // observations
  longint      packets;
  longint      ts_sum;
  int          first_running;
  longint      peak;
  longint      total;
  longint      half;
  longint      integral;
  int          points;
  int          point_errors;
  int          header_wait;
  int          header_start;
  int          last_request;
  int          longest;
  int          restarts;
  int          failed_senders;

  assign odd_cycle = cycle[0];

  function automatic logic [31:0] sender_ts(int at);
    real rate;
    rate = 1.0 + real'(ppm) * 1.0e-6;
    return 32'($rtoi(real'(at) * rate) + base);
  endfunction

  function automatic longint word64(int index);
    return longint'({expect_words[index], expect_words[index + 1]});
  endfunction

  function automatic string ppm_text(real value, int digits);
    string text;
    text = (digits == 0) ? $sformatf("%0d", $rtoi(value < 0.0 ? -value : value)) : $sformatf("%0.1f", value < 0.0 ? -value : value);
    return {value < 0.0 ? "-" : "+", text};
  endfunction

  // sequencer: reads of R and I.F, then I.F + {R, 0} written back
  always_comb begin
    sequencer_read    = 1'b0;
    sequencer_write   = 1'b0;
    sequencer_address = 6'd0;
    sequencer_data    = macro_out + {31'd0, sequencer_ratio, 1'b0};
    if (active && run_mask[0]) begin
      if (cycle == 1) begin
        sequencer_read = 1'b1;
      end else if (cycle == 3) begin
        sequencer_read    = 1'b1;
        sequencer_address = 6'd1;
      end else if (cycle == 5) begin
        sequencer_write   = 1'b1;
        sequencer_address = 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_request <= 1'b0;
      macro_write   <= 1'b0;
    end else if (odd_cycle) begin
      macro_request <= sequencer_read | sequencer_write;
      macro_write   <= sequencer_write;
      macro_address <= sequencer_address;
      macro_data    <= sequencer_data;
    end else begin
      macro_request <= fs_req;
      macro_write   <= fs_req & fs_we;
      macro_address <= fs_addr;
      macro_data    <= fs_wdata;
    end

    if (!rst_n) begin
      for (int k = 0; k < 64; k++) begin
        state_words[k] <= 64'd0;
      end
    end else if (macro_request && macro_write) begin
      state_words[macro_address] <= macro_data;
    end else if (macro_request) begin
      macro_out <= state_words[macro_address];
    end
    fs_rdata <= macro_out;

    if (active && cycle == 3) begin
      sequencer_ratio <= macro_out[31:0];
    end
  end

  // writer: the enable fill of a flow without channels ends within a few cycles
  always_ff @(posedge clk) begin
    enable_q <= cfg_enable;
    if (!rst_n) begin
      filling   <= 16'd0;
      fill_left <= 0;
    end else if (((cfg_enable & ~enable_q) | fill_request) != 16'd0) begin
      filling   <= filling | (cfg_enable & ~enable_q) | fill_request;
      fill_left <= FILL_CYCLES;
    end else if (fill_left > 0) begin
      fill_left <= fill_left - 1;
    end else begin
      filling <= 16'd0;
    end
  end

  // frames, headers and the checks at each frame's end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle          <= 0;
      frame          <= 0;
      local_time     <= 32'd0;
      run_mask       <= 16'd0;
      hdr_valid      <= 1'b0;
      cfg_enable     <= 16'd0;
      done           <= 1'b0;
      frame_failures <= 0;
      packets        <= 0;
      ts_sum         <= 0;
      first_running  <= -1;
      peak           <= 0;
      total          <= 0;
      half           <= 0;
      integral       <= 0;
      points         <= 0;
      point_errors   <= 0;
      last_request   <= 0;
      header_start   <= 0;
      header_wait    <= 0;
      longest        <= 0;
      restarts       <= 0;
    end else if (active) begin
      cycle <= (cycle == FRAME - 1) ? 0 : cycle + 1;
      if (cycle == FRAME - 1) begin
        frame      <= frame + 1;
        local_time <= local_time + 32'd1;
      end

      if (cycle == 0) begin
        run_mask <= running;
      end

      if (frame == 0 && cycle == 10) begin
        cfg_enable <= 16'd1;
      end

      if (frame > 0 && frame % every == 0 && cycle == HEADER_CYCLE + (frame / every) % 3) begin
        hdr_valid    <= 1'b1;
        hdr_ts       <= sender_ts(frame);
        header_start <= cycle;
        header_wait  <= 0;
        packets      <= packets + 1;
        ts_sum       <= ts_sum + longint'(sender_ts(frame));
      end else if (hdr_valid && hdr_ready) begin
        hdr_valid <= 1'b0;
      end else if (hdr_valid) begin
        header_wait <= header_wait + 1;
      end

      if (fs_req) begin
        last_request <= cycle;
      end
      if (cnt_restart_inc) begin
        restarts <= restarts + 1;
      end

      if (cycle == FRAME - 1 && frame > 0) begin
        if (hdr_valid) begin
          $display("FAIL ppm %0d frame %0d: header not taken after %0d cycles", ppm, frame, header_wait);
          frame_failures <= frame_failures + 1;
          done           <= 1'b1;
        end
        if (frame % every == 0 && last_request - header_start > longest) begin
          longest <= last_request - header_start;
        end
        if (header_busy != 16'd0 || last_request > FRAME - 1 - QUIET_CYCLES) begin
          $display("FAIL ppm %0d frame %0d: clock recovery still busy at the frame's end (busy %h, last request in cycle %0d)",
                   ppm, frame, header_busy, last_request);
          frame_failures <= frame_failures + 1;
          done           <= 1'b1;
        end
        if (running[0]) begin
          longint deviation;
          deviation = longint'(state_words[0][31:0]) - longint'(ONE);
          if (first_running < 0) begin
            first_running <= frame;
          end
          if ((deviation < 0 ? -deviation : deviation) > peak) begin
            peak <= (deviation < 0 ? -deviation : deviation);
          end
          total    <= total + deviation;
          integral <= integral + longint'($signed(state_words[0][63:32]));
          if (frame >= frames / 2) begin
            half <= half + deviation;
          end
        end
        if (frame % spacing == 0) begin
          int at;
          at = sender_word + 13 + 3 * (frame / spacing - 1);
          points <= points + 1;
          if (expect_words[at] != 32'(frame) || state_words[0] != {expect_words[at + 2], expect_words[at + 1]}) begin
            if (point_errors < MISMATCHES_SHOWN) begin
              $display("MISMATCH ppm %0d frame %0d: ratio %h integrator %h, model ratio %h integrator %h (frame %0d)",
                       ppm, frame, state_words[0][31:0], state_words[0][63:32], expect_words[at + 1], expect_words[at + 2],
                       expect_words[at]);
            end
            point_errors <= point_errors + 1;
          end
        end
        if (frame == frames - 1) begin
          done <= 1'b1;
        end
      end
    end
  end

  task automatic run_sender();
    real mean;
    real model_mean;
    real tolerance;
    real peak_ppm;
    real model_peak_ppm;
    int  expected_points;
    logic pass;

    ppm = $signed(expect_words[sender_word]);
    expected_points = int'(expect_words[sender_word + 12]);

    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    active = 1'b1;
    @(posedge done);
    @(negedge clk);
    active = 1'b0;

    mean = real'(half) / real'(frames - frames / 2) / 2.0 ** 31 * 1.0e6;
    model_mean = real'(word64(sender_word + 8)) / real'(frames - frames / 2) / 2.0 ** 31 * 1.0e6;
    tolerance = TOLERANCE_SAMPLES / real'(frames - frames / 2) * 1.0e6;
    peak_ppm = real'(peak) / 2.0 ** 31 * 1.0e6;
    model_peak_ppm = real'(expect_words[sender_word + 5]) / 2.0 ** 31 * 1.0e6;

    pass = (frame_failures == 0);
    if (packets != longint'(expect_words[sender_word + 1]) || ts_sum != word64(sender_word + 2)) begin
      $display("FAIL ppm %0d: %0d packets, timestamp sum %0d, model %0d and %0d", ppm, packets, ts_sum,
               expect_words[sender_word + 1], word64(sender_word + 2));
      pass = 1'b0;
    end
    if (first_running != int'(expect_words[sender_word + 4])) begin
      $display("FAIL ppm %0d: flow runs from frame %0d, model from frame %0d", ppm, first_running, expect_words[sender_word + 4]);
      pass = 1'b0;
    end
    if (restarts != 0) begin
      $display("FAIL ppm %0d: %0d restarts", ppm, restarts);
      pass = 1'b0;
    end
    if (points != expected_points || point_errors != 0) begin
      $display("FAIL ppm %0d: %0d of %0d points differ from the model, %0d of %0d compared", ppm, point_errors, points,
               points, expected_points);
      pass = 1'b0;
    end
    if (peak != longint'(expect_words[sender_word + 5]) || total != word64(sender_word + 6) || half != word64(sender_word + 8)
        || integral != word64(sender_word + 10)) begin
      $display("FAIL ppm %0d: sums over the run differ from the model (peak %0d / %0d, ratio %0d / %0d, second half %0d / %0d, integrator %0d / %0d)",
               ppm, peak, expect_words[sender_word + 5], total, word64(sender_word + 6), half, word64(sender_word + 8),
               integral, word64(sender_word + 10));
      pass = 1'b0;
    end
    if ((mean - real'(ppm) > tolerance) || (real'(ppm) - mean > tolerance)) begin
      $display("FAIL ppm %0d: mean ratio %0.2f ppm is more than %0.1f ppm from the sender", ppm, mean, tolerance);
      pass = 1'b0;
    end
    $display("ppm %0d: longest header %0d cycles from hdr_valid to the last flow-state request", ppm, longest);
    $display("CONVERGENCE ppm %s mean %s peak %0.1f (model mean %s peak %0.1f, tolerance %0.1f, %0d frames, %0d of %0d points equal) %s",
             ppm_text(real'(ppm), 0), ppm_text(mean, 1), peak_ppm, ppm_text(model_mean, 1), model_peak_ppm, tolerance, frames,
             points - point_errors, expected_points, pass ? "PASS" : "FAIL");
    failed_senders = failed_senders + (pass ? 0 : 1);
    sender_word = sender_word + 13 + 3 * expected_points;
  endtask

  // +sender=N runs sender N alone, so the senders can run as separate processes
  initial begin
    int only;

    for (int k = 0; k < 2048; k++) begin
      expect_words[k] = 32'hxxxx_xxxx;
    end
    $readmemh("tests/cases/convergence_expect.hex", expect_words);
    senders = int'(expect_words[0]);
    link_offset = expect_words[1][6:0];
    kp_shift = expect_words[2][4:0];
    ki_shift = expect_words[2][12:8];
    ratio_limit = expect_words[2][31:16];
    frames = int'(expect_words[3]);
    spacing = int'(expect_words[4]);
    every = int'(expect_words[5]);
    base = int'(expect_words[6]);
    cfg_offset = '0;
    if ($isunknown(expect_words[6]) || senders < 1 || frames < 2 || spacing < 1 || every < 1) begin
      $display("PI CONVERGENCE FAIL: tests/cases/convergence_expect.hex missing or unreadable");
      $fatal(1);
    end

    if (!$value$plusargs("sender=%d", only)) begin
      only = -1;
    end
    if (only >= senders) begin
      $display("PI CONVERGENCE FAIL: no sender %0d in tests/cases/convergence_expect.hex", only);
      $fatal(1);
    end

    failed_senders = 0;
    sender_word = 7;
    for (int s = 0; s < senders; s++) begin
      if (only < 0 || only == s) begin
        run_sender();
      end else begin
        sender_word = sender_word + 13 + 3 * int'(expect_words[sender_word + 12]);
      end
    end
    if (failed_senders != 0) begin
      $display("PI CONVERGENCE FAIL: %0d senders", failed_senders);
      $fatal(1);
    end
    $display("PI CONVERGENCE PASS");
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(real'(senders) * (real'(frames) + 1000.0) * real'(FRAME) * 8.138);
    $display("PI CONVERGENCE FAIL: watchdog");
    $fatal(1);
  end

endmodule
