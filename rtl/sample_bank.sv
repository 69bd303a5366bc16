module sample_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        odd_cycle,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic        wr_half,
  input  logic        wr_both,
  input  logic [31:0] wr_data,
  input  logic        sweep_en,
  input  logic [8:0]  sweep_addr,
  output logic [63:0] rdata
);

  logic        odd_q;
  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic        half_q;
  logic        both_q;
  logic [31:0] data_q;
  logic        write_load;
  logic        data_gclk;
  logic [63:0] din;
  logic [63:0] bm;
  logic [63:0] dout;

  // local copy of the cycle parity
  // The parity is taken one cycle early into a flop beside the bank, so that the long wire from
  // the frame counter ends on one flop instead of on every address multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= 1'b0;
    end else begin
      odd_q <= ~odd_cycle;
    end
  end

  // port schedule
  // The lane read is loaded at the end of an odd cycle and the writer's access at the end
  // of an even cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= '0;
      half_q <= 1'b0;
      both_q <= 1'b0;
    end else if (sweep_en) begin
      men_q  <= 1'b1;
      wen_q  <= 1'b1;
      ren_q  <= 1'b0;
      addr_q <= sweep_addr;
      both_q <= 1'b1;
    end else if (odd_q) begin
      men_q  <= rd_en;
      wen_q  <= 1'b0;
      ren_q  <= rd_en;
      addr_q <= rd_addr;
    end else begin
      men_q  <= wr_en;
      wen_q  <= wr_en;
      ren_q  <= 1'b0;
      addr_q <= wr_addr;
      half_q <= wr_half;
      both_q <= wr_both;
    end
  end

  // write data register
  assign write_load = sweep_en | (wr_en & ~odd_q);

  clock_gate u_data_gate (
    .clk    (clk),
    .enable (write_load),
    .test_en(test_mode),
    .gclk   (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    if (sweep_en) begin
      data_q <= '0;
    end else begin
      data_q <= wr_data;
    end
  end

  assign din = {data_q, data_q};
  assign bm  = {{32{both_q | half_q}}, {32{both_q | ~half_q}}};

  sram_512x64 u_sram (
    .clk (clk),
    .men (men_q),
    .wen (wen_q),
    .ren (ren_q),
    .addr(addr_q),
    .din (din),
    .bm  (bm),
    .dout(dout)
  );

  // read register
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
