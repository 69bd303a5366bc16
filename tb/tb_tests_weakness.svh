// runs of weaknesses found in the RTL, kept out of the sign-off runs

// Forward ts_sync steps against the trailing zero writes. Three flows of 16, 8 and 4 channels
// stream at the largest link offset, and every packet ends on the early edge of its window.
localparam int STEP_FLOWS = 3;
localparam int TRIAL_LIMIT = 16;

int trial_total;
int trial_step [TRIAL_LIMIT];
bit trial_late_edge [TRIAL_LIMIT];
bit trial_late_packets [TRIAL_LIMIT];
bit [31:0] trial_position [TRIAL_LIMIT][STEP_FLOWS];
bit [31:0] trial_low [TRIAL_LIMIT][STEP_FLOWS];
bit [31:0] trial_high [TRIAL_LIMIT][STEP_FLOWS];
int trial_checked [TRIAL_LIMIT][STEP_FLOWS];
int trial_zeroed [TRIAL_LIMIT][STEP_FLOWS];
int trial_wrong [TRIAL_LIMIT][STEP_FLOWS];
bit [127:0] trial_lost [TRIAL_LIMIT][STEP_FLOWS];
int stream_left;
int stream_late_frame;

// Flows 0 and 1 send 100 ns into a frame, after the sequencer has written their read positions.
// Flow 2 waits until 5 us, because its position is written only once flow 1's groups have begun,
// and a header read before that write would take the old window.
task automatic stream_frames();
  while (stream_left > 0) begin
    @(frame_begin);
    if (tdm_frames == stream_late_frame) begin
      #(12000.0);
      for (int f = 0; f < STEP_FLOWS; f++) begin
        send_due(f);
      end
    end else begin
      #(100.0);
      send_due(0);
      send_due(1);
      #(4900.0);
      send_due(2);
    end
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

// one step of `step` samples, its ts_sync edge early or late in a frame, and the step frame's packets
// either early (before the trailing zero writes) or after them
task automatic step_trial(int step, bit late_edge, bit late_packets);
  int t;
  wait_mid_frame(1000.0);
  spi_write(REG_SYNC_TIME, current_time + 1 + step + (late_edge ? 1 : 0));
  sync_pulse(late_edge ? 16000.0 : 2000.0, step);
  if (late_packets) begin
    stream_late_frame = tdm_frames + 1;
  end
  @(frame_begin);
  t = trial_total;
  if (steps == 0 || step_frame[steps - 1] != tdm_frames || step_size[steps - 1] != step) begin
    fail($sformatf("bench: step of %0d not applied at the boundary of frame %0d", step, tdm_frames));
  end
  trial_step[t] = step;
  trial_late_edge[t] = late_edge;
  trial_late_packets[t] = late_packets;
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

task automatic test_tsstep();
  int losing;
  int offset_low;
  string edge_name;
  string packets_name;
  string lost_text;
  watchdog_us = 6000.0;
  chip_start(111);
  load_phase_guards();
  trial_total = 0;
  stream_late_frame = -1;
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
  wait_frames(6);

  // A step of 1 zeroes nothing inside the window. Steps of 2 to 5 follow with the edge in either
  // half of the frame, and two more with the step frame's packets after the trailing zero writes.
  step_trial(1, 1'b0, 1'b0);
  for (int step = 2; step <= 5; step++) begin
    step_trial(step, 1'b0, 1'b0);
    step_trial(step, 1'b1, 1'b0);
  end
  step_trial(2, 1'b0, 1'b1);
  step_trial(5, 1'b1, 1'b1);
  spi_write(REG_SYNC_CTRL, 32'd0);

  // the last trial's newest sample reaches tap 15 after 110 frames
  wait_frames(116);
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
      packets_name = "early";
      if (trial_late_packets[t]) begin
        packets_name = "late";
      end
      lost_text = "";
      if (trial_zeroed[t][f] > 0) begin
        lost_text = {" at", lost_offsets(trial_lost[t][f])};
      end
      note($sformatf("tsstep step %0d, edge %s, packets %s: flow %0d samples %0d to %0d (new read position +%0d to +%0d), %0d outputs, %0d zeroed%s",
                     trial_step[t], edge_name, packets_name, f, trial_low[t][f], trial_high[t][f], offset_low,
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
  note($sformatf("tsstep: %0d of %0d trial flows lost received samples", losing, trial_total * STEP_FLOWS));
  note($sformatf("tsstep: %0d, %0d and %0d frames verified on the first channel of flows 0 to 2", verified_frames[flow_first[0]],
                 verified_frames[flow_first[1]], verified_frames[flow_first[2]]));
  for (int f = 0; f < STEP_FLOWS; f++) begin
    require_verified(f, 40, "tsstep");
  end
  check_counters("tsstep");
endtask
