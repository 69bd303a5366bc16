module media_clock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ts_sync,
  input  logic [31:0] sync_time,
  input  logic        sync_arm,
  input  logic        sync_cont,
  output logic [11:0] fc,
  output logic        frame_tick,
  output logic [31:0] local_time,
  output logic        bit_clk,
  output logic        step_valid,
  output logic [31:0] step_n,
  output logic [7:0]  step_size,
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
  logic        pending_valid;
  logic [31:0] pending_n;
  logic        step_apply;
  logic [7:0]  pending_size;

  // frame counter and bit clock
  assign frame_end      = (fc == LAST_CYCLE);
  assign bit_phase_next = (bit_phase == 4'd9) ? 4'd0 : bit_phase + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc         <= '0;
      frame_tick <= 1'b1;
      bit_phase  <= '0;
      bit_clk    <= 1'b1;
    end else begin
      fc         <= frame_end ? 12'd0 : fc + 12'd1;
      frame_tick <= frame_end;
      bit_phase  <= bit_phase_next;
      bit_clk    <= (bit_phase_next < 4'd5);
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

  // step at the next frame boundary
  assign step_apply = frame_end & pending_valid & (pending_n != 32'd0);

  always_comb begin
    if (!pending_n[31]) begin
      pending_size = (pending_n[30:7] != '0) ? 8'd128 : {1'b0, pending_n[6:0]};
    end else begin
      pending_size = (pending_n[30:7] != '1) ? 8'd128 : 8'd0 - pending_n[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_n      <= '0;
      sync_arm_clear <= 1'b0;
      sync_aligned   <= 1'b0;
    end else begin
      sync_arm_clear <= capture_armed;
      sync_aligned   <= capture_armed;
      if (capture_armed) begin
        pending_valid <= 1'b1;
        pending_n     <= sync_time - capture_time - {31'd0, capture_late};
      end else if (frame_end) begin
        pending_valid <= 1'b0;
      end
    end
  end

  // local media time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_time <= '0;
      step_valid <= 1'b0;
      step_n     <= '0;
      step_size  <= '0;
    end else begin
      step_valid <= step_apply;
      if (step_apply) begin
        local_time <= local_time + 32'd1 + pending_n;
        step_n     <= pending_n;
        step_size  <= pending_size;
      end else if (frame_end) begin
        local_time <= local_time + 32'd1;
      end
    end
  end

endmodule
