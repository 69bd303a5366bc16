module rx_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_en,
  input  logic [9:0] wr_data,
  output logic       full,
  output logic       fill_ge16,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  output logic       rd_valid,
  input  logic       rd_ready,
  output logic [9:0] rd_data
);

  localparam logic [9:0] ABORT_ENTRY = 10'h200;

  logic [9:0] storage_q [32];

  logic [5:0] wr_bin_q;
  logic [5:0] wr_gray_q;
  logic [5:0] wr_bin_next;
  logic [5:0] rd_gray_in_wr;
  logic [5:0] rd_bin_in_wr;
  logic [5:0] rd_bin_in_wr_q;
  logic [5:0] fill;
  logic       write;

  logic [5:0] rd_bin_q;
  logic [5:0] rd_gray_q;
  logic [5:0] rd_bin_next;
  logic [5:0] wr_gray_in_rd;
  logic       empty;
  logic       load;
  logic       out_valid_q;
  logic [9:0] out_data_q;

  // pointer synchronizers
  for (genvar i = 0; i < 6; i++) begin : g_sync
    sync_cell u_rd_to_wr (
      .clk  (wr_clk),
      .rst_n(wr_rst_n),
      .d    (rd_gray_q[i]),
      .q    (rd_gray_in_wr[i])
    );
    sync_cell u_wr_to_rd (
      .clk  (rd_clk),
      .rst_n(rd_rst_n),
      .d    (wr_gray_q[i]),
      .q    (wr_gray_in_rd[i])
    );
  end

  // write side
  for (genvar i = 0; i < 6; i++) begin : g_gray
    assign rd_bin_in_wr[i] = ^rd_gray_in_wr[5:i];
  end

  assign fill = wr_bin_q - rd_bin_in_wr_q;
  assign full = fill == 6'd32;
  assign fill_ge16 = fill >= 6'd16;
  assign write = wr_en & ~full;
  assign wr_bin_next = wr_bin_q + 6'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
      rd_bin_in_wr_q <= '0;
    end else begin
      rd_bin_in_wr_q <= rd_bin_in_wr;
      if (write) begin
        wr_bin_q <= wr_bin_next;
        wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
      end
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < 32; i++) begin
        storage_q[i] <= '0;
      end
    end else if (write) begin
      storage_q[wr_bin_q[4:0]] <= wr_data;
    end
  end

  // read side with output register
  // the output register leaves reset holding an abort entry, so the parser
  // closes any frame that the packet-side reset cut
  assign empty = rd_gray_q == wr_gray_in_rd;
  assign load = ~empty & (~out_valid_q | rd_ready);
  assign rd_bin_next = rd_bin_q + 6'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
      out_valid_q <= 1'b1;
      out_data_q <= ABORT_ENTRY;
    end else begin
      if (load) begin
        rd_bin_q <= rd_bin_next;
        rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        out_data_q <= storage_q[rd_bin_q[4:0]];
        out_valid_q <= 1'b1;
      end else if (rd_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign rd_valid = out_valid_q;
  assign rd_data = out_data_q;

endmodule
