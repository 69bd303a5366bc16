// datapath resets placed against the bit clock

// bits of a write frame: command, address and one data word
localparam int SPI_WRITE_BITS = 56;

real spi_fall_ns;
always @(negedge spi_sclk) spi_fall_ns = $realtime;

// A RESET write takes effect within 24 core cycles of the falling edge that captures its last bit,
// and the reset then lasts 528 cycles. The lanes may keep their bit up to the next falling edge of
// tdm_bclk, so they are judged from the rising edge half a bit period after that.
function automatic void lanes_zero_in_reset();
  real cycle;
  cycle = 2.0 * core_half;
  expect_lanes_zero(spi_fall_ns + 40.0 * cycle, spi_fall_ns + 528.0 * cycle);
endfunction

// a slot of the frame now playing whose expected sample has five 1 bits in a row, as the bit
// period of the first of them; -1 where the model leaves the frame open
function automatic int ones_in_frame(int after_period, output int lane);
  bit [23:0] value;
  int computed;
  int slot;
  int period;
  computed = tdm_frames - 1;
  slot = computed % 4;
  lane = -1;
  if (!check_enable || !time_known || tdm_frames < check_from || frame_ignored[tdm_frames % 1024]
      || expect_frame[slot] != computed) begin
    return -1;
  end
  for (int s = 0; s < channel_total; s++) begin
    if (!slot_enable[s] || expect_free[slot][slot_channel[s]]) begin
      continue;
    end
    value = expect_value[slot][slot_channel[s]];
    if (expect_later[slot][slot_channel[s]] != value) begin
      continue;
    end
    for (int b = 23; b >= 4; b--) begin
      period = 32 * (s % 8) + 23 - b;
      if (period > after_period && value[b -: 5] == 5'b11111) begin
        lane = s / 8;
        return period;
      end
    end
  end
  return -1;
endfunction

// RESET = 2 whose last SCLK falling edge comes 1 ns after each of the ten core cycles of a bit
// period, while a lane sends a run of 1 bits that lasts until the reset has taken effect. Packets
// leave late in a frame and never in the frame of a write, so that none is in flight at the reset.
task automatic datapath_reset_bit_phases();
  real cycle;
  real target_ns;
  int lead_periods;
  int period;
  int lane;
  int tries;
  bit sent;
  cycle = 2.0 * core_half;
  lead_periods = int'((SPI_WRITE_BITS * 2.0 * SPI_HALF + 400.0) / (10.0 * cycle));
  for (int k = 0; k < 10; k++) begin
    wait_frame();
    period = ones_in_frame(lead_periods, lane);
    for (tries = 1; tries < 8 && period < 0; tries++) begin
      #(14000.0);
      tick_now();
      wait_frame();
      period = ones_in_frame(lead_periods, lane);
    end
    if (period < 0) begin
      fail($sformatf("bit phase %0d: no slot with five 1 bits in a row in %0d frames", k, tries));
      return;
    end

    target_ns = frame_start_ns + (10.0 * period + 5.0 + k) * cycle + 1.0;
    #(target_ns - SPI_WRITE_BITS * 2.0 * SPI_HALF - $realtime);
    fork
      begin
        #(10.0 * period * cycle - ($realtime - frame_start_ns) - 1.0);
        @(posedge tdm_bclk);
        sent = tdm_data[lane];
      end
    join_none
    spi_write(REG_RESET, 32'd2);
    if (spi_fall_ns - target_ns > 0.001 || spi_fall_ns - target_ns < -0.001) begin
      fail($sformatf("bit phase %0d: last SCLK falling edge at %0.3f ns, %0.3f ns planned", k, spi_fall_ns, target_ns));
    end
    if (sent !== 1'b1) begin
      fail($sformatf("bit phase %0d: lane %0d sent %b at bit period %0d, 1 expected", k, lane, sent, period));
    end
    expect_datapath_reset();

    // The first packet after the fill reaches back to the read position, so that the flows play
    // from the frame after it.
    wait_datapath_idle();
    queue_flush_frame();
    wait_fill_done();
    settle_in_frame();
    for (int f = 0; f < 2; f++) begin
      sender_on[f] = 1'b1;
      sender_next[f] = sender_now(f, current_time) - 3;
    end
    tick_now();
  end
  note($sformatf("datapath resets at ten bit phases, %0d rising edges with every lane zero", lanes_zero_edges));
  clear_verified();
  run_frames(4);
  require_verified(0, 1, "resets, after the bit phases");
  require_verified(1, 1, "resets, after the bit phases");
endtask
