// packet port cases: the port rate at accepted headers, counts of cut frames and flows of more
// than 64 channels

longint port_edges;
int port_pause_rises;
real port_pause_fall_ns;
real port_last_ns;
real port_cs_rise_ns;
bit [31:0] port_counters [7];

// pin times of each frame: its last byte, and how long pkt_pause held it back
int port_frame_bytes;
real port_first_ns;
real port_hold_ns;
int port_rises_at_last;

always @(posedge pkt_clk) begin
  port_edges++;
  if (pkt_valid === 1'b1) begin
    if (port_frame_bytes == 0) begin
      port_first_ns = $realtime;
    end
    port_frame_bytes++;
    if (pkt_last === 1'b1) begin
      port_last_ns = $realtime;
      port_hold_ns = $realtime - port_first_ns - (port_frame_bytes - 1) * 2.0 * pkt_half;
      port_rises_at_last = port_pause_rises;
      port_frame_bytes = 0;
    end
  end
end

always @(posedge pkt_pause) port_pause_rises++;
always @(negedge pkt_pause) port_pause_fall_ns = $realtime;
always @(posedge spi_cs_n) port_cs_rise_ns = $realtime;

// the enable fills have ended once FLOW_RUNNING shows no filling flag, which the bench's estimate
// of their end would otherwise wait for
task automatic wait_fills_seen();
  wait_fill_done();
  for (int f = 0; f < flow_total; f++) begin
    if (flow_fill_end_ns[f] > $realtime) begin
      flow_fill_end_ns[f] = $realtime;
    end
  end
endtask

// payload and frame of one packet of flow f, not yet queued
function automatic void build_packet(int f, bit [31:0] ts, int samples, int salt, int extension_words = -1);
  for (int i = 0; i < samples; i++) begin
    for (int j = 0; j < flow_count[f]; j++) begin
      payload[i * flow_count[f] + j] = sample_value(flow_first[f] + j, ts + i, salt);
    end
  end
  build_frame(flow_ip[f], flow_port[f], flow_pt[f], ts, samples * flow_count[f], 1'b0, 0, extension_words);
endfunction

// a frame of the same length to an address that no flow has
function automatic void build_stray(int values);
  for (int i = 0; i < values; i++) begin
    payload[i] = 24'(i);
  end
  build_frame(32'hefffffff, 16'd9, 7'd0, 32'd0, values, 1'b0, 0, -1);
endfunction

// 40 bytes of IPv4 options (IHL 15) inserted into the frame in frame_bytes, with the version and
// protocol given and the header checksum made good
function automatic void add_ip_options(bit [3:0] version, bit [7:0] protocol);
  int total;
  for (int i = frame_length - 1; i >= 34; i--) begin
    frame_bytes[i + 40] = frame_bytes[i];
  end
  for (int i = 0; i < 40; i++) begin
    frame_bytes[34 + i] = (i == 39) ? 8'h00 : 8'h01;
  end
  frame_length += 40;
  total = {frame_bytes[16], frame_bytes[17]} + 40;
  frame_bytes[14] = {version, 4'd15};
  {frame_bytes[16], frame_bytes[17]} = 16'(total);
  frame_bytes[23] = protocol;
  {frame_bytes[24], frame_bytes[25]} = 16'd0;
  {frame_bytes[24], frame_bytes[25]} = ip_checksum(14, 60);
endfunction

function automatic void set_ip_version(bit [3:0] version);
  frame_bytes[14] = {version, frame_bytes[14][3:0]};
  {frame_bytes[24], frame_bytes[25]} = 16'd0;
  {frame_bytes[24], frame_bytes[25]} = ip_checksum(14, 4 * frame_bytes[14][3:0]);
endfunction

// RESET = 1 written while the frame in frame_bytes is sent, so that the falling edge of spi_sclk
// that captures the write's last bit comes after_ns after the pkt_clk edge that takes byte `mark` at
// the pin. The frame is queued on an idle port with the packet clock steady, so the driver takes it
// at the next edge and the pin one edge later. A packet of flow f (f >= 0) is predicted as it is
// queued. The offset seen at the pins is returned.
task automatic reset_against_frame(int mark, real after_ns, int f, bit [31:0] ts, int samples, output real placed_ns);
  real period;
  real transfer_ns;
  real lead_ns;
  int edges;
  period = 2.0 * pkt_half;
  transfer_ns = 56.0 * 2.0 * SPI_HALF;
  edges = int'($ceil((transfer_ns - after_ns) / period)) - 2 - mark;
  lead_ns = after_ns - transfer_ns + (edges + 2 + mark) * period;
  @(posedge pkt_clk);
  pin_mark = mark;
  fork
    begin
      #(lead_ns);
      spi_write(REG_RESET, 32'd1);
    end
    begin
      #(edges * period + 3.0);
      queue_frame();
      if (f >= 0) begin
        packets_sent++;
        expect_packet(f, ts, samples, current_time);
      end
    end
  join
  while (pin_mark >= 0) begin
    `BENCH_CHANGE;
  end
  placed_ns = port_cs_rise_ns - spi_late - pin_mark_ns;
endtask

task automatic wait_packet_reset();
  while (pkt_pause !== 1'b1) begin
    `BENCH_CHANGE;
  end
  while (pkt_pause !== 1'b0) begin
    `BENCH_CHANGE;
  end
endtask

// bytes sent per pkt_clk cycle from the first byte of the queued frames to the last; sent_before is
// the byte count before they were queued
task automatic measure_train(longint sent_before, output longint bytes, output longint cycles);
  longint first_edge;
  longint first_sent;
  first_edge = -1;
  first_sent = 0;
  while (pkt_queue.size() != 0) begin
    @(posedge pkt_clk);
    #2.0;
    if (first_edge < 0 && pkt_bytes_sent > sent_before) begin
      first_edge = port_edges;
      first_sent = pkt_bytes_sent;
    end
  end
  bytes = pkt_bytes_sent - first_sent;
  cycles = port_edges - first_edge;
endtask

// Runs after test_pause, whose flows stop, on its link offset of 40. Flow 0 of 16 channels takes
// channels 48 to 63 and flow 1 of 3 channels channels 44 to 46, both sending three frames ahead of
// the read position. Flows 2 to 9 take 1 to 8 channels from channel 0. The sequencer reads the state
// of flows 0 and 1 before their packets arrive 3 us into a frame, so a newest index that a packet
// moves counts from the next frame on, as the bench expects.
task automatic test_port_rate();
  pkt_gap = 0;
  for (int f = 0; f < 3; f++) begin
    flow_disable(f);
  end
  wait_frames(2);
  flow_checked[2] = 1'b1;
  sender_limit[2] = 16;
  flow_first[0] = 48;
  flow_count[0] = 16;
  flow_first[1] = 44;
  flow_count[1] = 3;
  for (int k = 0; k < 8; k++) begin
    flow_first[2 + k] = k * (k + 1) / 2;
    flow_count[2 + k] = k + 1;
  end
  for (int f = 0; f < 10; f++) begin
    sender_skew[f] = (f < 2) ? 3 - clamped_link() : 0;
    flow_configure(f);
    flow_enable(f, 1'b0);
  end
  wait_fills_seen();

  // first packets, then flow 0 alone
  wait_mid_frame();
  for (int f = 0; f < 10; f++) begin
    sender_start(f, 1, 0, current_time);
  end
  tick_now();
  for (int f = 1; f < 10; f++) begin
    sender_on[f] = 1'b0;
  end
  wait_frames(2);

  port_single_frames(0, 8);
  clear_verified();
  port_reset_after_frame(0, 2);
  port_reset_after_frame(1, 3);
  sender_on[1] = 1'b1;
  run_frames(6);
  require_verified(0, 2, "reset after a frame");
  require_verified(1, 3, "reset after a frame");
  sender_on[0] = 1'b0;
  sender_on[1] = 1'b0;
  port_trains();

  sender_on[0] = 1'b1;
  sender_on[1] = 1'b1;
  run_frames(4);
  check_counters("port rate", SETTLE_LATE_NS);
  require_verified(0, 8, "port rate");
  require_verified(1, 8, "port rate");

  port_reset_after_extension(9);
endtask

// An accepted frame of 16 channels with one sample each, alone on an idle port. The parser reads
// every byte within four core cycles of its write, so no more than a few entries are ever in use and
// pkt_pause stays low. The same length to no flow is the control.
task automatic port_single_frames(int f, int frames);
  int rises;
  port_pause_rises = 0;
  run_frames(frames);
  wait_packets_sent();
  #(500.0);
  rises = port_pause_rises;
  note($sformatf("port: pkt_pause rose %0d times in %0d frames of %0d bytes alone on an idle port", rises, frames,
                 54 + 3 * flow_count[f]));
  if (rises != 0) begin
    fail($sformatf("pkt_pause rose %0d times for %0d accepted frames of flow %0d (%0d channels, one sample each) alone on an idle port",
                   rises, frames, f, flow_count[f]));
  end

  wait_mid_frame();
  port_pause_rises = 0;
  build_stray(flow_count[f]);
  queue_frame();
  expected_counters[CNT_REJECTED]++;
  wait_packets_sent();
  #(500.0);
  if (port_pause_rises != 0) begin
    fail("pkt_pause rose for a frame to no flow alone on an idle port");
  end
endtask

// A frame of one sample per channel alone on an idle port, then a packet-side reset whose write
// has its last bit captured 10 to 45 ns after the pkt_clk edge that takes the frame's last byte at
// the pin, so that it takes effect 10 to 250 ns after that edge. The frame's bytes have then all
// been read before the reset starts, so the abort comes between frames and is discarded, and
// every sample of the frame is written. The frames carry samples that no other packet sends, so
// a sample left unwritten plays as zero. The write is placed against the pin time of the last byte
// at the full port rate.
task automatic port_reset_after_frame(int f, int trials);
  bit [31:0] earlier [7];
  bit [31:0] later [7];
  bit [31:0] ts;
  real target_ns;
  real placed_ns;
  string side;
  int length;
  int rises;
  int cut;
  cut = 0;
  pkt_steady = 1'b1;
  read_counters(later);
  for (int k = 0; k < trials; k++) begin
    earlier = later;
    wait_mid_frame();
    ts = sender_now(f, current_time);
    build_packet(f, ts, 1, sender_salt[f]);
    length = frame_length;
    target_ns = 10.0 + 17.5 * k;
    rises = port_pause_rises;
    reset_against_frame(frame_length - 1, target_ns, f, ts, 1, placed_ns);
    sender_next[f] = ts + 1;
    if (trace) begin
      note($sformatf("packet flow %0d ts %0d samples 1 at local time %0d, then a packet-side reset", f, ts, current_time));
    end
    rises = port_rises_at_last - rises;
    side = "after";
    if (placed_ns < 0.0) begin
      side = "before";
    end
    if (rises != 0) begin
      fail($sformatf("reset after a frame: pkt_pause rose and held the %0d-byte frame back by %0.1f ns, so the RESET write's last bit came %0.1f ns %s its last byte instead of %0.1f ns after",
                     length, port_hold_ns, placed_ns < 0.0 ? -placed_ns : placed_ns, side, target_ns));
    end else if (placed_ns < target_ns - 0.5 || placed_ns > target_ns + 0.5) begin
      fail($sformatf("bench: RESET write's last bit %0.1f ns after the frame's last byte, %0.1f ns planned", placed_ns,
                     target_ns));
    end
    wait_packet_reset();
    queue_flush_frame();
    wait_packets_sent();
    #(1000.0);
    read_counters(later);
    if (later[CNT_ABORT] != earlier[CNT_ABORT] || later[CNT_ACCEPTED] != earlier[CNT_ACCEPTED] + 1
        || later[CNT_REJECTED] != earlier[CNT_REJECTED]) begin
      cut++;
      fail($sformatf("packet-side reset written %0.1f ns after the last byte of a %0d-byte frame at the pin: CNT_ACCEPTED +%0d, CNT_REJECTED +%0d, CNT_ABORT +%0d, expected +1, +0 and +0",
                     placed_ns, length, later[CNT_ACCEPTED] - earlier[CNT_ACCEPTED], later[CNT_REJECTED] - earlier[CNT_REJECTED],
                     later[CNT_ABORT] - earlier[CNT_ABORT]));
    end
  end
  pkt_steady = 1'b0;
  note($sformatf("port: %0d of %0d frames of flow %0d followed by a packet-side reset were counted otherwise than accepted alone",
                 cut, trials, f));
endtask

// The same reset after frames with an RTP header extension of 0, 1 or 2 words, from flows 2 to 5
// of 1 to 4 channels, with the write's last bit captured at `positions` points from 10 to 50 ns
// after the frame's last byte. An extension delays the hand-over of the header but not the reads
// of the payload, so the frame is complete and the abort is discarded, as without one. Each frame
// carries one new sample per channel two frames ahead of the read position, and every such sample
// must play. Headers are placed from 9 us into a frame on, after the sequencer has read the state
// of flows 2 to 5, so that a newest index moved by a header counts from the next frame on.
task automatic port_reset_after_extension(int positions);
  bit [31:0] earlier [7];
  bit [31:0] later [7];
  bit [31:0] abort_before;
  bit [31:0] abort_after;
  bit [31:0] ts;
  real target_ns;
  real placed_ns;
  real elapsed;
  string side;
  int trials;
  int f;
  int words;
  int length;
  int rises;
  int cut;
  cut = 0;
  trials = 0;
  pkt_steady = 1'b1;
  clear_verified();
  read_counters(earlier);
  abort_before = earlier[CNT_ABORT];
  for (int position = 0; position < positions; position++) begin
    for (int combination = 0; combination < 12; combination++) begin
      f = 2 + combination % 4;
      words = combination / 4;
      target_ns = 10.0 + 40.0 * position / (positions - 1);
      if (!flow_running[f]) begin
        fail($sformatf("bench: flow %0d is not running for the reset after an extension", f));
      end

      // two trials a frame, each started 7 to 17 us into it
      elapsed = $realtime - frame_start_ns;
      if (elapsed > 17000.0) begin
        wait_mid_frame(7000.0);
      end else if (elapsed < 7000.0) begin
        #(7000.0 - elapsed);
      end

      ts = current_time + flow_delta[f] + 2;
      if (signed_diff(ts, sender_next[f]) < 0) begin
        ts = sender_next[f];
      end
      build_packet(f, ts, 1, sender_salt[f], words);
      length = frame_length;
      rises = port_pause_rises;
      reset_against_frame(frame_length - 1, target_ns, f, ts, 1, placed_ns);
      sender_next[f] = ts + 1;
      trials++;
      if (trace) begin
        note($sformatf("packet flow %0d ts %0d samples 1 extension %0d words at local time %0d, then a packet-side reset", f,
                       ts, words, current_time));
      end
      rises = port_rises_at_last - rises;
      side = (placed_ns < 0.0) ? "before" : "after";
      if (rises != 0) begin
        fail($sformatf("reset after an extension: pkt_pause rose and held the %0d-byte frame back by %0.1f ns, so the RESET write's last bit came %0.1f ns %s its last byte instead of %0.1f ns after",
                       length, port_hold_ns, placed_ns < 0.0 ? -placed_ns : placed_ns, side, target_ns));
      end else if (placed_ns < target_ns - 0.5 || placed_ns > target_ns + 0.5) begin
        fail($sformatf("bench: RESET write's last bit %0.1f ns after the frame's last byte, %0.1f ns planned", placed_ns,
                       target_ns));
      end
      wait_packet_reset();
      queue_flush_frame();
      wait_packets_sent();
      #(1000.0);
      spi_read(REG_CNT_ACCEPTED + 16'(CNT_ABORT), abort_after);
      if (abort_after != abort_before) begin
        cut++;
        fail($sformatf("packet-side reset written %0.1f ns after the last byte of a %0d-byte frame at the pin, RTP extension of %0d words, flow %0d of %0d channels: CNT_ABORT +%0d, expected +0",
                       placed_ns, length, words, f, flow_count[f], abort_after - abort_before));
      end
      abort_before = abort_after;
    end
  end
  pkt_steady = 1'b0;
  note($sformatf("port: %0d of %0d frames with an RTP extension of 0 to 2 words followed by a packet-side reset were cut",
                 cut, trials));

  read_counters(later);
  if (later[CNT_ACCEPTED] != earlier[CNT_ACCEPTED] + trials || later[CNT_REJECTED] != earlier[CNT_REJECTED]
      || later[CNT_ABORT] != earlier[CNT_ABORT]) begin
    fail($sformatf("%0d frames with an RTP extension, each followed by a packet-side reset: CNT_ACCEPTED +%0d, CNT_REJECTED +%0d, CNT_ABORT +%0d, expected +%0d, +0 and +0",
                   trials, later[CNT_ACCEPTED] - earlier[CNT_ACCEPTED], later[CNT_REJECTED] - earlier[CNT_REJECTED],
                   later[CNT_ABORT] - earlier[CNT_ABORT], trials));
  end
  wait_frames(4);
  check_counters("reset after an extension", SETTLE_LATE_NS);
  for (int g = 2; g < 6; g++) begin
    require_verified(g, 3 * positions, "reset after an extension");
  end
endtask

// Back-to-back accepted frames of 1 to 4 samples per channel for flows of 1 to 8 channels, then the
// same lengths to no flow. Both trains must go at one byte per pkt_clk cycle. The samples repeat
// or precede those already sent, so they lie behind the newest index, and tap 15 reaches them only
// frames after the train has been parsed.
localparam int TRAIN_FRAMES = 64;

task automatic port_trains();
  int train_flow [TRAIN_FRAMES];
  int train_samples [TRAIN_FRAMES];
  bit [31:0] x;
  longint sent_before;
  longint bytes [2];
  longint cycles [2];
  int rises [2];
  real ratio [2];
  string kind [2];
  kind = '{"accepted", "unmatched"};
  for (int k = 0; k < TRAIN_FRAMES; k++) begin
    x = mix32(32'(k) + 32'd9000);
    train_flow[k] = 2 + int'(x % 8);
    train_samples[k] = 1 + int'(x[9:8]);
  end

  wait_mid_frame(1000.0);
  port_pause_rises = 0;
  sent_before = pkt_bytes_sent;
  for (int k = 0; k < TRAIN_FRAMES; k++) begin
    x = mix32(32'(k) + 32'd9100);
    send_packet(train_flow[k], sender_next[train_flow[k]] - 32'(train_samples[k]) - 32'(x[1:0]), train_samples[k]);
  end
  measure_train(sent_before, bytes[0], cycles[0]);
  rises[0] = port_pause_rises;

  wait_packets_sent();
  #(2000.0);
  port_pause_rises = 0;
  sent_before = pkt_bytes_sent;
  for (int k = 0; k < TRAIN_FRAMES; k++) begin
    build_stray(train_samples[k] * flow_count[train_flow[k]]);
    queue_frame();
    expected_counters[CNT_REJECTED]++;
  end
  measure_train(sent_before, bytes[1], cycles[1]);
  rises[1] = port_pause_rises;

  for (int i = 0; i < 2; i++) begin
    ratio[i] = real'(bytes[i]) / real'(cycles[i]);
    note($sformatf("port: %0d %s frames back to back, %0d bytes in %0d pkt_clk cycles (%0.1f%%), pkt_pause rose %0d times",
                   TRAIN_FRAMES, kind[i], bytes[i], cycles[i], 100.0 * ratio[i], rises[i]));
  end
  if (cycles[1] != bytes[1]) begin
    fail($sformatf("bench: frames to no flow left %0d of %0d pkt_clk cycles without a byte", cycles[1] - bytes[1], cycles[1]));
  end
  if (cycles[0] != bytes[0]) begin
    fail($sformatf("accepted frames back to back went at %0.1f%% of the port rate (%0d of %0d pkt_clk cycles without a byte), frames to no flow at %0.1f%%",
                   100.0 * ratio[0], cycles[0] - bytes[0], cycles[0], 100.0 * ratio[1]));
  end
endtask

// Runs after test_headers on its flow table. Frames cut by a packet-side reset on an idle port
// count once. A frame that has failed a check before the cut counts in CNT_REJECTED alone, and one
// cut inside its headers before any check has failed in CNT_ABORT alone. The byte at which a check
// is made is free, so a frame that fails a check and is cut inside its headers may count in either,
// and a frame cut after its headers has been checked whole. The rest of a cut frame reaches the
// port after the reset, so it takes the place of the frame that the port drops after a reset.
localparam int CUT_REJECTED = 0;
localparam int CUT_ABORTED = 1;
localparam int CUT_EITHER = 2;

task automatic test_port_cuts();
  bit [31:0] x;
  pkt_steady = 1'b1;
  for (int i = 0; i < 40; i++) begin
    x = mix32(32'(i) + 32'd300);
    payload[i] = x[23:0];
  end
  read_counters(port_counters);

  build_frame(flow_ip[0], flow_port[0], flow_pt[0], 32'd1000, 20, 1'b0, 0, -1);
  add_ip_options(4'd6, 8'd17);
  port_cut("IHL 15, IP version 6", 40, 1.3, CUT_EITHER);

  build_frame(flow_ip[0], flow_port[0], flow_pt[0], 32'd1000, 20, 1'b0, 0, -1);
  add_ip_options(4'd4, 8'd6);
  port_cut("IHL 15, protocol 6", 40, 3.1, CUT_EITHER);

  build_frame(flow_ip[0], flow_port[0], flow_pt[0], 32'd1000, 40, 1'b0, 0, -1);
  set_ip_version(4'd6);
  port_cut("IP version 6", 80, 0.6, CUT_REJECTED);

  build_frame(32'hefffffff, flow_port[0], flow_pt[0], 32'd1000, 40, 1'b0, 0, -1);
  port_cut("address of no flow", 80, 2.4, CUT_REJECTED);

  build_frame(flow_ip[0], flow_port[0], flow_pt[0], 32'd1000, 20, 1'b0, 0, -1);
  add_ip_options(4'd4, 8'd17);
  port_cut("IHL 15, no check failed", 40, 2.0, CUT_ABORTED);

  // the same counts for frames cut by a FIFO overflow
  build_frame(flow_ip[0], flow_port[0], flow_pt[0], 32'd1000, 20, 1'b0, 0, 100);
  port_overflow("RTP extension of 100 words, no check failed", CUT_ABORTED);

  build_frame(flow_ip[0], flow_port[0], flow_pt[0], 32'd1000, 100, 1'b0, 0, -1);
  set_ip_version(4'd6);
  port_overflow("IP version 6", CUT_REJECTED);

  build_frame(32'hefffffff, flow_port[0], flow_pt[0], 32'd1000, 100, 1'b0, 0, -1);
  port_overflow("address of no flow", CUT_REJECTED);

  build_frame(flow_ip[0], flow_port[0], flow_pt[0] + 7'd1, 32'd1000, 100, 1'b0, 0, -1);
  port_overflow("payload type of no flow", CUT_REJECTED);

  build_frame(flow_ip[0], flow_port[0], flow_pt[0], 32'd1000, 100, 1'b0, 0, -1);
  {frame_bytes[38], frame_bytes[39]} = 16'd19;
  port_overflow("UDP length 19, payload of -1 bytes", CUT_REJECTED);

  pkt_steady = 1'b0;
  check_counters("headers, frames cut by a packet-side reset or a FIFO overflow");
endtask

// The frame in frame_bytes is sent at 166.7 MHz by a switch that ignores pkt_pause. From an empty
// FIFO the fill then grows by at most 0.4 of an entry a byte while the parser keeps the 100 MHz
// that its four-cycle read bound needs, and by at least 0.26 at one entry per core cycle, so the
// frame is cut between about bytes 70 and 125. That is past the 54 header bytes of a plain frame,
// and inside the headers of one with an RTP extension of 100 words.
task automatic port_overflow(string name, int outcome);
  bit [31:0] later [7];
  int rises;
  int rejected;
  int aborted;
  string expected;
  rises = port_pause_rises;
  pkt_half = 3.0;
  pause_ignore = 1'b1;
  queue_frame();
  wait_packets_sent();
  pause_ignore = 1'b0;
  pkt_half = 5.0;
  #(1000.0);
  read_counters(later);
  rejected = int'(later[CNT_REJECTED] - port_counters[CNT_REJECTED]);
  aborted = int'(later[CNT_ABORT] - port_counters[CNT_ABORT]);
  note($sformatf("port: %s, %0d bytes cut by a FIFO overflow: rejected +%0d, abort +%0d", name, frame_length, rejected,
                 aborted));
  if (port_pause_rises == rises) begin
    fail($sformatf("bench: %s: pkt_pause never rose while the %0d-byte frame was sent at 166.7 MHz", name, frame_length));
  end
  expected = (outcome == CUT_REJECTED) ? "CNT_REJECTED +1 alone" : "CNT_ABORT +1 alone";
  if (rejected != ((outcome == CUT_REJECTED) ? 1 : 0) || aborted != ((outcome == CUT_ABORTED) ? 1 : 0)
      || later[CNT_ACCEPTED] != port_counters[CNT_ACCEPTED]) begin
    fail($sformatf("%s, cut by a FIFO overflow: CNT_REJECTED +%0d, CNT_ABORT +%0d, CNT_ACCEPTED +%0d, expected %s",
                   name, rejected, aborted, later[CNT_ACCEPTED] - port_counters[CNT_ACCEPTED], expected));
  end
  expected_counters[CNT_REJECTED] += (outcome == CUT_REJECTED) ? 1 : 0;
  expected_counters[CNT_ABORT] += (outcome == CUT_ABORTED) ? 1 : 0;
  port_counters = later;
endtask

// The write takes effect in the core within 24 core cycles (195 ns) of its last bit, which is
// placed up to 4 ns after byte `mark` reaches the pin, so the reset falls while bytes mark to
// mark + 20 arrive.
task automatic port_cut(string name, int mark, real after_ns, int outcome);
  bit [31:0] earlier [7];
  bit [31:0] later [7];
  real placed_ns;
  int length;
  int rejected;
  int aborted;
  string expected;
  length = frame_length;
  earlier = port_counters;
  reset_against_frame(mark, after_ns, -1, 32'd0, 0, placed_ns);
  if (placed_ns < after_ns - 0.5 || placed_ns > after_ns + 0.5) begin
    fail($sformatf("bench: %s: RESET write's last bit %0.1f ns after byte %0d, %0.1f ns planned", name, placed_ns, mark,
                   after_ns));
  end
  wait_packet_reset();
  wait_packets_sent();
  if (port_last_ns < port_pause_fall_ns) begin
    fail($sformatf("bench: %s: the %0d-byte frame ended before the packet side left reset", name, length));
  end
  #(1000.0);
  read_counters(later);
  rejected = int'(later[CNT_REJECTED] - earlier[CNT_REJECTED]);
  aborted = int'(later[CNT_ABORT] - earlier[CNT_ABORT]);
  note($sformatf("port: %s, %0d bytes, cut after byte %0d: rejected +%0d, abort +%0d", name, length, mark, rejected,
                 aborted));
  case (outcome)
    CUT_REJECTED: expected = "CNT_REJECTED +1 alone";
    CUT_ABORTED: expected = "CNT_ABORT +1 alone";
    default: expected = "CNT_REJECTED +1 or CNT_ABORT +1, not both";
  endcase
  if (rejected + aborted != 1 || (outcome == CUT_REJECTED && rejected != 1) || (outcome == CUT_ABORTED && aborted != 1)
      || later[CNT_ACCEPTED] != earlier[CNT_ACCEPTED]) begin
    fail($sformatf("%s, cut by RESET while bytes %0d to %0d arrive: CNT_REJECTED +%0d, CNT_ABORT +%0d, CNT_ACCEPTED +%0d, expected %s",
                   name, mark, mark + 20, rejected, aborted, later[CNT_ACCEPTED] - earlier[CNT_ACCEPTED], expected));
  end
  expected_counters[CNT_REJECTED] += rejected;
  expected_counters[CNT_ABORT] += aborted;
  port_counters = later;
endtask

// Runs after test_reorder on its flow 0 (channels 0 to 3, link offset 17). A flow of C channels from
// channel 4 plays flow channels 0 to 59 of every sample on chip channels 4 to 63 and drops the rest,
// which count neither as late nor as early. A flow of 127 channels from channel 63 places flow
// channel 0 alone, on chip channel 63. Flow 0 and a flow of channels 4 to 62 then send the same
// sample indices ahead of it, so a later flow channel written to any other chip channel, or over
// channel 63, shows in the outputs.
task automatic test_port_channels();
  flow_disable(1);
  port_wide_flow(4, 4, 71);
  wait_mid_frame();
  flow_disable(4);
  wait_frames(2);
  port_wide_flow(15, 4, 127);
  wait_mid_frame();
  flow_disable(15);
  wait_frames(2);
  flow_first[4] = 4;
  flow_count[4] = 59;
  port_wide_flow(15, 63, 127, 4);
endtask

// flow f of `count` channels from `first`, with flow `beside` (lower in index, so that its packets go
// first) started on the same time base
task automatic port_wide_flow(int f, int first, int count, int beside = -1);
  bit [31:0] position;
  flow_first[f] = first;
  flow_count[f] = count;
  sender_skew[f] = 3 - clamped_link();
  sender_limit[f] = 2;
  flow_configure(f);
  spi_expect(REG_FLOW + 16'(8 * f + 3), {17'd0, 7'(count), 2'd0, 6'(first)}, 32'h7f3f);
  flow_enable(f, 1'b0);
  if (beside >= 0) begin
    sender_skew[beside] = sender_skew[f];
    sender_limit[beside] = 2;
    flow_configure(beside);
    flow_enable(beside, 1'b0);
  end
  wait_fills_seen();

  // two samples per channel in every packet, one packet every two frames
  wait_mid_frame();
  sender_start(f, 2, int'(current_time % 2), current_time);
  if (beside >= 0) begin
    sender_start(beside, 2, int'(current_time % 2), current_time);
  end
  tick_now();
  clear_verified();
  run_frames(7);
  require_verified(f, 3, $sformatf("flow of %0d channels from channel %0d", count, first));
  if (beside >= 0) begin
    require_verified(beside, 3, $sformatf("flow beside one of %0d channels from channel %0d", count, first));
  end

  // a late packet and an early one
  wait_mid_frame();
  position = current_time + flow_delta[f];
  send_packet(f, position - 30, 2, 90);
  send_packet(f, position + 112, 2, 91);
  run_frames(2);
  check_counters($sformatf("flow of %0d channels from channel %0d", count, first), SETTLE_LATE_NS);
endtask
