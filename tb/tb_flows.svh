// flow configuration, senders and the expected contents of the jitter buffer

localparam int NEVER = 32'h7fffffff;

bit [31:0] flow_ip [16];
bit [15:0] flow_port [16];
bit [6:0] flow_pt [16];
bit [31:0] flow_offset [16];
int flow_first [16];
int flow_count [16];
bit flow_enabled [16];

// expected flow state
bit flow_waiting [16];
bit flow_running [16];
bit [31:0] flow_delta [16];
int flow_run_from [16];
int flow_run_until [16];
int flow_old_from [16];
int flow_old_until [16];
int flow_old_count [16];
bit [31:0] flow_old_delta [16];
bit [31:0] flow_newest [16];
bit [31:0] flow_newest_prev [16];
int flow_newest_frame [16];
int flow_out_of_window [16];
bit flow_checked [16];
int flow_silence [16];
bit flow_silence_armed [16];
int flow_fill_frame [16];
real flow_fill_start_ns [16];
real flow_fill_end_ns [16];

// A first packet whose header ends close to a frame boundary may have its read position written
// after that boundary. The flow then starts one frame later and one sample behind, which is just
// as correct, so the first frame that tells the two apart decides between them.
bit flow_alt [16];
int flow_alt_state [16];

// sender of each flow
bit sender_on [16];
bit [31:0] sender_next [16];
bit [31:0] sender_skew [16];
int sender_every [16];
int sender_phase [16];
int sender_limit [16];
int sender_salt [16];

int sender_frames;
bit sender_tick_now;
real sender_offset_ns;

int link_offset;
int restart_count;

// expected jitter buffer: value and tag of every half, whether it holds a received sample, and
// what last zeroed it (1: a fill, 2: a trailing zero write over a received sample)
bit [23:0] mirror_value [64][128];
bit [7:0] mirror_tag [64][128];
bit mirror_written [64][128];
bit [1:0] mirror_mark [64][128];

// the channels of a restarted flow as they were before its fill
int shadow_flow;
bit [23:0] shadow_value [64][128];
bit [7:0] shadow_tag [64][128];

// outputs expected from the computation of each of the last four frames
int expect_frame [4];
bit [23:0] expect_value [4][64];
bit [23:0] expect_later [4][64];
bit expect_free [4][64];
int expect_owner [4][64];

longint expected_counters [7];
bit counter_exact [7];
longint missing_low;
longint missing_high;
int packets_sent;

// taps that only a correct design reads as they are expected: after a restart fill (restart_hits),
// a trailing zero write (scrub_hits) and the newest index (newest_hits)
int restart_hits;
int scrub_hits;
int newest_hits;

// loop bounds set at run time: the per-frame work below stays a loop instead of being unrolled
int flow_total;
int channel_total;
int tap_total;
int slot_total;

function automatic void flows_init();
  flow_total = 16;
  channel_total = 64;
  tap_total = 32;
  slot_total = 128;
  for (int f = 0; f < 16; f++) begin
    flow_ip[f] = 32'hef000000 + f + 1;
    flow_port[f] = 16'(5004 + 2 * f);
    flow_pt[f] = 7'(96 + f);
    flow_offset[f] = 0;
    flow_first[f] = 4 * f;
    flow_count[f] = 4;
    flow_enabled[f] = 1'b0;
    flow_run_from[f] = NEVER;
    flow_run_until[f] = NEVER;
    flow_old_from[f] = NEVER;
    flow_old_until[f] = NEVER;
    flow_delta[f] = 0;
    flow_newest[f] = 0;
    flow_newest_prev[f] = 0;
    flow_newest_frame[f] = 0;
    flow_forget(f);
    flow_checked[f] = 1'b1;
    flow_alt[f] = 1'b0;
    flow_alt_state[f] = 0;
    sender_on[f] = 1'b0;
    sender_next[f] = 0;
    sender_skew[f] = 0;
    sender_every[f] = 2;
    sender_phase[f] = 0;
    sender_limit[f] = 16;
    sender_salt[f] = f;
  end
  link_offset = 64;
  restart_count = 8;
  steps = 0;
  sender_frames = 0;
  sender_tick_now = 1'b0;
  sender_offset_ns = 3000.0;
  packets_sent = 0;
  shadow_flow = -1;
  restart_hits = 0;
  scrub_hits = 0;
  newest_hits = 0;
  for (int i = 0; i < 7; i++) begin
    expected_counters[i] = 0;
    counter_exact[i] = 1'b1;
  end
  missing_low = 0;
  missing_high = 0;
  for (int k = 0; k < 4; k++) begin
    expect_frame[k] = -1;
  end
  mirror_zero_all();
