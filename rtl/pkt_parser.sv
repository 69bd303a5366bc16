module pkt_parser (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rd_valid,
  output logic              rd_ready,
  input  logic [9:0]        rd_data,
  input  logic [15:0]       cfg_enable,
  input  logic [15:0][31:0] cfg_dest_ip,
  input  logic [15:0][15:0] cfg_port,
  input  logic [15:0][6:0]  cfg_pt,
  input  logic [15:0][5:0]  cfg_first,
  input  logic [15:0][6:0]  cfg_count,
  output logic              hdr_valid,
  input  logic              hdr_ready,
  output logic [3:0]        hdr_flow,
  output logic [31:0]       hdr_ts,
  output logic [15:0]       hdr_samples,
  output logic              smp_valid,
  input  logic              smp_ready,
  output logic [3:0]        smp_flow,
  output logic              smp_packet,
  output logic [5:0]        smp_chan,
  output logic [31:0]       smp_index,
  output logic [23:0]       smp_data,
  output logic              pkt_done,
  output logic              cnt_accepted_inc,
  output logic              cnt_rejected_inc,
  output logic              cnt_abort_inc
);

  typedef enum logic [3:0] {
    ST_ETH,
    ST_VLAN,
    ST_IP,
    ST_UDP,
    ST_RTP,
    ST_CSRC,
    ST_EXT_HEAD,
    ST_EXT_BODY,
    ST_DIVIDE,
    ST_HEADER,
    ST_PAYLOAD,
    ST_SKIP,
    ST_DROP
  } state_t;

  state_t       state_q;
  logic [7:0]   offset_q;
  logic [17:0]  skip_q;
  logic         frame_ended_q;
  logic         frame_cut_q;
  logic [15:0]  udp_left_q;
  logic         udp_short;

  logic [7:0]   byte_in;
  logic         last_in;
  logic         abort_in;
  logic         consuming;
  logic         header_state;
  logic         in_frame;
  logic         take;
  logic         header_done;
  logic [15:0]  ext_len_in;

  // header fields
  logic [7:0]   high_byte_q;
  logic [3:0]   ihl_m1_q;
  logic [15:0]  total_len_q;
  logic [15:0]  udp_len_q;
  logic [15:0]  ext_len_q;
  logic         ext_q;
  logic [3:0]   cc_q;
  logic [31:0]  ts_q;

  // flow match
  logic [15:0]  ip_match_q;
  logic [15:0]  port_high_q;
  logic [15:0]  match_q;
  logic [15:0]  ip_byte_equal;
  logic [15:0]  port_high_equal;
  logic [15:0]  port_low_equal;
  logic [3:0]   match_index;
  logic         found_q;
  logic [3:0]   flow_q;
  logic [6:0]   pt_q;
  logic [5:0]   first_q;
  logic [6:0]   count_q;
  logic [6:0]   count_m1_q;
  logic [8:0]   divisor_q;

  // checksum and lengths
  logic [7:0]   sum_high_q;
  logic [20:0]  sum_q;
  logic [16:0]  fold_q;
  logic [15:0]  folded_q;
  logic         total_ok_q;
  logic         udp_ok_q;
  logic [17:0]  rtp_base_q;
  logic [19:0]  ext_payload;
  logic         ext_ok;
  logic         base_ok;
  logic         quotient_ready;

  // samples per channel
  logic         div_start;
  logic         ext_take;
  logic [15:0]  quo_less;
  logic         div_busy_q;
  logic [2:0]   div_iter_q;
  logic [8:0]   rem_q;
  logic [15:0]  quo_q;
  logic [9:0]   trial_high;
  logic         fits_high;
  logic [8:0]   rem_high;
  logic [9:0]   trial_low;
  logic         fits_low;
  logic [8:0]   rem_low;
  logic [15:0]  ns_q;
  logic [15:0]  ns_m1_q;
  logic         hdr_valid_q;
  logic         packet_q;

  // payload
  logic [1:0]   byte_sel_q;
  logic [7:0]   sample_b0_q;
  logic [7:0]   sample_b1_q;
  logic [6:0]   j_q;
  logic [15:0]  i_q;
  logic [6:0]   chan_q;
  logic [31:0]  index_q;
  logic         sample_done;
  logic         group_done;
  logic         smp_valid_q;
  logic [5:0]   smp_chan_q;
  logic [31:0]  smp_index_q;
  logic [23:0]  smp_data_q;
  logic         done_pending_q;
  logic         pkt_done_q;
  logic         accepted_q;
  logic         rejected_q;
  logic         abort_q;

  assign byte_in = rd_data[7:0];
  assign last_in = rd_data[8];
  assign abort_in = rd_data[9];

  assign header_state = (state_q == ST_ETH) | (state_q == ST_VLAN) | (state_q == ST_IP) | (state_q == ST_UDP) | (state_q == ST_RTP) | (state_q == ST_CSRC) | (state_q == ST_EXT_HEAD) | (state_q == ST_EXT_BODY);
  assign consuming = header_state | (state_q == ST_PAYLOAD) | (state_q == ST_SKIP) | (state_q == ST_DROP);
  assign rd_ready = (consuming | ((state_q == ST_HEADER) & hdr_ready & ~frame_ended_q)) & ~(smp_valid_q & ~smp_ready);
  assign take = rd_valid & rd_ready;
  assign in_frame = (state_q != ST_ETH) | (offset_q != 8'd0);
  assign ext_len_in = {high_byte_q, byte_in};

  // the frame ends before its UDP payload when this byte is its last and more were due
  assign udp_short = |udp_left_q[15:1];

  // this byte completes the RTP header
  always_comb begin
    case (state_q)
      ST_RTP:      header_done = (offset_q == 8'd11) & (cc_q == 4'd0) & ~ext_q;
      ST_CSRC:     header_done = (offset_q == {2'b00, cc_q, 2'b11} - 8'd4) & ~ext_q;
      ST_EXT_HEAD: header_done = (offset_q == 8'd3) & (ext_len_in == 16'd0);
      ST_EXT_BODY: header_done = skip_q == 18'd0;
      default:     header_done = 1'b0;
    endcase
  end

  // byte compares against every flow
  for (genvar f = 0; f < 16; f++) begin : g_compare
    logic [7:0] ip_byte;

    always_comb begin
      case (offset_q[1:0])
        2'd0:    ip_byte = cfg_dest_ip[f][31:24];
        2'd1:    ip_byte = cfg_dest_ip[f][23:16];
        2'd2:    ip_byte = cfg_dest_ip[f][15:8];
        default: ip_byte = cfg_dest_ip[f][7:0];
      endcase
    end

    assign ip_byte_equal[f] = byte_in == ip_byte;
    assign port_high_equal[f] = byte_in == cfg_port[f][15:8];
    assign port_low_equal[f] = byte_in == cfg_port[f][7:0];
  end

  // lowest enabled flow that matched
  always_comb begin
    match_index = 4'd0;
    for (int f = 15; f >= 0; f--) begin
      if (match_q[f]) begin
        match_index = 4'(f);
      end
    end
  end

  // samples per channel by restoring division, two quotient bits per cycle
  // The division starts on the third byte of the RTP header, so it is done when the fixed
  // header is. Each byte of a header extension then takes one byte off the remainder, so the
  // quotient is ready on the extension's last byte and the parser never stops reading for it.
  assign div_start = take & ~abort_in & (state_q == ST_RTP) & (offset_q == 8'd2);
  assign ext_take = take & ~abort_in & ((state_q == ST_EXT_HEAD) | (state_q == ST_EXT_BODY));
  assign quo_less = (rem_q == 9'd0) ? quo_q - 16'd1 : quo_q;

  assign trial_high = {rem_q, quo_q[15]};
  assign fits_high = trial_high >= {1'b0, divisor_q};
  assign rem_high = fits_high ? 9'(trial_high - {1'b0, divisor_q}) : trial_high[8:0];
  assign trial_low = {rem_high, quo_q[14]};
  assign fits_low = trial_low >= {1'b0, divisor_q};
  assign rem_low = fits_low ? 9'(trial_low - {1'b0, divisor_q}) : trial_low[8:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_busy_q <= 1'b0;
      div_iter_q <= '0;
      rem_q <= '0;
      quo_q <= '0;
    end else if (div_start) begin
      div_busy_q <= 1'b1;
      div_iter_q <= '0;
      rem_q <= '0;
      quo_q <= rtp_base_q[15:0];
    end else if (div_busy_q) begin
      div_iter_q <= div_iter_q + 3'd1;
      rem_q <= rem_low;
      quo_q <= {quo_q[13:0], fits_high, fits_low};
      if (div_iter_q == 3'd7) begin
        div_busy_q <= 1'b0;
      end
    end else if (ext_take) begin
      quo_q <= quo_less;
      rem_q <= (rem_q == 9'd0) ? divisor_q - 9'd1 : rem_q - 9'd1;
    end
  end

  // the header is judged on its last byte, with or without an extension
  assign ext_payload = {rtp_base_q[17], rtp_base_q[17], rtp_base_q} - {2'b00, (state_q == ST_EXT_BODY) ? ext_len_q : 16'd0, 2'b00} - 20'd4;
  assign ext_ok = (folded_q == 16'hffff) & total_ok_q & udp_ok_q & (ext_payload[19:16] == 4'd0);
  assign base_ok = (folded_q == 16'hffff) & total_ok_q & udp_ok_q & (rtp_base_q[17:16] == 2'd0);
  assign quotient_ready = (count_q == 7'd0) | ~div_busy_q;

  // payload position
  assign sample_done = byte_sel_q == 2'd2;
  assign group_done = j_q == count_m1_q;

  // checksum fold, free running because the sum settles long before the check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_q <= '0;
      folded_q <= '0;
    end else begin
      fold_q <= {1'b0, sum_q[15:0]} + {12'd0, sum_q[20:16]};
      folded_q <= fold_q[15:0] + {15'd0, fold_q[16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= ST_ETH;
      offset_q <= '0;
      skip_q <= '0;
      frame_ended_q <= 1'b0;
      frame_cut_q <= 1'b0;
      udp_left_q <= '0;
      high_byte_q <= '0;
      ihl_m1_q <= '0;
      total_len_q <= '0;
      udp_len_q <= '0;
      ext_len_q <= '0;
      ext_q <= 1'b0;
      cc_q <= '0;
      ts_q <= '0;
      ip_match_q <= '0;
      port_high_q <= '0;
      match_q <= '0;
      found_q <= 1'b0;
      flow_q <= '0;
      pt_q <= '0;
      first_q <= '0;
      count_q <= '0;
      count_m1_q <= '0;
      divisor_q <= '0;
      sum_high_q <= '0;
      sum_q <= '0;
      total_ok_q <= 1'b0;
      udp_ok_q <= 1'b0;
      rtp_base_q <= '0;
      ns_q <= '0;
      ns_m1_q <= '0;
      hdr_valid_q <= 1'b0;
      packet_q <= 1'b0;
      byte_sel_q <= '0;
      sample_b0_q <= '0;
      sample_b1_q <= '0;
      j_q <= '0;
      i_q <= '0;
      chan_q <= '0;
      index_q <= '0;
      smp_valid_q <= 1'b0;
      smp_chan_q <= '0;
      smp_index_q <= '0;
      smp_data_q <= '0;
      done_pending_q <= 1'b0;
      pkt_done_q <= 1'b0;
      accepted_q <= 1'b0;
      rejected_q <= 1'b0;
      abort_q <= 1'b0;
    end else begin
      accepted_q <= 1'b0;
      rejected_q <= 1'b0;
      abort_q <= 1'b0;
      pkt_done_q <= 1'b0;

      if (smp_ready) begin
        smp_valid_q <= 1'b0;
      end

      if (done_pending_q & ~(smp_valid_q & ~smp_ready)) begin
        done_pending_q <= 1'b0;
        pkt_done_q <= 1'b1;
      end

      // header hand-over
      // Clock recovery takes the header in this cycle, and the first payload byte is read in
      // the same cycle (below), so the parser never waits at a header.
      if (state_q == ST_HEADER) begin
        ns_m1_q <= ns_q - 16'd1;
        byte_sel_q <= '0;
        j_q <= '0;
        i_q <= '0;
        chan_q <= {1'b0, first_q};
        index_q <= ts_q;
        if (hdr_ready) begin
          hdr_valid_q <= 1'b0;
          packet_q <= ~packet_q;
          accepted_q <= 1'b1;
          if (frame_ended_q) begin
            state_q <= ST_ETH;
            done_pending_q <= 1'b1;
            abort_q <= frame_cut_q;
          end else if (ns_q == 16'd0) begin
            state_q <= ST_SKIP;
          end else begin
            state_q <= ST_PAYLOAD;
          end
        end
      end

      if (take & abort_in) begin
        // a cut frame ends wherever it stands, and a rejected one counts no abort
        state_q <= ST_ETH;
        offset_q <= '0;
        abort_q <= in_frame & (state_q != ST_DROP);
        if ((state_q == ST_PAYLOAD) | (state_q == ST_SKIP)) begin
          done_pending_q <= 1'b1;
        end
      end else if (take) begin
        offset_q <= offset_q + 8'd1;

        // UDP bytes still due, held at zero through any padding
        if (udp_left_q != 16'd0) begin
          udp_left_q <= udp_left_q - 16'd1;
        end

        case (state_q)
          ST_ETH: begin
            if (offset_q == 8'd0) begin
              frame_ended_q <= 1'b0;
            end
            if (offset_q == 8'd12) begin
              high_byte_q <= byte_in;
            end
            if (offset_q == 8'd13) begin
              offset_q <= '0;
              if ({high_byte_q, byte_in} == 16'h0800) begin
                state_q <= ST_IP;
              end else if ({high_byte_q, byte_in} == 16'h8100) begin
                state_q <= ST_VLAN;
              end else begin
                state_q <= ST_DROP;
                rejected_q <= 1'b1;
              end
            end
          end

          ST_VLAN: begin
            if (offset_q == 8'd2) begin
              high_byte_q <= byte_in;
            end
            if (offset_q == 8'd3) begin
              offset_q <= '0;
              if ({high_byte_q, byte_in} == 16'h0800) begin
                state_q <= ST_IP;
              end else begin
                state_q <= ST_DROP;
                rejected_q <= 1'b1;
              end
            end
          end

          ST_IP: begin
            if (offset_q[0]) begin
              sum_q <= sum_q + {5'd0, sum_high_q, byte_in};
            end else begin
              sum_high_q <= byte_in;
            end
            case (offset_q)
              8'd0: begin
                ihl_m1_q <= byte_in[3:0] - 4'd1;
                sum_q <= '0;
                ip_match_q <= '1;
                if ((byte_in[7:4] != 4'd4) | (byte_in[3:0] < 4'd5)) begin
                  state_q <= ST_DROP;
                  rejected_q <= 1'b1;
                end
              end
              8'd2: total_len_q[15:8] <= byte_in;
              8'd3: total_len_q[7:0] <= byte_in;
              8'd6: begin
                if (byte_in[5:0] != 6'd0) begin
                  state_q <= ST_DROP;
                  rejected_q <= 1'b1;
                end
              end
              8'd7: begin
                if (byte_in != 8'd0) begin
                  state_q <= ST_DROP;
                  rejected_q <= 1'b1;
                end
              end
              8'd9: begin
                if (byte_in != 8'd17) begin
                  state_q <= ST_DROP;
                  rejected_q <= 1'b1;
                end
              end
              8'd16, 8'd17, 8'd18, 8'd19: begin
                ip_match_q <= ip_match_q & ip_byte_equal;
              end
              default: ;
            endcase
            if (offset_q == {2'b00, ihl_m1_q, 2'b11}) begin
              state_q <= ST_UDP;
              offset_q <= '0;
            end
          end

          ST_UDP: begin
            case (offset_q)
              8'd0: total_ok_q <= {1'b0, total_len_q} >= ({11'd0, ihl_m1_q, 2'b11} + 17'd21);
              8'd2: begin
                port_high_q <= port_high_equal;
              end
              8'd3: begin
                match_q <= cfg_enable & ip_match_q & port_high_q & port_low_equal;
              end
              8'd4: begin
                udp_len_q[15:8] <= byte_in;
                found_q <= |match_q;
                flow_q <= match_index;
                pt_q <= cfg_pt[match_index];
                first_q <= cfg_first[match_index];
                count_q <= cfg_count[match_index];
              end
              8'd5: begin
                udp_len_q[7:0] <= byte_in;
                udp_left_q <= {udp_len_q[15:8], byte_in} - 16'd6;
                count_m1_q <= count_q - 7'd1;
                divisor_q <= {1'b0, count_q, 1'b0} + {2'b00, count_q};
              end
              8'd7: begin
                state_q <= ST_RTP;
                offset_q <= '0;
              end
              default: ;
            endcase
          end

          ST_RTP: begin
            case (offset_q)
              8'd0: begin
                ext_q <= byte_in[4];
                cc_q <= byte_in[3:0];
                udp_ok_q <= ({1'b0, udp_len_q} + {11'd0, ihl_m1_q, 2'b11} + 17'd1) <= {1'b0, total_len_q};
                if ((byte_in[7:6] != 2'd2) | byte_in[5] | ~found_q) begin
                  state_q <= ST_DROP;
                  rejected_q <= 1'b1;
                end
              end
              8'd1: begin
                rtp_base_q <= {2'b00, udp_len_q} - 18'd20 - {12'd0, cc_q, 2'b00};
                if (byte_in[6:0] != pt_q) begin
                  state_q <= ST_DROP;
                  rejected_q <= 1'b1;
                end
              end
              8'd4: ts_q[31:24] <= byte_in;
              8'd5: ts_q[23:16] <= byte_in;
              8'd6: ts_q[15:8] <= byte_in;
              8'd7: ts_q[7:0] <= byte_in;
              8'd11: begin
                offset_q <= '0;
                if (cc_q != 4'd0) begin
                  state_q <= ST_CSRC;
                end else if (ext_q) begin
                  state_q <= ST_EXT_HEAD;
                end else begin
                  state_q <= ST_DIVIDE;
                  if (~base_ok) begin
                    state_q <= ST_DROP;
                    rejected_q <= 1'b1;
                  end else if (quotient_ready) begin
                    state_q <= ST_HEADER;
                    hdr_valid_q <= 1'b1;
                    ns_q <= (count_q == 7'd0) ? 16'd0 : quo_q;
                  end
                end
              end
              default: ;
            endcase
          end

          ST_CSRC: begin
            if (offset_q == {2'b00, cc_q, 2'b11} - 8'd4) begin
              offset_q <= '0;
              if (ext_q) begin
                state_q <= ST_EXT_HEAD;
              end else begin
                state_q <= ST_DIVIDE;
                if (~base_ok) begin
                  state_q <= ST_DROP;
                  rejected_q <= 1'b1;
                end else if (quotient_ready) begin
                  state_q <= ST_HEADER;
                  hdr_valid_q <= 1'b1;
                  ns_q <= (count_q == 7'd0) ? 16'd0 : quo_q;
                end
              end
            end
          end

          ST_EXT_HEAD: begin
            if (offset_q == 8'd2) begin
              high_byte_q <= byte_in;
            end
            if (offset_q == 8'd3) begin
              offset_q <= '0;
              ext_len_q <= ext_len_in;
              skip_q <= {ext_len_in, 2'b00} - 18'd1;
              if (ext_len_in != 16'd0) begin
                state_q <= ST_EXT_BODY;
              end else if (~ext_ok) begin
                state_q <= ST_DROP;
                rejected_q <= 1'b1;
              end else begin
                state_q <= ST_HEADER;
                hdr_valid_q <= 1'b1;
                ns_q <= (count_q == 7'd0) ? 16'd0 : quo_less;
              end
            end
          end

          ST_EXT_BODY: begin
            skip_q <= skip_q - 18'd1;
            if (skip_q == 18'd0) begin
              offset_q <= '0;
              if (~ext_ok) begin
                state_q <= ST_DROP;
                rejected_q <= 1'b1;
              end else begin
                state_q <= ST_HEADER;
                hdr_valid_q <= 1'b1;
                ns_q <= (count_q == 7'd0) ? 16'd0 : quo_less;
              end
            end
          end

          ST_HEADER: begin
            byte_sel_q <= 2'd1;
            sample_b0_q <= byte_in;
            if (last_in) begin
              state_q <= ST_ETH;
              offset_q <= '0;
              done_pending_q <= 1'b1;
              abort_q <= udp_short;
            end
          end

          ST_PAYLOAD: begin
            byte_sel_q <= byte_sel_q + 2'd1;
            if (byte_sel_q == 2'd0) begin
              sample_b0_q <= byte_in;
            end
            if (byte_sel_q == 2'd1) begin
              sample_b1_q <= byte_in;
            end
            if (sample_done) begin
              byte_sel_q <= '0;
              if (~chan_q[6]) begin
                smp_valid_q <= 1'b1;
                smp_chan_q <= chan_q[5:0];
                smp_index_q <= index_q;
                smp_data_q <= {sample_b0_q, sample_b1_q, byte_in};
              end
              j_q <= j_q + 7'd1;

              // held at 64 past the last chip channel, so that a count up to 127 never wraps it
              if (~chan_q[6]) begin
                chan_q <= chan_q + 7'd1;
              end

              if (group_done) begin
                j_q <= '0;
                chan_q <= {1'b0, first_q};
                i_q <= i_q + 16'd1;
                index_q[15:0] <= index_q[15:0] + 16'd1;
                if (&index_q[15:0]) begin
                  index_q[31:16] <= index_q[31:16] + 16'd1;
                end
                if (i_q == ns_m1_q) begin
                  state_q <= ST_SKIP;
                end
              end
            end
            if (last_in) begin
              state_q <= ST_ETH;
              offset_q <= '0;
              done_pending_q <= 1'b1;
              abort_q <= udp_short;
            end
          end

          ST_SKIP: begin
            if (last_in) begin
              state_q <= ST_ETH;
              offset_q <= '0;
              done_pending_q <= 1'b1;
              abort_q <= udp_short;
            end
          end

          ST_DROP: begin
            if (last_in) begin
              state_q <= ST_ETH;
              offset_q <= '0;
            end
          end

          default: ;
        endcase

        // a frame that ends inside its headers is rejected, unless its last byte closes them
        if (header_state & last_in) begin
          if (header_done) begin
            frame_ended_q <= 1'b1;
            frame_cut_q <= udp_short;
            if (ext_q ? ~ext_ok : ~base_ok) begin
              state_q <= ST_ETH;
            end
          end else begin
            state_q <= ST_ETH;
            offset_q <= '0;
            rejected_q <= 1'b1;
          end
        end
      end else if ((state_q == ST_DIVIDE) & quotient_ready) begin
        ns_q <= (count_q == 7'd0) ? 16'd0 : quo_q;
        state_q <= ST_HEADER;
        hdr_valid_q <= 1'b1;
      end
    end
  end

  assign hdr_valid = hdr_valid_q;
  assign hdr_flow = flow_q;
  assign hdr_ts = ts_q;
  assign hdr_samples = ns_q;

  assign smp_valid = smp_valid_q;
  assign smp_flow = flow_q;
  assign smp_packet = packet_q;
  assign smp_chan = smp_chan_q;
  assign smp_index = smp_index_q;
  assign smp_data = smp_data_q;

  assign pkt_done = pkt_done_q;
  assign cnt_accepted_inc = accepted_q;
  assign cnt_rejected_inc = rejected_q;
  assign cnt_abort_inc = abort_q;

endmodule
