module playout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_rst_n,
  input  logic             test_mode,
  input  logic             fb_we,
  input  logic [7:0]       fb_addr,
  input  logic [31:0]      fb_wdata,
  input  logic             sm_we,
  input  logic [5:0]       sm_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]       sm_wdata,
  output logic [8:0]       sm_rdata,
  input  logic [11:0]      fc,
  input  logic [1:0]       frame_index,
  input  logic             sweep_en,
  input  logic [8:0]       sweep_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0][23:0] lane_word,
  output logic             slot_load,
  output logic             frame_load
);

  // slot map
  logic            map_gclk;
  logic            map_gate_open;
  logic [63:0]     map_enable_q;
  logic [63:0][5:0] map_channel_q;

  // slot timing
  logic [8:0]      slot_cycle_q;
  logic [2:0]      slot_q;
  logic [2:0]      next_slot;
  logic            slot_load_q;
  logic            frame_load_q;
  logic            read_window;
  logic [2:0]      read_lane;
  logic [5:0]      read_entry;
  logic [1:0]      read_frame;

  // read pipeline
  logic            read_q;
  logic [7:0]      read_addr_q;
  logic [2:0]      lane_0_q;
  logic            enable_0_q;
  logic            valid_1_q;
  logic [2:0]      lane_1_q;
  logic            enable_1_q;
  logic            valid_2_q;
  logic [2:0]      lane_2_q;
  logic            enable_2_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]     dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0]     dout_q;
  logic [7:0][23:0] lane_word_q;

  // frame buffer port
  logic            men;
  logic            wen;
  logic            ren;
  logic [7:0]      addr;
  logic [31:0]     din;

  // slot map writes, behind a clock gate that also opens during reset
  assign map_gate_open = sm_we | ~reg_rst_n;

  clock_gate u_map_gate (
    .clk    (clk),
    .enable (map_gate_open),
    .test_en(test_mode),
    .gclk   (map_gclk)
  );

  always_ff @(posedge map_gclk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      map_enable_q <= '0;
      map_channel_q <= '0;
    end else if (sm_we) begin
      map_enable_q[sm_addr] <= sm_wdata[8];
      map_channel_q[sm_addr] <= sm_wdata[5:0];
    end
  end

  assign sm_rdata = {map_enable_q[sm_addr], 2'b00, map_channel_q[sm_addr]};

  // position in the TDM slot, kept on the frame counter
  always_ff @(posedge clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      slot_cycle_q <= '0;
      slot_q <= '0;
      slot_load_q <= 1'b0;
      frame_load_q <= 1'b0;
    end else begin
      if (fc == 12'd2559) begin
        slot_cycle_q <= '0;
        slot_q <= '0;
      end else if (slot_cycle_q == 9'd319) begin
        slot_cycle_q <= '0;
        slot_q <= slot_q + 3'd1;
      end else begin
        slot_cycle_q <= slot_cycle_q + 9'd1;
      end

      // high through the last bit period before a slot, so one falling bit-clock edge sees it
      slot_load_q <= (slot_cycle_q >= 9'd309) & (slot_cycle_q <= 9'd318);
      frame_load_q <= (slot_cycle_q >= 9'd309) & (slot_cycle_q <= 9'd318) & (slot_q == 3'd7);
    end
  end

  // frame-buffer reads for the next slot, one lane per odd cycle from cycle 289 to 303
  assign next_slot = slot_q + 3'd1;
  assign read_window = (slot_cycle_q[8:4] == 5'b10010) & ~slot_cycle_q[0];
  assign read_lane = slot_cycle_q[3:1];
  assign read_entry = {read_lane, next_slot};
  assign read_frame = (slot_q == 3'd7) ? (frame_index + 2'd1) : frame_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_addr_q <= '0;
      lane_0_q <= '0;
      enable_0_q <= 1'b0;
      valid_1_q <= 1'b0;
      lane_1_q <= '0;
      enable_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      lane_2_q <= '0;
      enable_2_q <= 1'b0;
      dout_q <= '0;
      lane_word_q <= '0;
    end else begin
      read_q <= read_window;
      read_addr_q <= {read_frame, map_channel_q[read_entry]};
      lane_0_q <= read_lane;
      enable_0_q <= map_enable_q[read_entry];

      valid_1_q <= read_q;
      lane_1_q <= lane_0_q;
      enable_1_q <= enable_0_q;

      valid_2_q <= valid_1_q;
      lane_2_q <= lane_1_q;
      enable_2_q <= enable_1_q;

      dout_q <= dout[23:0];

      if (valid_2_q) begin
        if (enable_2_q) begin
          lane_word_q[lane_2_q] <= dout_q;
        end else begin
          lane_word_q[lane_2_q] <= '0;
        end
      end
    end
  end

  // frame-buffer port, sequencer writes on even cycles and reads on odd cycles
  always_comb begin
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    addr = read_addr_q;
    din = fb_wdata;
    if (sweep_en) begin
      men = 1'b1;
      wen = 1'b1;
      addr = sweep_addr[7:0];
      din = '0;
    end else if (fb_we) begin
      men = 1'b1;
      wen = 1'b1;
      addr = fb_addr;
    end else if (read_q) begin
      men = 1'b1;
      ren = 1'b1;
    end
  end

  sram_256x32 u_frame_buffer (
    .clk (clk),
    .men (men),
    .wen (wen),
    .ren (ren),
    .addr(addr),
    .din (din),
    .bm  ('1),
    .dout(dout)
  );

  assign lane_word = lane_word_q;
  assign slot_load = slot_load_q;
  assign frame_load = frame_load_q;

endmodule
