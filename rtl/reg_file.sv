module reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        ft_we,
  output logic [6:0]  ft_addr,
  output logic [31:0] ft_wdata,
  input  logic [31:0] ft_rdata,
  input  logic        cfg_write_refused,
  input  logic [15:0] running,
  input  logic [15:0] filling,
  input  logic [15:0] averaging,
  input  logic [15:0] waiting_first,
  output logic        sm_we,
  output logic [5:0]  sm_addr,
  output logic [8:0]  sm_wdata,
  input  logic [8:0]  sm_rdata,
  output logic        coef_req,
  output logic        coef_we,
  output logic [8:0]  coef_addr,
  output logic [63:0] coef_wdata,
  input  logic [63:0] coef_rdata,
  input  logic        coef_ack,
  output logic        soft_pkt_req,
  output logic        soft_dp_req,
  input  logic        pkt_in_reset,
  input  logic        dp_in_reset,
  output logic [6:0]  link_offset,
  output logic [4:0]  kp_shift,
  output logic [4:0]  ki_shift,
  output logic [15:0] ratio_limit,
  output logic [7:0]  restart_count,
  output logic [31:0] sync_time,
  output logic        sync_arm,
  output logic        sync_cont,
  input  logic [31:0] local_time,
  input  logic [11:0] sync_capture,
  input  logic        step_valid,
  input  logic [31:0] step_n,
  input  logic        sync_arm_clear,
  input  logic        sync_aligned,
  input  logic [11:0] frame_cycles,
  input  logic        frame_done,
  input  logic        cnt_accepted_inc,
  input  logic        cnt_rejected_inc,
  input  logic        cnt_late_inc,
  input  logic        cnt_early_inc,
  input  logic [1:0]  cnt_missing_inc,
  input  logic        cnt_abort_inc,
  input  logic        cnt_restart_inc
);

  localparam logic [31:0] ID_VALUE = 32'h54415258;

  // address regions
  logic        is_flow;
  logic        is_slot;
  logic        is_coef;
  logic        write_access;
  logic        read_access;
  logic        side_effects;

  // read stage
  logic        read_q;
  logic        read_clear_q;
  logic [15:0] read_addr_q;
  logic [31:0] read_mux;
  logic [31:0] flow_word;
  logic [3:0]  state_flow;
  logic        coef_wait_q;
  logic        coef_half_q;
  logic        rsp_valid_q;
  logic [31:0] rsp_rdata_q;

  // settings
  logic [6:0]  link_raw_q;
  logic [6:0]  link_used_q;
  logic [4:0]  kp_q;
  logic [4:0]  ki_q;
  logic [15:0] limit_q;
  logic [7:0]  restart_raw_q;
  logic [7:0]  restart_used_q;
  logic [31:0] sync_time_q;
  logic        arm_q;
  logic        cont_q;
  logic [31:0] step_q;
  logic        refused_q;
  logic        aligned_q;
  logic [11:0] cycles_max_q;
  logic [11:0] cycles_last_q;

  // decode outputs
  logic        ft_we_q;
  logic [6:0]  ft_addr_q;
  logic [31:0] ft_wdata_q;
  logic        sm_we_q;
  logic [5:0]  sm_addr_q;
  logic [8:0]  sm_wdata_q;
  logic        coef_req_q;
  logic        coef_we_q;
  logic [8:0]  coef_addr_q;
  logic [31:0] coef_hold_q;
  logic [63:0] coef_wdata_q;
  logic        soft_pkt_q;
  logic        soft_dp_q;

  // counters
  logic [6:0][1:0] count_inc;
  logic [31:0]     count_value [7];

  assign is_flow = req_addr[15:7] == 9'h002;
  assign is_slot = req_addr[15:6] == 10'h008;
  assign is_coef = req_addr[15:10] == 6'h04;
  assign write_access = req_valid & req_write;
  assign read_access = req_valid & ~req_write;

  // reads fetched ahead inside a burst leave sticky bits alone
  assign side_effects = ~req_wdata[0];

  // flow table, slot map and coefficient ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ft_we_q <= 1'b0;
      ft_addr_q <= '0;
      ft_wdata_q <= '0;
      sm_we_q <= 1'b0;
      sm_addr_q <= '0;
      sm_wdata_q <= '0;
      coef_req_q <= 1'b0;
      coef_we_q <= 1'b0;
      coef_addr_q <= '0;
      coef_hold_q <= '0;
      coef_wdata_q <= '0;
      soft_pkt_q <= 1'b0;
      soft_dp_q <= 1'b0;
    end else begin
      ft_we_q <= write_access & is_flow;
      sm_we_q <= write_access & is_slot;
      coef_req_q <= 1'b0;
      soft_pkt_q <= 1'b0;
      soft_dp_q <= 1'b0;

      if (req_valid) begin
        ft_addr_q <= req_addr[6:0];
        ft_wdata_q <= req_wdata;
        sm_addr_q <= req_addr[5:0];
        sm_wdata_q <= req_wdata[8:0];
      end

      if (req_valid & is_coef) begin
        coef_addr_q <= req_addr[9:1];
        if (req_write & ~req_addr[0]) begin
          coef_hold_q <= req_wdata;
        end
        if (req_write & req_addr[0]) begin
          coef_req_q <= 1'b1;
          coef_we_q <= 1'b1;
          coef_wdata_q <= {req_wdata, coef_hold_q};
        end
        if (~req_write) begin
          coef_req_q <= 1'b1;
          coef_we_q <= 1'b0;
        end
      end

      if (write_access & (req_addr == 16'h0001)) begin
        soft_pkt_q <= req_wdata[0];
        soft_dp_q <= req_wdata[1];
      end
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_raw_q <= 7'd64;
      link_used_q <= 7'd64;
      kp_q <= 5'd8;
      ki_q <= 5'd14;
      limit_q <= 16'h4189;
      restart_raw_q <= 8'd8;
      restart_used_q <= 8'd8;
      sync_time_q <= '0;
      arm_q <= 1'b0;
      cont_q <= 1'b0;
    end else begin
      if (sync_arm_clear) begin
        arm_q <= 1'b0;
      end

      if (write_access) begin
        case (req_addr)
          16'h0003: begin
            link_raw_q <= req_wdata[6:0];
            if (req_wdata[6:0] < 7'd17) begin
              link_used_q <= 7'd17;
            end else if (req_wdata[6:0] > 7'd111) begin
              link_used_q <= 7'd111;
            end else begin
              link_used_q <= req_wdata[6:0];
            end
          end
          16'h0004: begin
            kp_q <= req_wdata[4:0];
            ki_q <= req_wdata[12:8];
            limit_q <= req_wdata[31:16];
          end
          16'h0005: begin
            restart_raw_q <= req_wdata[7:0];
            if (req_wdata[7:0] == 8'd0) begin
              restart_used_q <= 8'd1;
            end else begin
              restart_used_q <= req_wdata[7:0];
            end
          end
          16'h0006: sync_time_q <= req_wdata;
          16'h0007: begin
            arm_q <= req_wdata[0];
            cont_q <= req_wdata[1];
          end
          default: ;
        endcase
      end
    end
  end

  // status and capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
      refused_q <= 1'b0;
      aligned_q <= 1'b0;
      cycles_max_q <= '0;
      cycles_last_q <= '0;
    end else begin
      if (step_valid) begin
        step_q <= step_n;
      end

      if (read_q & read_clear_q & (read_addr_q == 16'h0002)) begin
        refused_q <= 1'b0;
        aligned_q <= 1'b0;
      end
      if (cfg_write_refused) begin
        refused_q <= 1'b1;
      end
      if (sync_aligned) begin
        aligned_q <= 1'b1;
      end

      if (read_q & read_clear_q & (read_addr_q == 16'h000b)) begin
        cycles_max_q <= '0;
      end
      if (frame_done) begin
        cycles_last_q <= frame_cycles;
        if ((frame_cycles > cycles_max_q) | (read_q & read_clear_q & (read_addr_q == 16'h000b))) begin
          cycles_max_q <= frame_cycles;
        end
      end
    end
  end

  // event counters
  assign count_inc[0] = {1'b0, cnt_accepted_inc};
  assign count_inc[1] = {1'b0, cnt_rejected_inc};
  assign count_inc[2] = {1'b0, cnt_late_inc};
  assign count_inc[3] = {1'b0, cnt_early_inc};
  assign count_inc[4] = cnt_missing_inc;
  assign count_inc[5] = {1'b0, cnt_abort_inc};
  assign count_inc[6] = {1'b0, cnt_restart_inc};

  // The upper half counts on a carry taken from the lower half's own bits, so no
  // carry chain runs through all 32 bits in one cycle.
  for (genvar k = 0; k < 7; k++) begin : g_counter
    logic [31:0] value_q;
    logic        low_carry;

    assign low_carry = (&value_q[15:2]) & ((value_q[1] & count_inc[k][1]) | ((value_q[1] | count_inc[k][1]) & value_q[0] & count_inc[k][0]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q[15:0] <= value_q[15:0] + {14'd0, count_inc[k]};
        if (low_carry) begin
          value_q[31:16] <= value_q[31:16] + 16'd1;
        end
      end
    end

    assign count_value[k] = value_q;
  end

  // read data one cycle after the address
  assign state_flow = read_addr_q[6:3];

  always_comb begin
    case (read_addr_q[2:0])
      3'd5:    flow_word = {28'd0, waiting_first[state_flow], averaging[state_flow], filling[state_flow], running[state_flow]};
      3'd6:    flow_word = '0;
      3'd7:    flow_word = '0;
      default: flow_word = ft_rdata;
    endcase
  end

  always_comb begin
    read_mux = '0;
    if (read_addr_q[15:7] == 9'h002) begin
      read_mux = flow_word;
    end else if (read_addr_q[15:6] == 10'h008) begin
      read_mux = {23'd0, sm_rdata};
    end else begin
      case (read_addr_q)
        16'h0000: read_mux = ID_VALUE;
        16'h0001: read_mux = {30'd0, dp_in_reset, pkt_in_reset};
        16'h0002: read_mux = {28'd0, aligned_q, refused_q, dp_in_reset, pkt_in_reset};
        16'h0003: read_mux = {25'd0, link_raw_q};
        16'h0004: read_mux = {limit_q, 3'd0, ki_q, 3'd0, kp_q};
        16'h0005: read_mux = {24'd0, restart_raw_q};
        16'h0006: read_mux = sync_time_q;
        16'h0007: read_mux = {30'd0, cont_q, arm_q};
        16'h0008: read_mux = local_time;
        16'h0009: read_mux = {20'd0, sync_capture};
        16'h000a: read_mux = step_q;
        16'h000b: read_mux = {4'd0, cycles_last_q, 4'd0, cycles_max_q};
        16'h0010: read_mux = count_value[0];
        16'h0011: read_mux = count_value[1];
        16'h0012: read_mux = count_value[2];
        16'h0013: read_mux = count_value[3];
        16'h0014: read_mux = count_value[4];
        16'h0015: read_mux = count_value[5];
        16'h0016: read_mux = count_value[6];
        16'h0020: read_mux = {filling, running};
        default:  read_mux = '0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_clear_q <= 1'b0;
      read_addr_q <= '0;
      coef_wait_q <= 1'b0;
      coef_half_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_rdata_q <= '0;
    end else begin
      read_q <= read_access & ~is_coef;
      rsp_valid_q <= 1'b0;

      if (read_q) begin
        rsp_valid_q <= 1'b1;
        rsp_rdata_q <= read_mux;
      end

      if (coef_wait_q & coef_ack) begin
        coef_wait_q <= 1'b0;
        rsp_valid_q <= 1'b1;
        if (coef_half_q) begin
          rsp_rdata_q <= coef_rdata[63:32];
        end else begin
          rsp_rdata_q <= coef_rdata[31:0];
        end
      end

      if (req_valid) begin
        read_addr_q <= req_addr;
        read_clear_q <= side_effects;
        coef_half_q <= req_addr[0];
        coef_wait_q <= ~req_write & is_coef;
      end
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_rdata = rsp_rdata_q;

  assign ft_we = ft_we_q;
  assign ft_addr = ft_addr_q;
  assign ft_wdata = ft_wdata_q;
  assign sm_we = sm_we_q;
  assign sm_addr = sm_addr_q;
  assign sm_wdata = sm_wdata_q;
  assign coef_req = coef_req_q;
  assign coef_we = coef_we_q;
  assign coef_addr = coef_addr_q;
  assign coef_wdata = coef_wdata_q;
  assign soft_pkt_req = soft_pkt_q;
  assign soft_dp_req = soft_dp_q;

  assign link_offset = link_used_q;
  assign kp_shift = kp_q;
  assign ki_shift = ki_q;
  assign ratio_limit = limit_q;
  assign restart_count = restart_used_q;
  assign sync_time = sync_time_q;
  assign sync_arm = arm_q;
  assign sync_cont = cont_q;

endmodule
