// runs on the control side: header checks, registers, pause, resets, clock recovery

task automatic test_headers();
  bit [31:0] flows [0:63];
  bit [31:0] frames [0:16383];
  bit [31:0] counters [7];
  int count;
  int position;
  int length;
  bit accept;
  int f;
  int ts_position;
  int payload_position;
  int per_channel;
  bit aborted;
  bit [31:0] abort_count;
  int available;
  bit [31:0] ts;
  bit [15:0] frame_flows;
  watchdog_us = 4000.0;
  frame_flows = 0;
  for (int i = 0; i < 64; i++) begin
    flows[i] = 0;
  end
  for (int i = 0; i < 16384; i++) begin
    frames[i] = 0;
  end
  $readmemh("tests/cases/header_flows.hex", flows);
  $readmemh("tests/cases/header_frames.hex", frames);
  chip_start(17);
  load_phase_guards();
  for (int k = 0; k < flow_total; k++) begin
    flow_ip[k] = flows[4 * k];
    flow_port[k] = flows[4 * k + 1][15:0];
    flow_pt[k] = flows[4 * k + 1][22:16];
    flow_first[k] = int'(flows[4 * k + 2][5:0]);
    flow_count[k] = int'(flows[4 * k + 2][14:8]);
    flow_offset[k] = 0;
    flow_configure(k);
  end
  for (int k = 0; k < flow_total; k++) begin
    if (flows[4 * k + 3][0]) begin
      flow_enable(k, 1'b0);
    end
  end
  wait_fill_done();

  count = int'(frames[0]);
  position = 1;
  for (int k = 0; k < count; k++) begin
    length = int'(frames[position]);
    accept = frames[position + 1][0];
    f = int'(frames[position + 2]);
    ts_position = int'(frames[position + 3]);
    payload_position = int'(frames[position + 4]);
    per_channel = int'(frames[position + 5]);
    aborted = frames[position + 6][0];
    for (int i = 0; i < length; i++) begin
      frame_bytes[i] = frames[position + 7 + i][7:0];
    end
    position += 7 + length;

    // Cases may share a frame when each starts 2 to 16 us into it, so that its header is handed
    // over at least 3 us before the frame that stamped it ends. A flow takes one case per frame,
    // so that every accepted case writes samples of its own.
    if ($realtime - frame_start_ns < 2000.0 || $realtime - frame_start_ns > 16000.0 || (accept && frame_flows[f])) begin
      wait_mid_frame(2000.0);
      frame_flows = 0;
    end
    if (accept) begin
      frame_flows[f] = 1'b1;
      // timestamps are placed at the freshest sample, which keeps every flow in its window
      ts = current_time + flow_offset[f] - 32'(per_channel) + 1;
      {frame_bytes[ts_position], frame_bytes[ts_position + 1], frame_bytes[ts_position + 2], frame_bytes[ts_position + 3]} = ts;
      for (int i = 0; i < per_channel * flow_count[f]; i++) begin
        payload[i] = {frame_bytes[payload_position + 3 * i], frame_bytes[payload_position + 3 * i + 1],
                      frame_bytes[payload_position + 3 * i + 2]};
      end
      available = (length - payload_position) / 3;
      expect_packet(f, ts, per_channel, current_time, available);
    end else begin
      expected_counters[CNT_REJECTED]++;
    end
    if (aborted) begin
      expected_counters[CNT_ABORT]++;
    end
    frame_length = length;
    queue_frame();
    wait_packets_sent();
    #(1500.0);
    spi_read_burst(REG_CNT_ACCEPTED, 2);
    if (spi_buffer[0] != 32'(expected_counters[CNT_ACCEPTED]) || spi_buffer[1] != 32'(expected_counters[CNT_REJECTED])) begin
      fail($sformatf("header case %0d (%s expected): accepted %0d rejected %0d, expected %0d and %0d", k,
                     accept ? "accept" : "reject", spi_buffer[0], spi_buffer[1], expected_counters[CNT_ACCEPTED],
                     expected_counters[CNT_REJECTED]));
      expected_counters[CNT_ACCEPTED] = spi_buffer[0];
      expected_counters[CNT_REJECTED] = spi_buffer[1];
    end
    spi_read(REG_CNT_ACCEPTED + 16'(CNT_ABORT), abort_count);
    if (abort_count != 32'(expected_counters[CNT_ABORT])) begin
      fail($sformatf("header case %0d (abort +%0d expected): CNT_ABORT %0d, expected %0d", k, aborted, abort_count,
                     expected_counters[CNT_ABORT]));
      expected_counters[CNT_ABORT] = abort_count;
    end
  end
  check_equal("header counters in the vector file", expected_counters[CNT_ACCEPTED], frames[position]);
  check_equal("header counters in the vector file", expected_counters[CNT_REJECTED], frames[position + 1]);
  check_equal("header counters in the vector file", expected_counters[CNT_ABORT], frames[position + 2]);
  wait_frames(4);
  check_counters("headers");
  require_verified(0, 2, "headers");
  require_verified(1, 2, "headers");
endtask

task automatic test_spi();
  bit [31:0] data;
  bit [31:0] ignored;
  bit [31:0] expected_reset [16];
  watchdog_us = 3000.0;

  // first transfer while rst_n rises
  rst_n = 1'b0;
  #(1000.0);
  fork
    begin
      rst_n = 1'b1;
    end
    begin
      spi_read(REG_ID, data);
    end
  join
  check_equal("ID read in the first transfer after rst_n", data, ID_VALUE);
  tdm_resync();
  wait_datapath_idle();

  // reset values and access of every register
  spi_expect(REG_ID, ID_VALUE);
  spi_expect(REG_RESET, 32'd0, 32'h3);
  spi_expect(REG_STATUS, 32'd0, 32'hf);
  spi_expect(REG_LINK_OFFSET, 32'd64, 32'h7f);
  spi_expect(REG_LOOP, LOOP_RESET, 32'hffff1f1f);
  spi_expect(REG_RESTART, 32'd8, 32'hff);
  spi_expect(REG_SYNC_TIME, 32'd0);
  spi_expect(REG_SYNC_CTRL, 32'd0, 32'h3);
  spi_expect(REG_SYNC_CAPTURE, 32'd0, 32'hfff);
  spi_expect(REG_SYNC_STEP, 32'd0);
  spi_read_burst(REG_CNT_ACCEPTED, 7);
  for (int i = 0; i < 7; i++) begin
    check_equal($sformatf("counter %0d after reset", i), spi_buffer[i], 0);
  end
  spi_expect(REG_FLOW_RUNNING, 32'd0);
  for (int f = 0; f < flow_total; f++) begin
    spi_expect(REG_FLOW + 16'(8 * f + 4), 32'd0, 32'h1);
    spi_expect(REG_FLOW + 16'(8 * f + 5), 32'd0, 32'hf);
  end
  spi_read_burst(REG_SLOT, 64);
  for (int s = 0; s < 64; s++) begin
    check_equal($sformatf("SLOT %0d after reset", s), spi_buffer[s] & 32'h13f, 0);
  end
  spi_expect(16'h000c, 32'd0);
  spi_expect(16'h0030, 32'd0);
  spi_expect(16'h0180, 32'd0);
  spi_expect(16'h0800, 32'd0);

  // local time counts frames from rst_n
  spi_read(REG_MEDIA_TIME, data);
  if (data > 64) begin
    fail($sformatf("MEDIA_TIME %0d soon after rst_n", data));
  end

  // every flow entry written with its own values and read back, and each enable set and cleared
  for (int f = 0; f < flow_total; f++) begin
    spi_buffer[0] = mix32(32'(f) + 32'd1000);
    spi_buffer[1] = mix32(32'(f) + 32'd2000) & 32'h007fffff;
    spi_buffer[2] = mix32(32'(f) + 32'd3000);
    spi_buffer[3] = channels_word(f);
    spi_write_burst(REG_FLOW + 16'(8 * f), 4);
  end
  for (int f = 0; f < flow_total; f++) begin
    spi_read_burst(REG_FLOW + 16'(8 * f), 4);
    check_equal($sformatf("flow %0d DEST_IP", f), spi_buffer[0], mix32(32'(f) + 32'd1000));
    check_equal($sformatf("flow %0d PORT_PT", f), spi_buffer[1] & 32'h007fffff, mix32(32'(f) + 32'd2000) & 32'h007fffff);
    check_equal($sformatf("flow %0d RTP_OFFSET", f), spi_buffer[2], mix32(32'(f) + 32'd3000));
    check_equal($sformatf("flow %0d CHANNELS", f), spi_buffer[3] & 32'h7f3f, channels_word(f));
  end
  for (int f = 0; f < flow_total; f++) begin
    spi_write(REG_FLOW + 16'(8 * f + 4), 32'd1);
    spi_expect(REG_FLOW + 16'(8 * f + 4), 32'd1, 32'h1);
    spi_write(REG_FLOW + 16'(8 * f + 4), 32'd0);
    spi_expect(REG_FLOW + 16'(8 * f + 4), 32'd0, 32'h1);
  end

  // coefficient words whose addresses differ in one bit each hold their own data
  for (int b = 0; b <= 9; b++) begin
    spi_buffer[0] = mix32(32'(b) + 32'd5000);
    spi_buffer[1] = mix32(32'(b) + 32'd6000);
    spi_write_burst(REG_COEF + 16'(2 * (b == 9 ? 20 : (20 ^ (1 << b)))), 2);
  end
  for (int b = 0; b <= 9; b++) begin
    spi_read_burst(REG_COEF + 16'(2 * (b == 9 ? 20 : (20 ^ (1 << b)))), 2);
    check_equal($sformatf("COEF word %0d low", b == 9 ? 20 : (20 ^ (1 << b))), spi_buffer[0], mix32(32'(b) + 32'd5000));
    check_equal($sformatf("COEF word %0d high", b == 9 ? 20 : (20 ^ (1 << b))), spi_buffer[1], mix32(32'(b) + 32'd6000));
  end

  // a packet-side reset with the port idle raises pkt_pause
  begin
    bit paused;
    paused = 1'b0;
    fork
      spi_write(REG_RESET, 32'd1);
    join_none
    repeat (1000) begin
      @(posedge core_clk);
      paused = paused | (pkt_pause === 1'b1);
    end
    wait_spi_idle();
    if (!paused) begin
      fail("pkt_pause never rose during a packet-side reset with the port idle");
    end
  end

  spi_write(REG_LINK_OFFSET, 32'd5);
  spi_expect(REG_LINK_OFFSET, 32'd5, 32'h7f);
  spi_write(REG_LINK_OFFSET, 32'd120);
  spi_expect(REG_LINK_OFFSET, 32'd120, 32'h7f);
  spi_write(REG_RESTART, 32'd0);
  spi_expect(REG_RESTART, 32'd0, 32'hff);
  spi_write(REG_LINK_OFFSET, 32'hffffff55);
  spi_expect(REG_LINK_OFFSET, 32'h55, 32'h7f);
  spi_write(REG_LOOP, 32'h12341503);
  spi_expect(REG_LOOP, 32'h12341503, 32'hffff1f1f);
  spi_write(REG_RESTART, 32'h000000a5);
  spi_expect(REG_RESTART, 32'ha5, 32'hff);
  spi_write(REG_SYNC_TIME, 32'hdeadbeef);
  spi_expect(REG_SYNC_TIME, 32'hdeadbeef);
  spi_write(REG_ID, 32'h0);
  spi_expect(REG_ID, ID_VALUE);
  spi_write(16'h000c, 32'hffffffff);
  spi_expect(16'h000c, 32'd0);
  spi_write(REG_CNT_ACCEPTED, 32'h1234);
  spi_expect(REG_CNT_ACCEPTED, 32'd0);

  // flow table, and a write while the flow is enabled
  spi_buffer[0] = 32'hef0a0b0c;
  spi_buffer[1] = 32'h00611388;
  spi_buffer[2] = 32'h87654321;
  spi_buffer[3] = 32'h00000405;
  spi_write_burst(REG_FLOW + 16'd24, 4);
  spi_read_burst(REG_FLOW + 16'd24, 4);
  check_equal("DEST_IP", spi_buffer[0], 32'hef0a0b0c);
  check_equal("PORT_PT", spi_buffer[1] & 32'h007fffff, 32'h00611388);
  check_equal("RTP_OFFSET", spi_buffer[2], 32'h87654321);
  check_equal("CHANNELS", spi_buffer[3] & 32'h7f3f, 32'h0405);
  spi_expect(REG_STATUS, 32'h0, 32'h4);
  spi_write(REG_FLOW + 16'd28, 32'd1);
  spi_write(REG_FLOW + 16'd24, 32'h01020304);
  spi_write(REG_FLOW + 16'd27, 32'h00000101);
  spi_expect(REG_FLOW + 16'd24, 32'hef0a0b0c);
  spi_expect(REG_FLOW + 16'd27, 32'h00000405, 32'h7f3f);
  spi_expect(REG_FLOW + 16'd28, 32'd1, 32'h1);
  spi_expect(REG_STATUS, 32'h4, 32'h4);
  spi_expect(REG_STATUS, 32'h0, 32'h4);
  spi_write(REG_FLOW + 16'd28, 32'd0);
  spi_write(REG_FLOW + 16'd24, 32'h01020304);
  spi_expect(REG_FLOW + 16'd24, 32'h01020304);
  spi_expect(REG_STATUS, 32'h0, 32'h4);

  // slot map
  for (int s = 0; s < 64; s++) begin
    spi_buffer[s] = (s % 3 == 0 ? 32'h100 : 32'h0) | 32'((s * 37) % 64) | 32'hfffffe00;
  end
  spi_write_burst(REG_SLOT, 64);
  spi_read_burst(REG_SLOT, 64);
  for (int s = 0; s < 64; s++) begin
    check_equal($sformatf("SLOT %0d", s), spi_buffer[s] & 32'h13f, (s % 3 == 0 ? 32'h100 : 32'h0) | 32'((s * 37) % 64));
  end

  // coefficients: a low half is held until its high half is written
  load_coefficients("tests/cases/coef_mixed.hex", 64);
  spi_read_burst(REG_COEF, 64);
  begin
    bit [31:0] coefficients [0:1023];
    bit [31:0] words [0:63];
    $readmemh("tests/cases/coef_mixed.hex", coefficients);
    for (int i = 0; i < 64; i++) begin
      words[i] = spi_buffer[i];
      check_equal($sformatf("COEF half %0d", i), words[i], coefficients[i]);
    end
  end
  spi_write(REG_COEF + 16'd40, 32'h11112222);
  spi_expect(REG_COEF + 16'd40, coefficients_half(40));
  spi_write(REG_COEF + 16'd41, 32'h33334444);
  spi_read_burst(REG_COEF + 16'd40, 2);
  check_equal("COEF word 20 low after its high half", spi_buffer[0], 32'h11112222);
  check_equal("COEF word 20 high", spi_buffer[1], 32'h33334444);
  spi_write(REG_COEF + 16'h3fe, 32'haaaa5555);
  spi_write(REG_COEF + 16'h3ff, 32'h5555aaaa);
  spi_read_burst(REG_COEF + 16'h3fe, 2);
  check_equal("COEF word 511 low", spi_buffer[0], 32'haaaa5555);
  check_equal("COEF word 511 high", spi_buffer[1], 32'h5555aaaa);

  // cs_n raised in the middle of a word: nothing else is written
  spi_buffer[0] = 32'h01010101;
  spi_buffer[1] = 32'h0000ffff;
  spi_transfer(8'h80, REG_SYNC_TIME, 1'b0, 2, 17);
  spi_buffer[0] = 32'h77777777;
  spi_transfer(8'h80, REG_RESTART, 1'b0, 1, 20);
  spi_expect(REG_SYNC_TIME, 32'h01010101);
  spi_expect(REG_SYNC_CTRL, 32'd0, 32'h3);
  spi_expect(REG_RESTART, 32'ha5, 32'hff);
  spi_expect(REG_LINK_OFFSET, 32'h55, 32'h7f);
  spi_expect(REG_COEF, coefficients_half(0));
  spi_expect(REG_SLOT, (32'h100 | 32'd0), 32'h13f);
  for (int k = 0; k < 6; k++) begin
    spi_write(REG_SYNC_TIME, 32'h1000 + k);
    spi_buffer[0] = 32'hffffffff;
    spi_transfer(8'h80, REG_SYNC_TIME, 1'b0, 1, 8 + 4 * k);
  end
  spi_expect(REG_SYNC_TIME, 32'h1005);
  spi_expect(REG_ID, ID_VALUE);
  spi_expect(REG_COEF, coefficients_half(0));
  spi_expect(REG_LINK_OFFSET, 32'h55, 32'h7f);

  // unknown command: the frame is ignored and miso stays low
  spi_transfer(8'h40, REG_SYNC_TIME, 1'b1, 1);
  data = spi_buffer[0];
  check_equal("miso in a frame with an unknown command", data, 0);
  spi_expect(REG_SYNC_TIME, 32'h1005);

  // back to back, minimum gap
  spi_gap = 100.0;
  for (int k = 0; k < 8; k++) begin
    spi_write(REG_SYNC_TIME, 32'h5a5a0000 + k);
    spi_expect(REG_SYNC_TIME, 32'h5a5a0000 + k);
  end

  // mosi and cs_n changed at the end of their input delay
  spi_late = 18.0;
  spi_expect(REG_ID, ID_VALUE);
  spi_write(REG_SYNC_TIME, 32'h0badcafe);
  spi_expect(REG_SYNC_TIME, 32'h0badcafe);
  spi_buffer[0] = 32'h00000042;
  spi_buffer[1] = 32'h00003f1a;
  spi_write_burst(REG_LINK_OFFSET, 2);
  spi_read_burst(REG_LINK_OFFSET, 3);
  check_equal("LINK_OFFSET written late", spi_buffer[0] & 32'h7f, 32'h42);
  check_equal("LOOP written late", spi_buffer[1] & 32'hffff1f1f, 32'h00001f1a);
  check_equal("RESTART read in a burst", spi_buffer[2] & 32'hff, 32'ha5);
  spi_late = 2.0;

  // soft reset bits read back while active
  spi_write(REG_RESET, 32'd2);
  spi_read(REG_RESET, data);
  spi_read(REG_STATUS, ignored);
  note($sformatf("RESET read during a datapath reset 0x%0h, STATUS 0x%0h", data, ignored));
  if (data[1] != 1'b1 && ignored[1] != 1'b1) begin
    fail("neither RESET[1] nor STATUS[1] showed the datapath reset");
  end
  wait_datapath_idle();
  spi_expect(REG_LINK_OFFSET, 32'h42, 32'h7f);
  spi_expect(REG_COEF + 16'd40, 32'h11112222);
  spi_expect(REG_SLOT + 16'd3, 32'h100 | 32'((3 * 37) % 64), 32'h13f);
endtask

// first channel and a channel count of 0 to 64
function automatic bit [31:0] channels_word(int f);
  bit [31:0] x;
  x = mix32(32'(f) + 32'd4000);
  return {17'd0, 7'(x[15:8] % 65), 2'd0, x[5:0]};
endfunction

function automatic bit [31:0] coefficients_half(int index);
  bit [31:0] coefficients [0:1023];
  $readmemh("tests/cases/coef_mixed.hex", coefficients);
  return coefficients[index];
endfunction

task automatic test_pause();
  bit [31:0] counters [7];
  bit [31:0] fresh;
  watchdog_us = 4000.0;
  chip_start(40);
  load_phase_guards();
  flow_count[0] = 8;
  flow_first[1] = 8;
  flow_count[1] = 8;
  flow_first[2] = 16;
  flow_count[2] = 8;
  flow_checked[2] = 1'b0;
  start_flow(0, 1, 0);
  start_flow(1, 1, 0);
  flow_configure(2);
  flow_enable(2);
  pkt_gap = 0;
  wait_packets_sent();
  pause_events = 0;
  pause_first_fill = -1;

  // bursts of long packets, which repeat recent samples, at twice the parser's byte rate, with
  // the packet clock at 200 MHz until the overflow below has been sent
  pkt_half = 2.5;
  for (int k = 0; k < 10; k++) begin
    wait_mid_frame(1000.0);
    tick_now();
    for (int f = 0; f < 2; f++) begin
      fresh = sender_now(f, current_time);
      send_packet(f, fresh - 31, 32);
    end
  end
  wait_packets_sent();
  run_frames(8);
  note($sformatf("pause events %0d, first at %0d bytes into a burst", pause_events, pause_first_fill));
  if (pause_events == 0) begin
    fail("pkt_pause never rose while the stream ran faster than the parser");
  end else if (pause_first_fill < 16) begin
    fail($sformatf("pkt_pause rose after %0d bytes of a burst, before the FIFO could hold 16", pause_first_fill));
  end
  check_counters("pause honoured");

  // a switch that ignores pause: the long frame is cut after its header, so it counts as accepted
  // and once in CNT_ABORT, and the frame after it is parsed on its own
  wait_mid_frame(1000.0);
  pause_ignore = 1'b1;
  sender_limit[2] = 60;
  send_packet(2, sender_now(2, current_time) - 20, 60);
  expected_counters[CNT_ABORT]++;
  wait_packets_sent();
  pause_ignore = 1'b0;
  pkt_half = 5.0;
  run_frames(2);
  wait_packets_sent();
  #(2000.0);
  read_counters(counters);
  check_equal("CNT_ABORT after a frame cut by FIFO overflow", counters[CNT_ABORT], expected_counters[CNT_ABORT]);
  check_equal("CNT_ACCEPTED after a frame cut by FIFO overflow", counters[CNT_ACCEPTED],
              expected_counters[CNT_ACCEPTED]);
  clear_verified();
  run_frames(11);
  check_counters("pause after overflow");
  require_verified(0, 10, "pause");
  require_verified(1, 10, "pause");
endtask

// clock recovery: senders fast by 500 ppm and by 8 percent, on a sample ramp through a linear
// interpolator, compared with the reference model frame by frame
task automatic test_loop();
  watchdog_us = 6000.0;
  replay_model("loop");
endtask

// what a datapath reset in the current frame does to the expected state: every enabled flow starts
// again from its zero fill, the frame being played is cut, and nothing computed before plays
function automatic void expect_datapath_reset();
  for (int f = 0; f < flow_total; f++) begin
    if (flow_run_from[f] != NEVER) begin
      flow_run_until[f] = tdm_frames;
      save_run(f);
      flow_run_from[f] = NEVER;
      flow_run_until[f] = NEVER;
    end
    flow_running[f] = 1'b0;
    flow_waiting[f] = flow_enabled[f];
    flow_out_of_window[f] = 0;
  end
  mirror_zero_all();
  lanes_zero_in_reset();
  frame_ignored[tdm_frames % 1024] = 1'b1;
  // the sweep zeroes the outputs computed in this frame before they play
  for (int c = 0; c < channel_total; c++) begin
    expect_value[tdm_frames % 4][c] = 0;
    expect_later[tdm_frames % 4][c] = 0;
    expect_free[tdm_frames % 4][c] = 1'b0;
  end
endfunction

// counters after a step whose frame-level outcome the bench does not predict; each packet-side
// reset may leave its cut frame and the short frame queued after it rejected, but no more
task automatic rebase_counters(int packet_resets = 0);
  bit [31:0] counters [7];
  wait_packets_sent();
  #(1500.0);
  read_counters_settled(counters);
  if (counters[CNT_REJECTED] > 32'(expected_counters[CNT_REJECTED] + 2 * packet_resets)) begin
    fail($sformatf("%0d packet-side resets left %0d frames rejected, at most %0d expected", packet_resets,
                   counters[CNT_REJECTED] - expected_counters[CNT_REJECTED], 2 * packet_resets));
  end
  for (int i = 0; i < 7; i++) begin
    expected_counters[i] = counters[i];
  end
  missing_low = counters[CNT_MISSING];
  missing_high = counters[CNT_MISSING];
endtask

task automatic resume_flow(int f);
  wait_fill_done();
  wait_mid_frame();
  sender_on[f] = 1'b1;
  sender_next[f] = sender_now(f, current_time) - 1;
  tick_now();
endtask

task automatic hold_test_mode(int cycles);
  @(negedge core_clk);
  test_mode = 1'b1;
  core_cycles(cycles);
  @(negedge core_clk);
  test_mode = 1'b0;
  core_cycles(4);
endtask

task automatic test_resets();
  bit [31:0] data;
  bit [31:0] status;
  real released;
  real delay;
  watchdog_us = 8000.0;
  chip_start(17);
  load_phase_guards();
  // samples sent three frames ahead of the read position, so that a flow plays soon after it starts
  sender_skew[0] = -14;
  sender_skew[1] = -14;
  start_flow(0, 2, 0);
  flow_first[1] = 9;
  flow_count[1] = 3;
  start_flow(1, 2, 1);
  run_frames(6);
  require_verified(0, 2, "resets, first stream");

  // datapath reset in mid-traffic: outputs go to zero with the frame running on, flows start again
  wait_mid_frame();
  send_repeat(0, sender_now(0, current_time) + 1, 16);
  spi_write(REG_RESET, 32'd2);
  expect_datapath_reset();
  if (pkt_pause !== 1'b1) begin
    fail("pkt_pause low during a datapath reset");
  end
  spi_read(REG_STATUS, status);
  if (status[1] != 1'b1) begin
    fail($sformatf("STATUS 0x%0h during a datapath reset", status));
  end
  wait_datapath_idle();
  spi_expect(REG_LINK_OFFSET, 32'd17, 32'h7f);
  spi_expect(REG_FLOW + 16'd4, 32'd1, 32'h1);
  rebase_counters();
  queue_flush_frame();
  clear_verified();
  resume_flow(0);
  resume_flow(1);
  run_frames(6);
  require_verified(0, 2, "resets, after a datapath reset");
  require_verified(1, 2, "resets, after a datapath reset");

  // packet-side reset in the middle of a packet: the rest of it never reaches the parser. The
  // packets repeat samples already sent, so that a header taken before the reset moves no newest
  // index and CNT_MISSING stays exact.
  wait_mid_frame();
  for (int k = 0; k < 3; k++) begin
    send_repeat(0, sender_next[0] - 16, 16);
  end
  #(500.0);
  spi_write(REG_RESET, 32'd1);
  while (pkt_pause !== 1'b1) begin
    `BENCH_CHANGE;
  end
  while (pkt_pause !== 1'b0) begin
    `BENCH_CHANGE;
  end
  @(posedge pkt_clk);
  queue_flush_frame();
  rebase_counters(1);
  clear_verified();
  run_frames(6);
  require_verified(0, 4, "resets, after a packet-side reset");
  check_counters("resets, packet-side reset");

  // both soft resets in one write
  wait_mid_frame();
  spi_write(REG_RESET, 32'd3);
  expect_datapath_reset();
  wait_datapath_idle();
  rebase_counters();
  queue_flush_frame();
  resume_flow(0);
  resume_flow(1);
  run_frames(4);

  // a register write that crosses into the core around the end of a datapath reset, two of them
  // in each frame
  for (int k = 0; k < 12; k++) begin
    if (k % 2 == 0) begin
      wait_mid_frame(1000.0);
    end else begin
      #(500.0);
    end
    spi_write(REG_RESET, 32'd2);
    expect_datapath_reset();
    delay = 4321.0 - 2380.0 + (k - 6) * 8.138;
    #(delay);
    spi_write(REG_LINK_OFFSET, 32'(20 + k));
    spi_expect(REG_LINK_OFFSET, 32'(20 + k), 32'h7f);
  end
  spi_write(REG_LINK_OFFSET, 32'd17);
  wait_datapath_idle();
  rebase_counters();
  queue_flush_frame();
  clear_verified();
  resume_flow(0);
  resume_flow(1);
  run_frames(6);
  require_verified(0, 2, "resets, after the register sweep");

  // packet-side resets that end at each point of a frame's transfer into the FIFO, two of them in
  // each frame once the packets of the first have left
  for (int k = 0; k < 8; k++) begin
    if (k % 2 == 0) begin
      wait_mid_frame(1000.0);
    end else begin
      wait_packets_sent();
      #(500.0);
    end
    spi_write(REG_RESET, 32'd1);
    #(300.0 + 37.0 * k);
    send_repeat(0, sender_now(0, current_time) + 1, 8);
    while (pkt_pause !== 1'b0) begin
      `BENCH_CHANGE;
    end
    wait_packets_sent();
    queue_flush_frame();
    tick_now();
  end
  rebase_counters(8);
  clear_verified();
  run_frames(6);
  require_verified(0, 4, "resets, after the FIFO sweep");
  require_verified(1, 4, "resets, after the FIFO sweep");

  datapath_reset_bit_phases();

  // rst_n in mid-packet at its minimum length, then an SPI access at once
  wait_mid_frame();
  send_repeat(0, sender_now(0, current_time) + 1, 16);
  #(800.0);
  rst_n = 1'b0;
  tdm_resync();
  #(500.0);
  if (pkt_pause !== 1'b1) begin
    fail("pkt_pause low during rst_n");
  end
  #(500.0);
  fork
    rst_n = 1'b1;
    spi_read(REG_ID, data);
  join
  check_equal("ID read in the first transfer after rst_n", data, ID_VALUE);
  spi_expect(REG_LINK_OFFSET, 32'd64, 32'h7f);
  spi_expect(REG_FLOW + 16'd4, 32'd0, 32'h1);

  // transfers starting at each point of the release
  for (int k = 0; k < 8; k++) begin
    rst_n = 1'b0;
    #(1000.0);
    rst_n = 1'b1;
    #(4.0 * k);
    spi_read(REG_ID, data);
    check_equal($sformatf("ID read %0d ns after rst_n", 4 * k), data, ID_VALUE);
  end

  // rst_n while a datapath reset runs, then nothing stale plays. The coefficient macro has no
  // reset, so the delay filter and the phase guards loaded before must still hold.
  spi_write(REG_RESET, 32'd2);
  rst_n = 1'b0;
  #(1000.0);
  rst_n = 1'b1;
  chip_setup(17, LOOP_FIXED, 1'b0);
  clear_verified();
  start_flow(0, 2, 0);
  run_frames(6);
  require_verified(0, 2, "resets, after rst_n");
  check_counters("resets");

  // test_mode with scan_en low opens the flow table's clock gates while the last request still
  // stands on its write port, and a few cycles of it must change no entry. The last requests are a
  // channel word of flow 12 and an enable of flow 0, so that another entry taking them would show.
  check_enable = 1'b0;
  tdm_strict = 1'b0;
  spi_write(REG_FLOW + 16'(8 * 12 + 3), 32'h0000012a);
  hold_test_mode(8);
  spi_expect(REG_FLOW + 16'(8 * 13 + 3), 32'd0, 32'h7f3f);
  spi_write(REG_FLOW + 16'd4, 32'd1);
  hold_test_mode(8);
  spi_expect(REG_FLOW + 16'(8 * 11 + 4), 32'd0, 32'h1);
  for (int f = 1; f < flow_total; f++) begin
    spi_expect(REG_FLOW + 16'(8 * f + 4), 32'd0, 32'h1);
  end
  spi_expect(REG_FLOW + 16'd4, 32'd1, 32'h1);

  // scan mode for a while, then a chip reset: every clock follows core_clk and the domain resets
  // follow rst_n alone, and the chip works again after rst_n
  test_mode = 1'b1;
  core_cycles(8);
  bclk_edges = 0;
  core_cycles(32);
  if (bclk_edges < 30) begin
    fail($sformatf("tdm_bclk rose %0d times in 32 core cycles of scan mode", bclk_edges));
  end
  rst_n = 1'b0;
  core_cycles(10);
  test_mode = 1'b0;
  #(1000.0);
  rst_n = 1'b1;
  tdm_resync();
  spi_expect(REG_ID, ID_VALUE);
  spi_expect(REG_LINK_OFFSET, 32'd64, 32'h7f);
endtask
