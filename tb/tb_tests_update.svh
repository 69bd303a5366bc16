// register writes that meet a packet, and zero fills of flows without channels

// LOOP words written in turn against packet headers: kp 18 and ki 0 with limit 0xE0D3, and kp 18
// and ki 12 with limit 0x7DAA
localparam bit [31:0] LOOP_WIDE = 32'hE0D3_0012;
localparam bit [31:0] LOOP_NARROW = 32'h7DAA_0C12;

localparam int WORD_FLOWS = 8;
localparam int WORD_FLOW = 8;
localparam int WORD_CHANNEL = 32;
localparam int WORD_TRIALS = 29;
localparam int WORD_EARLIEST = -12;
localparam longint ADVANCE_ONE = 64'sh1_0000_0000;
localparam int NO_CHOICE = 1000;

// One frame's advance shows the ratio to 2^-16 of 1.0, so the two words, and any mix of their
// fields, are told apart only when their ratios differ by three times that.
localparam longint WORD_MARGIN = 3 * 65536;

bit [31:0] linear_halves [0:1023];
bit phase_loaded [32];
bit [31:0] loop_now;

// expected state of each flow; while a packet's outcome is open, index 1 holds the new word's
bit word_started [WORD_FLOWS];
bit word_dead [WORD_FLOWS];
bit word_open [WORD_FLOWS];
int word_open_frame [WORD_FLOWS];
int word_from [WORD_FLOWS];
bit [31:0] word_base [WORD_FLOWS];
bit [63:0] word_position [WORD_FLOWS][2];
longint word_excess [WORD_FLOWS][2];
longint word_integrator [WORD_FLOWS][2];
bit [63:0] word_played [WORD_FLOWS][2][8];
int word_set_point [WORD_FLOWS];
int word_sum [WORD_FLOWS];
int word_averaged [WORD_FLOWS];

// the last two packets of each flow (index 0 the latest), for the report
bit word_trial_seen [WORD_FLOWS][2];
bit word_took_new [WORD_FLOWS][2];
bit [31:0] word_old [WORD_FLOWS][2];
bit [31:0] word_new [WORD_FLOWS][2];
real word_offset [WORD_FLOWS][2];
int word_error [WORD_FLOWS][2];
int word_outcomes [2][3];
real word_offset_low;
real word_offset_high;

// sample n of flow k: a ramp of 2^15 a sample, so that the linear interpolator shows F[31:17]
function automatic bit [23:0] ramp_sample(int k, bit [31:0] n);
  bit [31:0] value;
  value = (n - word_base[k]) << 15;
  return value[23:0];
endfunction

function automatic int linear_tap(int phase, int tap, int phi);
  bit [31:0] half;
  int value;
  half = linear_halves[2 * (16 * phase + tap / 2) + tap % 2];
  value = int'($signed(half[17:0])) + ((int'($signed(half[31:18])) * phi) >>> 10);
  if (value > 131071) begin
    return 131071;
  end
  if (value < -131072) begin
    return -131072;
  end
  return value;
endfunction

