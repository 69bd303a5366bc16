// runs that stream samples and check the TDM outputs

// phase 0 holds the delay filter; phases 1 and 31 are zero, so that a read position fraction
// that drifts by more than 1/32 sample from zero shows as a silent output
task automatic load_phase_guards();
  for (int i = 0; i < 32; i++) begin
    spi_buffer[i] = 0;
  end
  spi_write_burst(REG_COEF + 16'h0020, 32);
  spi_write_burst(REG_COEF + 16'h03e0, 32);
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
  load_coefficients("tests/cases/coef_delay.hex", 1024);
  note("coefficients loaded");
  for (int f = 0; f < 16; f++) begin
    flow_offset[f] = mix32(32'(f) + 32'd77);
    flow_first[f] = 4 * f;
    flow_count[f] = 4;
    flow_configure(f);
  end
  for (int f = 0; f < 16; f++) begin
    flow_enable(f, 1'b0);
  end
  wait_fill_done();
  spi_read(REG_FRAME_CYCLES, cycles);

  // first packets of all flows inside one frame, one sample each
  wait_mid_frame(2000.0);
  start = current_time;
  for (int f = 0; f < 16; f++) begin
    sender_on[f] = 1'b1;
    sender_every[f] = 4;
    sender_phase[f] = f % 4;
    sender_next[f] = sender_now(f, start);
    send_packet(f, sender_next[f], 1);
    sender_next[f] = sender_next[f] + 1;
  end
  wait_packets_sent();
  @(frame_begin);
  peak_ns = frame_start_ns;
  run_frames(40);
  spi_read(REG_FRAME_CYCLES, cycles);
  check_counters("workload");
  flows = 0;
  channels = 0;
  for (int c = 0; c < 64; c++) begin
    if (verified_frames[c] >= 8) begin
      channels++;
    end
  end
  for (int f = 0; f < 16; f++) begin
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
  chip_start(40);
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

  // back to normal order once the sender has caught up
  sender_on[0] = 1'b1;
  run_frames(46);
  check_counters("reorder");
  require_verified(0, 20, "reorder");
  require_verified(1, 20, "reorder");
endtask

task automatic test_offsets();
  watchdog_us = 4000.0;
  chip_start(32, LOOP_RESET);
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
  run_frames(56);
  check_counters("offsets");
  for (int f = 0; f < 5; f++) begin
    require_verified(f, 16, "offsets");
  end
  if (flow_delta[3] == flow_offset[3] - 32) begin
    fail("flow 3 kept its configured offset although its first packet was outside that window");
  end
  if (flow_delta[4] != flow_offset[4] - 32) begin
    fail("flow 4 did not start at its link offset");
  end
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
  flow_first[1] = 8;
  start_flow(1, 2, 1);
  run_frames(8);
  require_verified(0, 2, "restart before");

  // sender restart with a new timestamp base
  clear_verified();
  sender_skew[0] = 32'h40000000;
  sender_next[0] = sender_now(0, current_time) - 1;
  run_frames(28);
  require_verified(0, 2, "restart after the new base");
  if (expected_counters[CNT_RESTART] != 1) begin
    fail($sformatf("bench: %0d restarts predicted", expected_counters[CNT_RESTART]));
  end

  // drift, then disable and enable again: the channels go silent and the flow is acquired anew
  sender_skew[0] = sender_skew[0] + 30;
  run_frames(8);
  wait_mid_frame();
  flow_disable(0);
  clear_verified();
  run_frames(12);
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
  run_frames(8);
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
  run_frames(8);
  require_verified(0, 2, "restart with two channels");
  if (nonzero_frames[2] + nonzero_frames[3] != 0) begin
    fail("channels dropped from a flow still play");
  end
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

task automatic test_silence();
  bit [31:0] status;
  bit [31:0] stepped;
  watchdog_us = 4000.0;
  chip_start(17);
  load_phase_guards();
  start_flow(0, 2, 0);
  run_frames(24);
  require_verified(0, 3, "silence before");
  sender_on[0] = 1'b0;
  run_frames(3);

  // 32768 samples of silence, emulated by a ts_sync step of local time
  spi_read(REG_STATUS, status);
  wait_mid_frame(1000.0);
  spi_write(REG_SYNC_TIME, current_time + 1 + 32768);
  spi_write(REG_SYNC_CTRL, 32'd1);
  sync_pulse(3000.0, 32768);
  wait_frame();
  for (int c = 0; c < 4; c++) begin
    mirror_zero_channel(c);
  end
  wait_frames(2);
  spi_read(REG_SYNC_STEP, stepped);
  check_equal("SYNC_STEP after the silence step", stepped, 32768);
  spi_expect(REG_STATUS, 32'h8, 32'h8);
  spi_expect(REG_SYNC_CTRL, 32'h0, 32'h1);
  clear_verified();
  wait_mid_frame();
  sender_on[0] = 1'b1;
  sender_next[0] = sender_now(0, current_time) - 1;
  tick_now();
  run_frames(26);
  require_verified(0, 4, "silence after");
  check_counters("silence");
endtask

task automatic test_tssync();
  bit [31:0] capture;
  bit [31:0] media;
  watchdog_us = 4000.0;
  chip_start(17);
  load_phase_guards();
  flow_offset[0] = 32'h01000000;
  flow_offset[1] = 32'h01000000;
  start_flow(0, 2, 0);
  run_frames(20);

  // step forward by 5 samples, early in a frame
  wait_mid_frame(1000.0);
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
  run_frames(24);
  if (flow_delta[0] != flow_delta[1]) begin
    fail("bench: flows 0 and 1 do not share their read positions");
  end
  require_verified(1, 3, "tssync started after the step");
  require_verified(0, 20, "tssync stepped flow");

  // step back by 3, late in a frame (the edge rounds to the next sample)
  wait_mid_frame(1000.0);
  spi_write(REG_SYNC_TIME, current_time + 1 - 3 + 1);
  spi_write(REG_SYNC_CTRL, 32'd1);
  sync_pulse(16000.0, -3);
  run_frames(4);
  spi_expect(REG_SYNC_STEP, 32'hfffffffd);

  // an edge at the expected time takes no step, and the one-shot arm clears
  wait_mid_frame(1000.0);
  spi_write(REG_SYNC_TIME, current_time + 1);
  spi_write(REG_SYNC_CTRL, 32'd1);
  sync_pulse(2000.0, 0);
  run_frames(2);
  spi_expect(REG_SYNC_STEP, 32'hfffffffd);
  spi_expect(REG_SYNC_CTRL, 32'd0, 32'h1);
  spi_read(REG_MEDIA_TIME, media);
  check_equal("MEDIA_TIME after an edge on time", media, current_time);

  // continuous mode: every edge aligns, without arming
  spi_write(REG_SYNC_CTRL, 32'd2);
  wait_mid_frame(1000.0);
  spi_write(REG_SYNC_TIME, current_time + 1 + 8);
  sync_pulse(2000.0, 8);
  run_frames(2);
  wait_mid_frame(1000.0);
  spi_write(REG_SYNC_TIME, current_time + 1 + 12);
  sync_pulse(2000.0, 12);
  run_frames(3);
  spi_expect(REG_SYNC_STEP, 32'd12);
  spi_read(REG_MEDIA_TIME, media);
  check_equal("MEDIA_TIME after continuous steps", media, current_time);
  spi_expect(REG_STATUS, 32'h8, 32'h8);
  spi_expect(REG_STATUS, 32'h0, 32'h8);
  clear_verified();
  run_frames(20);
  require_verified(0, 10, "tssync end");
  require_verified(1, 10, "tssync end");
  check_counters("tssync");
endtask

// runs of the reference model: its flows, packet schedule and the outputs of every frame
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
  while (expect_at < 1 + frames * 65) begin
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
    @(frame_done);
    while (expect_at < 1 + frames * 65 && signed_diff(current_time, start + outputs[expect_at]) > 0) begin
      expect_at += 65;
    end
    if (expect_at < 1 + frames * 65 && current_time == start + outputs[expect_at]) begin
      for (int s = 0; s < 64; s++) begin
        if (tdm_values[s] != outputs[expect_at + 1 + s][23:0]) begin
          wrong++;
          fail($sformatf("%s model frame %0d slot %0d: expected 0x%06h, seen 0x%06h", name, outputs[expect_at], s,
                         outputs[expect_at + 1 + s][23:0], tdm_values[s]));
        end
      end
      checked++;
      expect_at += 65;
    end
  end
  note($sformatf("%s: %0d frames compared with the reference model, %0d outputs differ", name, checked, wrong));
  if (checked < frames - 2) begin
    fail($sformatf("%s: only %0d of %0d frames compared", name, checked, frames));
  end
endtask

task automatic test_filter();
  watchdog_us = 6000.0;
  replay_model("filter");
endtask
