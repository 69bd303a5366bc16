// runs that stream samples and check the TDM outputs

// phase 0 holds the delay filter; phases 1 and 31 are zero, so that a read position fraction
// that drifts by more than 1/32 sample from zero shows as a silent output
task automatic load_phase_guards();
  real run_half;
  run_half = pkt_half;
  pkt_half = 20.0;
  for (int i = 0; i < 32; i++) begin
    spi_buffer[i] = 0;
  end
  spi_write_burst(REG_COEF + 16'h0020, 32);
  spi_write_burst(REG_COEF + 16'h03e0, 32);
  pkt_half = run_half;
endtask

task automatic start_flow(int f, int every, int phase);
  flow_configure(f);
  flow_enable(f);
  wait_mid_frame();
  sender_start(f, every, phase, current_time);
  tick_now();
endtask

task automatic test_workload();
  bit [31:0] cycles;
  bit [31:0] start;
  int flows;
  int channels;
  real peak_ns;
  watchdog_us = 6000.0;
  chip_start(24, LOOP_FIXED, 1'b0);
  load_coefficients("tests/cases/coef_delay.hex", 32);
  note("coefficients loaded");
  for (int f = 0; f < flow_total; f++) begin
    flow_offset[f] = mix32(32'(f) + 32'd77);
    flow_first[f] = 4 * f;
    flow_count[f] = 4;
    flow_configure(f);
  end
  for (int f = 0; f < flow_total; f++) begin
    flow_enable(f, 1'b0);
  end
  wait_fill_done();
  spi_read(REG_FRAME_CYCLES, cycles);

  // first packets of all flows inside one frame, one sample each
  wait_mid_frame(2000.0);
  start = current_time;
  for (int f = 0; f < flow_total; f++) begin
    sender_on[f] = 1'b1;
    sender_every[f] = 4;
    sender_phase[f] = f % 4;
    sender_next[f] = sender_now(f, start);
    send_packet(f, sender_next[f], 1);
    sender_next[f] = sender_next[f] + 1;
  end
  wait_packets_sent();

  // The samples between the fifth read position and each first packet follow at once, so that
  // every channel plays received samples from the fifth frame on instead of after the 24 frames of
  // the link offset. They are all written within three frames.
  for (int f = 0; f < flow_total; f++) begin
    send_packet(f, start + flow_delta[f] + 4, 20);
  end
  @(frame_begin);
  peak_ns = frame_start_ns;
  run_frames(14);
  spi_read(REG_FRAME_CYCLES, cycles);
  check_counters("workload");
  flows = 0;
  channels = 0;
  for (int c = 0; c < 64; c++) begin
    if (verified_frames[c] >= 8) begin
      channels++;
    end
  end
  for (int f = 0; f < flow_total; f++) begin
    if (flow_verified(f, 8)) begin
      flows++;
    end
  end
  note($sformatf("frames checked %0d, mismatches %0d, FRAME_CYCLES 0x%08h", frames_checked, mismatches, cycles));
  if (cycles[11:0] == 0) begin
    fail("FRAME_CYCLES reads zero after the peak workload");
  end
  $display("FIGURE frame_cycles %0d", cycles[11:0]);
  $display("FIGURE channels %0d", channels);
  $display("FIGURE flows %0d", flows);
  $display("FIGURE peak_start_ns %0d", longint'(peak_ns));
  if (flows != 16 || channels != 64) begin
    fail($sformatf("only %0d flows and %0d channels verified streaming", flows, channels));
  end
endtask

task automatic test_reorder();
  bit [31:0] now;
  bit [31:0] position;
  watchdog_us = 4000.0;
  chip_start(17);
  load_phase_guards();
  flow_first[1] = 8;
  flow_count[1] = 2;
  start_flow(0, 2, 0);
  start_flow(1, 2, 1);
  run_frames(4);
  sender_on[0] = 1'b0;

  // reordered pairs: samples of the later packet arrive first
  for (int k = 0; k < 4; k++) begin
    wait_mid_frame();
    send_packet(0, sender_next[0] + 4, 4);
    send_packet(0, sender_next[0], 4);
    sender_next[0] = sender_next[0] + 8;
    tick_now();
  end

  // duplicates, one of them a frame later
  for (int k = 0; k < 3; k++) begin
    wait_mid_frame();
    send_packet(0, sender_next[0], 4);
    send_packet(0, sender_next[0], 4);
    position = sender_next[0];
    sender_next[0] = sender_next[0] + 4;
    tick_now();
    wait_mid_frame();
    send_packet(0, position, 2);
    tick_now();
  end

  // late, early, and a packet that straddles the late edge, each with other sample values
  wait_mid_frame();
  now = current_time;
  position = now + flow_delta[0];
  send_packet(0, position - 30, 6, 99);
  send_packet(0, position + 111, 4, 98);
  send_packet(0, position - 16, 6, 97);
  send_packet(0, position + 108, 5, 96);
  tick_now();

  // back to normal order, with the sender going on from the last reordered sample, about 33
  // samples ahead of local time
  sender_skew[0] = sender_next[0] - 1 - sender_now(0, current_time);
  sender_on[0] = 1'b1;
  run_frames(18);
  check_counters("reorder");
  require_verified(0, 14, "reorder");
  require_verified(1, 14, "reorder");
endtask

task automatic test_offsets();
  watchdog_us = 4000.0;
  chip_start(17, LOOP_RESET);
  load_phase_guards();
  flow_offset[0] = 0;
  flow_offset[1] = 32'h12345678;
  flow_offset[2] = 32'hffffffe8 - current_time;
  flow_offset[3] = 32'h00abcdef;
  sender_skew[3] = 32'h20000000;
  flow_offset[4] = 32'h7ffffff0;
  sender_limit[4] = 24;
  for (int f = 0; f < 5; f++) begin
    flow_configure(f);
    flow_enable(f, 1'b0);
  end
  wait_fill_done();
  for (int f = 0; f < 4; f++) begin
    wait_mid_frame();
    sender_start(f, 2, f, current_time);
    tick_now();
  end

  // first packet 16 samples late, then on time
  wait_mid_frame();
  sender_on[4] = 1'b1;
  sender_every[4] = 2;
  sender_phase[4] = 0;
  send_packet(4, sender_now(4, current_time) - 19, 4);
  sender_next[4] = sender_now(4, current_time) + 1;
  tick_now();
  run_frames(30);
  check_counters("offsets");
  for (int f = 0; f < 5; f++) begin
    require_verified(f, 12, "offsets");
  end
  if (flow_delta[3] == flow_offset[3] - 17) begin
    fail("flow 3 kept its configured offset although its first packet was outside that window");
  end
  if (flow_delta[4] != flow_offset[4] - 17) begin
    fail("flow 4 did not start at its link offset");
  end

  // the running flows keep their read positions when the link offset changes
  link_offset = 32;
  spi_write(REG_LINK_OFFSET, 32'd32);
  first_packets_at_boundary();
endtask

// First packets whose last header byte reaches the pin just early enough for the latest hand-over
// to clock recovery that the interface allows to fall in the last cycles of a frame. Each must
// take the local time of that frame, which shows in the read position of its first output.
task automatic first_packets_at_boundary();
  int csrc [5];
  int extension [5];
  int f;
  int header_bytes;
  real bound_ns;
  real boundary_ns;
  real lead_ns;
  pkt_steady = 1'b1;

  // the last extension holds only its own header word
  csrc = '{0, 1, 2, 1, 0};
  extension = '{-1, -1, -1, 2, 0};
  for (int i = 0; i < 5; i++) begin
    f = 5 + i;
    flow_count[f] = 1;
    flow_alt[f] = 1'b1;
    flow_configure(f);
    flow_enable(f, 1'b0);
  end
  wait_fill_done();

  // one pkt_clk period and four core cycles, whatever the CSRC count and extension
  bound_ns = 2.0 * pkt_half + 4.0 * 2.0 * core_half;
  for (int i = 0; i < 5; i++) begin
    f = 5 + i;
    header_bytes = 54 + 4 * csrc[i] + (extension[i] >= 0 ? 4 + 4 * extension[i] : 0);
    @(frame_begin);
    boundary_ns = frame_start_ns + 2560.0 * 2.0 * core_half;

    // the driver takes the frame on the pkt_clk edge after the one that queues it, and the pin
    // takes each byte one edge after it is driven
    #(boundary_ns - bound_ns - 1.0 - 2.0 * pkt_half * (header_bytes + 2) - $realtime);
    @(posedge pkt_clk);
    #1.0;
    pin_mark = header_bytes - 1;

    // samples T - 40 to T hold the first read position T - 32 that the link offset of 32 gives,
    // and its neighbours, so that a hand-over one frame late shows as a shifted output
    send_packet(f, sender_now(f, current_time) - 40, 41, -1, 1'b0, csrc[i], extension[i]);
    while (pin_mark >= 0) begin
      `BENCH_CHANGE;
    end
    lead_ns = boundary_ns - pin_mark_ns - bound_ns;
    note($sformatf("flow %0d (%0d CSRC, %0d extension words): latest hand-over %0.1f ns before the frame boundary", f,
                   csrc[i], extension[i] < 0 ? 0 : extension[i] + 1, lead_ns));
    if (lead_ns < 0.5 || lead_ns > 1.5 + 2.0 * pkt_half) begin
      fail($sformatf("bench: last header byte of flow %0d placed %0.1f ns off its target", f, lead_ns));
    end
  end
  wait_frames(5);
  for (int i = 0; i < 5; i++) begin
    f = 5 + i;
    require_verified(f, 2, "first packet at the latest hand-over");
    if (flow_alt_state[f] == 0) begin
      fail($sformatf("bench: flow %0d never showed which frame it started in", f));
    end
  end
  check_counters("offsets first packets at a frame boundary");
endtask

task automatic test_restart();
  watchdog_us = 5000.0;
  chip_start(17);
  load_phase_guards();
  restart_count = 3;
  spi_write(REG_RESTART, 32'd3);
  // samples sent three frames ahead of the read position, so that a flow plays soon after it starts
  sender_skew[0] = -14;
  start_flow(0, 2, 0);
  // flow 1 takes the top channels, so that their zero writes after its disable are needed
  flow_first[1] = 60;
  start_flow(1, 2, 1);
  run_frames(8);
  require_verified(0, 2, "restart before");

  // sender restart with a new timestamp base, 2^30 - 18 away: the new stream's first taps fall on
  // halves that hold old samples with the same tag, which only the restart's zero fill removes
  clear_verified();
  restart_hits = 0;
  sender_skew[0] = 32'h40000000 - 18;
  sender_next[0] = sender_now(0, current_time) - 1;
  run_frames(20);
  require_verified(0, 2, "restart after the new base");
  if (expected_counters[CNT_RESTART] != 1) begin
    fail($sformatf("bench: %0d restarts predicted", expected_counters[CNT_RESTART]));
  end
  note($sformatf("restart: %0d outputs where the old stream would play without the zero fill", restart_hits));
  if (restart_hits == 0) begin
    fail("bench: the restart case never reads a half that only the zero fill clears");
  end

  // drift, then disable and enable again: the channels go silent and the flow is acquired anew
  sender_skew[0] = sender_skew[0] + 30;
  run_frames(6);
  wait_mid_frame();
  flow_disable(0);
  clear_verified();
  run_frames(6);
  for (int c = 0; c < 4; c++) begin
    if (nonzero_frames[c] > 2) begin
      fail($sformatf("disabled flow: channel %0d nonzero in %0d frames", c, nonzero_frames[c]));
    end
  end
  // the configured offset now follows the sender's new base
  flow_offset[0] = flow_offset[0] + sender_skew[0] + 14;
  sender_skew[0] = -14;
  flow_configure(0);
  flow_enable(0);
  wait_mid_frame();
  sender_start(0, 2, 0, current_time);
  tick_now();
  run_frames(6);
  require_verified(0, 2, "restart after enable");

  // fewer channels
  wait_mid_frame();
  flow_disable(0);
  flow_count[0] = 2;
  flow_configure(0);
  flow_enable(0);
  wait_frames(2);
  clear_verified();
  wait_mid_frame();
  sender_start(0, 2, 0, current_time);
  tick_now();
  run_frames(6);
  require_verified(0, 2, "restart with two channels");
  if (nonzero_frames[2] + nonzero_frames[3] != 0) begin
    fail("channels dropped from a flow still play");
  end

  // a first packet whose last sample lies exactly on the early edge of the configured start keeps
  // that start
  flow_first[2] = 16;
  flow_count[2] = 2;
  flow_offset[2] = 32'h00005555;
  flow_configure(2);
  flow_enable(2);
  wait_mid_frame();
  send_packet(2, current_time + flow_offset[2] - 17 - 13, 124);
  if (flow_delta[2] != flow_offset[2] - 17) begin
    fail("bench: flow 2 did not start from its configured offset");
  end
  clear_verified();
  run_frames(4);
  require_verified(2, 2, "first packet on the early edge");
  flow_disable(2);

  // a flow whose channels lie above a running flow's is disabled: its channels go silent
  wait_mid_frame();
  flow_disable(1);
  wait_frames(2);
  clear_verified();
  run_frames(5);
  for (int c = flow_first[1]; c < flow_first[1] + flow_count[1]; c++) begin
    if (nonzero_frames[c] != 0) begin
      fail($sformatf("channel %0d of a disabled flow above a running one still plays", c));
    end
  end

  // RESTART of 0 acts as 1: one packet out of the window restarts the flow, and a packet in the
  // same frame after the fill is not taken as a first packet while the flow is in the run mask
  restart_count = 0;
  spi_write(REG_RESTART, 32'd0);
  sender_on[0] = 1'b0;
  wait_mid_frame(1000.0);
  send_packet(0, sender_now(0, current_time) + 300, 2);
  #(9000.0);
  send_packet(0, sender_now(0, current_time), 2);
  run_frames(2);

  // a packet while the enable fill runs is dropped
  flow_disable(0);
  flow_enable(0, 1'b0);
  send_packet(0, sender_now(0, current_time), 2);
  wait_fill_done();
  wait_mid_frame();
  sender_start(0, 2, 0, current_time);
  tick_now();
  run_frames(4);
  require_verified(0, 2, "restart after a packet during the fill");

  // a restart, then a disable before any other header: the flow is left with no flag set
  sender_on[0] = 1'b0;
  wait_mid_frame();
  send_packet(0, sender_now(0, current_time) + 300, 2);
  wait_packets_sent();
  #(2000.0);
  wait_fill_done();
  flow_disable(0);
  spi_expect(REG_FLOW + 16'd5, 32'd0, 32'hf);
  check_counters("restart");
endtask

// ts_sync pulse in the next frame at offset_ns after its start; the step is taken at the frame
// boundary after it
task automatic sync_pulse(real offset_ns, int expected_step);
  @(frame_begin);
  #(offset_ns);
  ts_sync = 1'b1;
  #(200.0);
  ts_sync = 1'b0;
  if (expected_step != 0) begin
    pending_step = 32'(expected_step);
    pending_step_valid = 1'b1;
  end
endtask

// a packet of flow f whose header reaches clock recovery about lead_ns before the end of the
// current frame
task automatic send_before_boundary(int f, bit [31:0] ts, int samples, real lead_ns);
  real frame_ns;
  frame_ns = 2560.0 * 2.0 * core_half;
  #(frame_ns - ($realtime - frame_start_ns) - lead_ns - HEADER_NS);
  send_packet(f, ts, samples);
endtask

task automatic test_silence();
  bit [31:0] stepped;
  bit [31:0] position;
  watchdog_us = 4000.0;
  chip_start(17);
  load_phase_guards();
  // flow 0 reads in the first 128 samples of a tag period when the 2^31 step comes
  flow_offset[0] = 32'h00020000 + 60 + 17 - (current_time + 123 + 56);
  start_flow(0, 1, 0);
  for (int j = 1; j <= 3; j++) begin
    flow_first[j] = 3 + j;
    flow_count[j] = 1;
    flow_offset[j] = 32'h00004000;
    start_flow(j, 1, 0);
  end
  run_frames(6);

  // silence count at an accepted header: flows 1 to 3 fall silent one frame apart, and a step of
  // 123 brings each to a count of 127 in its own frame, at whose end it gets a packet that must
  // not be zeroed by a silence fill at the boundary
  sender_on[1] = 1'b0;
  run_frames(1);
  sender_on[2] = 1'b0;
  spi_write(REG_SYNC_TIME, current_time + 1 + 123);
  spi_write(REG_SYNC_CTRL, 32'd1);
  run_frames(1);
  sender_on[3] = 1'b0;
  #(2000.0);
  ts_sync = 1'b1;
  #(200.0);
  ts_sync = 1'b0;
  pending_step = 32'd123;
  pending_step_valid = 1'b1;
  pkt_steady = 1'b1;
  fork
    run_frames(22);
  join_none
  wait_frame();
  for (int j = 1; j <= 3; j++) begin
    @(frame_begin);
    send_before_boundary(j, sender_now(j, current_time) - 15, 16, 175.0 + 30.0 * (j - 1));
  end
  wait_senders_done();
  pkt_steady = 1'b0;
  for (int j = 1; j <= 3; j++) begin
    require_verified(j, 12, "silence count cleared by a header");
  end
  check_counters("silence count at a header");

  // 32768 samples of silence, emulated by a ts_sync step of local time
  sender_on[0] = 1'b0;
  run_frames(3);
  settle_in_frame();
  spi_write(REG_SYNC_TIME, current_time + 1 + 32768);
  spi_write(REG_SYNC_CTRL, 32'd1);
  sync_pulse(3000.0, 32768);
  wait_frames(2);
  spi_read(REG_SYNC_STEP, stepped);
  check_equal("SYNC_STEP after the silence step", stepped, 32768);
  spi_expect(REG_STATUS, 32'h8, 32'h8);
  spi_expect(REG_SYNC_CTRL, 32'h0, 32'h1);
  clear_verified();
  wait_mid_frame();
  sender_skew[0] = -14;
  sender_on[0] = 1'b1;
  sender_next[0] = sender_now(0, current_time) - 1;
  tick_now();
  run_frames(7);
  require_verified(0, 4, "silence after 32768 samples");
  check_counters("silence after 32768 samples");

  // 2^31 - 1 samples of silence: the next packet lies behind the old newest index as a signed
  // number, so only its replacement below the late edge keeps taps beyond the sender missing
  sender_on[0] = 1'b0;
  run_frames(2);
  position = current_time - 1 + flow_delta[0];
  note($sformatf("flow 0 reads at %0d in its tag period before the 2^31 step", position[14:0]));
  settle_in_frame();
  spi_write(REG_SYNC_TIME, current_time + 1 + 32'h7fffffff);
  spi_write(REG_SYNC_CTRL, 32'd1);
  sync_pulse(3000.0, 32'h7fffffff);
  wait_frames(2);
  newest_hits = 0;
  clear_verified();
  wait_mid_frame();
  sender_skew[0] = -14;
  sender_on[0] = 1'b1;
  sender_next[0] = sender_now(0, current_time) - 1;
  tick_now();
  run_frames(8);
  require_verified(0, 4, "silence after 2^31 - 1 samples");
  note($sformatf("silence: %0d taps beyond the newest index that a stale index would read as present", newest_hits));
  if (newest_hits == 0) begin
    fail("bench: the 2^31 silence case has no tap beyond the newest index on a present half");
  end
  check_counters("silence");
endtask

// wait until core cycle `cycle` of the current frame
task automatic wait_cycle(real cycle);
  #(cycle * 2.0 * core_half - ($realtime - frame_start_ns));
endtask

// the packets that the sender of flow f owes now, in one packet
function automatic void send_due(int f);
  int samples;
  samples = signed_diff(sender_now(f, current_time), sender_next[f]) + 1;
  if (samples > 0) begin
    send_packet(f, sender_next[f], samples);
    sender_next[f] = sender_next[f] + samples;
  end
endfunction

// Forward ts_sync steps against the trailing zero writes. Three flows of 16, 8 and 4 channels
// stream at the largest link offset, and every packet ends on the early edge of its window. After
// a step of n the zero writes clear the slots of the new read position + 112 - n to + 110.
localparam int STEP_FLOWS = 3;
localparam int TRIAL_LIMIT = 4;

int trial_total;
int trial_step [TRIAL_LIMIT];
bit trial_late_edge [TRIAL_LIMIT];
bit [31:0] trial_position [TRIAL_LIMIT][STEP_FLOWS];
bit [31:0] trial_low [TRIAL_LIMIT][STEP_FLOWS];
bit [31:0] trial_high [TRIAL_LIMIT][STEP_FLOWS];
int trial_checked [TRIAL_LIMIT][STEP_FLOWS];
int trial_zeroed [TRIAL_LIMIT][STEP_FLOWS];
int trial_wrong [TRIAL_LIMIT][STEP_FLOWS];
bit [127:0] trial_lost [TRIAL_LIMIT][STEP_FLOWS];
int stream_left;

// Flows 0 and 1 send 100 ns into a frame, after the sequencer has written their read positions.
// Flow 2 waits until 5 us, because its position is written only once flow 1's groups have begun,
// and a header read before that write would take the old window.
task automatic stream_frames();
  while (stream_left > 0) begin
    @(frame_begin);
    #(100.0);
    send_due(0);
    send_due(1);
    #(4900.0);
    send_due(2);
    stream_left--;
  end
endtask

// every output whose tap 15 falls on a sample that a trial's step frame received, against the
// sample as it was sent
task automatic watch_trials();
  int computed;
  bit [31:0] position;
  bit [23:0] expected;
  bit [23:0] seen;
  int c;
  forever begin
    @(frame_done);
    computed = tdm_frames - 1;
    for (int t = 0; t < trial_total; t++) begin
      for (int f = 0; f < STEP_FLOWS; f++) begin
        position = read_position(f, computed);
        if (!in_run_mask(f, computed) || signed_diff(position, trial_low[t][f]) < 0
            || signed_diff(position, trial_high[t][f]) > 0) begin
          continue;
        end
        for (int j = 0; j < flow_count[f]; j++) begin
          c = flow_first[f] + j;
          expected = delay_filter(sample_value(c, position, sender_salt[f]));
          seen = tdm_values[c];
          trial_checked[t][f]++;
          if (seen == expected) begin
            continue;
          end
          if (seen == 0) begin
            trial_zeroed[t][f]++;
            trial_lost[t][f][position - trial_position[t][f]] = 1'b1;
          end else begin
            trial_wrong[t][f]++;
          end
        end
      end
    end
  end
endtask

// one step of `step` samples, its ts_sync edge early or late in a frame
task automatic step_trial(int step, bit late_edge);
  int t;
  settle_in_frame();
  spi_write(REG_SYNC_TIME, current_time + 1 + step + (late_edge ? 1 : 0));
  sync_pulse(late_edge ? 16000.0 : 2000.0, step);
  @(frame_begin);
  t = trial_total;
  if (steps == 0 || step_frame[steps - 1] != tdm_frames || step_size[steps - 1] != step) begin
    fail($sformatf("bench: step of %0d not applied at the boundary of frame %0d", step, tdm_frames));
  end
  trial_step[t] = step;
  trial_late_edge[t] = late_edge;
  for (int f = 0; f < STEP_FLOWS; f++) begin
    trial_position[t][f] = read_position(f, tdm_frames) + 1 + step;
    trial_low[t][f] = sender_next[f];
    trial_high[t][f] = sender_now(f, current_time);
    trial_checked[t][f] = 0;
    trial_zeroed[t][f] = 0;
    trial_wrong[t][f] = 0;
    trial_lost[t][f] = 0;
    if (trial_high[t][f] != trial_position[t][f] + 110 || signed_diff(trial_high[t][f], trial_low[t][f]) != step) begin
      fail($sformatf("bench: flow %0d sends %0d to %0d in the step frame, new read position %0d", f,
                     trial_low[t][f], trial_high[t][f], trial_position[t][f]));
    end
  end
  trial_total++;
endtask

function automatic string lost_offsets(bit [127:0] lost);
  string text;
  text = "";
  for (int k = 0; k < 128; k++) begin
    if (lost[k]) begin
      text = {text, $sformatf(" +%0d", k)};
    end
  end
  return text;
endfunction

task automatic tssync_forward_steps();
  int losing;
  int offset_low;
  int ahead;
  int lowest;
  int step;
  string edge_name;
  string lost_text;

  // The flows before are disabled instead of a chip reset, which keeps the coefficients, the
  // phase guards and the slot map. Their last frames play before the channels change hands.
  for (int f = 0; f < flow_total; f++) begin
    flow_disable(f);
  end
  link_offset = 111;
  spi_write(REG_LINK_OFFSET, 32'd111);
  spi_write(REG_LOOP, LOOP_FIXED);
  wait_frames(2);
  clear_verified();
  trial_total = 0;
  for (int f = 0; f < STEP_FLOWS; f++) begin
    flow_first[f] = (f == 0) ? 0 : (f == 1) ? 16 : 24;
    flow_count[f] = 16 >> f;
    flow_offset[f] = 32'h00100000;
    sender_skew[f] = -1;
    flow_configure(f);
    flow_enable(f, 1'b0);
  end
  wait_fill_done();
  wait_mid_frame();
  for (int f = 0; f < STEP_FLOWS; f++) begin
    sender_start(f, 1, 0, current_time);
    send_due(f);
  end
  spi_write(REG_SYNC_CTRL, 32'd2);
  stream_left = 1 << 20;
  fork
    stream_frames();
    watch_trials();
  join_none
  wait_frames(3);

  // A step of 1 zeroes nothing inside the window. The step frame's headers reach clock recovery
  // after the read position write and before the zero writes, which hold them back.
  step_trial(1, 1'b0);
  step_trial(2, 1'b0);
  step_trial(3, 1'b1);
  step_trial(5, 1'b0);

  // Forward steps of up to 15, one a frame, bring the read position up to the first trial's
  // samples instead of 110 frames of streaming. Their zero writes clear only samples below that
  // position, so every trial sample still passes tap 15 one frame at a time.
  forever begin
    @(frame_begin);
    lowest = NEVER;
    for (int f = 0; f < STEP_FLOWS; f++) begin
      ahead = signed_diff(trial_low[0][f], read_position(f, tdm_frames) + step_of(f, tdm_frames));
      lowest = ahead < lowest ? ahead : lowest;
    end
    step = lowest - 4 > 15 ? 15 : lowest - 4;
    if (step < 1) begin
      break;
    end
    #(1000.0);
    spi_write(REG_SYNC_TIME, current_time + step);
    #(4000.0 - ($realtime - frame_start_ns));
    ts_sync = 1'b1;
    #(200.0);
    ts_sync = 1'b0;
    pending_step = 32'(step);
    pending_step_valid = 1'b1;
  end
  spi_write(REG_SYNC_CTRL, 32'd0);

  // the last trial's newest sample reaches tap 15, and plays one frame later
  ahead = signed_diff(trial_high[trial_total - 1][0], read_position(0, tdm_frames) + step_of(0, tdm_frames));
  wait_frames(ahead + 3);
  stream_left = 0;
  wait_packets_sent();

  losing = 0;
  for (int t = 0; t < trial_total; t++) begin
    for (int f = 0; f < STEP_FLOWS; f++) begin
      offset_low = signed_diff(trial_low[t][f], trial_position[t][f]);
      edge_name = "early";
      if (trial_late_edge[t]) begin
        edge_name = "late";
      end
      lost_text = "";
      if (trial_zeroed[t][f] > 0) begin
        lost_text = {" at", lost_offsets(trial_lost[t][f])};
      end
      note($sformatf("tssync step %0d, edge %s: flow %0d samples %0d to %0d (new read position +%0d to +%0d), %0d outputs, %0d zeroed%s",
                     trial_step[t], edge_name, f, trial_low[t][f], trial_high[t][f], offset_low,
                     offset_low + trial_step[t], trial_checked[t][f], trial_zeroed[t][f], lost_text));
      if (trial_checked[t][f] != (trial_step[t] + 1) * flow_count[f]) begin
        fail($sformatf("bench: step %0d flow %0d: %0d of %0d outputs checked", trial_step[t], f, trial_checked[t][f],
                       (trial_step[t] + 1) * flow_count[f]));
      end
      if (trial_zeroed[t][f] > 0 || trial_wrong[t][f] > 0) begin
        losing++;
        fail($sformatf("step %0d, flow %0d: %0d received samples played as zero, %0d wrong", trial_step[t], f,
                       trial_zeroed[t][f], trial_wrong[t][f]));
      end
    end
  end
  note($sformatf("tssync: %0d of %0d trial flows lost received samples", losing, trial_total * STEP_FLOWS));
  note($sformatf("tssync: %0d, %0d and %0d frames verified on the first channel of flows 0 to 2", verified_frames[flow_first[0]],
                 verified_frames[flow_first[1]], verified_frames[flow_first[2]]));
  for (int f = 0; f < STEP_FLOWS; f++) begin
    require_verified(f, 20, "tssync forward steps");
  end
  check_counters("tssync forward steps");
endtask

task automatic test_tssync();
  bit [31:0] capture;
  bit [31:0] media;
  bit [31:0] position;
  int trial;
  int step;
  watchdog_us = 9000.0;
  chip_start(17);
  load_phase_guards();
  // the step of 100 below lands the taps in the first 128 samples of a tag period, where a zero
  // word reads as a present zero
  flow_offset[0] = 32'h01000000 - 120;
  flow_offset[1] = flow_offset[0];
  sender_skew[0] = -14;
  sender_skew[1] = -14;
  start_flow(0, 1, 0);
  run_frames(8);

  // step forward by 5, early in a frame
  settle_in_frame();
  spi_write(REG_SYNC_TIME, current_time + 1 + 5);
  spi_write(REG_SYNC_CTRL, 32'd1);
  sync_pulse(2000.0, 5);
  wait_mid_frame();
  spi_read(REG_SYNC_CAPTURE, capture);
  if (capture[11:0] < 200 || capture[11:0] > 320) begin
    fail($sformatf("SYNC_CAPTURE %0d, expected near 250 cycles", capture[11:0]));
  end
  spi_expect(REG_SYNC_STEP, 32'd5);
  spi_expect(REG_SYNC_CTRL, 32'd0, 32'h1);
  spi_read(REG_MEDIA_TIME, media);
  check_equal("MEDIA_TIME after a step of 5", media, current_time);

  // a flow started after the step plays the same timestamps as the one stepped with local time
  flow_first[1] = 8;
  start_flow(1, 2, 1);
  run_frames(8);
  if (flow_delta[0] != flow_delta[1]) begin
    fail("bench: flows 0 and 1 do not share their read positions");
  end
  require_verified(1, 3, "tssync started after the step");
  require_verified(0, 8, "tssync stepped flow");

  // step back by 3, late in a frame (the edge rounds to the next sample)
  settle_in_frame();
  spi_write(REG_SYNC_TIME, current_time + 1 - 3 + 1);
  spi_write(REG_SYNC_CTRL, 32'd1);
  sync_pulse(16000.0, -3);
  run_frames(3);
  spi_expect(REG_SYNC_STEP, 32'hfffffffd);

  // an edge at the expected time takes no step, and the one-shot arm clears
  settle_in_frame();
  spi_write(REG_SYNC_TIME, current_time + 1);
  spi_write(REG_SYNC_CTRL, 32'd1);
  sync_pulse(2000.0, 0);
  run_frames(1);
  spi_expect(REG_SYNC_STEP, 32'hfffffffd);
  spi_expect(REG_SYNC_CTRL, 32'd0, 32'h1);
  spi_read(REG_MEDIA_TIME, media);
  check_equal("MEDIA_TIME after an edge on time", media, current_time);

  // continuous mode: every edge aligns, without arming
  spi_write(REG_SYNC_CTRL, 32'd2);
  settle_in_frame();
  spi_write(REG_SYNC_TIME, current_time + 1 + 8);
  sync_pulse(2000.0, 8);
  run_frames(2);
  settle_in_frame();
  spi_write(REG_SYNC_TIME, current_time + 1 + 12);
  sync_pulse(2000.0, 12);
  run_frames(3);
  spi_expect(REG_SYNC_STEP, 32'd12);
  spi_read(REG_MEDIA_TIME, media);
  check_equal("MEDIA_TIME after continuous steps", media, current_time);
  spi_expect(REG_STATUS, 32'h8, 32'h8);
  spi_expect(REG_STATUS, 32'h0, 32'h8);
  run_frames(6);
  check_counters("tssync steps");

  // trailing zero writes: a step of 100 jumps the taps over halves whose samples were received and
  // zeroed behind the read position; the next packet leaves a gap below its samples, and the taps in
  // that gap read those zero words as present zeros instead of stale samples
  sender_on[0] = 1'b0;
  sender_on[1] = 1'b0;
  scrub_hits = 0;
  settle_in_frame();
  position = read_position(0, tdm_frames);
  note($sformatf("flow 0 reads at %0d in its tag period before the step of 100", position[14:0]));
  spi_write(REG_SYNC_TIME, current_time + 1 + 100);
  sync_pulse(2000.0, 100);
  @(frame_begin);
  #(3000.0);
  position = read_position(0, tdm_frames) + 1 + step_of(0, tdm_frames);
  send_packet(0, position + 17, 14);
  send_packet(1, position + 17, 14);
  sender_next[0] = position + 31;
  sender_next[1] = position + 31;
  sender_skew[0] = position + 30 - sender_now(0, current_time);
  sender_skew[1] = sender_skew[0];
  run_frames(2);
  sender_on[0] = 1'b1;
  sender_on[1] = 1'b1;
  run_frames(6);
  note($sformatf("tssync: %0d taps read a trailing zero word as present", scrub_hits));
  if (scrub_hits == 0) begin
    fail("bench: the step over received samples leaves no tap on a trailing zero word");
  end
  check_counters("tssync trailing zero writes");

  // first packets that reach clock recovery 28 to 6 cycles before the end of a frame whose boundary
  // steps local time by 6 or -6: each flow must start on local time with the step counted once
  for (int f = 4; f < flow_total; f++) begin
    flow_first[f] = 12 + f;
    flow_count[f] = 1;
    flow_offset[f] = flow_offset[0];
    flow_alt[f] = 1'b1;
    flow_configure(f);
    flow_enable(f, 1'b0);
  end
  wait_fill_done();
  pkt_steady = 1'b1;
  fork
    run_frames(27);
  join_none
  for (trial = 0; trial < 12; trial++) begin
    step = (trial % 2 == 0) ? 6 : -6;
    @(frame_begin);
    #(300.0);
    spi_write(REG_SYNC_TIME, current_time + step);
    #(200.0);
    ts_sync = 1'b1;
    #(200.0);
    ts_sync = 1'b0;
    pending_step = 32'(step);
    pending_step_valid = 1'b1;
    send_before_boundary(4 + trial, sender_now(4 + trial, current_time) - 15, 16, (28 - 2 * trial) * 2.0 * core_half);
    sender_on[4 + trial] = 1'b1;
    sender_every[4 + trial] = 2;
    sender_phase[4 + trial] = trial + 1;
    sender_next[4 + trial] = sender_now(4 + trial, current_time) + 1;
  end
  wait_senders_done();
  for (int f = 4; f < flow_total; f++) begin
    require_verified(f, 3, "first packet at a stepped boundary");
    if (flow_alt_state[f] == 0) begin
      fail($sformatf("bench: flow %0d never showed which frame it started in", f));
    end
  end
  check_counters("tssync first packets at a step");

  // clock recovery reading the read position in the cycle before the sequencer's stepped write:
  // sixteen one-channel flows with a loop that turns an error of one sample into a drift that the
  // phase guards never see, but an error of the step into a silent output within 20 frames. Every
  // packet but the first carries one sample, so that the error is zero in the normal case.
  for (int f = 0; f < flow_total; f++) begin
    flow_disable(f);
    flow_alt[f] = 1'b0;
  end
  spi_write(REG_SYNC_CTRL, 32'd0);
  link_offset = 64;
  spi_write(REG_LINK_OFFSET, 32'd64);
  spi_write(REG_LOOP, 32'hffff_0c10);
  for (int f = 0; f < flow_total; f++) begin
    flow_first[f] = f;
    flow_count[f] = 1;
    flow_offset[f] = 32'h00200000;
    sender_skew[f] = 0;
    flow_configure(f);
    flow_enable(f, 1'b0);
  end
  wait_fill_done();
  for (int f = 0; f < flow_total; f++) begin
    if (f % 4 == 0) begin
      wait_mid_frame();
      tick_now();
    end
    sender_start(f, 1, 0, current_time);
    sender_limit[f] = 80;
    sender_next[f] = sender_now(f, current_time) - 64;
    send_due(f);
  end
  run_frames(10);
  // three step frames of 8 samples, each with trial packets of four flows whose headers reach
  // clock recovery 13 to 2 cycles before the sequencer writes their read position; the sequencer
  // writes the read position of the i-th flow of the run mask at cycle 36 + 34 (i - 1) when every
  // flow has one channel
  spi_write(REG_SYNC_CTRL, 32'd2);
  fork
    run_frames(10);
  join_none
  for (int group = 0; group < 3; group++) begin
    wait_mid_frame(6000.0);
    spi_write(REG_SYNC_TIME, current_time + 1 + 8);
    sync_pulse(2000.0, 8);
    @(frame_begin);
    for (int f = 0; f < flow_total; f++) begin
      sender_skew[f] = sender_skew[f] - 8;
    end
    for (int k = 0; k < 4; k++) begin
      trial = 3 + group + 3 * k;
      wait_cycle(36.0 + 34.0 * (trial - 1) - 13.0 + (group + 3 * k) - HEADER_NS / (2.0 * core_half));
      send_due(trial);
    end
  end
  wait_senders_done();
  pkt_steady = 1'b0;
  spi_write(REG_SYNC_CTRL, 32'd0);
  clear_verified();
  run_frames(17);
  for (int f = 0; f < flow_total; f++) begin
    require_verified(f, 15, "clock recovery across a stepped read position");
  end
  check_counters("tssync");

  tssync_forward_steps();
endtask

// runs of the reference model: its flows, packet schedule, and for every frame CNT_MISSING and the
// outputs
localparam int RECORD = 66;

task automatic replay_model(string name);
  bit [31:0] setup [0:127];
  bit [31:0] packets [0:16383];
  bit [31:0] outputs [0:16383];
  bit [31:0] start;
  int flows;
  int phases;
  int position;
  int expect_at;
  int count;
  int frames;
  int checked;
  int frame;
  int f;
  int samples;
  int channels;
  int wrong;
  bit [31:0] ts;
  bit [31:0] missing;
  for (int i = 0; i < 16384; i++) begin
    packets[i] = 0;
    outputs[i] = 0;
  end
  for (int i = 0; i < 128; i++) begin
    setup[i] = 0;
  end
  $readmemh({"tests/cases/", name, "_config.hex"}, setup);
  $readmemh({"tests/cases/", name, "_packets.hex"}, packets);
  $readmemh({"tests/cases/", name, "_expect.hex"}, outputs);
  flows = int'(setup[0]);
  phases = int'(setup[3]);
  chip_start(int'(setup[1]), setup[2], 1'b0);
  load_coefficients(name == "filter" ? "tests/cases/coef_mixed.hex" : "tests/cases/coef_linear.hex", 32 * phases);
  check_enable = 1'b0;
  @(frame_begin);
  start = current_time + 4;
  for (int k = 0; k < flows; k++) begin
    f = int'(setup[4 + 5 * k]);
    flow_ip[f] = setup[5 + 5 * k];
    flow_port[f] = setup[6 + 5 * k][15:0];
    flow_pt[f] = setup[6 + 5 * k][22:16];
    flow_offset[f] = setup[7 + 5 * k] - start;
    flow_first[f] = int'(setup[8 + 5 * k][5:0]);
    flow_count[f] = int'(setup[8 + 5 * k][14:8]);
    flow_configure(f);
    flow_enable(f, 1'b0);
  end
  wait_fill_done();
  if (signed_diff(current_time, start) >= 0) begin
    fail($sformatf("%s: flows were not ready before the model's first frame", name));
  end
  count = int'(packets[0]);
  frames = int'(outputs[0]);
  position = 1;
  expect_at = 1;
  checked = 0;
  wrong = 0;
  while (expect_at < 1 + frames * RECORD) begin
    @(frame_begin);
    frame = signed_diff(current_time, start);
    #(3000.0);
    while (count > 0 && int'(packets[position]) == frame) begin
      f = int'(packets[position + 1]);
      ts = packets[position + 2];
      samples = int'(packets[position + 3]);
      channels = flow_count[f];
      for (int i = 0; i < samples * channels; i++) begin
        payload[i] = packets[position + 4 + i][23:0];
      end
      build_frame(flow_ip[f], flow_port[f], flow_pt[f], ts, samples * channels, 1'b0, 0, -1);
      queue_frame();
      position += 4 + samples * channels;
      count--;
    end
    while (expect_at < 1 + frames * RECORD && signed_diff(current_time, start + outputs[expect_at]) > 0) begin
      expect_at += RECORD;
    end

    // the lanes have finished this frame's outputs, and the packets just sent count only from the next
    if (expect_at < 1 + frames * RECORD && current_time == start + outputs[expect_at]) begin
      #(1000.0);
      spi_read(REG_CNT_ACCEPTED + 16'(CNT_MISSING), missing);
      if (missing != outputs[expect_at + 1]) begin
        wrong++;
        fail($sformatf("%s model frame %0d: CNT_MISSING expected %0d, read %0d", name, outputs[expect_at],
                       outputs[expect_at + 1], missing));
      end
    end
    @(frame_done);
    if (expect_at < 1 + frames * RECORD && current_time == start + outputs[expect_at]) begin
      for (int s = 0; s < 64; s++) begin
        if (tdm_values[s] != outputs[expect_at + 2 + s][23:0]) begin
          wrong++;
          fail($sformatf("%s model frame %0d slot %0d: expected 0x%06h, seen 0x%06h", name, outputs[expect_at], s,
                         outputs[expect_at + 2 + s][23:0], tdm_values[s]));
        end
      end
      checked++;
      expect_at += RECORD;
    end
  end
  note($sformatf("%s: %0d frames compared with the reference model, %0d outputs or counts differ, CNT_MISSING %0d",
                 name, checked, wrong, missing));
  if (checked < frames - 2) begin
    fail($sformatf("%s: only %0d of %0d frames compared", name, checked, frames));
  end
endtask

task automatic test_filter();
  watchdog_us = 6000.0;
  replay_model("filter");
endtask