endfunction

// the run that just ended, for the frames still to play from it
function automatic void save_run(int f);
  if (flow_run_from[f] == NEVER) begin
    return;
  end
  flow_old_from[f] = flow_run_from[f];
  flow_old_until[f] = flow_run_until[f];
  flow_old_count[f] = flow_count[f];
  flow_old_delta[f] = flow_delta[f];
endfunction

function automatic void flow_forget(int f);
  save_run(f);
  flow_waiting[f] = 1'b0;
  flow_running[f] = 1'b0;
  flow_delta[f] = 0;
  flow_run_from[f] = NEVER;
  flow_run_until[f] = NEVER;
  flow_out_of_window[f] = 0;
  flow_silence[f] = 0;
  flow_silence_armed[f] = 1'b1;
  flow_fill_frame[f] = -1;
  flow_fill_start_ns[f] = 0.0;
  flow_fill_end_ns[f] = 0.0;
  flow_alt_state[f] = 0;
endfunction

function automatic void mirror_zero_all();
  for (int c = 0; c < channel_total; c++) begin
    mirror_zero_channel(c, 2'd0);
  end
endfunction

function automatic void mirror_zero_channel(int c, bit [1:0] mark = 2'd1);
  for (int i = 0; i < slot_total; i++) begin
    mirror_value[c][i] = 0;
    mirror_tag[c][i] = 0;
    mirror_written[c][i] = 1'b0;
    mirror_mark[c][i] = mark;
  end
endfunction

function automatic void mirror_zero_flow(int f);
  for (int j = 0; j < flow_count[f]; j++) begin
    if (flow_first[f] + j < 64) begin
      mirror_zero_channel(flow_first[f] + j);
    end
  end
endfunction

// a fill takes one odd cycle per word at the least, and ends within a frame here
function automatic void fill_started(int f);
  flow_fill_start_ns[f] = $realtime;
  flow_fill_end_ns[f] = $realtime + 64.0 * 2.0 * flow_count[f] * 2.0 * core_half * 2.0 + 2000.0;
endfunction

function automatic void keep_shadow(int f);
  shadow_flow = f;
  for (int c = 0; c < channel_total; c++) begin
    for (int i = 0; i < slot_total; i++) begin
      shadow_value[c][i] = mirror_value[c][i];
      shadow_tag[c][i] = mirror_tag[c][i];
    end
  end
endfunction

function automatic void mirror_write(int c, bit [31:0] n, bit [23:0] value);
  int index;
  index = int'(n[6:0]);
  mirror_value[c][index] = value;
  mirror_tag[c][index] = n[14:7];
  mirror_written[c][index] = 1'b1;
  mirror_mark[c][index] = 2'd0;
endfunction

function automatic void mirror_scrub(int c, bit [31:0] n);
  int index;
  index = int'(n[6:0]);
  mirror_mark[c][index] = mirror_written[c][index] ? 2'd2 : mirror_mark[c][index];
  mirror_value[c][index] = 0;
  mirror_tag[c][index] = 0;
  mirror_written[c][index] = 1'b0;
endfunction

function automatic bit [23:0] sample_value(int c, bit [31:0] n, int salt);
  bit [31:0] x;
  x = mix32(n ^ (32'(c) << 24) ^ (32'(salt) << 16));
  if (x[31:28] == 0) begin
    return x[0] ? 24'h800000 : 24'h7fffff;
  end
  return x[23:0];
endfunction

function automatic bit is_late(bit [31:0] n, bit [31:0] read_integer);
  return signed_diff(n, read_integer - 13) < 0;
endfunction

function automatic bit is_early(bit [31:0] n, bit [31:0] read_integer);
  return signed_diff(n, read_integer + 110) > 0;
endfunction

function automatic int clamped_link();
  if (link_offset < 17) begin
    return 17;
  end
  if (link_offset > 111) begin
    return 111;
  end
  return link_offset;
endfunction

// the flow whose samples channel c plays in the frame computed in frame index `frame`; a flow
// disabled and enabled again keeps its previous run and channel count for the frames before
function automatic int owner_of(int c, int frame);
  for (int f = 0; f < flow_total; f++) begin
    if (frame >= flow_old_from[f] && frame < flow_old_until[f]) begin
      if (c >= flow_first[f] && c < flow_first[f] + flow_old_count[f]) begin
        return f;
      end
    end else if ((flow_enabled[f] || in_run_mask(f, frame)) && c >= flow_first[f] && c < flow_first[f] + flow_count[f]) begin
      return f;
    end
  end
  return -1;
endfunction

function automatic bit was_running(int f, int frame);
  return in_run_mask(f, frame) || (frame >= flow_old_from[f] && frame < flow_old_until[f]);
endfunction

function automatic bit in_run_mask(int f, int frame);
  return frame >= flow_run_from[f] && frame < flow_run_until[f];
endfunction

// output of the delay filter (tap 15 = -2^17): minus the sample, saturated
function automatic bit [23:0] delay_filter(bit [23:0] sample);
  if (sample == 24'h800000) begin
    return 24'h7fffff;
  end
  return -sample;
endfunction

// sum of the steps that the sequencer adds to flow f in frame `frame`
function automatic int step_of(int f, int frame);
  int total;
  total = 0;
  for (int k = 0; k < steps; k++) begin
    if (step_frame[k] == frame && step_flows[k][f]) begin
      total += step_size[k];
    end
  end
  return total;
endfunction

// read position of flow f in the frame computed in frame index `frame`
function automatic bit [31:0] read_position(int f, int frame);
  bit [31:0] position;
  position = frame_time[frame % 1024] - 1
             + ((frame >= flow_old_from[f] && frame < flow_old_until[f]) ? flow_old_delta[f] : flow_delta[f]);
  return position - step_of(f, frame);
endfunction

function automatic bit [31:0] newest_seen(int f, int frame);
  return flow_newest_frame[f] >= frame ? flow_newest_prev[f] : flow_newest[f];
endfunction

// a tap takes its sample only where the half's tag matches and the tap is not newer than the newest
// index, and reads zero otherwise
function automatic bit tap_present(bit [7:0] tag, bit [31:0] n, bit [31:0] newest);
  return tag == n[14:7] && signed_diff(n, newest) <= 0;
endfunction

function automatic bit [23:0] tap_value(int c, bit [31:0] n, bit [31:0] newest);
  if (!tap_present(mirror_tag[c][n[6:0]], n, newest)) begin
    return 0;
  end
  return mirror_value[c][n[6:0]];
endfunction

// CNT_MISSING counts a tap newer than the newest index, and a tap whose half carries a tag that is
// neither its own nor 0: a zero word never counts
function automatic bit tap_counted(bit [7:0] tag, bit [31:0] n, bit [31:0] newest);
  return signed_diff(n, newest) > 0 || (tag != n[14:7] && tag != 0);
endfunction

// A tap within 64 of 2^31 samples from the newest index lies where the modular comparison
// reverses. The design decides "newer" once per output from newest - I, which can differ there from
// a comparison per tap, so such a tap may count either way.
function automatic bit tap_wrapping(bit [31:0] n, bit [31:0] newest);
  int distance;
  distance = signed_diff(n, newest);
  return distance > 32'sh7fffffc0 || distance < -32'sh7fffffc0;
endfunction

// missing taps of one output, the lowest and highest count: they differ only where a fill races
// the reads, each tap then counting as on its old half or on a zero word, and about 2^31 samples
// from the newest index
function automatic void count_missing(int c, bit [31:0] position, bit [31:0] newest, bit racing, output int low,
                                      output int high);
  bit [31:0] n;
  bit counted;
  bit counted_zeroed;
  bit wrapping;
  low = 0;
  high = 0;
  for (int t = 0; t < tap_total; t++) begin
    n = position - 15 + t;
    counted = tap_counted(mirror_tag[c][n[6:0]], n, newest);
    counted_zeroed = racing ? tap_counted(8'd0, n, newest) : counted;
    wrapping = tap_wrapping(n, newest);
    low += (counted && counted_zeroed && !wrapping) ? 1 : 0;
    high += (counted || counted_zeroed || wrapping) ? 1 : 0;
    if (tap_present(mirror_tag[c][n[6:0]], n, newest) && mirror_mark[c][n[6:0]] == 2'd2) begin
      scrub_hits++;
    end
    if (signed_diff(n, newest) > 0 && mirror_tag[c][n[6:0]] == n[14:7]) begin
      newest_hits++;
    end
  end
endfunction

// trailing zero writes: the sequencer moved the read position of flow f in frame `frame`, and the
// samples that left the taps are zeroed
function automatic void scrub_flow(int f, int frame);
  bit [31:0] position;
  int jump;
  position = read_position(f, frame);
  jump = 1 + step_of(f, frame);
  if (jump > 128) begin
    jump = 128;
  end
  for (int j = 0; j < flow_count[f]; j++) begin
    if (flow_first[f] + j < 64) begin
      for (int m = 0; m < jump; m++) begin
        mirror_scrub(flow_first[f] + j, position - 15 + m);
      end
    end
  end
endfunction

// work of the sequencer and the writer at the start of frame `frame`
function automatic void frame_boundary(int frame);
  bit [15:0] filling;
  int added;
  filling = 0;

  // silence counts; a fill that starts now may race this frame's reads
  for (int f = 0; f < flow_total; f++) begin
    if (!flow_running[f]) begin
      continue;
    end
    // a forward step counts at the boundary after its frame, which still reads the taps from
    // before the step
    added = 1;
    for (int k = steps - 1; k >= 0 && k >= steps - 2; k--) begin
      if (step_frame[k] == frame - 1 && step_size[k] > 0) begin
        added += step_size[k] > 128 ? 128 : step_size[k];
      end
    end
    flow_silence[f] = (flow_silence[f] + added > 128) ? 128 : flow_silence[f] + added;
    if (flow_silence[f] >= 128 && flow_silence_armed[f]) begin
      flow_silence_armed[f] = 1'b0;
      flow_fill_frame[f] = frame;
      flow_fill_end_ns[f] = $realtime + 2.0 * 64.0 * flow_count[f] * 2.0 * core_half + 500.0;
      filling[f] = 1'b1;
      if (trace) begin
        note($sformatf("silence fill of flow %0d in frame %0d", f, frame));
      end
    end
  end

  compute_frame(frame);
  if (trace) begin
    note($sformatf("frame %0d missing taps %0d to %0d", frame, missing_low, missing_high));
  end

  // The sequencer writes each read position early in the frame, and its trailing zero writes land
  // after the lanes' reads of this frame but ahead of every packet of the frame.
  for (int f = 0; f < flow_total; f++) begin
    if (in_run_mask(f, frame)) begin
      scrub_flow(f, frame);
    end
    if (filling[f]) begin
      mirror_zero_flow(f);
    end
  end
endfunction

// expected outputs and missing taps of the computation in frame `frame`
function automatic void compute_frame(int frame);
  int slot;
  int f;
  bit [31:0] position;
  bit [31:0] newest;
  bit racing;
  int low;
  int high;
  int low_later;
  int high_later;
  bit [23:0] value;
  slot = frame % 4;
  expect_frame[slot] = frame;
  for (int c = 0; c < channel_total; c++) begin
    expect_value[slot][c] = 0;
    expect_later[slot][c] = 0;
    expect_free[slot][c] = 1'b0;
    expect_owner[slot][c] = -1;
    f = owner_of(c, frame);
    if (f < 0 || !was_running(f, frame)) begin
      continue;
    end
    expect_owner[slot][c] = f;
    if (!flow_checked[f]) begin
      expect_free[slot][c] = 1'b1;
      missing_high += 32;
      continue;
    end
    position = read_position(f, frame);
    newest = newest_seen(f, frame);
    racing = flow_fill_frame[f] == frame;
    expect_free[slot][c] = racing;
    value = delay_filter(tap_value(c, position, newest));
    expect_value[slot][c] = value;
    expect_later[slot][c] = value;
    count_missing(c, position, newest, racing, low, high);
    if (flow_alt[f] && flow_alt_state[f] == 0) begin
      // the flow may instead start one frame later, one sample behind
      if (frame == flow_run_from[f]) begin
        expect_later[slot][c] = 0;
        low_later = 0;
        high_later = 0;
      end else begin
        expect_later[slot][c] = delay_filter(tap_value(c, position - 1, newest));
        count_missing(c, position - 1, newest, racing, low_later, high_later);
      end
      low = low < low_later ? low : low_later;
      high = high > high_later ? high : high_later;
    end
    missing_low += low;
    missing_high += high;
    if (shadow_flow == f && mirror_mark[c][position[6:0]] == 2'd1 && shadow_tag[c][position[6:0]] == position[14:7]
        && signed_diff(position, newest) <= 0 && delay_filter(shadow_value[c][position[6:0]]) != value) begin
      restart_hits++;
    end
  end
endfunction

// what the chip does with one valid packet of flow f at local time now
function automatic void expect_packet(int f, bit [31:0] ts, int samples, bit [31:0] now, int available = 1 << 30);
  bit [31:0] read_integer;
  bit any_inside;
  bit [31:0] n;
  expected_counters[CNT_ACCEPTED]++;
  if (flow_fill_frame[f] == tdm_frames && $realtime < flow_fill_end_ns[f]) begin
    fail($sformatf("bench: packet of flow %0d sent while its silence fill may still run", f));
  end
  if (flow_waiting[f]) begin
    if (in_run_mask(f, tdm_frames)) begin
      return;
    end
    // a first packet whose header comes while the enable or restart fill may still run
    if ($realtime + HEADER_NS < flow_fill_end_ns[f]) begin
      if ($realtime + HEADER_NS > flow_fill_start_ns[f] + 64.0 * 2.0 * flow_count[f] * 2.0 * core_half) begin
        fail($sformatf("bench: packet of flow %0d sent when its fill may or may not have ended", f));
      end
      return;
    end
    read_integer = now + flow_offset[f] - clamped_link();
    for (int i = 0; i < samples; i++) begin
      n = ts + i;
      if (is_late(n, read_integer) || is_early(n, read_integer)) begin
        read_integer = ts + samples - clamped_link();
        break;
      end
    end
    save_run(f);
    flow_waiting[f] = 1'b0;
    flow_running[f] = 1'b1;
    flow_delta[f] = read_integer - now;
    flow_run_from[f] = tdm_frames + 1;
    flow_run_until[f] = NEVER;
    flow_out_of_window[f] = 0;
    flow_silence[f] = 0;
    flow_silence_armed[f] = 1'b1;
    flow_alt_state[f] = 0;
    set_newest(f, ts + samples - 1);
    write_packet(f, ts, samples, read_integer, available);
    return;
  end
  if (!flow_running[f]) begin
    return;
  end
  read_integer = now + flow_delta[f];
  any_inside = 1'b0;
  for (int i = 0; i < samples; i++) begin
    n = ts + i;
    if (!is_late(n, read_integer) && !is_early(n, read_integer)) begin
      any_inside = 1'b1;
    end
  end

  // out of the window: a restart after RESTART such packets in a row, with a zero fill
  if (samples > 0 && !any_inside) begin
    flow_out_of_window[f]++;
    count_drops(f, ts, samples, read_integer);
    if (flow_out_of_window[f] >= (restart_count == 0 ? 1 : restart_count)) begin
      flow_running[f] = 1'b0;
      flow_waiting[f] = 1'b1;
      flow_run_until[f] = tdm_frames + 1;
      flow_out_of_window[f] = 0;
      expected_counters[CNT_RESTART]++;
      keep_shadow(f);
      mirror_zero_flow(f);
      fill_started(f);
    end
    return;
  end

  // in the window: the header clears the silence count, and a newest index that is newer than the
  // packet or has fallen behind the late edge is replaced
  flow_out_of_window[f] = 0;
  if (samples > 0) begin
    flow_silence[f] = 0;
    if (signed_diff(ts + samples - 1, flow_newest[f]) > 0 || signed_diff(flow_newest[f], read_integer - 13) < 0) begin
      set_newest(f, ts + samples - 1);
    end
  end
  write_packet(f, ts, samples, read_integer, available);
endfunction

function automatic void set_newest(int f, bit [31:0] newest);
  if (flow_newest_frame[f] != tdm_frames) begin
    flow_newest_prev[f] = flow_newest[f];
  end
  flow_newest[f] = newest;
  flow_newest_frame[f] = tdm_frames;
endfunction

function automatic void count_drops(int f, bit [31:0] ts, int samples, bit [31:0] read_integer);
  int channels;
  channels = 0;
  for (int j = 0; j < flow_count[f]; j++) begin
    if (flow_first[f] + j < 64) begin
      channels++;
    end
  end
  for (int i = 0; i < samples; i++) begin
    if (is_late(ts + i, read_integer)) begin
      expected_counters[CNT_LATE] += channels;
    end else if (is_early(ts + i, read_integer)) begin
      expected_counters[CNT_EARLY] += channels;
    end
  end
endfunction

// payload[] holds the samples in payload order, of which the first `available` arrived
function automatic void write_packet(int f, bit [31:0] ts, int samples, bit [31:0] read_integer, int available);
  int c;
  bit [31:0] n;
  count_drops(f, ts, samples, read_integer);
  for (int i = 0; i < samples; i++) begin
    n = ts + i;
    if (is_late(n, read_integer) || is_early(n, read_integer)) begin
      continue;
    end
    for (int j = 0; j < flow_count[f]; j++) begin
      c = flow_first[f] + j;
      if (c < 64 && i * flow_count[f] + j < available) begin
        mirror_write(c, n, payload[i * flow_count[f] + j]);
        flow_silence[f] = 0;
        flow_silence_armed[f] = 1'b1;
      end
    end
  end
endfunction

// build, queue and predict one packet of flow f with samples ts .. ts+samples-1
function automatic void send_packet(int f, bit [31:0] ts, int samples, int salt = -1, bit vlan = 1'b0, int csrc = 0,
                                    int extension_words = -1);
  if (salt < 0) begin
    salt = sender_salt[f];
  end
  for (int i = 0; i < samples; i++) begin
    for (int j = 0; j < flow_count[f]; j++) begin
      payload[i * flow_count[f] + j] = sample_value(flow_first[f] + j, ts + i, salt);
    end
  end
  build_frame(flow_ip[f], flow_port[f], flow_pt[f], ts, samples * flow_count[f], vlan, csrc, extension_words);
  queue_frame();
  packets_sent++;
  if (trace) begin
    note($sformatf("packet flow %0d ts %0d samples %0d at local time %0d (read position %0d, %s)", f, ts, samples,
                   current_time, current_time + flow_delta[f], flow_waiting[f] ? "first" : "running"));
  end
  expect_packet(f, ts, samples, current_time);
endfunction

// a packet whose samples repeat what the sender sends anyway, so that it changes nothing however
// much of it arrives
function automatic void send_repeat(int f, bit [31:0] ts, int samples);
  for (int i = 0; i < samples; i++) begin
    for (int j = 0; j < flow_count[f]; j++) begin
      payload[i * flow_count[f] + j] = sample_value(flow_first[f] + j, ts + i, sender_salt[f]);
    end
  end
  build_frame(flow_ip[f], flow_port[f], flow_pt[f], ts, samples * flow_count[f], 1'b0, 0, -1);
  queue_frame();
endfunction

// freshest sample of the sender of flow f at local time now
function automatic bit [31:0] sender_now(int f, bit [31:0] now);
  return now + flow_offset[f] + sender_skew[f];
endfunction

function automatic void sender_start(int f, int every, int phase, bit [31:0] now);
  sender_on[f] = 1'b1;
  sender_every[f] = every;
  sender_phase[f] = phase;
  sender_next[f] = sender_now(f, now) - every + 1;
endfunction

// the packets due this frame, from every sender whose turn it is
function automatic void senders_tick(bit [31:0] now);
  bit [31:0] last;
  int samples;
  for (int f = 0; f < flow_total; f++) begin
    if (!sender_on[f] || (now % sender_every[f]) != sender_phase[f] % sender_every[f]) begin
      continue;
    end
    last = sender_now(f, now);
    samples = signed_diff(last, sender_next[f]) + 1;
    if (samples <= 0) begin
      continue;
    end
    if (samples > sender_limit[f]) begin
      sender_next[f] = last - sender_limit[f] + 1;
      samples = sender_limit[f];
    end
    send_packet(f, sender_next[f], samples);
    sender_next[f] = last + 1;
  end
endfunction

// run whole frames with the senders active, packets placed mid-frame; one process sends them

task automatic run_frames(int count, real offset_ns = 3000.0);
  sender_offset_ns = offset_ns;
  sender_frames = count;
  wait_senders_done();
endtask

task automatic wait_senders_done();
  while (sender_frames != 0) begin
    `BENCH_CHANGE;
  end
endtask

// the packets due now, without waiting for a frame
task automatic tick_now();
  sender_tick_now = 1'b1;
  while (sender_tick_now) begin
    `BENCH_CHANGE;
  end
endtask

task automatic sender_process();
  forever begin
    while (sender_frames <= 0 && !sender_tick_now) begin
      `BENCH_CHANGE;
    end
    if (sender_tick_now) begin
      senders_tick(current_time);
      sender_tick_now = 1'b0;
    end else begin
      @(frame_begin);
      #(sender_offset_ns);
      senders_tick(current_time);
      sender_frames--;
    end
  end
endtask

// chip configuration over SPI

task automatic flow_configure(int f);
  spi_buffer[0] = flow_ip[f];
  spi_buffer[1] = {9'd0, flow_pt[f], flow_port[f]};
  spi_buffer[2] = flow_offset[f];
  spi_buffer[3] = {17'd0, 7'(flow_count[f]), 2'd0, 6'(flow_first[f])};
  spi_write_burst(REG_FLOW + 16'(8 * f), 4);
endtask

task automatic flow_enable(int f, bit wait_fill = 1'b1);
  spi_write(REG_FLOW + 16'(8 * f + 4), 32'd1);
  flow_enabled[f] = 1'b1;
  flow_forget(f);
  flow_waiting[f] = 1'b1;
  mirror_zero_flow(f);
  fill_started(f);
  if (wait_fill) begin
    wait_fill_done();
  end
endtask

task automatic flow_disable(int f);
  if (trace) begin
    note($sformatf("disable flow %0d in frame %0d", f, tdm_frames));
  end
  spi_write(REG_FLOW + 16'(8 * f + 4), 32'd0);
  flow_enabled[f] = 1'b0;
  if (flow_running[f]) begin
    flow_run_until[f] = tdm_frames + 1;
  end
  flow_running[f] = 1'b0;
  flow_waiting[f] = 1'b0;
  sender_on[f] = 1'b0;
  save_run(f);
  flow_run_from[f] = NEVER;
  flow_run_until[f] = NEVER;
endtask

task automatic wait_fill_done();
  bit [31:0] running;
  for (int tries = 0; tries < 200; tries++) begin
    spi_read(REG_FLOW_RUNNING, running);
    if (running[31:16] == 0) begin
      return;
    end
  end
  fail("flows still filling after 200 polls of FLOW_RUNNING");
endtask

task automatic load_coefficients(string file, int words);
  bit [31:0] coefficients [0:1023];
  for (int i = 0; i < 1024; i++) begin
    coefficients[i] = 0;
  end
  $readmemh(file, coefficients);
  for (int i = 0; i < words; i++) begin
    spi_buffer[i] = coefficients[i];
  end
  spi_write_burst(REG_COEF, words);
endtask

// after any reset of the packet side, pkt_rx drops everything up to and including the first byte
// with pkt_last; a short frame that no flow matches takes that place, and is counted as rejected if
// it is parsed
function automatic void queue_flush_frame();
  payload[0] = 24'h0;
  build_frame(32'hefffffff, 16'd9, 7'd0, 32'd0, 1, 1'b0, 0, -1);
  queue_frame();
endfunction

// chip reset, sweep, time calibration and the common registers
task automatic chip_start(int link = 17, bit [31:0] loop = LOOP_FIXED, bit load_delay = 1'b1);
  chip_reset();
  chip_setup(link, loop, load_delay);
endtask

// everything after rst_n: the bench forgets its flows, as the chip does. No packet but the short
// flush frame is sent meanwhile, so the packet clock runs at 25 MHz, which spares the simulator
// most of its edges.
task automatic chip_setup(int link = 17, bit [31:0] loop = LOOP_FIXED, bit load_delay = 1'b1);
  real run_half;
  run_half = pkt_half;
  pkt_half = 20.0;
  tdm_resync();
  for (int f = 0; f < 16; f++) begin
    flow_enabled[f] = 1'b0;
    flow_running[f] = 1'b0;
    flow_waiting[f] = 1'b0;
    sender_on[f] = 1'b0;
    flow_run_from[f] = NEVER;
    flow_run_until[f] = NEVER;
    flow_old_from[f] = NEVER;
    flow_old_until[f] = NEVER;
    flow_forget(f);
  end
  for (int i = 0; i < 7; i++) begin
    expected_counters[i] = 0;
  end
  missing_low = 0;
  missing_high = 0;
  shadow_flow = -1;
  wait_datapath_idle();
  queue_flush_frame();
  calibrate_time();
  link_offset = link;
  spi_write(REG_LINK_OFFSET, 32'(link));
  spi_write(REG_LOOP, loop);
  if (load_delay) begin
    load_coefficients("tests/cases/coef_delay.hex", 32);
  end
  write_slot_map_identity();
  mirror_zero_all();
  check_from = tdm_frames + 1;
  check_enable = 1'b1;
  pkt_half = run_half;
endtask

task automatic wait_datapath_idle();
  bit [31:0] status;
  for (int tries = 0; tries < 100; tries++) begin
    spi_read(REG_STATUS, status);
    if (status[1:0] == 0) begin
      return;
    end
  end
  fail("STATUS still shows a reset after 100 polls");
endtask

task automatic check_counters(string where, real settle_ns = 4000.0);
  bit [31:0] counters [7];
  string names [7];
  names = '{"CNT_ACCEPTED", "CNT_REJECTED", "CNT_LATE", "CNT_EARLY", "CNT_MISSING", "CNT_ABORT", "CNT_RESTART"};
  wait_packets_sent();
  #(1000.0);
  read_counters_settled(counters, settle_ns);
  for (int i = 0; i < 7; i++) begin
    if (i == CNT_MISSING) begin
      if (counter_exact[i] && (counters[i] < 32'(settled_low) || counters[i] > 32'(settled_high))) begin
        fail($sformatf("%s: CNT_MISSING expected %0d to %0d, read %0d", where, settled_low, settled_high, counters[i]));
      end
    end else if (counter_exact[i] && counters[i] != 32'(expected_counters[i])) begin
      fail($sformatf("%s: %s expected %0d, read %0d", where, names[i], expected_counters[i], counters[i]));
    end
  end
  note($sformatf("%s: accepted %0d rejected %0d late %0d early %0d missing %0d abort %0d restart %0d", where,
                 counters[0], counters[1], counters[2], counters[3], counters[4], counters[5], counters[6]));
endtask

// counters read once the resampler has finished the frame, so that CNT_MISSING holds every tap
// that the bench has counted. The burst fetches CNT_MISSING 5.1 us after it starts, so a read
// started 4 us into the frame misses the taps of groups after the first 9 us. Runs whose flows
// reach later groups start it at SETTLE_LATE_NS, which fetches CNT_MISSING after the frame's last
// output (cycle 2,211, 18 us) and before the next frame begins. The burst then ends in the next
// frame, so the bench's bounds are taken as it starts.
localparam real SETTLE_LATE_NS = 14000.0;

longint settled_low;
longint settled_high;

task automatic read_counters_settled(output bit [31:0] counters [7], input real settle_ns = 4000.0);
  @(frame_begin);
  #(settle_ns);
  settled_low = missing_low;
  settled_high = missing_high;
  read_counters(counters);
endtask

// every channel of flow f verified with nonzero samples in at least frames frames
function automatic bit flow_verified(int f, int frames);
  for (int j = 0; j < flow_count[f]; j++) begin
    if (flow_first[f] + j < 64 && verified_frames[flow_first[f] + j] < frames) begin
      return 1'b0;
    end
  end
  return 1'b1;
endfunction

function automatic void require_verified(int f, int frames, string what);
  if (!flow_verified(f, frames)) begin
    fail($sformatf("%s: flow %0d has channels with fewer than %0d verified frames (first channel %0d: %0d)", what, f, frames,
                   flow_first[f], verified_frames[flow_first[f]]));
  end
endfunction

function automatic void clear_verified();
  for (int c = 0; c < channel_total; c++) begin
    verified_frames[c] = 0;
    nonzero_frames[c] = 0;
  end
endfunction
