module pkt_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] pkt_data,
  input  logic       pkt_valid,
  input  logic       pkt_last,
  input  logic       pause_hold,
  output logic       pkt_pause,
  output logic       pkt_pause_clk,
  output logic       wr_en,
  output logic [9:0] wr_data,
  input  logic       full,
  input  logic       fill_ge16
);

  logic [7:0] data_q;
  logic       valid_q;
  logic       last_q;
  logic       pause_q;
  logic       synced_q;
  logic       in_frame_q;
  logic       dropping_q;
  logic       abort_pending_q;
  logic       accept;
  logic       abort_write;
  logic       byte_write;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      data_q <= pkt_data;
      valid_q <= pkt_valid;
      last_q <= pkt_last;
    end
  end

  // pause is held high through reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pause_q <= 1'b1;
    end else begin
      pause_q <= fill_ge16 | pause_hold;
    end
  end

  assign pkt_pause = pause_q;
  assign pkt_pause_clk = clk;

  // frame delimiting
  assign accept = valid_q & synced_q & ~dropping_q & ~abort_pending_q;
  assign abort_write = abort_pending_q & ~full;
  assign byte_write = accept & ~full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_q <= 1'b0;
      in_frame_q <= 1'b0;
      dropping_q <= 1'b0;
      abort_pending_q <= 1'b0;
    end else begin
      if (valid_q & ~synced_q & last_q) begin
        synced_q <= 1'b1;
      end

      if (abort_write) begin
        abort_pending_q <= 1'b0;
      end

      // a byte that finds the FIFO full cuts its frame
      if (valid_q & synced_q & (dropping_q | abort_pending_q | full)) begin
        dropping_q <= ~last_q;
      end

      if (accept & full & in_frame_q) begin
        abort_pending_q <= 1'b1;
      end

      if (accept) begin
        in_frame_q <= ~full & ~last_q;
      end
    end
  end

  // fifo write
  always_comb begin
    wr_en = abort_write | byte_write;
    if (abort_write) begin
      wr_data = 10'h200;
    end else begin
      wr_data = {1'b0, last_q, data_q};
    end
  end

endmodule
