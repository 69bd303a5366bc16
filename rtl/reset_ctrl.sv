module reset_ctrl (
  input  logic       core_clk,
  input  logic       pkt_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       soft_pkt_req,
  input  logic       soft_dp_req,
  output logic       reg_rst_n,
  output logic       dp_rst_n,
  output logic       pkt_rst_n,
  output logic       pkt_core_rst_n,
  output logic       spi_rst_n_core,
  output logic       sweep_en,
  output logic [8:0] sweep_addr,
  output logic       pkt_in_reset,
  output logic       dp_in_reset,
  output logic       dp_zero,
  output logic       pkt_pause_hold
);

  logic       core_sync_n;
  logic       pkt_sync_n;
  logic [1:0] pkt_delay_q;
  logic [5:0] pkt_timer_q;
  logic [4:0] pkt_start_q;
  logic       pkt_start;
  logic       pkt_busy;
  logic       dp_busy_q;
  logic [3:0] hold_count_q;
  logic       sweep_q;
  logic [8:0] sweep_addr_q;
  logic       dp_rst_q;
  logic       pkt_core_rst_q;

  // pad reset synchronizers
  sync_cell u_core_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (core_sync_n)
  );

  // the packet side leaves reset four packet clocks after the core side releases it
  sync_cell u_pkt_sync (
    .clk  (pkt_clk),
    .rst_n(rst_n),
    .d    (pkt_core_rst_q),
    .q    (pkt_sync_n)
  );

  // The packet-side reset lags the synchronizer by two packet clocks, and pkt_pause is held high
  // on its clock from the synchronizer's output until that reset ends. The asynchronous set then
  // finds pkt_pause already high, so a soft reset never moves the pad off a clock edge.
  always_ff @(posedge pkt_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_delay_q <= '0;
    end else begin
      pkt_delay_q <= {pkt_delay_q[0], pkt_sync_n};
    end
  end

  // packet-side soft reset
  // A request starts the reset five cycles late, so that the parser has read every byte that the
  // pin took up to 10 ns before the request (42.6 ns from the pin to the read). A request while
  // the reset runs restarts it at once.
  assign pkt_start = (soft_pkt_req & pkt_busy) | pkt_start_q[4];

  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pkt_start_q <= '0;
    end else begin
      pkt_start_q <= {pkt_start_q[3:0], soft_pkt_req & ~pkt_busy};
    end
  end

  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      pkt_timer_q <= '0;
    end else if (pkt_start) begin
      pkt_timer_q <= 6'd32;
    end else if (pkt_busy) begin
      pkt_timer_q <= pkt_timer_q - 6'd1;
    end
  end

  assign pkt_busy = |pkt_timer_q;

  // datapath reset and zero sweep
  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      dp_busy_q <= 1'b1;
      hold_count_q <= '0;
      sweep_q <= 1'b0;
      sweep_addr_q <= '0;
    end else if (soft_dp_req) begin
      dp_busy_q <= 1'b1;
      hold_count_q <= '0;
      sweep_q <= 1'b0;
      sweep_addr_q <= '0;
    end else if (sweep_q) begin
      sweep_addr_q <= sweep_addr_q + 9'd1;
      if (&sweep_addr_q) begin
        sweep_q <= 1'b0;
        dp_busy_q <= 1'b0;
      end
    end else if (dp_busy_q) begin
      hold_count_q <= hold_count_q + 4'd1;
      if (&hold_count_q) begin
        sweep_q <= 1'b1;
      end
    end
  end

  // reset outputs from flops
  always_ff @(posedge core_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      dp_rst_q <= 1'b0;
      pkt_core_rst_q <= 1'b0;
    end else begin
      dp_rst_q <= ~dp_busy_q & ~soft_dp_req;
      pkt_core_rst_q <= ~dp_busy_q & ~pkt_busy & ~soft_dp_req & ~pkt_start;
    end
  end

  // only the pad reset acts in scan shift
  assign reg_rst_n = test_mode ? rst_n : core_sync_n;
  assign dp_rst_n = test_mode ? rst_n : dp_rst_q;
  assign pkt_rst_n = test_mode ? rst_n : pkt_delay_q[1];
  assign pkt_core_rst_n = test_mode ? rst_n : pkt_core_rst_q;
  assign spi_rst_n_core = reg_rst_n;

  assign sweep_en = sweep_q;
  assign sweep_addr = sweep_addr_q;
  assign pkt_in_reset = ~pkt_core_rst_q | (|pkt_start_q);
  assign dp_in_reset = dp_busy_q | ~dp_rst_q;

  // TDM lanes held at zero from the cycle of the request, one cycle before dp_rst_n falls
  assign dp_zero = soft_dp_req | ~dp_rst_q;
  assign pkt_pause_hold = ~pkt_sync_n | ~pkt_delay_q[1];

endmodule