// output of flow k's channel at read position I.F; every other tap of the set is zero
function automatic bit [23:0] ramp_output(int k, bit [63:0] position);
  int phase;
  int phi;
  longint sum;
  phase = int'(position[31:27]);
  phi = int'(position[26:17]);
  sum = longint'($signed(ramp_sample(k, position[63:32]))) * linear_tap(phase, 15, phi)
        + longint'($signed(ramp_sample(k, position[63:32] + 1))) * linear_tap(phase, 16, phi);
  sum = (sum + 65536) >>> 17;
  if (sum > 64'sd8388607) begin
    return 24'h7fffff;
  end
  if (sum < -64'sd8388608) begin
    return 24'h800000;
  end
  return sum[23:0];
endfunction

// clock recovery's update of one packet, each field taken from the word given for it
function automatic longint loop_term(int error, bit [4:0] shift);
  longint wide;
  wide = longint'(error) * 32768;
  wide = wide >>> shift;
  if (wide > 64'sd16777216) begin
    return 64'sd16777216;
  end
  if (wide < -64'sd16777216) begin
    return -64'sd16777216;
  end
  return wide;
endfunction

function automatic longint loop_clamp(longint value, bit [15:0] ratio_limit);
  longint limit;
  limit = longint'(ratio_limit) * 128;
  if (value > limit) begin
    return limit;
  end
  if (value < -limit) begin
    return -limit;
  end
  return value;
endfunction

function automatic void loop_outcome(longint integrator, int error, bit [31:0] shift_word, bit [31:0] integrator_word,
                                     bit [31:0] ratio_word, output longint new_integrator, output longint excess);
  new_integrator = loop_clamp(integrator + loop_term(error, shift_word[12:8]), integrator_word[31:16]);
  excess = loop_clamp(new_integrator + loop_term(error, shift_word[4:0]), ratio_word[31:16]);
endfunction

// q of a packet with timestamp ts read at I.F, in Q16.16 samples
function automatic bit [31:0] loop_q(bit [31:0] ts, bit [63:0] position);
  return ((ts - position[63:32]) << 16) - {16'd0, position[31:16]};
endfunction

function automatic int loop_error(bit [31:0] ts, bit [63:0] position, int set_point);
  int error;
  error = $signed(loop_q(ts, position) - 32'(set_point));
  if (error > 32'sh0100_0000) begin
    return 32'sh0100_0000;
  end
  if (error < -32'sh0100_0000) begin
    return -32'sh0100_0000;
  end
  return error;
endfunction

function automatic longint magnitude(longint value);
  return value < 0 ? -value : value;
endfunction

// the fraction, signed, four frames after a packet that sets this excess
function automatic longint fraction_after(bit [63:0] position, longint excess);
  bit [63:0] later;
  later = position + 64'(4 * (ADVANCE_ONE + 2 * excess));
  return longint'($signed(later[31:0]));
endfunction

// The timestamp sets the packet's error. It must give the two words ratios that an output tells
// apart, keep the fraction within the loaded phases (31 and 0 to 2) with room for a full swing at
// the next packet, and let mixes of the two words' fields show. No one error shows every mix, so
// it aims at the mixes that take the shifts from the old word, or from the new one with shift_new.
function automatic int word_pick(int k, bit [31:0] old_word, bit [31:0] new_word, bit shift_new);
  bit [63:0] position;
  bit [31:0] words [2];
  longint integrator;
  longint old_integrator;
  longint new_integrator;
  longint mix_integrator;
  longint old_excess;
  longint new_excess;
  longint mix_excess;
  longint swing;
  longint low;
  longint high;
  longint end_old;
  longint end_new;
  longint worst;
  int error;
  int best;
  longint best_score;
  longint score;
  int detected;
  position = word_position[k][0];
  integrator = word_integrator[k][0];
  words[0] = old_word;
  words[1] = new_word;
  swing = 8 * 128 * longint'(LOOP_WIDE[31:16]);
  best = NO_CHOICE;
  best_score = 0;
  for (int pass = 0; pass < 2 && best == NO_CHOICE; pass++) begin
    low = -(64'sd1 << 27) + (pass == 0 ? swing : 0);
    high = (64'sd3 << 27) - (pass == 0 ? swing : 0);
    for (int d = -40; d <= 16; d++) begin
      error = loop_error(position[63:32] + d, position, word_set_point[k]);
      loop_outcome(integrator, error, old_word, old_word, old_word, old_integrator, old_excess);
      loop_outcome(integrator, error, new_word, new_word, new_word, new_integrator, new_excess);
      if (magnitude(old_excess - new_excess) < WORD_MARGIN) begin
        continue;
      end
      end_old = fraction_after(position, old_excess);
      end_new = fraction_after(position, new_excess);
      if (end_old < low || end_old >= high || end_new < low || end_new >= high) begin
        continue;
      end
      detected = 0;
      for (int m = shift_new ? 4 : 1; m < (shift_new ? 7 : 4); m++) begin
        loop_outcome(integrator, error, words[m / 4], words[(m / 2) % 2], words[m % 2], mix_integrator, mix_excess);
        if (magnitude(mix_excess - old_excess) >= WORD_MARGIN && magnitude(mix_excess - new_excess) >= WORD_MARGIN) begin
          detected++;
        end
      end
      worst = magnitude(end_old - (64'sd1 << 27));
      if (magnitude(end_new - (64'sd1 << 27)) > worst) begin
        worst = magnitude(end_new - (64'sd1 << 27));
      end
      score = longint'(detected) * (64'sd1 << 40) - worst;
      if (best == NO_CHOICE || score > best_score) begin
        best = d;
        best_score = score;
      end
    end
  end
  return best;
endfunction

function automatic void word_queue(int k, bit [31:0] ts, int samples);
  int f;
  f = WORD_FLOW + k;
  for (int i = 0; i < samples; i++) begin
    payload[i] = ramp_sample(k, ts + i);
  end
  build_frame(flow_ip[f], flow_port[f], flow_pt[f], ts, samples, 1'b0, 0, -1);
  queue_frame();
endfunction

// sequencer at the start of frame `frame`: outputs from the read position, then its advance
function automatic void word_advance(int frame);
  for (int k = 0; k < WORD_FLOWS; k++) begin
    if (!word_started[k]) begin
      continue;
    end
    for (int h = 0; h < 2; h++) begin
      word_played[k][h][frame % 8] = word_position[k][h];
      word_position[k][h] = word_position[k][h] + 64'(ADVANCE_ONE + 2 * word_excess[k][h]);
    end
  end
endfunction

function automatic void word_settle(int k, int h);
  word_open[k] = 1'b0;
  word_position[k][1 - h] = word_position[k][h];
  word_excess[k][1 - h] = word_excess[k][h];
  word_integrator[k][1 - h] = word_integrator[k][h];
  for (int i = 0; i < 8; i++) begin
    word_played[k][1 - h][i] = word_played[k][h][i];
  end
endfunction

// ratio that an output implies, from the position one frame before
function automatic longint implied_excess(int k, bit [23:0] seen, bit [63:0] previous);
  longint position;
  position = (longint'(word_base[k]) << 32) - (longint'($signed(seen)) << 17);
  return (position - longint'(previous) - ADVANCE_ONE) / 2;
endfunction

// frame `frame` has just played the outputs computed in the frame before
function automatic void word_check(int frame);
  int computed;
  int slot;
  int t;
  bit [23:0] seen;
  bit [23:0] expected [2];
  bit [63:0] position [2];
  computed = frame - 1;
  for (int k = 0; k < WORD_FLOWS; k++) begin
    if (!word_started[k] || word_dead[k] || computed < word_from[k]) begin
      continue;
    end
    seen = tdm_values[WORD_CHANNEL + k];
    for (int h = 0; h < 2; h++) begin
      position[h] = word_played[k][h][computed % 8];
      if (!phase_loaded[position[h][31:27]]) begin
        fail($sformatf("bench: flow %0d read position fraction 0x%08h lies outside the loaded phases", WORD_FLOW + k,
                       position[h][31:0]));
        word_dead[k] = 1'b1;
      end
      expected[h] = ramp_output(k, position[h]);
    end
    if (word_dead[k]) begin
      continue;
    end
    if (word_open[k] && computed == word_open_frame[k] + 2) begin
      slot = k / 4;
      if (trace) begin
        note($sformatf("flow %0d: error %0d, last bit %0.1f cycles after the header, ratio about 1.0 + %0d", WORD_FLOW + k,
                       word_error[k][0], word_offset[k][0],
                       implied_excess(k, seen, word_played[k][0][(computed - 1) % 8])));
      end
      if (seen == expected[0]) begin
        word_outcomes[slot][0]++;
        word_took_new[k][0] = 1'b0;
        word_settle(k, 0);
      end else if (seen == expected[1]) begin
        word_outcomes[slot][1]++;
        word_took_new[k][0] = 1'b1;
        word_settle(k, 1);
      end else begin
        word_outcomes[slot][2]++;
        fail({$sformatf("flow %0d: LOOP 0x%08h written over 0x%08h, last bit %0.1f core cycles after the header's last byte, ",
                        WORD_FLOW + k, word_new[k][0], word_old[k][0], word_offset[k][0]),
              $sformatf("gives a packet update that fits neither word: ratio about 1.0 + %0d, ",
                        implied_excess(k, seen, word_played[k][0][(computed - 1) % 8])),
              $sformatf("where the old word gives integrator %0d and ratio 1.0 + %0d, the new one %0d and 1.0 + %0d ",
                        word_integrator[k][0], word_excess[k][0], word_integrator[k][1], word_excess[k][1]),
              $sformatf("(error %0d, output 0x%06h, expected 0x%06h or 0x%06h)", word_error[k][0], seen, expected[0],
                        expected[1])});
        word_dead[k] = 1'b1;
      end
    end else if (seen != expected[0]) begin
      // the open packet's ratio shows only from its second frame
      t = (word_open[k] && computed <= word_open_frame[k] + 1) ? 1 : 0;
      if (word_trial_seen[k][t]) begin
        fail({$sformatf("flow %0d: LOOP 0x%08h written over 0x%08h, last bit %0.1f core cycles after the header's last byte, ",
                        WORD_FLOW + k, word_new[k][t], word_old[k][t], word_offset[k][t]),
              $sformatf("gives a packet update that fits neither word exactly: frame %0d output 0x%06h, expected 0x%06h ",
                        computed, seen, expected[0]),
              $sformatf("from the %s word (error %0d)", word_took_new[k][t] ? "new" : "old", word_error[k][t])});
        word_outcomes[k / 4][word_took_new[k][t] ? 1 : 0]--;
        word_outcomes[k / 4][2]++;
      end else begin
        fail($sformatf("flow %0d frame %0d: output 0x%06h, expected 0x%06h", WORD_FLOW + k, computed, seen, expected[0]));
      end
      word_dead[k] = 1'b1;
    end
  end
endfunction

// A register write whose last bit is captured `offset` core cycles after the last header byte of
// the frame that the caller queues as soon as this returns, near header_ns into the frame. An
// idle pkt_clk has a 40 ns period, and a frame queued just after its rising edge has byte j taken
// 35 + 10 j ns later. While an earlier frame is still on the port, steady holds the clock at 10 ns
// instead, byte j then comes 20 + 10 j ns after the edge, and the caller clears pkt_steady.
task automatic timed_start(bit [15:0] address, bit [31:0] data, real offset, real header_ns, bit steady,
                           output real header);
  real clock_edge;
  real period;
  real launch;
  wait_spi_idle();
  if (steady) begin
    pkt_steady = 1'b1;
    @(posedge pkt_clk);
    @(posedge pkt_clk);
    period = 2.0 * pkt_half;
  end else begin
    @(posedge pkt_clk);
    while (pkt_idle !== 1'b1 || pkt_queue.size() != 0) begin
      @(posedge pkt_clk);
    end
    period = 4.0 * PKT_IDLE_HALF;
  end
  clock_edge = $realtime;
  if (steady) begin
    launch = clock_edge + period * $ceil((frame_start_ns + header_ns - 550.0 - clock_edge) / period);
    header = launch + 2.0 * pkt_half * 55.0;
  end else begin
    launch = clock_edge + period * $ceil((frame_start_ns + header_ns - 565.0 - clock_edge) / period);
    header = launch + PKT_IDLE_HALF + pkt_half + 2.0 * pkt_half * 54.0;
  end
  if (header - 56.0 * 2.0 * SPI_HALF + offset * 2.0 * core_half < $realtime) begin
    fail($sformatf("bench: a timed write of register 0x%04h comes too late in its frame", address));
  end
  #(header - 56.0 * 2.0 * SPI_HALF + offset * 2.0 * core_half - $realtime);
  spi_write_start(address, data);
  #(launch - 1.0 - $realtime);
  @(posedge pkt_clk);
  if ($realtime > launch + 0.01 || pkt_idle !== 1'b1 || pkt_queue.size() != 0) begin
    fail("bench: the packet port is not idle at a timed packet");
  end
  #(0.5);
  pin_mark = 53;
endtask

// the write's last bit, in core cycles after the header's last byte
task automatic timed_finish(real header, output real measured);
  wait_spi_idle();
  if ($realtime < header + 1.0) begin
    #(header + 1.0 - $realtime);
  end
  if (pin_mark != -1 || pin_mark_ns < header - 0.1 || pin_mark_ns > header + 0.1) begin
    fail($sformatf("bench: a timed header was taken at %0.1f ns instead of %0.1f ns", pin_mark_ns, header));
  end
  measured = (spi_last_fall_ns - pin_mark_ns) / (2.0 * core_half);
endtask

// one LOOP write against a packet header of flow k, or against no packet when k is negative
task automatic word_trial(int k, real offset, real header_ns, bit shift_new);
  bit [31:0] old_word;
  bit [31:0] new_word;
  bit [63:0] position;
  real header;
  real measured;
  longint old_integrator;
  longint new_integrator;
  longint old_excess;
  longint new_excess;
  int d;
  int error;
  old_word = loop_now;
  new_word = (loop_now == LOOP_WIDE) ? LOOP_NARROW : LOOP_WIDE;
  d = NO_CHOICE;
  if (k >= 0 && !word_dead[k]) begin
    d = word_pick(k, old_word, new_word, shift_new);
    if (d == NO_CHOICE) begin
      fail($sformatf("bench: no timestamp for flow %0d keeps its fraction within the loaded phases", WORD_FLOW + k));
      word_dead[k] = 1'b1;
    end
  end
  timed_start(REG_LOOP, new_word, offset, header_ns, 1'b0, header);
  loop_now = new_word;
  if (d == NO_CHOICE) begin
    pin_mark = -1;
    wait_spi_idle();
    return;
  end
  position = word_position[k][0];
  error = loop_error(position[63:32] + d, position, word_set_point[k]);
  word_queue(k, position[63:32] + d, 21 - d);
  word_trial_seen[k][1] = word_trial_seen[k][0];
  word_took_new[k][1] = word_took_new[k][0];
  word_old[k][1] = word_old[k][0];
  word_new[k][1] = word_new[k][0];
  word_offset[k][1] = word_offset[k][0];
  word_error[k][1] = word_error[k][0];
  word_open[k] = 1'b1;
  word_trial_seen[k][0] = 1'b1;
  word_open_frame[k] = tdm_frames;
  word_old[k][0] = old_word;
  word_new[k][0] = new_word;
  word_error[k][0] = error;
  loop_outcome(word_integrator[k][0], error, old_word, old_word, old_word, old_integrator, old_excess);
  loop_outcome(word_integrator[k][1], error, new_word, new_word, new_word, new_integrator, new_excess);
  word_integrator[k][0] = old_integrator;
  word_integrator[k][1] = new_integrator;
  word_excess[k][0] = old_excess;
  word_excess[k][1] = new_excess;
  timed_finish(header, measured);
  word_offset[k][0] = measured;
  word_offset_low = measured < word_offset_low ? measured : word_offset_low;
  word_offset_high = measured > word_offset_high ? measured : word_offset_high;
endtask

// Eight flows of one channel on the linear interpolator, each with a packet every four frames,
// so that the ratio of a packet shows in an output before the flow's next one. LOOP changes
// twice a frame, against a header of flows 8 to 11 and then one of flows 12 to 15, with its last
// bit from 12 cycles before the header's last byte to 45 after it, so that with any write latency
// up to 24 cycles the change falls on every point of the packet's decision.
task automatic test_loop_word();
  bit [31:0] setup [0:127];
  bit [63:0] position;
  int trial;
  int frames;
  int f;
  int resolved;

  flow_disable(0);
  flow_disable(1);
  for (int i = 0; i < 1024; i++) begin
    linear_halves[i] = 0;
  end
  for (int i = 0; i < 128; i++) begin
    setup[i] = 0;
  end
  $readmemh("tests/cases/coef_linear.hex", linear_halves);
  $readmemh("tests/cases/loop_config.hex", setup);

  // linear phases 0 to 2 and 31, some loaded by the loop run
  for (int p = 0; p < 32; p++) begin
    phase_loaded[p] = 1'b0;
  end
  for (int p = 0; p < 32; p++) begin
    if (p > 2 && p != 31) begin
      continue;
    end
    for (int t = 0; t < 32; t++) begin
      if (t != 15 && t != 16 && linear_halves[32 * p + t] != 0) begin
        fail($sformatf("bench: tap %0d of linear phase %0d is not zero", t, p));
      end
    end
    if (p >= int'(setup[3])) begin
      for (int i = 0; i < 32; i++) begin
        spi_buffer[i] = linear_halves[32 * p + i];
      end
      spi_write_burst(REG_COEF + 16'(32 * p), 32);
    end
    phase_loaded[p] = 1'b1;
  end

  // the replay's 25 MHz would not carry these packets in time
  pkt_half = 5.0;
  for (int k = 0; k < WORD_FLOWS; k++) begin
    f = WORD_FLOW + k;
    flow_first[f] = WORD_CHANNEL + k;
    flow_count[f] = 1;
    flow_configure(f);
    flow_enable(f, 1'b0);
    word_started[k] = 1'b0;
    word_dead[k] = 1'b0;
    word_open[k] = 1'b0;
    word_open_frame[k] = 0;
    word_from[k] = NEVER;
    word_sum[k] = 0;
    word_averaged[k] = 0;
    word_set_point[k] = 0;
    for (int t = 0; t < 2; t++) begin
      word_trial_seen[k][t] = 1'b0;
      word_took_new[k][t] = 1'b0;
      word_old[k][t] = 0;
      word_new[k][t] = 0;
      word_offset[k][t] = 0.0;
      word_error[k][t] = 0;
    end
    for (int h = 0; h < 2; h++) begin
      word_position[k][h] = 0;
      word_excess[k][h] = 0;
      word_integrator[k][h] = 0;
    end
  end
  wait_fill_done();
  for (int s = 0; s < 2; s++) begin
    for (int o = 0; o < 3; o++) begin
      word_outcomes[s][o] = 0;
    end
  end
  word_offset_low = 1.0e9;
  word_offset_high = -1.0e9;
  spi_write(REG_LOOP, LOOP_WIDE);
  loop_now = LOOP_WIDE;

  // a first packet, then 8 averaging packets, whose mean error of -16 samples becomes the set point
  frames = 9 + WORD_TRIALS + 4;
  for (int frame = 0; frame < frames; frame++) begin
    @(frame_begin);
    word_advance(tdm_frames);
    trial = frame - 9;
    if (frame == 0) begin
      #(3000.0);
      for (int k = 0; k < WORD_FLOWS; k++) begin
        f = WORD_FLOW + k;
        position = 64'(current_time + flow_offset[f] - clamped_link()) << 32;
        word_base[k] = position[63:32] + 64;
        word_queue(k, position[63:32] - 13, 24);
        word_position[k][0] = position;
        word_position[k][1] = position;
        word_started[k] = 1'b1;
        word_from[k] = tdm_frames + 1;
      end
    end else if (frame <= 8) begin
      #(3000.0);
      for (int k = 0; k < WORD_FLOWS; k++) begin
        position = word_position[k][0];
        if (position[31:0] != 0) begin
          fail($sformatf("bench: flow %0d moved off whole samples while averaging", WORD_FLOW + k));
        end
        word_sum[k] += int'($signed(loop_q(position[63:32] - 16, position)));
        word_averaged[k]++;
        if (word_averaged[k] == 8) begin
          word_set_point[k] = word_sum[k] >>> 3;
        end
        word_queue(k, position[63:32] - 16, 27);
      end
    end else if (trial < WORD_TRIALS) begin
      word_trial(trial % 4, real'(WORD_EARLIEST + 2 * trial), 4000.0, trial % 8 == 7);
      word_trial(4 + trial % 4, real'(WORD_EARLIEST + 2 * (WORD_TRIALS - 1 - trial) + 1), 12000.0, trial % 8 == 3);
    end
    @(frame_done);
    word_check(tdm_frames);
  end

  resolved = 0;
  for (int s = 0; s < 2; s++) begin
    resolved += word_outcomes[s][0] + word_outcomes[s][1];
    note($sformatf("LOOP 0x%08h to 0x%08h at a header: %0d packets took the old word, %0d the new one, %0d neither",
                   s == 0 ? LOOP_WIDE : LOOP_NARROW, s == 0 ? LOOP_NARROW : LOOP_WIDE, word_outcomes[s][0],
                   word_outcomes[s][1], word_outcomes[s][2]));
  end
  note($sformatf("LOOP writes captured %0.1f to %0.1f core cycles after the header's last byte", word_offset_low,
                 word_offset_high));
  if (word_outcomes[0][2] + word_outcomes[1][2] == 0) begin
    for (int s = 0; s < 2; s++) begin
      if (word_outcomes[s][0] == 0 || word_outcomes[s][1] == 0) begin
        fail($sformatf("bench: the LOOP writes of slot %0d never fell both before and after the packet's decision", s));
      end
    end
    if (resolved < 2 * WORD_TRIALS - 8) begin
      fail($sformatf("bench: only %0d of %0d LOOP trials were decided", resolved, 2 * WORD_TRIALS));
    end
  end
endtask

// Flow 0 streams 16 channels from channel 0. Flow 3 owns no channel (first 10, C = 0) and flow 4
// ends at channel 64. Their fills come while flow 0 holds its samples 0 and 1 (mod 128) unplayed,
// which lie in word 0 of channel 10, where an empty fill would write first, and of channel 0,
// which is where a write to "channel 64" one past flow 4's range would land.
localparam int EMPTY_FLOW = 3;
localparam int EDGE_FLOW = 4;

bit [31:0] empty_target [4];
bit empty_armed [4];
int empty_hits;

function automatic void empty_check(int frame);
  bit [31:0] position;
  bit [23:0] expected;
  int channel;
  position = read_position(0, frame - 1);
  for (int i = 0; i < 4; i++) begin
    if (!empty_armed[i] || position != empty_target[i]) begin
      continue;
    end
    for (int j = 0; j < 2; j++) begin
      channel = j == 0 ? 10 : 0;
      expected = delay_filter(sample_value(channel, position, sender_salt[0]));
      empty_hits++;
      if (tdm_values[channel] != expected) begin
        fail($sformatf("channel %0d played 0x%06h for sample %0d of flow 0 (n mod 128 = %0d), expected 0x%06h%s", channel,
                       tdm_values[channel], position, position[6:0], expected,
                       ": a fill of a flow that does not own the channel wrote into it"));
      end
    end
  end
endfunction

task automatic test_empty_fill();
  bit [31:0] plan;
  bit [31:0] position;
  real spacing [5];
  int gap;
  int step;
  int stage;
  int enable_frame;
  int first_frame;
  int last_frame;
  int edge_trials;

  restart_count = 8;
  spi_write(REG_RESTART, 32'd8);
  for (int i = 0; i < 4; i++) begin
    empty_target[i] = 0;
    empty_armed[i] = 1'b0;
  end
  empty_hits = 0;

  // flow 0 reads 8 samples below a multiple of 128 in frame `plan`; its first packet carries 16
  // samples, so that the held ones reach that far by then
  plan = current_time + 6;
  flow_first[0] = 0;
  flow_count[0] = 16;
  flow_offset[0] = 32'h1000_0000 + 32'(clamped_link()) - 8 - plan;
  sender_skew[0] = 0;
  sender_limit[0] = 16;
  flow_first[EMPTY_FLOW] = 10;
  flow_count[EMPTY_FLOW] = 0;
  flow_offset[EMPTY_FLOW] = 0;
  flow_first[EDGE_FLOW] = 60;
  flow_count[EDGE_FLOW] = 4;
  flow_configure(0);
  flow_enable(0);
  flow_configure(EMPTY_FLOW);
  flow_configure(EDGE_FLOW);
  wait_mid_frame();
  sender_start(0, 1, 0, current_time);
  sender_next[0] = sender_now(0, current_time) - 15;
  tick_now();
  clear_verified();
  if (signed_diff(current_time, plan) >= 0) begin
    fail("bench: flow 0 started too late for its planned frame");
  end

  // one packet of flow 0 in the middle of each frame, then this frame's step
  spacing = '{0.0, 1200.0, 1600.0, 1700.0, 1800.0};
  stage = 0;
  enable_frame = NEVER;
  first_frame = NEVER;
  last_frame = NEVER;
  edge_trials = 0;
  step = 0;
  while (tdm_frames < last_frame) begin
    @(frame_done);
    empty_check(tdm_frames);
    wait_mid_frame();
    tick_now();
    #(1500.0);
    if (stage == 0 && signed_diff(current_time, plan) > 0) begin
      fail("bench: the frame planned for flow 3's enable passed");
      last_frame = tdm_frames + 1;
    end else if (stage == 0 && current_time == plan) begin
      position = current_time + flow_delta[0];
      gap = int'((32'd0 - position) & 32'd127);
      if (gap != 8) begin
        fail($sformatf("bench: flow 0 reads %0d samples below a multiple of 128, not 8", gap));
      end
      empty_target[0] = position + gap;
      empty_target[1] = position + gap + 1;
      empty_armed[0] = 1'b1;
      empty_armed[1] = 1'b1;
      note($sformatf("enable of flow %0d (no channels) while flow 0 holds samples %0d and %0d unplayed", EMPTY_FLOW,
                     empty_target[0], empty_target[1]));
      flow_enable(EMPTY_FLOW);
      enable_frame = tdm_frames;
      stage = 1;
    end else if (stage == 1) begin
      send_packet(EMPTY_FLOW, current_time + flow_offset[EMPTY_FLOW], 0);
      first_frame = tdm_frames;
      stage = 2;
    end else if (stage == 2) begin
      // flow 4's fill stopped by a disable at points up to its end, and once run to its end
      if (edge_trials < 5) begin
        flow_enable(EDGE_FLOW, 1'b0);
        #(spacing[edge_trials]);
        flow_disable(EDGE_FLOW);
      end else begin
        flow_enable(EDGE_FLOW);
        flow_disable(EDGE_FLOW);
        stage = 3;
      end
      edge_trials++;
    end else if (stage == 3 && tdm_frames >= first_frame + 6 && tdm_frames >= enable_frame + 8) begin
      // Steps of n and then 8 take flow 3 past a silence count of 128 in place of 128 frames.
      // The second is small, so that its trailing zero writes are over when the fill starts, and
      // n puts flow 0's samples 0 and 1 (mod 128) just ahead of its read position by then.
      position = current_time + flow_delta[0] + 4 + 8;
      step = -1;
      for (int g = 3; g <= 7 && step < 0; g++) begin
        gap = int'((32'd0 - (position + 32'(g))) & 32'd127);
        if (flow_silence[EMPTY_FLOW] + 3 + gap <= 126 && flow_silence[EMPTY_FLOW] + 5 + gap + 8 >= 130) begin
          step = gap;
          gap = g;
        end
      end
      if (step < 0) begin
        fail("bench: no pair of ts_sync steps brings flow 3 alone to its silence fill");
        last_frame = tdm_frames + 1;
      end else begin
        empty_target[2] = position + 32'(step) + 32'(gap);
        empty_target[3] = empty_target[2] + 1;
        empty_armed[2] = 1'b1;
        empty_armed[3] = 1'b1;
        note($sformatf("steps of %0d and 8 bring flow %0d to its silence fill while flow 0 holds samples %0d and %0d unplayed",
                       step, EMPTY_FLOW, empty_target[2], empty_target[3]));
        spi_write(REG_SYNC_TIME, current_time + 1 + 32'(step));
        spi_write(REG_SYNC_CTRL, 32'd1);
        last_frame = tdm_frames + 8 + gap;
        stage = 4;
      end
    end else if (stage == 4 || stage == 6) begin
      ts_sync = 1'b1;
      #(200.0);
      ts_sync = 1'b0;
      pending_step = 32'(stage == 4 ? step : 8);
      pending_step_valid = 1'b1;
      stage++;
    end else if (stage == 5) begin
      spi_write(REG_SYNC_TIME, current_time + 1 + 8);
      spi_write(REG_SYNC_CTRL, 32'd1);
      stage = 6;
    end
  end
  check_counters("empty fill");
  require_verified(0, 15, "empty fill");
  if (empty_hits != 8) begin
    fail($sformatf("bench: %0d of 8 outputs at samples 0 and 1 (mod 128) checked", empty_hits));
  end
endtask

// Flows 0 to 3 take a first packet with a LINK_OFFSET write in one frame and a packet out of the
// window with a RESTART write in the next. The first packet lies inside the new link offset's
// window and outside the old one's, so the old value places it from the packet, the new one from
// local time, and a mix of the two elsewhere. RESTART changes between 1 and 2, which restart a
// flow whose count is 0 or keep it. The two reads that a first packet can make of LINK_OFFSET may
// lie one cycle apart, so a sweep in steps of four cycles is followed by one in quarter cycles
// over the span in which the outcome changed.
localparam int LINK_FLOWS = 4;
localparam int LINK_CHANNEL = 40;
localparam int LINK_COARSE = 15;
localparam int LINK_FINE = 13;
localparam int LINK_WAITING = 0;
localparam int LINK_RUNNING = 1;

bit [31:0] link_now;
bit [31:0] restart_now;
int link_state [LINK_FLOWS];
int link_started [LINK_FLOWS];
int link_count [LINK_FLOWS];
bit link_open [LINK_FLOWS];
int link_open_frame [LINK_FLOWS];
bit [31:0] link_position [LINK_FLOWS][2];
bit [31:0] link_old [LINK_FLOWS];
real link_offset_seen [LINK_FLOWS];
real link_plan [64];
int link_planned;
real link_latest_new;
real link_earliest_old;
int link_outcomes [2][3];
int restart_outcomes [2][3];
int restarts_seen;

function automatic bit [23:0] link_output(int j, bit [31:0] position);
  return delay_filter(sample_value(LINK_CHANNEL + j, position, 77 + j));
endfunction

// outputs of the first frame after each first packet, played in the frame after it
function automatic void link_check(int frame);
  bit [23:0] seen;
  int direction;
  for (int j = 0; j < LINK_FLOWS; j++) begin
    if (!link_open[j] || frame != link_open_frame[j] + 2) begin
      continue;
    end
    link_open[j] = 1'b0;
    seen = tdm_values[LINK_CHANNEL + j];
    direction = link_old[j] == 17 ? 0 : 1;
    if (seen == link_output(j, link_position[j][0])) begin
      link_outcomes[direction][0]++;
      link_earliest_old = link_offset_seen[j] < link_earliest_old ? link_offset_seen[j] : link_earliest_old;
    end else if (seen == link_output(j, link_position[j][1])) begin
      link_outcomes[direction][1]++;
      link_latest_new = link_offset_seen[j] > link_latest_new ? link_offset_seen[j] : link_latest_new;
    end else begin
      link_outcomes[direction][2]++;
      fail({$sformatf("flow %0d: LINK_OFFSET %0d written over %0d, last bit %0.1f core cycles after the header's last byte ",
                      j, link_old[j] == 17 ? 111 : 17, link_old[j], link_offset_seen[j]),
            $sformatf("of a first packet, gives neither value's read position: output 0x%06h, expected 0x%06h ", seen,
                      link_output(j, link_position[j][0])),
            $sformatf("(position %0d) or 0x%06h (position %0d)", link_position[j][0], link_output(j, link_position[j][1]),
                      link_position[j][1])});
    end
  end
endfunction

task automatic link_send(int j, bit [31:0] ts, int samples);
  for (int i = 0; i < samples; i++) begin
    payload[i] = sample_value(LINK_CHANNEL + j, ts + i, 77 + j);
  end
  build_frame(flow_ip[j], flow_port[j], flow_pt[j], ts, samples, 1'b0, 0, -1);
  queue_frame();
endtask

task automatic test_link_restart();
  bit [31:0] running;
  bit [31:0] restarts_before;
  bit [31:0] restarts_after;
  bit [31:0] position;
  bit [31:0] old_value [2];
  real offset_seen [2];
  real header;
  real header_ns;
  int chosen [2];
  int trial;
  int restart_trial;
  int drain;
  int f;
  int samples;
  real low;
  real high;
  bit any_open;
  bit restart_old;
  bit restart_new;
  bit restarted;

  for (int s = 0; s < 2; s++) begin
    for (int o = 0; o < 3; o++) begin
      link_outcomes[s][o] = 0;
      restart_outcomes[s][o] = 0;
    end
  end
  restarts_seen = 0;
  spi_write(REG_LINK_OFFSET, 32'd17);
  link_now = 17;
  spi_write(REG_RESTART, 32'd1);
  restart_now = 1;
  spi_read(REG_CNT_ACCEPTED + 16'(CNT_RESTART), restarts_before);
  for (int j = 0; j < LINK_FLOWS; j++) begin
    flow_first[j] = LINK_CHANNEL + j;
    flow_count[j] = 1;
    flow_offset[j] = 32'h0300_0000 * (j + 1);
    flow_configure(j);
    flow_enable(j, 1'b0);
    link_state[j] = LINK_WAITING;
    link_started[j] = -1;
    link_count[j] = 0;
    link_open[j] = 1'b0;
    link_open_frame[j] = 0;
    link_old[j] = 0;
    link_offset_seen[j] = 0.0;
    link_position[j][0] = 0;
    link_position[j][1] = 0;
  end
  wait_fill_done();

  for (int i = 0; i < LINK_COARSE; i++) begin
    link_plan[i] = real'(WORD_EARLIEST + 4 * i);
  end
  link_planned = LINK_COARSE;
  link_latest_new = -1.0e9;
  link_earliest_old = 1.0e9;
  trial = 0;
  restart_trial = 0;
  drain = 0;
  while (trial < link_planned || drain < 3) begin
    @(frame_begin);

    // packets out of the window with RESTART writes
    chosen = '{-1, -1};
    for (int j = 0, n = 0; j < LINK_FLOWS && n < 2; j++) begin
      if (link_state[j] == LINK_RUNNING && link_started[j] < tdm_frames) begin
        chosen[n] = j;
        n++;
      end
    end
    for (int n = 0; n < 2; n++) begin
      if (chosen[n] < 0) begin
        continue;
      end
      f = chosen[n];
      old_value[n] = restart_now;
      restart_now = 3 - restart_now;
      timed_start(REG_RESTART, restart_now, real'(WORD_EARLIEST + restart_trial % 57), 2800.0 + 3000.0 * n,
                  1'b0, header);
      link_send(f, link_position[f][0] + 32'(tdm_frames - link_started[f]) + 1000, 2);
      timed_finish(header, offset_seen[n]);
      restart_trial++;
    end
    if (chosen[0] >= 0) begin
      spi_read(REG_FLOW_RUNNING, running);
    end
    for (int n = 0; n < 2; n++) begin
      if (chosen[n] < 0) begin
        continue;
      end
      f = chosen[n];
      restart_old = link_count[f] + 1 >= int'(old_value[n]);
      restart_new = link_count[f] + 1 >= int'(3 - old_value[n]);
      restarted = !running[f];
      if (restart_old != restart_new) begin
        if (restarted == restart_old) begin
          restart_outcomes[old_value[n] - 1][0]++;
        end else begin
          restart_outcomes[old_value[n] - 1][1]++;
        end
      end else if (restarted != restart_old) begin
        restart_outcomes[old_value[n] - 1][2]++;
        fail({$sformatf("flow %0d: RESTART %0d written over %0d, last bit %0.1f core cycles after the header's last byte ",
                        f, 3 - old_value[n], old_value[n], offset_seen[n]),
              $sformatf("of a packet out of the window, %s the flow, whose count was %0d",
                        restarted ? "restarts" : "does not restart", link_count[f])});
      end
      if (restarted) begin
        restarts_seen++;
        link_state[f] = LINK_WAITING;
        link_count[f] = 0;
      end else begin
        link_count[f]++;
      end
      link_started[f] = tdm_frames;
    end

    // slots 40 to 43 played
    if ($realtime < frame_start_ns + 10600.0) begin
      #(frame_start_ns + 10600.0 - $realtime);
    end
    link_check(tdm_frames);

    // first packets with LINK_OFFSET writes, the second write while the first frame is still sent
    chosen = '{-1, -1};
    for (int j = 0, n = 0; j < LINK_FLOWS && n < 2; j++) begin
      if (link_state[j] == LINK_WAITING && link_started[j] < tdm_frames && !link_open[j]) begin
        chosen[n] = j;
        n++;
      end
    end
    header_ns = 13000.0;
    any_open = 1'b0;
    for (int j = 0; j < LINK_FLOWS; j++) begin
      any_open |= link_open[j];
    end
    if (trial == LINK_COARSE && link_planned == LINK_COARSE && !any_open) begin
      low = link_latest_new < link_earliest_old ? link_latest_new : link_earliest_old;
      high = link_latest_new < link_earliest_old ? link_earliest_old : link_latest_new;
      if (low < real'(WORD_EARLIEST) || high > real'(WORD_EARLIEST + 4 * (LINK_COARSE - 1))) begin
        low = real'(WORD_EARLIEST);
        high = real'(WORD_EARLIEST + 4 * (LINK_COARSE - 1));
      end
      note($sformatf("LINK_OFFSET outcomes change between %0.1f and %0.1f cycles after the header", low, high));
      low -= 1.0;
      high += 1.0;
      for (int i = 0; i < 2 * LINK_FINE; i++) begin
        link_plan[link_planned + i] = low + (high - low) * real'(i / 2) / real'(LINK_FINE - 1);
      end
      link_planned += 2 * LINK_FINE;
    end
    for (int n = 0; n < 2; n++) begin
      if (chosen[n] < 0 || trial >= link_planned || (trial == LINK_COARSE && link_planned == LINK_COARSE)) begin
        continue;
      end
      f = chosen[n];
      old_value[n] = link_now;
      link_now = link_now == 17 ? 111 : 17;
      timed_start(REG_LINK_OFFSET, link_now, link_plan[trial], header_ns, n == 1, header);
      position = current_time + flow_offset[f];
      if (old_value[n] == 17) begin
        link_position[f][0] = position - 47;
        link_position[f][1] = position - 111;
        position = position - 124;
        samples = 94;
      end else begin
        link_position[f][0] = position - 18;
        link_position[f][1] = position - 17;
        position = position - 29;
        samples = 122;
      end
      link_send(f, position, samples);
      pkt_steady = 1'b0;
      header_ns = header - frame_start_ns + 2.0 * pkt_half * real'(3 * samples + 12) + 600.0;
      timed_finish(header, link_offset_seen[f]);
      link_old[f] = old_value[n];
      link_open[f] = 1'b1;
      link_open_frame[f] = tdm_frames;
      link_state[f] = LINK_RUNNING;
      link_started[f] = tdm_frames;
      link_count[f] = 0;
      trial++;
    end
    if (trial >= link_planned && link_planned > LINK_COARSE) begin
      drain++;
    end
  end

  spi_read(REG_CNT_ACCEPTED + 16'(CNT_RESTART), restarts_after);
  check_equal("CNT_RESTART over the RESTART trials", restarts_after - restarts_before, restarts_seen);
  for (int s = 0; s < 2; s++) begin
    note($sformatf("LINK_OFFSET %0d to %0d at a first packet: %0d took the old value, %0d the new one, %0d neither",
                   s == 0 ? 17 : 111, s == 0 ? 111 : 17, link_outcomes[s][0], link_outcomes[s][1], link_outcomes[s][2]));
    note($sformatf("RESTART %0d to %0d at a packet out of the window: %0d took the old value, %0d the new one, %0d neither",
                   s + 1, 2 - s, restart_outcomes[s][0], restart_outcomes[s][1], restart_outcomes[s][2]));
  end
  if (link_outcomes[0][2] + link_outcomes[1][2] + restart_outcomes[0][2] + restart_outcomes[1][2] == 0) begin
    for (int s = 0; s < 2; s++) begin
      if (link_outcomes[s][0] == 0 || link_outcomes[s][1] == 0) begin
        fail($sformatf("bench: LINK_OFFSET writes over %0d never fell both before and after a first packet's decision",
                       s == 0 ? 17 : 111));
      end
      if (restart_outcomes[s][0] == 0 || restart_outcomes[s][1] == 0) begin
        fail($sformatf("bench: RESTART writes over %0d never fell both before and after a packet's decision", s + 1));
      end
    end
  end
endtask
