module teal_arx (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       pkt_clk,
  input  wire [7:0] pkt_data,
  input  wire       pkt_valid,
  input  wire       pkt_last,
  output wire       pkt_pause,
  output wire       pkt_pause_clk,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       tdm_bclk,
  output wire       tdm_fsync,
  output wire [7:0] tdm_data,
  input  wire       ts_sync,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  wire       in_core_clk;
  wire       in_rst_n;
  wire       in_pkt_clk;
  wire [7:0] in_pkt_data;
  wire       in_pkt_valid;
  wire       in_pkt_last;
  wire       out_pkt_pause;
  wire       out_pkt_pause_clk;
  wire       in_spi_sclk;
  wire       in_spi_cs_n;
  wire       in_spi_mosi;
  wire       out_spi_miso;
  wire       out_tdm_bclk;
  wire       out_tdm_fsync;
  wire [7:0] out_tdm_data;
  wire       in_ts_sync;
  wire       in_test_mode;
  wire       in_scan_en;
  wire [3:0] in_scan_in;
  wire [3:0] out_scan_out;
  wire       clk_pkt;
  wire       clk_spi;

  // west edge, from the north end
  (* keep *) sg13g2_IOPadIOVdd u_pad_w01_iovdd ();

  (* keep *) sg13g2_IOPadIn u_pad_w02_pkt_data7 (
    .pad(pkt_data[7]),
    .p2c(in_pkt_data[7])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w03_pkt_data6 (
    .pad(pkt_data[6]),
    .p2c(in_pkt_data[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w04_pkt_data5 (
    .pad(pkt_data[5]),
    .p2c(in_pkt_data[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w05_pkt_data4 (
    .pad(pkt_data[4]),
    .p2c(in_pkt_data[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w06_pkt_data3 (
    .pad(pkt_data[3]),
    .p2c(in_pkt_data[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w07_pkt_data2 (
    .pad(pkt_data[2]),
    .p2c(in_pkt_data[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w08_pkt_data1 (
    .pad(pkt_data[1]),
    .p2c(in_pkt_data[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w09_pkt_data0 (
    .pad(pkt_data[0]),
    .p2c(in_pkt_data[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_w10_pkt_valid (
    .pad(pkt_valid),
    .p2c(in_pkt_valid)
  );

  (* keep *) sg13g2_IOPadIn u_pad_w11_pkt_last (
    .pad(pkt_last),
    .p2c(in_pkt_last)
  );

  (* keep *) sg13g2_IOPadIn u_pad_w12_pkt_clk (
    .pad(pkt_clk),
    .p2c(in_pkt_clk)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_w13_vdd ();

  (* keep *) sg13g2_IOPadVss u_pad_w14_vss ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_w15_pkt_pause_clk (
    .pad(pkt_pause_clk),
    .c2p(out_pkt_pause_clk)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_w16_pkt_pause (
    .pad(pkt_pause),
    .c2p(out_pkt_pause)
  );

  (* keep *) sg13g2_IOPadIOVss u_pad_w17_iovss ();

  // east edge, from the north end
  (* keep *) sg13g2_IOPadIOVdd u_pad_e01_iovdd ();

  (* keep *) sg13g2_IOPadVdd u_pad_e02_vdd ();

  (* keep *) sg13g2_IOPadOut16mA u_pad_e03_tdm_bclk (
    .pad(tdm_bclk),
    .c2p(out_tdm_bclk)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e04_tdm_fsync (
    .pad(tdm_fsync),
    .c2p(out_tdm_fsync)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e05_tdm_data7 (
    .pad(tdm_data[7]),
    .c2p(out_tdm_data[7])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e06_tdm_data6 (
    .pad(tdm_data[6]),
    .c2p(out_tdm_data[6])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e07_tdm_data5 (
    .pad(tdm_data[5]),
    .c2p(out_tdm_data[5])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e08_tdm_data4 (
    .pad(tdm_data[4]),
    .c2p(out_tdm_data[4])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e09_tdm_data3 (
    .pad(tdm_data[3]),
    .c2p(out_tdm_data[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e10_tdm_data2 (
    .pad(tdm_data[2]),
    .c2p(out_tdm_data[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e11_tdm_data1 (
    .pad(tdm_data[1]),
    .c2p(out_tdm_data[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e12_tdm_data0 (
    .pad(tdm_data[0]),
    .c2p(out_tdm_data[0])
  );

  (* keep *) sg13g2_IOPadVss u_pad_e13_vss ();

  (* keep *) sg13g2_IOPadIOVss u_pad_e14_iovss ();

  // south edge, from the west end
  (* keep *) sg13g2_IOPadIn u_pad_s01_core_clk (
    .pad(core_clk),
    .p2c(in_core_clk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_s02_rst_n (
    .pad(rst_n),
    .p2c(in_rst_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_s03_spi_sclk (
    .pad(spi_sclk),
    .p2c(in_spi_sclk)
  );

  (* keep *) sg13g2_IOPadIn u_pad_s04_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(in_spi_cs_n)
  );

  (* keep *) sg13g2_IOPadIn u_pad_s05_spi_mosi (
    .pad(spi_mosi),
    .p2c(in_spi_mosi)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_s06_spi_miso (
    .pad(spi_miso),
    .c2p(out_spi_miso)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_s07_vdd ();

  (* keep *) sg13g2_IOPadVss u_pad_s08_vss ();

  (* keep *) sg13g2_IOPadIn u_pad_s09_test_mode (
    .pad(test_mode),
    .p2c(in_test_mode)
  );

  (* keep *) sg13g2_IOPadIn u_pad_s10_scan_en (
    .pad(scan_en),
    .p2c(in_scan_en)
  );

  (* keep *) sg13g2_IOPadIn u_pad_s11_scan_in3 (
    .pad(scan_in[3]),
    .p2c(in_scan_in[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_s12_scan_in2 (
    .pad(scan_in[2]),
    .p2c(in_scan_in[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_s13_scan_in1 (
    .pad(scan_in[1]),
    .p2c(in_scan_in[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_s14_scan_in0 (
    .pad(scan_in[0]),
    .p2c(in_scan_in[0])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_s15_scan_out3 (
    .pad(scan_out[3]),
    .c2p(out_scan_out[3])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_s16_scan_out2 (
    .pad(scan_out[2]),
    .c2p(out_scan_out[2])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_s17_scan_out1 (
    .pad(scan_out[1]),
    .c2p(out_scan_out[1])
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_s18_scan_out0 (
    .pad(scan_out[0]),
    .c2p(out_scan_out[0])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_s19_vdd ();

  (* keep *) sg13g2_IOPadVss u_pad_s20_vss ();

  // north edge, from the west end
  (* keep *) sg13g2_IOPadVdd u_pad_n01_vdd ();

  (* keep *) sg13g2_IOPadVss u_pad_n02_vss ();

  (* keep *) sg13g2_IOPadIn u_pad_n03_ts_sync (
    .pad(ts_sync),
    .p2c(in_ts_sync)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_n04_vdd ();

  (* keep *) sg13g2_IOPadVss u_pad_n05_vss ();
  // packet and SPI clocks move to the core clock in scan shift
  clock_mux u_pkt_clock (
    .clk0   (in_pkt_clk),
    .clk1   (in_core_clk),
    .sel    (in_test_mode),
    .clk_out(clk_pkt)
  );

  clock_mux u_spi_clock (
    .clk0   (in_spi_sclk),
    .clk1   (in_core_clk),
    .sel    (in_test_mode),
    .clk_out(clk_spi)
  );

  teal_arx_core u_core (
    .core_clk     (in_core_clk),
    .rst_n        (in_rst_n),
    .pkt_clk      (clk_pkt),
    .pkt_data     (in_pkt_data),
    .pkt_valid    (in_pkt_valid),
    .pkt_last     (in_pkt_last),
    .pkt_pause    (out_pkt_pause),
    .pkt_pause_clk(out_pkt_pause_clk),
    .spi_sclk     (clk_spi),
    .spi_cs_n     (in_spi_cs_n),
    .spi_mosi     (in_spi_mosi),
    .spi_miso     (out_spi_miso),
    .tdm_bclk     (out_tdm_bclk),
    .tdm_fsync    (out_tdm_fsync),
    .tdm_data     (out_tdm_data),
    .ts_sync      (in_ts_sync),
    .test_mode    (in_test_mode),
    .scan_en      (in_scan_en),
    .scan_in      (in_scan_in),
    .scan_out     (out_scan_out)
  );

endmodule
