module flow_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              ft_we,
  input  logic [6:0]        ft_addr,
  input  logic [31:0]       ft_wdata,
  output logic [31:0]       ft_rdata,
  output logic [15:0]       cfg_enable,
  output logic [15:0][31:0] cfg_dest_ip,
  output logic [15:0][15:0] cfg_port,
  output logic [15:0][6:0]  cfg_pt,
  output logic [15:0][31:0] cfg_rtp_offset,
  output logic [15:0][5:0]  cfg_first,
  output logic [15:0][6:0]  cfg_count,
  output logic              cfg_write_refused
);

  logic [3:0]  flow;
  logic [2:0]  field;
  logic        refused_q;

  assign flow = ft_addr[6:3];
  assign field = ft_addr[2:0];

  // one clock gate per entry, open for a write to that entry
  // The gates also open during reset, so that simulation clears the entries even when the
  // reset net starts low and never falls.
  for (genvar f = 0; f < 16; f++) begin : g_entry
    logic        gclk;
    logic        select;
    logic        gate_open;
    logic        enable_q;
    logic [31:0] dest_ip_q;
    logic [15:0] port_q;
    logic [6:0]  pt_q;
    logic [31:0] rtp_offset_q;
    logic [5:0]  first_q;
    logic [6:0]  count_q;

    assign select = ft_we & (flow == 4'(f));
    assign gate_open = select | ~rst_n;

    clock_gate u_gate (
      .clk    (clk),
      .enable (gate_open),
      .test_en(test_mode),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        dest_ip_q <= '0;
        port_q <= '0;
        pt_q <= '0;
        rtp_offset_q <= '0;
        first_q <= '0;
        count_q <= '0;
      end else if (select) begin
        if (field == 3'd4) begin
          enable_q <= ft_wdata[0];
        end
        if (~enable_q) begin
          case (field)
            3'd0: dest_ip_q <= ft_wdata;
            3'd1: begin
              port_q <= ft_wdata[15:0];
              pt_q <= ft_wdata[22:16];
            end
            3'd2: rtp_offset_q <= ft_wdata;
            3'd3: begin
              first_q <= ft_wdata[5:0];
              count_q <= ft_wdata[14:8];
            end
            default: ;
          endcase
        end
      end
    end

    assign cfg_enable[f] = enable_q;
    assign cfg_dest_ip[f] = dest_ip_q;
    assign cfg_port[f] = port_q;
    assign cfg_pt[f] = pt_q;
    assign cfg_rtp_offset[f] = rtp_offset_q;
    assign cfg_first[f] = first_q;
    assign cfg_count[f] = count_q;
  end

  // writes refused while the entry is enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_q <= 1'b0;
    end else begin
      refused_q <= ft_we & cfg_enable[flow] & (field <= 3'd3);
    end
  end

  assign cfg_write_refused = refused_q;

  // register read, fields 0 to 4
  always_comb begin
    case (field)
      3'd0:    ft_rdata = cfg_dest_ip[flow];
      3'd1:    ft_rdata = {9'd0, cfg_pt[flow], cfg_port[flow]};
      3'd2:    ft_rdata = cfg_rtp_offset[flow];
      3'd3:    ft_rdata = {17'd0, cfg_count[flow], 2'd0, cfg_first[flow]};
      3'd4:    ft_rdata = {31'd0, cfg_enable[flow]};
      default: ft_rdata = '0;
    endcase
  end

endmodule
