module media_clock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ts_sync,
  input  logic [31:0] sync_time,
  input  logic        sync_arm,
  input  logic        sync_cont,
  output logic [11:0] fc,
  output logic        frame_tick,
  output logic [1:0]  frame_index,
  output logic [31:0] local_time,
  output logic        bit_clk,
  output logic        step_valid,
  output logic [31:0] step_n,
  output logic [7:0]  step_size,
  output logic [31:0] step_sum,
  output logic [15:0] step_sum_prev,
  output logic [11:0] sync_capture,
  output logic        sync_arm_clear,
  output logic        sync_aligned
);

  localparam logic [11:0] LAST_CYCLE = 12'd2559;
  localparam logic [11:0] HALF_FRAME = 12'd1280;

  logic [3:0]  bit_phase;
  logic [3:0]  bit_phase_next;
  logic        frame_end;
  logic        sync_level;
  logic        sync_level_q;
  logic        sync_edge;
  logic        capture_armed;
  logic [31:0] capture_time;
  logic        capture_late;
  logic [2:0]  pending_stage;
  logic [16:0] difference_low;
  logic [15:0] difference_high;
  logic [31:0] pending_n;
  logic        step_taken;
  logic        step_apply;
  logic [7:0]  pending_size;
  logic [16:0] time_low;
  logic [15:0] time_high;
  logic [31:0] time_plus;
  logic [16:0] stepped_low;
  logic [15:0] stepped_high;
  logic [31:0] time_stepped;
  logic [16:0] sum_low;
  logic [15:0] sum_high;
  logic [31:0] step_sum_next;

  // frame counter and bit clock
  assign frame_end      = (fc == LAST_CYCLE);
  assign bit_phase_next = (bit_phase == 4'd9) ? 4'd0 : bit_phase + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc          <= '0;
      frame_tick  <= 1'b1;
      frame_index <= '0;
      bit_phase   <= '0;
      bit_clk     <= 1'b1;
    end else begin
      fc         <= frame_end ? 12'd0 : fc + 12'd1;
      frame_tick <= frame_end;
      bit_phase  <= bit_phase_next;
      bit_clk    <= (bit_phase_next < 4'd5);
      if (frame_end) begin
        frame_index <= frame_index + 2'd1;
      end
    end
  end

  // ts_sync edge
  sync_cell #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ts_sync),
    .q    (sync_level)
  );

  assign sync_edge = sync_level & ~sync_level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_level_q  <= 1'b0;
      capture_armed <= 1'b0;
      capture_time  <= '0;
      capture_late  <= 1'b0;
      sync_capture  <= '0;
    end else begin
      sync_level_q  <= sync_level;
      capture_armed <= sync_edge & (sync_arm | sync_cont);
      if (sync_edge) begin
        capture_time <= local_time;
        capture_late <= (fc >= HALF_FRAME);
        sync_capture <= fc;
      end
    end
  end

  // step, two cycles per 32-bit difference
  // An edge in the last cycles of a frame gets its step one boundary later, which gives the
  // same local time because the step is taken against the time of the edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_stage  <= '0;
      difference_low <= '0;
      difference_high <= '0;
      pending_n      <= '0;
      sync_arm_clear <= 1'b0;
      sync_aligned   <= 1'b0;
    end else begin
      sync_arm_clear <= capture_armed;
      sync_aligned   <= capture_armed;
      if (capture_armed) begin
        pending_stage <= 3'd1;
      end else if (step_taken) begin
        pending_stage <= 3'd0;
      end else if (pending_stage != 3'd0 && pending_stage != 3'd5) begin
        pending_stage <= pending_stage + 3'd1;
      end
      if (pending_stage == 3'd1) begin
        difference_low  <= {1'b0, sync_time[15:0]} - {1'b0, capture_time[15:0]} - {16'd0, capture_late};
        difference_high <= sync_time[31:16] - capture_time[31:16];
      end
      if (pending_stage == 3'd2) begin
        pending_n <= {difference_high - {15'd0, difference_low[16]}, difference_low[15:0]};
      end
    end
  end

  assign step_taken = frame_end & (pending_stage == 3'd5);
  assign step_apply = step_taken & (pending_n != 32'd0);

  always_comb begin
    if (pending_n[31]) begin
      pending_size = 8'd0;
    end else if (pending_n[30:7] != '0) begin
      pending_size = 8'd128;
    end else begin
      pending_size = {1'b0, pending_n[6:0]};
    end
  end

  // next local time and step sum, prepared during the frame
  // Local time stands still between frame boundaries, so these run freely, two cycles per
  // 32-bit sum, and are settled long before they are used.
  always_ff @(posedge clk) begin
    time_low        <= {1'b0, local_time[15:0]} + 17'd1;
    time_high       <= local_time[31:16];
    time_plus       <= {time_high + {15'd0, time_low[16]}, time_low[15:0]};
    stepped_low     <= {1'b0, time_plus[15:0]} + {1'b0, pending_n[15:0]};
    stepped_high    <= time_plus[31:16] + pending_n[31:16];
    time_stepped    <= {stepped_high + {15'd0, stepped_low[16]}, stepped_low[15:0]};
    sum_low         <= {1'b0, step_sum[15:0]} + {1'b0, pending_n[15:0]};
    sum_high        <= step_sum[31:16] + pending_n[31:16];
    step_sum_next   <= {sum_high + {15'd0, sum_low[16]}, sum_low[15:0]};
  end

  // local media time and accumulated step
  // The accumulated step moves in the same cycle as local time, so that a time and a step sum
  // taken together always agree. Only the low half of the previous sum reaches the loop error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_time    <= '0;
      step_valid    <= 1'b0;
      step_n        <= '0;
      step_size     <= '0;
      step_sum      <= '0;
      step_sum_prev <= '0;
    end else begin
      step_valid <= step_apply;
      if (step_apply) begin
        local_time    <= time_stepped;
        step_n        <= pending_n;
        step_size     <= pending_size;
        step_sum      <= step_sum_next;
        step_sum_prev <= step_sum[15:0];
      end else if (frame_end) begin
        local_time <= time_plus;
      end
    end
  end

endmodule
