`timescale 1ns/1ps

module teal_arx_tb;

  logic core_clk;
  logic rst_n;
  logic pkt_clk;
  logic [7:0] pkt_data;
  logic pkt_valid;
  logic pkt_last;
  wire pkt_pause;
  wire pkt_pause_clk;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  wire tdm_bclk;
  wire tdm_fsync;
  wire [7:0] tdm_data;
  logic ts_sync;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  teal_arx dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .pkt_clk(pkt_clk),
    .pkt_data(pkt_data),
    .pkt_valid(pkt_valid),
    .pkt_last(pkt_last),
    .pkt_pause(pkt_pause),
    .pkt_pause_clk(pkt_pause_clk),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .tdm_bclk(tdm_bclk),
    .tdm_fsync(tdm_fsync),
    .tdm_data(tdm_data),
    .ts_sync(ts_sync),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "tb_common.svh"
  `include "tb_spi.svh"
  `include "tb_packet.svh"
  `include "tb_tdm.svh"
  `include "tb_flows.svh"
  `include "tb_tests_stream.svh"
  `include "tb_tests_control.svh"
  `include "tb_tests_edges.svh"
  `include "tb_tests_port.svh"
  `include "tb_tests_update.svh"

  // run selection
  initial begin
    string name;
    bench_init();
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    test_name = name;
    // The spi run sends no packet and the model replays send short ones early in a frame, so
    // they run the packet clock at 25 MHz, which spares the simulator most of its edges.
    if (name == "spi" || name == "loop" || name == "filter") begin
      pkt_half = 20.0;
    end
    // The workload gives the activity for power, and the resets run ends packet-side resets at
    // points of a frame in flight, so both keep the packet clock at 100 MHz while the port idles.
    if (name == "workload" || name == "resets") begin
      pkt_steady = 1'b1;
    end
    if (name == "resets") begin
      core_start_delay = $urandom_range(0, 8000) / 1000.0;
      pkt_start_delay = $urandom_range(0, 10000) / 1000.0;
      spi_late = $urandom_range(1, 15);
      note($sformatf("clock starts %0.3f and %0.3f ns, spi change %0.0f ns after the falling edge",
                     core_start_delay, pkt_start_delay, spi_late));
    end
    trace = $test$plusargs("trace");
    start_clocks();
    fork
      watchdog();
    join_none
    power_up();
    case (name)
      "workload": test_workload();
      "reorder": begin
        test_reorder();
        test_port_channels();
      end
      "offsets": test_offsets();
      "restart": begin
        test_restart();
        test_empty_fill();
      end
      "silence": test_silence();
      "headers": begin
        test_headers();
        test_port_cuts();
      end
      "spi": test_spi();
      "pause": begin
        test_pause();
        test_port_rate();
      end
      "tssync": test_tssync();
      "loop": begin
        test_loop();
        test_loop_word();
        test_link_restart();
      end
      "resets": test_resets();
      "filter": test_filter();
      default: fail($sformatf("unknown test %s", name));
    endcase
    finish_bench();
  end

endmodule
