// tdm receiver: eight lanes, eight 32-bit slots, sampled on the rising edge of tdm_bclk

int tdm_bit;
int tdm_frames;
bit [31:0] frame_time [0:1023];
bit frame_ignored [0:1023];
longint time_base;
bit time_known;
bit [31:0] current_time;
bit [31:0] lane_shift [8];
bit [23:0] tdm_values [64];
bit tdm_pad_error;
bit tdm_strict;
real frame_start_ns;
event frame_begin;
event frame_done;
int framing_errors;

int bclk_edges;
always @(posedge tdm_bclk) bclk_edges++;

// Outputs change only with a falling edge of tdm_bclk. rst_n clears them at once, so a change
// while it is low, or before the first chip reset has set a known state, is not judged.
real bclk_fall_ns;
bit tdm_edges_armed;
bit [8:0] tdm_outputs_seen;
always @(negedge tdm_bclk) bclk_fall_ns = $realtime;
always @(negedge rst_n) tdm_edges_armed = 1'b1;

always @(tdm_data or tdm_fsync) begin
  if (tdm_edges_armed && rst_n === 1'b1 && $realtime != bclk_fall_ns) begin
    fail($sformatf("tdm_data %b to %b, tdm_fsync %b to %b, %0.3f ns after the last falling edge of tdm_bclk",
                   tdm_outputs_seen[7:0], tdm_data, tdm_outputs_seen[8], tdm_fsync, $realtime - bclk_fall_ns));
  end
  tdm_outputs_seen = {tdm_fsync, tdm_data};
end

// every lane zero at each rising edge of a window, such as a datapath reset
real lanes_zero_from_ns;
real lanes_zero_until_ns;
int lanes_zero_edges;

function automatic void expect_lanes_zero(real from_ns, real until_ns);
  lanes_zero_from_ns = from_ns;
  lanes_zero_until_ns = until_ns;
endfunction

always @(posedge tdm_bclk) begin
  if ($realtime >= lanes_zero_from_ns && $realtime <= lanes_zero_until_ns) begin
    lanes_zero_edges++;
    if (tdm_data !== 8'h00) begin
      fail($sformatf("tdm_data 0x%02h in a datapath reset, %0.1f ns into the window where every lane must be zero",
                     tdm_data, $realtime - lanes_zero_from_ns));
    end
  end
end

bit slot_enable [64];
bit [5:0] slot_channel [64];

bit check_enable;
int check_from;
int frames_checked;
int mismatches;
int verified_frames [64];
int nonzero_frames [64];

function automatic void tdm_init();
  tdm_bit = -1;
  tdm_frames = 0;
  time_base = 0;
  pending_step_valid = 1'b0;
  for (int i = 0; i < 1024; i++) begin
    frame_time[i] = 0;
    frame_ignored[i] = 1'b1;
  end
  time_known = 1'b0;
  current_time = 0;
  tdm_strict = 1'b1;
  bclk_fall_ns = -1.0;
  tdm_edges_armed = 1'b0;
  tdm_outputs_seen = 0;
  lanes_zero_from_ns = -1.0;
  lanes_zero_until_ns = -2.0;
  lanes_zero_edges = 0;
  framing_errors = 0;
  check_enable = 1'b0;
  check_from = 0;
  frames_checked = 0;
  mismatches = 0;
  for (int s = 0; s < 64; s++) begin
    slot_enable[s] = 1'b0;
    slot_channel[s] = 6'(s);
    verified_frames[s] = 0;
    nonzero_frames[s] = 0;
    tdm_values[s] = 0;
  end
  for (int l = 0; l < 8; l++) begin
    lane_shift[l] = 0;
  end
endfunction

// restart framing after the bit clock stopped (chip reset)
function automatic void tdm_resync();
  tdm_bit = -1;
  time_known = 1'b0;
  check_enable = 1'b0;
endfunction

always @(posedge tdm_bclk) begin
  if (tdm_fsync === 1'b1) begin
    if (tdm_bit >= 0 && tdm_bit != 256 && tdm_strict) begin
      framing_errors++;
      fail($sformatf("tdm_fsync at bit period %0d of a frame", tdm_bit));
    end
    tdm_bit = 0;
    tdm_frames++;
    apply_pending_step();
    current_time = 32'(tdm_frames + time_base);
    frame_time[tdm_frames % 1024] = current_time;
    frame_ignored[tdm_frames % 1024] = 1'b0;
    frame_start_ns = $realtime;
    tdm_pad_error = 1'b0;
    frame_boundary(tdm_frames);
    ->frame_begin;
  end else if (tdm_bit == 256 && tdm_strict) begin
    framing_errors++;
    fail("no tdm_fsync after 256 bit periods");
    tdm_bit = -1;
  end
  if (tdm_bit >= 0 && tdm_bit < 256) begin
    for (int l = 0; l < 8; l++) begin
      lane_shift[l] = {lane_shift[l][30:0], tdm_data[l] === 1'b1};
      if (tdm_data[l] !== 1'b0 && tdm_data[l] !== 1'b1 && check_enable) begin
        tdm_pad_error = 1'b1;
      end
    end
    if (tdm_bit % 32 == 31) begin
      for (int l = 0; l < 8; l++) begin
        tdm_values[l * 8 + tdm_bit / 32] = lane_shift[l][31:8];
        if (lane_shift[l][7:0] != 0) begin
          tdm_pad_error = 1'b1;
        end
      end
    end
    tdm_bit++;
    if (tdm_bit == 256) begin
      if (tdm_pad_error && check_enable) begin
        fail($sformatf("frame %0d: unknown data or nonzero pad bits in a slot", current_time));
      end
      check_frame(tdm_frames);
      ->frame_done;
    end
  end
end

// the frame played in frame index `frame` holds the outputs computed in the frame before
function automatic void check_frame(int frame);
  bit [23:0] expected;
  bit [5:0] channel;
  bit [31:0] played;
  int computed;
  int slot;
  int f;
  played = frame_time[frame % 1024];
  computed = frame - 1;
  slot = computed % 4;
  if (!check_enable || !time_known || frame < check_from || frame_ignored[frame % 1024] || expect_frame[slot] != computed) begin
    return;
  end
  frames_checked++;
  for (int s = 0; s < channel_total; s++) begin
    channel = slot_channel[s];
    f = expect_owner[slot][channel];
    if (!slot_enable[s]) begin
      expected = 0;
    end else if (expect_free[slot][channel]) begin
      continue;
    end else begin
      expected = expect_value[slot][channel];
      if (f >= 0 && expect_later[slot][channel] != expected) begin
        if (flow_alt_state[f] == 0 && tdm_values[s] == expect_later[slot][channel]) begin
          flow_alt_state[f] = 2;
          flow_delta[f] = flow_delta[f] - 1;
          flow_run_from[f] = flow_run_from[f] + 1;
          note($sformatf("flow %0d started two frames after its first packet's frame", f));
        end else if (flow_alt_state[f] == 0 && tdm_values[s] == expected) begin
          flow_alt_state[f] = 1;
          note($sformatf("flow %0d started in the frame after its first packet's frame", f));
        end
        if (flow_alt_state[f] == 2) begin
          expected = expect_later[slot][channel];
        end
      end
    end
    if (tdm_values[s] != expected) begin
      mismatches++;
      fail($sformatf("frame %0d slot %0d (lane %0d) channel %0d: expected 0x%06h, seen 0x%06h%s", played, s, s / 8, channel,
                     expected, tdm_values[s], slot_enable[s] ? diagnose(channel, f, computed, tdm_values[s]) : ""));
    end else if (slot_enable[s] && expected != 0) begin
      verified_frames[channel]++;
    end
    if (tdm_values[s] != 0) begin
      nonzero_frames[channel]++;
    end
  end
endfunction

function automatic string diagnose(int c, int f, int computed, bit [23:0] seen);
  bit [31:0] position;
  if (f < 0) begin
    return " (channel not owned)";
  end
  position = read_position(f, computed);
  for (int shift = -40; shift <= 40; shift++) begin
    if (seen != 0 && delay_filter(sample_value(c, position + shift, sender_salt[f])) == seen) begin
      return $sformatf(" (flow %0d, read position %0d, seen sample matches position offset %0d)", f, position, shift);
    end
  end
  return $sformatf(" (flow %0d, read position %0d, run from %0d until %0d)", f, position, flow_run_from[f], flow_run_until[f]);
endfunction

task automatic wait_frame();
  @(frame_begin);
endtask

task automatic wait_frames(int count);
  repeat (count) @(frame_begin);
endtask

// a point in the middle of a frame, well away from the resampler's start of frame
task automatic wait_mid_frame(real offset_ns = 3000.0);
  @(frame_begin);
  #(offset_ns);
endtask

// a point at least 1 us into the current frame, with room for two register writes before it ends
task automatic settle_in_frame();
  real elapsed;
  elapsed = $realtime - frame_start_ns;
  if (elapsed > 14000.0) begin
    wait_mid_frame(1000.0);
  end else if (elapsed < 1000.0) begin
    #(1000.0 - elapsed);
  end
endtask

// ts_sync step: local time jumps by 1 + n at the frame boundary after the edge

function automatic void apply_pending_step();
  if (!pending_step_valid) begin
    return;
  end
  pending_step_valid = 1'b0;
  time_base = time_base + longint'($signed(pending_step));
  if (steps == STEP_LIMIT) begin
    fail("bench: too many ts_sync steps");
    return;
  end
  step_frame[steps] = tdm_frames;
  step_size[steps] = $signed(pending_step);
  step_flows[steps] = 0;
  for (int f = 0; f < 16; f++) begin
    if (in_run_mask(f, tdm_frames)) begin
      step_flows[steps][f] = 1'b1;
    end
  end
  steps++;
endfunction

// local time from MEDIA_TIME, read early in a frame
task automatic calibrate_time();
  bit [31:0] media;
  int frame;
  @(frame_begin);
  frame = tdm_frames;
  #(800.0);
  spi_read(REG_MEDIA_TIME, media);
  time_base = longint'(media) - frame;
  current_time = 32'(tdm_frames + time_base);
  for (int k = tdm_frames - 1023; k <= tdm_frames; k++) begin
    frame_time[(k + 1024) % 1024] = 32'(longint'(k) + time_base);
    frame_ignored[(k + 1024) % 1024] = 1'b1;
  end
  frame_ignored[tdm_frames % 1024] = 1'b0;
  time_known = 1'b1;
  note($sformatf("local time %0d at frame %0d", media, frame));
endtask

task automatic write_slot_map_identity(int count = 64);
  for (int s = 0; s < count; s++) begin
    spi_buffer[s] = 32'h100 | s;
    slot_enable[s] = 1'b1;
    slot_channel[s] = 6'(s);
  end
  spi_write_burst(REG_SLOT, count);
endtask
