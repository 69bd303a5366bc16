module rs_sequencer #(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_rst_n,
  input  logic                   odd_cycle,
  input  logic                   frame_tick,
  input  logic [1:0]             frame_index,
  input  logic [15:0][5:0]       cfg_first,
  input  logic [15:0][6:0]       cfg_count,
  input  logic [15:0]            running,
  input  logic [15:0]            step_pending,
  input  logic [31:0]            step_n,
  input  logic                   sweep_en,
  input  logic [5:0]             sweep_addr,
  input  logic                   coef_req,
  input  logic                   coef_we,
  input  logic [8:0]             coef_addr,
  input  logic [63:0]            coef_wdata,
  output logic [63:0]            coef_rdata,
  output logic                   coef_ack,
  input  logic                   fs_req,
  input  logic                   fs_we,
  input  logic [5:0]             fs_addr,
  input  logic [63:0]            fs_wdata,
  output logic [63:0]            fs_rdata,
  output logic [7:0]             bank_ren,
  output logic [7:0][8:0]        bank_raddr,
  output logic [LANES-1:0]       lane_load,
  output logic [LANES-1:0][2:0]  lane_bank,
  output logic [LANES-1:0]       tap_enable,
  output logic                   tap_half,
  output logic                   tap_valid,
  output logic                   tap_last,
  output logic                   tap_beyond,
  output logic [7:0]             tap_tag,
  output logic [17:0]            tap_coef,
  input  logic [LANES-1:0]       lane_out_valid,
  input  logic [LANES-1:0][23:0] lane_out_sample,
  input  logic [LANES-1:0]       lane_missing,
  output logic                   fb_we,
  output logic [7:0]             fb_addr,
  output logic [31:0]            fb_wdata,
  output logic [15:0]            run_mask,
  output logic [15:0]            step_clear,
  output logic                   scrub_valid,
  output logic [3:0]             scrub_flow,
  output logic [6:0]             scrub_start,
  output logic [7:0]             scrub_count,
  output logic [15:0]            scrub_hold,
  output logic [1:0]             cnt_missing_inc,
  output logic [11:0]            frame_cycles,
  output logic                   frame_done
);

  localparam logic [6:0] LANE_STEP = 7'(LANES);

  // the last group that starts here writes its outputs before cycle 2,520
  localparam logic [11:0] CUTOFF = 12'd2460;

  function automatic logic [63:0] lower_mask(input logic [6:0] limit);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = (7'(i) < limit);
    end
    return mask;
  endfunction

  function automatic logic [6:0] channel_end(input logic [5:0] first, input logic [6:0] count);
    logic [7:0] sum;
    sum = {2'b00, first} + {1'b0, count};
    if (sum > 8'd64) begin
      return 7'd64;
    end
    return sum[6:0];
  endfunction

  function automatic logic [28:0] carry_out(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic logic [3:0] lowest_flow(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction


  logic odd;
  logic busy;
  logic busy_q;
  logic frame_start;

  assign odd = odd_cycle;

  // frame snapshot
  logic [15:0]      run_mask_q;
  logic [1:0]       fb_frame;
  logic [15:0][5:0] snap_first;
  logic [15:0][6:0] snap_count;
  logic [11:0]      frame_count;
  logic [6:0]       out_count;

  // owned channels
  logic        owning;
  logic [3:0]  own_flow;
  logic [63:0] owned;
  logic [6:0]  own_end;
  logic [63:0] own_range;

  // zero writes of unowned channels
  logic       zero_active;
  logic [5:0] zero_channel;
  logic       zero_owned;
  logic       zero_take;

  // flow-state fetch
  typedef enum logic [3:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_WAIT,
    FETCH_ADVANCE,
    FETCH_FRACTION,
    FETCH_STEP,
    FETCH_LIMIT,
    FETCH_OFFSET,
    FETCH_POSITION,
    FETCH_WRITE
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [15:0] fetch_mask;
  logic [3:0]  fetch_flow;
  logic [1:0]  fetch_word;
  logic        fetch_issue;
  logic        fetch_write;
  logic [2:0]  fs_pipe_valid;
  logic [2:0][1:0] fs_pipe_word;
  logic [31:0] fetch_ratio;
  logic [31:0] fetch_integer;
  logic [31:0] fetch_fraction;
  logic [31:0] fetch_newest;
  logic [32:0] new_fraction;
  logic [31:0] step_add;
  logic [31:0] advance;
  logic        fetch_step;
  logic [14:0] first_sample;
  logic [31:0] newest_distance;
  logic [16:0] fraction_low;
  logic [16:0] distance_low;
  logic [16:0] advance_low;
  logic [16:0] limit_low;
  logic [15:0] limit_high;
  logic [16:0] position_low;
  logic [31:0] limit_sum;
  logic [31:0] new_integer;
  logic        cutoff;
  logic [7:0]  advance_count;
  logic        scrub_release;
  logic        current_scrub;
  logic [3:0]  current_scrub_flow;
  logic [6:0]  current_scrub_start;
  logic [7:0]  current_scrub_count;
  logic [3:0]  next_scrub_flow;
  logic [6:0]  next_scrub_start;
  logic [7:0]  next_scrub_count;

  // next flow parameters
  logic        next_valid;
  logic        next_empty;
  logic [6:0]  next_first;
  logic [6:0]  next_end;
  logic [5:0]  next_limit;
  logic [4:0]  next_phase;
  logic [9:0]  next_phi;

  // group issue
  logic        group_active;
  logic [6:0]  group_channel;
  logic [6:0]  group_end;
  logic [13:0] group_base;
  logic        group_odd;
  logic [5:0]  group_limit;
  logic [4:0]  group_phase;
  logic [9:0]  group_phi;
  logic [4:0]  slot;
  logic [13:0] slot_word;
  logic        slot_issue;
  logic        group_done;
  logic        flow_done;
  logic        take_next;
  logic [6:0]  group_channel_next;

  logic [6:0]            lane_channel [LANES];
  logic [LANES-1:0]      lane_on;

  // slot tokens
  logic [3:0]            drain;
  logic                  s1_valid;
  logic                  s2_valid;
  logic                  s3_valid;
  logic                  s4_valid;
  logic                  s4_half;
  logic [LANES-1:0]      s1_on;
  logic [LANES-1:0]      s2_on;
  logic [LANES-1:0]      s3_on;
  logic [LANES-1:0]      s4_on;
  logic [LANES-1:0][2:0] s1_bank;
  logic [LANES-1:0][2:0] s2_bank;
  logic [LANES-1:0][2:0] s3_bank;
  logic [4:0]            s1_slot;
  logic [4:0]            s2_slot;
  logic [4:0]            s3_slot;
  logic [4:0]            s4_slot;
  logic [7:0]            s1_tag;
  logic [7:0]            s2_tag;
  logic [7:0]            s3_tag;
  logic [7:0]            s4_tag;
  logic                  s1_odd;
  logic                  s2_odd;
  logic                  s3_odd;
  logic                  s4_odd;
  logic [5:0]            s1_limit;
  logic [5:0]            s2_limit;
  logic [5:0]            s3_limit;
  logic [5:0]            s4_limit;
  logic [9:0]            s1_phi;
  logic [9:0]            s2_phi;
  logic [9:0]            s3_phi;
  logic [9:0]            s4_phi;
  logic [5:0]            s1_channel;
  logic [5:0]            s2_channel;
  logic [5:0]            s3_channel;
  logic [5:0]            s4_channel;

  logic [5:0]  tap_offset;
  logic [5:0]  tap_index;

  // outputs to the frame buffer
  logic [LANES-1:0] out_pending;
  logic [5:0]       out_channel;
  logic [LANES-1:0] out_lane;
  logic [23:0]      out_sample;
  logic             fb_take;
  logic [5:0]       lane_fb_channel;
  logic [1:0]       missing_sum;

  // macro ports
  logic        coef_pending;
  logic        coef_pending_we;
  logic [8:0]  coef_pending_addr;
  logic        coef_men_q;
  logic        coef_wen_q;
  logic        coef_ren_q;
  logic [8:0]  coef_addr_q;
  logic [63:0] coef_din_q;
  logic [63:0] coef_dout;
  logic [63:0] coef_rdata_q;
  logic [2:0]  coef_spi_pipe;
  logic [2:0]  coef_read_pipe;
  logic [31:0] coef_low_hold;
  logic [31:0] coef_high_hold;
  logic [31:0] coef_half;
  logic        coef_load;
  logic [9:0]  phi_now;
  logic [10:0][28:0] interp_rows;
  logic [7:0][28:0]  interp_1;
  logic [5:0][28:0]  interp_2;
  logic [3:0][28:0]  interp_3;
  logic [2:0][28:0]  interp_4;
  logic [1:0][28:0]  interp_5;
  logic [28:0] interp_sum;
  logic [28:0] interp_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [28:0] interp_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] coef_sum;

  logic        fs_men_q;
  logic        fs_wen_q;
  logic        fs_ren_q;
  logic [5:0]  fs_addr_q;
  logic [63:0] fs_din_q;
  logic [63:0] fs_dout;
  logic [63:0] fs_rdata_q;

  assign busy = owning | zero_active | (|fetch_mask) | (fetch_state != FETCH_IDLE) | next_valid
              | group_active | (|drain) | (|out_pending);
  assign frame_start = frame_tick & ~busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= busy;
    end
  end

  // frame start and snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_mask_q <= '0;
      fb_frame   <= '0;
      snap_first <= '0;
      snap_count <= '0;
    end else if (frame_start) begin
      run_mask_q <= running;
      fb_frame   <= frame_index + 2'd1;
      snap_first <= cfg_first;
      snap_count <= cfg_count;
    end
  end

  assign run_mask = run_mask_q;

  // owned-channel mask, one flow per cycle
  assign own_end   = channel_end(snap_first[own_flow], snap_count[own_flow]);
  assign own_range = lower_mask(own_end) & ~lower_mask({1'b0, snap_first[own_flow]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owning   <= 1'b0;
      own_flow <= '0;
      owned    <= '0;
    end else if (frame_start) begin
      owning   <= 1'b1;
      own_flow <= '0;
      owned    <= '0;
    end else if (owning) begin
      if (run_mask_q[own_flow]) begin
        owned <= owned | own_range;
      end
      own_flow <= own_flow + 4'd1;
      if (own_flow == 4'd15) begin
        owning <= 1'b0;
      end
    end
  end

  // zero writes for channels that no running flow owns
  assign zero_owned = owned[zero_channel];
  assign zero_take  = zero_active & ~zero_owned & odd & ~(|out_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_active  <= 1'b0;
      zero_channel <= '0;
    end else if (owning && own_flow == 4'd15) begin
      zero_active  <= 1'b1;
      zero_channel <= '0;
    end else if (zero_active && (zero_owned || zero_take)) begin
      zero_channel <= zero_channel + 6'd1;
      if (zero_channel == 6'd63) begin
        zero_active <= 1'b0;
      end
    end
  end

  // flow-state fetch and read position update
  // The next flow's words are read and its read position written back while the current flow's
  // groups run, and the arithmetic on the returned words takes three cycles.
  assign fetch_issue = odd & (fetch_state == FETCH_READ);
  assign fetch_write = odd & (fetch_state == FETCH_WRITE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state   <= FETCH_IDLE;
      fetch_mask    <= '0;
      fetch_flow    <= '0;
      fetch_word    <= '0;
      fs_pipe_valid <= '0;
      fs_pipe_word  <= '0;
      next_valid    <= 1'b0;
    end else begin
      fs_pipe_valid <= {fs_pipe_valid[1:0], fetch_issue};
      fs_pipe_word  <= {fs_pipe_word[1:0], fetch_word};
      if (take_next) begin
        next_valid <= 1'b0;
      end
      if (frame_start) begin
        fetch_mask <= running;
      end else begin
        case (fetch_state)
          FETCH_IDLE: begin
            if (!next_valid && (|fetch_mask)) begin
              fetch_flow  <= lowest_flow(fetch_mask);
              fetch_mask  <= fetch_mask & (fetch_mask - 16'd1);
              fetch_word  <= '0;
              fetch_state <= FETCH_READ;
            end
          end
          FETCH_READ: begin
            if (fetch_issue) begin
              fetch_word <= fetch_word + 2'd1;
              if (fetch_word == 2'd2) begin
                fetch_state <= FETCH_WAIT;
              end
            end
          end
          FETCH_WAIT: begin
            if (fs_pipe_valid[2] && fs_pipe_word[2] == 2'd2) begin
              fetch_state <= FETCH_ADVANCE;
            end
          end
          FETCH_ADVANCE: begin
            fetch_state <= FETCH_FRACTION;
          end
          FETCH_FRACTION: begin
            fetch_state <= FETCH_STEP;
          end
          FETCH_STEP: begin
            fetch_state <= FETCH_LIMIT;
          end
          FETCH_LIMIT: begin
            fetch_state <= FETCH_OFFSET;
          end
          FETCH_OFFSET: begin
            fetch_state <= FETCH_POSITION;
          end
          FETCH_POSITION: begin
            fetch_state <= FETCH_WRITE;
          end
          default: begin
            if (fetch_write) begin
              next_valid  <= 1'b1;
              fetch_state <= FETCH_IDLE;
            end
          end
        endcase
        // Past the cutoff no further flow is started, so the frame always ends by its deadline.
        // Only overlapping channel ranges can make a frame that long.
        if (cutoff) begin
          fetch_mask <= '0;
          if (!take_next && fetch_state == FETCH_IDLE) begin
            next_valid <= 1'b0;
          end
        end
      end
    end
  end

  // words as they return
  always_ff @(posedge clk) begin
    if (fs_pipe_valid[2]) begin
      case (fs_pipe_word[2])
        2'd0: begin
          fetch_ratio <= fs_rdata_q[31:0];
        end
        2'd1: begin
          fetch_integer  <= fs_rdata_q[63:32];
          fetch_fraction <= fs_rdata_q[31:0];
          fetch_step     <= step_pending[fetch_flow];
        end
        default: begin
          fetch_newest <= fs_rdata_q[31:0];
        end
      endcase
    end
  end

  // derived parameters, in 16-bit steps
  assign limit_high = newest_distance[31:16] + {15'd0, limit_low[16]};
  assign limit_sum  = {limit_high, limit_low[15:0]};

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_IDLE && !next_valid) begin
      next_first <= {1'b0, snap_first[lowest_flow(fetch_mask)]};
      next_end   <= channel_end(snap_first[lowest_flow(fetch_mask)], snap_count[lowest_flow(fetch_mask)]);
    end
    case (fetch_state)
      FETCH_ADVANCE: begin
        fraction_low <= {1'b0, fetch_fraction[15:0]} + {1'b0, fetch_ratio[14:0], 1'b0};
        distance_low <= {1'b0, fetch_newest[15:0]} - {1'b0, fetch_integer[15:0]};
        step_add     <= fetch_step ? step_n : 32'd0;
        first_sample <= fetch_integer[14:0] - 15'd15;
        next_phase   <= fetch_fraction[31:27];
        next_phi     <= fetch_fraction[26:17];
      end
      FETCH_FRACTION: begin
        new_fraction    <= {{1'b0, fetch_fraction[31:16]} + {1'b0, fetch_ratio[30:15]} + {16'd0, fraction_low[16]},
                            fraction_low[15:0]};
        newest_distance <= {fetch_newest[31:16] - fetch_integer[31:16] - {15'd0, distance_low[16]}, distance_low[15:0]};
      end
      FETCH_STEP: begin
        advance_low <= {1'b0, step_add[15:0]} + {16'd0, fetch_ratio[31]} + {16'd0, new_fraction[32]};
        limit_low   <= {1'b0, newest_distance[15:0]} + (fetch_integer[0] ? 17'd16 : 17'd17);
      end
      FETCH_LIMIT: begin
        advance <= {step_add[31:16] + {15'd0, advance_low[16]}, advance_low[15:0]};
        if (limit_sum[31]) begin
          next_limit <= '0;
        end else if (limit_sum[30:6] != '0) begin
          next_limit <= 6'd63;
        end else begin
          next_limit <= limit_sum[5:0];
        end
      end
      FETCH_OFFSET: begin
        position_low <= {1'b0, fetch_integer[15:0]} + {1'b0, advance[15:0]};
        if (advance[31] || advance == 32'd0) begin
          advance_count <= '0;
        end else if (advance[30:7] != '0) begin
          advance_count <= 8'd128;
        end else begin
          advance_count <= {1'b0, advance[6:0]};
        end
      end
      FETCH_POSITION: begin
        new_integer <= {fetch_integer[31:16] + advance[31:16] + {15'd0, position_low[16]}, position_low[15:0]};
      end
      default: begin
      end
    endcase
  end

  // trailing zero writes of the samples that left the taps
  // The read position is written back before the flow's groups run, so the request waits until
  // its last group has read the banks.
  assign scrub_release = current_scrub & (~group_active | (slot_issue & flow_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_scrub <= 1'b0;
      scrub_valid   <= 1'b0;
    end else begin
      if (take_next) begin
        current_scrub <= 1'b1;
      end else if (scrub_release) begin
        current_scrub <= 1'b0;
      end
      scrub_valid <= scrub_release;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_write) begin
      next_scrub_flow  <= fetch_flow;
      next_scrub_start <= first_sample[6:0];
      next_scrub_count <= advance_count;
    end
    if (take_next) begin
      current_scrub_flow  <= next_scrub_flow;
      current_scrub_start <= next_scrub_start;
      current_scrub_count <= next_scrub_count;
    end
    if (scrub_release) begin
      scrub_flow  <= current_scrub_flow;
      scrub_start <= current_scrub_start;
      scrub_count <= current_scrub_count;
    end
  end

  // flows whose new read position is written while their zero writes still wait
  // After a step of two or more samples the zero writes also clear slots of the new window, so
  // clock recovery holds back a header of such a flow until they are released. A flow dropped
  // at the cutoff releases none and is let go at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_hold <= '0;
    end else begin
      if (fetch_write && advance_count > 8'd2) begin
        scrub_hold[fetch_flow] <= 1'b1;
      end
      if (scrub_release) begin
        scrub_hold[current_scrub_flow] <= 1'b0;
      end
      if (cutoff && next_valid) begin
        scrub_hold[next_scrub_flow] <= 1'b0;
      end
    end
  end

  assign next_empty = (next_first >= next_end);

  // group issue
  assign slot_issue         = odd & group_active;
  assign group_done         = (slot == 5'd16);
  assign group_channel_next = group_channel + LANE_STEP;
  assign flow_done          = group_done & ((group_channel_next >= group_end) | cutoff);
  assign take_next          = odd & next_valid & (~group_active | flow_done) & ~cutoff;
  assign cutoff             = (frame_count >= CUTOFF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      slot         <= '0;
    end else if (odd) begin
      if (take_next) begin
        group_active <= ~next_empty;
        slot         <= '0;
      end else if (group_active && flow_done) begin
        group_active <= 1'b0;
      end else if (group_active && group_done) begin
        slot <= '0;
      end else if (group_active) begin
        slot <= slot + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (odd) begin
      if (take_next) begin
        group_channel <= next_first;
        group_end     <= next_end;
        group_base    <= first_sample[14:1];
        group_odd     <= first_sample[0];
        group_limit   <= next_limit;
        group_phase   <= next_phase;
        group_phi     <= next_phi;
        slot_word     <= first_sample[14:1];
      end else if (group_active && group_done) begin
        group_channel <= group_channel_next;
        slot_word     <= group_base;
      end else if (group_active) begin
        slot_word <= slot_word + 14'd1;
      end
    end
  end

  // lanes and bank read requests of the current slot
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_channel[l] = group_channel + 7'(l);
      lane_on[l]      = slot_issue & (lane_channel[l] < group_end);
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank_read
    always_comb begin
      bank_ren[b]   = 1'b0;
      bank_raddr[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_on[l] && lane_channel[l][2:0] == 3'(b)) begin
          bank_ren[b]   = 1'b1;
          bank_raddr[b] = {lane_channel[l][5:3], slot_word[5:0]};
        end
      end
    end
  end

  // slot token pipeline to stage 4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_half  <= 1'b0;
      s1_on    <= '0;
      s2_on    <= '0;
      s3_on    <= '0;
      s4_on    <= '0;
      drain    <= '0;
    end else begin
      s1_valid <= slot_issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s1_on    <= lane_on;
      s2_on    <= s1_on;
      s3_on    <= s2_on;
      if (s3_valid) begin
        s4_valid <= 1'b1;
        s4_half  <= 1'b0;
        s4_on    <= s3_on;
      end else if (s4_valid && !s4_half) begin
        s4_half  <= 1'b1;
      end else begin
        s4_valid <= 1'b0;
        s4_on    <= '0;
      end
      if (slot_issue) begin
        drain <= 4'd13;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      s1_bank[l] <= lane_channel[l][2:0];
    end
    s1_slot    <= slot;
    s1_tag     <= slot_word[13:6];
    s1_odd     <= group_odd;
    s1_limit     <= group_limit;
    s1_phi     <= group_phi;
    s1_channel <= group_channel[5:0];
    s2_bank    <= s1_bank;
    s2_slot    <= s1_slot;
    s2_tag     <= s1_tag;
    s2_odd     <= s1_odd;
    s2_limit     <= s1_limit;
    s2_phi     <= s1_phi;
    s2_channel <= s1_channel;
    s3_bank    <= s2_bank;
    s3_slot    <= s2_slot;
    s3_tag     <= s2_tag;
    s3_odd     <= s2_odd;
    s3_limit     <= s2_limit;
    s3_phi     <= s2_phi;
    s3_channel <= s2_channel;
    if (s3_valid) begin
      s4_slot    <= s3_slot;
      s4_tag     <= s3_tag;
      s4_odd     <= s3_odd;
      s4_limit     <= s3_limit;
      s4_phi     <= s3_phi;
      s4_channel <= s3_channel;
    end
  end

  // stage 3 lane controls
  assign lane_load = s3_valid ? s3_on : '0;
  assign lane_bank = s3_bank;

  // stage 4 tap controls
  assign tap_offset = {s4_slot, s4_half};
  assign tap_index  = tap_offset - {5'd0, s4_odd};
  assign tap_enable = s4_valid ? s4_on : '0;
  assign tap_half   = s4_half;
  assign tap_valid  = ~tap_index[5];
  assign tap_last   = (tap_index == 6'd31);
  assign tap_beyond = (tap_offset >= s4_limit);
  assign tap_tag    = s4_tag;

  // coefficient half per tap
  // When the first tap sits in a high half the samples arrive one tap late, so the
  // coefficients are held back by one tap as well.
  assign coef_load = s3_valid | (s4_valid & ~s4_half);
  assign phi_now   = s3_valid ? s3_phi : s4_phi;

  always_comb begin
    if (s3_valid) begin
      coef_half = s3_odd ? coef_high_hold : coef_rdata_q[31:0];
    end else begin
      coef_half = s4_odd ? coef_low_hold : coef_high_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      coef_low_hold  <= coef_rdata_q[31:0];
      coef_high_hold <= coef_rdata_q[63:32];
    end
  end

  // stage 3 slope times phase fraction plus coefficient, in carry-save form
  // The coefficient enters 10 bits up, so the final shift by 10 leaves it whole and rounds the
  // slope term down, as the arithmetic shift of the product would.
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      interp_rows[i] = phi_now[i] ? (29'($signed(coef_half[31:18])) << i) : 29'd0;
    end
    interp_rows[10] = 29'($signed(coef_half[17:0])) << 10;

    for (int i = 0; i < 3; i++) begin
      interp_1[2 * i]     = interp_rows[3 * i] ^ interp_rows[3 * i + 1] ^ interp_rows[3 * i + 2];
      interp_1[2 * i + 1] = carry_out(interp_rows[3 * i], interp_rows[3 * i + 1], interp_rows[3 * i + 2]);
    end
    interp_1[6] = interp_rows[9];
    interp_1[7] = interp_rows[10];

    for (int i = 0; i < 2; i++) begin
      interp_2[2 * i]     = interp_1[3 * i] ^ interp_1[3 * i + 1] ^ interp_1[3 * i + 2];
      interp_2[2 * i + 1] = carry_out(interp_1[3 * i], interp_1[3 * i + 1], interp_1[3 * i + 2]);
    end
    interp_2[4] = interp_1[6];
    interp_2[5] = interp_1[7];

    for (int i = 0; i < 2; i++) begin
      interp_3[2 * i]     = interp_2[3 * i] ^ interp_2[3 * i + 1] ^ interp_2[3 * i + 2];
      interp_3[2 * i + 1] = carry_out(interp_2[3 * i], interp_2[3 * i + 1], interp_2[3 * i + 2]);
    end

    interp_4[0] = interp_3[0] ^ interp_3[1] ^ interp_3[2];
    interp_4[1] = carry_out(interp_3[0], interp_3[1], interp_3[2]);
    interp_4[2] = interp_3[3];

    interp_5[0] = interp_4[0] ^ interp_4[1] ^ interp_4[2];
    interp_5[1] = carry_out(interp_4[0], interp_4[1], interp_4[2]);
  end

  always_ff @(posedge clk) begin
    if (coef_load) begin
      interp_sum   <= interp_5[0];
      interp_carry <= interp_5[1];
    end
  end

  // stage 4 final add and saturation
  assign interp_total = interp_sum + interp_carry;
  assign coef_sum     = interp_total[28:10];

  always_ff @(posedge clk) begin
    if (coef_sum[18] != coef_sum[17]) begin
      tap_coef <= {coef_sum[18], {17{~coef_sum[18]}}};
    end else begin
      tap_coef <= coef_sum[17:0];
    end
  end

  // frame buffer writes
  // Lane outputs take the even slots first and zero writes fill the rest.
  assign out_lane = out_pending & (~out_pending + 1'b1);
  assign fb_take  = odd & (|out_pending);

  always_comb begin
    lane_fb_channel = out_channel;
    out_sample      = '0;
    for (int l = 0; l < LANES; l++) begin
      if (out_lane[l]) begin
        lane_fb_channel = out_channel + 6'(l);
        out_sample      = lane_out_sample[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_pending <= '0;
      out_channel <= '0;
      fb_we       <= 1'b0;
      fb_addr     <= '0;
      fb_wdata    <= '0;
    end else begin
      if (s4_valid && tap_valid && tap_last) begin
        out_channel <= s4_channel;
      end
      if (|lane_out_valid) begin
        out_pending <= lane_out_valid;
      end else if (fb_take) begin
        out_pending <= out_pending & ~out_lane;
      end
      fb_we <= fb_take | zero_take;
      if (fb_take) begin
        fb_addr  <= {fb_frame, lane_fb_channel};
        fb_wdata <= {8'd0, out_sample};
      end else if (zero_take) begin
        fb_addr  <= {fb_frame, zero_channel};
        fb_wdata <= '0;
      end
    end
  end

  // frame cycles up to the 64th output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count  <= '0;
      out_count    <= '0;
      frame_cycles <= '0;
      frame_done   <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      if (frame_start) begin
        frame_count <= 12'd1;
        out_count   <= '0;
      end else if (frame_count != 12'hFFF) begin
        frame_count <= frame_count + 12'd1;
      end
      if (fb_we && !frame_start && out_count != 7'd64) begin
        out_count <= out_count + 7'd1;
        if (out_count == 7'd63) begin
          frame_cycles <= frame_count + 12'd1;
          frame_done   <= 1'b1;
        end
      end
    end
  end

  // missing taps
  always_comb begin
    missing_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      missing_sum = missing_sum + 2'(lane_missing[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_missing_inc <= '0;
    end else begin
      cnt_missing_inc <= missing_sum;
    end
  end

  always_comb begin
    step_clear = '0;
    if (fetch_write && fetch_step) begin
      step_clear[fetch_flow] = 1'b1;
    end
  end

  // coefficient macro
  always_ff @(posedge clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      coef_pending      <= 1'b0;
      coef_pending_we   <= 1'b0;
      coef_pending_addr <= '0;
      coef_men_q        <= 1'b0;
      coef_wen_q        <= 1'b0;
      coef_ren_q        <= 1'b0;
      coef_addr_q       <= '0;
      coef_spi_pipe     <= '0;
      coef_read_pipe    <= '0;
      coef_ack          <= 1'b0;
    end else begin
      coef_spi_pipe  <= {coef_spi_pipe[1:0], 1'b0};
      coef_read_pipe <= {coef_read_pipe[1:0], 1'b0};
      coef_ack       <= coef_spi_pipe[2];
      if (coef_req) begin
        coef_pending      <= 1'b1;
        coef_pending_we   <= coef_we;
        coef_pending_addr <= coef_addr;
      end
      if (odd) begin
        coef_men_q  <= slot_issue & ~slot[4];
        coef_wen_q  <= 1'b0;
        coef_ren_q  <= slot_issue & ~slot[4];
        coef_addr_q <= {group_phase, slot[3:0]};
      end else if (coef_pending && !coef_req) begin
        coef_pending  <= 1'b0;
        coef_men_q    <= 1'b1;
        coef_wen_q    <= coef_pending_we;
        coef_ren_q    <= ~coef_pending_we;
        coef_addr_q   <= coef_pending_addr;
        coef_spi_pipe[0]  <= 1'b1;
        coef_read_pipe[0] <= ~coef_pending_we;
      end else begin
        coef_men_q <= 1'b0;
        coef_wen_q <= 1'b0;
        coef_ren_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_req) begin
      coef_din_q <= coef_wdata;
    end
  end

  sram_512x64 u_coef (
    .clk (clk),
    .men (coef_men_q),
    .wen (coef_wen_q),
    .ren (coef_ren_q),
    .addr(coef_addr_q),
    .din (coef_din_q),
    .bm  ({64{1'b1}}),
    .dout(coef_dout)
  );

  always_ff @(posedge clk) begin
    coef_rdata_q <= coef_dout;
  end

  always_ff @(posedge clk) begin
    if (coef_read_pipe[2]) begin
      coef_rdata <= coef_rdata_q;
    end
  end

  // flow-state macro
  always_ff @(posedge clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      fs_men_q  <= 1'b0;
      fs_wen_q  <= 1'b0;
      fs_ren_q  <= 1'b0;
      fs_addr_q <= '0;
      fs_din_q  <= '0;
    end else if (sweep_en) begin
      fs_men_q  <= 1'b1;
      fs_wen_q  <= 1'b1;
      fs_ren_q  <= 1'b0;
      fs_addr_q <= sweep_addr;
      fs_din_q  <= '0;
    end else if (odd) begin
      fs_men_q  <= fetch_write | fetch_issue;
      fs_wen_q  <= fetch_write;
      fs_ren_q  <= fetch_issue;
      if (fetch_write) begin
        fs_addr_q <= {fetch_flow, 2'd1};
        fs_din_q  <= {new_integer, new_fraction[31:0]};
      end else begin
        fs_addr_q <= {fetch_flow, fetch_word};
      end
    end else begin
      fs_men_q  <= fs_req;
      fs_wen_q  <= fs_req & fs_we;
      fs_ren_q  <= fs_req & ~fs_we;
      fs_addr_q <= fs_addr;
      fs_din_q  <= fs_wdata;
    end
  end

  sram_64x64 u_flow_state (
    .clk (clk),
    .men (fs_men_q),
    .wen (fs_wen_q),
    .ren (fs_ren_q),
    .addr(fs_addr_q),
    .din (fs_din_q),
    .bm  ({64{1'b1}}),
    .dout(fs_dout)
  );

  always_ff @(posedge clk) begin
    fs_rdata_q <= fs_dout;
  end

  assign fs_rdata = fs_rdata_q;

endmodule
