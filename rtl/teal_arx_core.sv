module teal_arx_core #(
  parameter int LANES = 1
) (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       pkt_clk,
  input  logic [7:0] pkt_data,
  input  logic       pkt_valid,
  input  logic       pkt_last,
  output logic       pkt_pause,
  output logic       pkt_pause_clk,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       tdm_bclk,
  output logic       tdm_fsync,
  output logic [7:0] tdm_data,
  input  logic       ts_sync,
  input  logic       test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  localparam int BUSES  = (LANES > 2) ? 2 : 1;
  localparam int SECOND = (LANES > 1) ? 1 : 0;

  // resets
  logic       reg_rst_n;
  logic       dp_rst_n;
  logic       pkt_rst_n;
  logic       pkt_core_rst_n;
  logic       spi_rst_n_core;
  logic       sweep_en;
  logic [8:0] sweep_addr;
  logic       pkt_in_reset;
  logic       dp_in_reset;
  logic       dp_zero;
  logic       pkt_pause_hold;
  logic       soft_pkt_req;
  logic       soft_dp_req;

  // packet path
  logic       fifo_wr_en;
  logic [9:0] fifo_wr_data;
  logic       fifo_full;
  logic       fifo_fill_ge16;
  logic       fifo_rd_valid;
  logic       fifo_rd_ready;
  logic [9:0] fifo_rd_data;
  logic        hdr_valid;
  logic        hdr_ready;
  logic [3:0]  hdr_flow;
  logic [31:0] hdr_ts;
  logic [15:0] hdr_samples;
  logic        smp_valid;
  logic        smp_ready;
  logic [3:0]  smp_flow;
  logic        smp_packet;
  logic [5:0]  smp_chan;
  logic [31:0] smp_index;
  logic [23:0] smp_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        pkt_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        cnt_accepted_inc;
  logic        cnt_rejected_inc;
  logic        cnt_abort_inc;

  // flow table
  logic              ft_we;
  logic [6:0]        ft_addr;
  logic [31:0]       ft_wdata;
  logic [31:0]       ft_rdata;
  logic [15:0]       cfg_enable;
  logic [15:0][31:0] cfg_dest_ip;
  logic [15:0][15:0] cfg_port;
  logic [15:0][6:0]  cfg_pt;
  logic [15:0][31:0] cfg_rtp_offset;
  logic [15:0][5:0]  cfg_first;
  logic [15:0][6:0]  cfg_count;
  logic              cfg_write_refused;

  // host interface
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        sm_we;
  logic [5:0]  sm_addr;
  logic [8:0]  sm_wdata;
  logic [8:0]  sm_rdata;
  logic        coef_req;
  logic        coef_we;
  logic [8:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic [63:0] coef_rdata;
  logic        coef_ack;
  logic [6:0]  link_offset;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [15:0] ratio_limit;
  logic [7:0]  restart_count;
  logic [31:0] sync_time;
  logic        sync_arm;
  logic        sync_cont;

  // media clock
  logic [11:0] fc;
  logic        frame_tick;
  logic [1:0]  frame_index;
  logic [31:0] local_time;
  logic        bit_clk;
  logic        step_valid;
  logic [31:0] step_n;
  logic [7:0]  step_size;
  logic [31:0] step_sum;
  logic [15:0] step_sum_prev;
  logic [11:0] sync_capture;
  logic        sync_arm_clear;
  logic        sync_aligned;

  // clock recovery and writer
  logic        fs_req;
  logic        fs_we;
  logic [5:0]  fs_addr;
  logic [63:0] fs_wdata;
  logic [63:0] fs_rdata;
  logic        win_valid;
  logic        win_accept;
  logic [3:0]  win_flow;
  logic [31:0] win_lo;
  logic [31:0] win_hi;
  logic [31:0] win_ts;
  logic        undecided;
  logic [15:0] running;
  logic [15:0] waiting_first;
  logic [15:0] averaging;
  logic [15:0] step_pending;
  logic [15:0] filling;
  logic [15:0] fill_request;
  logic [15:0] silence_clear;
  logic [15:0] header_busy;
  logic        scrub_valid;
  logic [3:0]  scrub_flow;
  logic [6:0]  scrub_start;
  logic [7:0]  scrub_count;
  logic [15:0] scrub_hold;
  logic        cnt_restart_inc;
  logic        cnt_late_inc;
  logic        cnt_early_inc;
  logic        wr_valid;
  logic [2:0]  wr_bank;
  logic [8:0]  wr_addr;
  logic        wr_half;
  logic        wr_both;
  logic [31:0] wr_data;

  // resampler
  logic [7:0]             bank_ren;
  logic [7:0][8:0]        bank_raddr;
  logic [7:0][63:0]       bank_rdata;
  logic [LANES-1:0]       lane_load;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0]       tap_enable;
  logic                   tap_half;
  logic                   tap_valid;
  logic                   tap_last;
  logic                   tap_beyond;
  logic [7:0]             tap_tag;
  logic [17:0]            tap_coef;
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][23:0] lane_out_sample;
  logic [LANES-1:0]       lane_missing;
  logic [1:0][BUSES-1:0][1:0]  bus_select;
  logic [1:0][BUSES-1:0][63:0] bus_word;
  logic [LANES-1:0][63:0] lane_word;
  logic        fb_we;
  logic [7:0]  fb_addr;
  logic [31:0] fb_wdata;
  logic [15:0] run_mask;
  logic [15:0] step_clear;
  logic [1:0]  cnt_missing_inc;
  logic [11:0] frame_cycles;
  logic        frame_done;

  // playout
  logic [7:0][23:0] lane_word_tdm;
  logic             slot_load;
  logic             frame_load;

  // the flow inserts and stitches the scan chains
  assign scan_out = 4'b0000;

  reset_ctrl u_reset_ctrl (
    .core_clk      (core_clk),
    .pkt_clk       (pkt_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .soft_pkt_req  (soft_pkt_req),
    .soft_dp_req   (soft_dp_req),
    .reg_rst_n     (reg_rst_n),
    .dp_rst_n      (dp_rst_n),
    .pkt_rst_n     (pkt_rst_n),
    .pkt_core_rst_n(pkt_core_rst_n),
    .spi_rst_n_core(spi_rst_n_core),
    .sweep_en      (sweep_en),
    .sweep_addr    (sweep_addr),
    .pkt_in_reset  (pkt_in_reset),
    .dp_in_reset   (dp_in_reset),
    .dp_zero       (dp_zero),
    .pkt_pause_hold(pkt_pause_hold)
  );

  // packet port
  pkt_rx u_pkt_rx (
    .clk          (pkt_clk),
    .rst_n        (pkt_rst_n),
    .pkt_data     (pkt_data),
    .pkt_valid    (pkt_valid),
    .pkt_last     (pkt_last),
    .pause_hold   (pkt_pause_hold),
    .pkt_pause    (pkt_pause),
    .pkt_pause_clk(pkt_pause_clk),
    .wr_en        (fifo_wr_en),
    .wr_data      (fifo_wr_data),
    .full         (fifo_full),
    .fill_ge16    (fifo_fill_ge16)
  );

  rx_fifo u_rx_fifo (
    .wr_clk   (pkt_clk),
    .wr_rst_n (pkt_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .full     (fifo_full),
    .fill_ge16(fifo_fill_ge16),
    .rd_clk   (core_clk),
    .rd_rst_n (pkt_core_rst_n),
    .rd_valid (fifo_rd_valid),
    .rd_ready (fifo_rd_ready),
    .rd_data  (fifo_rd_data)
  );

  pkt_parser u_pkt_parser (
    .clk             (core_clk),
    .rst_n           (dp_rst_n),
    .rd_valid        (fifo_rd_valid),
    .rd_ready        (fifo_rd_ready),
    .rd_data         (fifo_rd_data),
    .cfg_enable      (cfg_enable),
    .cfg_dest_ip     (cfg_dest_ip),
    .cfg_port        (cfg_port),
    .cfg_pt          (cfg_pt),
    .cfg_first       (cfg_first),
    .cfg_count       (cfg_count),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_flow        (hdr_flow),
    .hdr_ts          (hdr_ts),
    .hdr_samples     (hdr_samples),
    .smp_valid       (smp_valid),
    .smp_ready       (smp_ready),
    .smp_flow        (smp_flow),
    .smp_packet      (smp_packet),
    .smp_chan        (smp_chan),
    .smp_index       (smp_index),
    .smp_data        (smp_data),
    .pkt_done        (pkt_done),
    .cnt_accepted_inc(cnt_accepted_inc),
    .cnt_rejected_inc(cnt_rejected_inc),
    .cnt_abort_inc   (cnt_abort_inc)
  );

  // host interface and configuration
  spi_slave u_spi_slave (
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .clk           (core_clk),
    .rst_n         (rst_n),
    .spi_rst_n_core(spi_rst_n_core),
    .test_mode     (test_mode),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata)
  );

  reg_file u_reg_file (
    .clk              (core_clk),
    .rst_n            (reg_rst_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .ft_we            (ft_we),
    .ft_addr          (ft_addr),
    .ft_wdata         (ft_wdata),
    .ft_rdata         (ft_rdata),
    .cfg_write_refused(cfg_write_refused),
    .running          (running),
    .filling          (filling),
    .averaging        (averaging),
    .waiting_first    (waiting_first),
    .sm_we            (sm_we),
    .sm_addr          (sm_addr),
    .sm_wdata         (sm_wdata),
    .sm_rdata         (sm_rdata),
    .coef_req         (coef_req),
    .coef_we          (coef_we),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_rdata       (coef_rdata),
    .coef_ack         (coef_ack),
    .soft_pkt_req     (soft_pkt_req),
    .soft_dp_req      (soft_dp_req),
    .pkt_in_reset     (pkt_in_reset),
    .dp_in_reset      (dp_in_reset),
    .link_offset      (link_offset),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .ratio_limit      (ratio_limit),
    .restart_count    (restart_count),
    .sync_time        (sync_time),
    .sync_arm         (sync_arm),
    .sync_cont        (sync_cont),
    .local_time       (local_time),
    .sync_capture     (sync_capture),
    .step_valid       (step_valid),
    .step_n           (step_n),
    .sync_arm_clear   (sync_arm_clear),
    .sync_aligned     (sync_aligned),
    .frame_cycles     (frame_cycles),
    .frame_done       (frame_done),
    .cnt_accepted_inc (cnt_accepted_inc),
    .cnt_rejected_inc (cnt_rejected_inc),
    .cnt_late_inc     (cnt_late_inc),
    .cnt_early_inc    (cnt_early_inc),
    .cnt_missing_inc  (cnt_missing_inc),
    .cnt_abort_inc    (cnt_abort_inc),
    .cnt_restart_inc  (cnt_restart_inc)
  );

  flow_table u_flow_table (
    .clk              (core_clk),
    .rst_n            (reg_rst_n),
    .test_mode        (test_mode),
    .ft_we            (ft_we),
    .ft_addr          (ft_addr),
    .ft_wdata         (ft_wdata),
    .ft_rdata         (ft_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_dest_ip      (cfg_dest_ip),
    .cfg_port         (cfg_port),
    .cfg_pt           (cfg_pt),
    .cfg_rtp_offset   (cfg_rtp_offset),
    .cfg_first        (cfg_first),
    .cfg_count        (cfg_count),
    .cfg_write_refused(cfg_write_refused)
  );

  // media clock
  media_clock u_media_clock (
    .clk           (core_clk),
    .rst_n         (reg_rst_n),
    .ts_sync       (ts_sync),
    .sync_time     (sync_time),
    .sync_arm      (sync_arm),
    .sync_cont     (sync_cont),
    .fc            (fc),
    .frame_tick    (frame_tick),
    .frame_index   (frame_index),
    .local_time    (local_time),
    .bit_clk       (bit_clk),
    .step_valid    (step_valid),
    .step_n        (step_n),
    .step_size     (step_size),
    .step_sum      (step_sum),
    .step_sum_prev (step_sum_prev),
    .sync_capture  (sync_capture),
    .sync_arm_clear(sync_arm_clear),
    .sync_aligned  (sync_aligned)
  );

  // clock recovery
  pi_loop u_pi_loop (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .odd_cycle      (fc[0]),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_flow       (hdr_flow),
    .hdr_ts         (hdr_ts),
    .hdr_samples    (hdr_samples),
    .cfg_enable     (cfg_enable),
    .cfg_offset     (cfg_rtp_offset),
    .link_offset    (link_offset),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .ratio_limit    (ratio_limit),
    .restart_count  (restart_count),
    .local_time     (local_time),
    .step_valid     (step_valid),
    .step_sum       (step_sum),
    .step_sum_prev  (step_sum_prev),
    .filling        (filling),
    .run_mask       (run_mask),
    .step_clear     (step_clear),
    .scrub_hold     (scrub_hold),
    .undecided      (undecided),
    .fs_req         (fs_req),
    .fs_we          (fs_we),
    .fs_addr        (fs_addr),
    .fs_wdata       (fs_wdata),
    .fs_rdata       (fs_rdata),
    .win_valid      (win_valid),
    .win_accept     (win_accept),
    .win_flow       (win_flow),
    .win_lo         (win_lo),
    .win_hi         (win_hi),
    .win_ts         (win_ts),
    .running        (running),
    .waiting_first  (waiting_first),
    .averaging      (averaging),
    .step_pending   (step_pending),
    .fill_request   (fill_request),
    .silence_clear  (silence_clear),
    .header_busy    (header_busy),
    .cnt_restart_inc(cnt_restart_inc)
  );

  // jitter buffer
  jb_writer u_jb_writer (
    .clk          (core_clk),
    .rst_n        (dp_rst_n),
    .odd_cycle    (fc[0]),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_flow     (smp_flow),
    .smp_packet   (smp_packet),
    .smp_chan     (smp_chan),
    .smp_index    (smp_index),
    .smp_data     (smp_data),
    .win_valid    (win_valid),
    .win_accept   (win_accept),
    .win_flow     (win_flow),
    .win_lo       (win_lo),
    .win_hi       (win_hi),
    .win_ts       (win_ts),
    .cfg_enable   (cfg_enable),
    .cfg_first    (cfg_first),
    .cfg_count    (cfg_count),
    .running      (running),
    .fill_request (fill_request),
    .silence_clear(silence_clear),
    .header_busy  (header_busy),
    .scrub_valid  (scrub_valid),
    .scrub_flow   (scrub_flow),
    .scrub_start  (scrub_start),
    .scrub_count  (scrub_count),
    .frame_tick   (frame_tick),
    .step_valid   (step_valid),
    .step_size    (step_size),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_half      (wr_half),
    .wr_both      (wr_both),
    .wr_data      (wr_data),
    .filling      (filling),
    .undecided    (undecided),
    .cnt_late_inc (cnt_late_inc),
    .cnt_early_inc(cnt_early_inc)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sample_bank u_bank (
      .clk       (core_clk),
      .rst_n     (reg_rst_n),
      .test_mode (test_mode),
      .odd_cycle (fc[0]),
      .rd_en     (bank_ren[b]),
      .rd_addr   (bank_raddr[b]),
      .wr_en     (wr_valid & (wr_bank == 3'(b))),
      .wr_addr   (wr_addr),
      .wr_half   (wr_half),
      .wr_both   (wr_both),
      .wr_data   (wr_data),
      .sweep_en  (sweep_en),
      .sweep_addr(sweep_addr),
      .rdata     (bank_rdata[b])
    );
  end

  // resampler
  rs_sequencer #(
    .LANES(LANES)
  ) u_rs_sequencer (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .reg_rst_n      (reg_rst_n),
    .odd_cycle      (fc[0]),
    .frame_tick     (frame_tick),
    .frame_index    (frame_index),
    .cfg_first      (cfg_first),
    .cfg_count      (cfg_count),
    .running        (running),
    .step_pending   (step_pending),
    .step_n         (step_n),
    .sweep_en       (sweep_en),
    .sweep_addr     (sweep_addr[5:0]),
    .coef_req       (coef_req),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_rdata     (coef_rdata),
    .coef_ack       (coef_ack),
    .fs_req         (fs_req),
    .fs_we          (fs_we),
    .fs_addr        (fs_addr),
    .fs_wdata       (fs_wdata),
    .fs_rdata       (fs_rdata),
    .bank_ren       (bank_ren),
    .bank_raddr     (bank_raddr),
    .lane_load      (lane_load),
    .lane_bank      (lane_bank),
    .tap_enable     (tap_enable),
    .tap_half       (tap_half),
    .tap_valid      (tap_valid),
    .tap_last       (tap_last),
    .tap_beyond     (tap_beyond),
    .tap_tag        (tap_tag),
    .tap_coef       (tap_coef),
    .lane_out_valid (lane_out_valid),
    .lane_out_sample(lane_out_sample),
    .lane_missing   (lane_missing),
    .fb_we          (fb_we),
    .fb_addr        (fb_addr),
    .fb_wdata       (fb_wdata),
    .run_mask       (run_mask),
    .step_clear     (step_clear),
    .scrub_valid    (scrub_valid),
    .scrub_flow     (scrub_flow),
    .scrub_start    (scrub_start),
    .scrub_count    (scrub_count),
    .scrub_hold     (scrub_hold),
    .cnt_missing_inc(cnt_missing_inc),
    .frame_cycles   (frame_cycles),
    .frame_done     (frame_done)
  );

  // band read buses
  // Even banks sit on band 0 and odd banks on band 1. Lanes 0 and 1 of a group always read
  // different bands, and lane 2 shares the band of lane 0 on a second bus.
  for (genvar band = 0; band < 2; band++) begin : g_band
    assign bus_select[band][0] = (lane_bank[0][0] == 1'(band)) ? lane_bank[0][2:1] : lane_bank[SECOND][2:1];
    if (BUSES > 1) begin : g_second
      assign bus_select[band][1] = lane_bank[LANES-1][2:1];
    end

    // one selection per band, kept apart in synthesis so that it is placed in its band
    for (genvar bus = 0; bus < BUSES; bus++) begin : g_bus
      band_select u_select (
        .bank_word({bank_rdata[6 + band], bank_rdata[4 + band], bank_rdata[2 + band], bank_rdata[band]}),
        .select   (bus_select[band][bus]),
        .word     (bus_word[band][bus])
      );
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int LANE_BUS = (l == 2) ? 1 : 0;

    assign lane_word[l] = lane_bank[l][0] ? bus_word[1][LANE_BUS] : bus_word[0][LANE_BUS];

    mac_lane u_lane (
      .clk        (core_clk),
      .rst_n      (dp_rst_n),
      .test_mode  (test_mode),
      .word_load  (lane_load[l]),
      .bank_word  (lane_word[l]),
      .tap_enable (tap_enable[l]),
      .tap_half   (tap_half),
      .tap_valid  (tap_valid),
      .tap_last   (tap_last),
      .tap_beyond (tap_beyond),
      .tap_tag    (tap_tag),
      .tap_coef   (tap_coef),
      .tap_missing(lane_missing[l]),
      .out_valid  (lane_out_valid[l]),
      .out_sample (lane_out_sample[l])
    );
  end

  // playout and TDM
  playout u_playout (
    .clk       (core_clk),
    .rst_n     (dp_rst_n),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .fb_we     (fb_we),
    .fb_addr   (fb_addr),
    .fb_wdata  (fb_wdata),
    .sm_we     (sm_we),
    .sm_addr   (sm_addr),
    .sm_wdata  (sm_wdata),
    .sm_rdata  (sm_rdata),
    .fc         (fc),
    .frame_index(frame_index),
    .sweep_en   (sweep_en),
    .sweep_addr(sweep_addr),
    .lane_word (lane_word_tdm),
    .slot_load (slot_load),
    .frame_load(frame_load)
  );

  tdm_tx u_tdm_tx (
    .bit_clk   (bit_clk),
    .core_clk  (core_clk),
    .test_mode (test_mode),
    .reg_rst_n (reg_rst_n),
    .dp_zero   (dp_zero),
    .lane_word (lane_word_tdm),
    .slot_load (slot_load),
    .frame_load(frame_load),
    .tdm_bclk  (tdm_bclk),
    .tdm_fsync (tdm_fsync),
    .tdm_data  (tdm_data)
  );

endmodule
