// run state

string test_name;
bit trace;
int errors;
int printed;
real core_half;
real pkt_half;
real pkt_reset_until;
real watchdog_us;
bit clocks_stopped;
real core_start_delay;
real pkt_start_delay;

localparam int PRINT_LIMIT = 30;

// A process in wait () is resumed at every evaluation of the design under Verilator, so the bench
// waits for a change instead and tests its condition again after each one. Every such wait uses
// this one event control, which keeps a single list of waiting processes for the simulator to
// scan at each evaluation instead of one per variable.
`define BENCH_CHANGE @(spi_request or sender_frames or sender_tick_now or pkt_frames_queued or pin_mark or pkt_pause)

// ts_sync steps: the frame index of each step frame, its size and the flows stepped with it
localparam int STEP_LIMIT = 96;
bit [31:0] pending_step;
bit pending_step_valid;
int step_frame [STEP_LIMIT];
int step_size [STEP_LIMIT];
bit [15:0] step_flows [STEP_LIMIT];
int steps;

// register map
localparam bit [15:0] REG_ID = 16'h0000;
localparam bit [15:0] REG_RESET = 16'h0001;
localparam bit [15:0] REG_STATUS = 16'h0002;
localparam bit [15:0] REG_LINK_OFFSET = 16'h0003;
localparam bit [15:0] REG_LOOP = 16'h0004;
localparam bit [15:0] REG_RESTART = 16'h0005;
localparam bit [15:0] REG_SYNC_TIME = 16'h0006;
localparam bit [15:0] REG_SYNC_CTRL = 16'h0007;
localparam bit [15:0] REG_MEDIA_TIME = 16'h0008;
localparam bit [15:0] REG_SYNC_CAPTURE = 16'h0009;
localparam bit [15:0] REG_SYNC_STEP = 16'h000A;
localparam bit [15:0] REG_FRAME_CYCLES = 16'h000B;
localparam bit [15:0] REG_CNT_ACCEPTED = 16'h0010;
localparam bit [15:0] REG_FLOW_RUNNING = 16'h0020;
localparam bit [15:0] REG_FLOW = 16'h0100;
localparam bit [15:0] REG_SLOT = 16'h0200;
localparam bit [15:0] REG_COEF = 16'h1000;

localparam int CNT_ACCEPTED = 0;
localparam int CNT_REJECTED = 1;
localparam int CNT_LATE = 2;
localparam int CNT_EARLY = 3;
localparam int CNT_MISSING = 4;
localparam int CNT_ABORT = 5;
localparam int CNT_RESTART = 6;

localparam bit [31:0] ID_VALUE = 32'h54415258;
localparam bit [31:0] LOOP_RESET = 32'h4189_0E08;
localparam bit [31:0] LOOP_FIXED = 32'h0000_0E08;

function automatic void fail(string message);
  errors++;
  if (printed < PRINT_LIMIT) begin
    $display("ERROR %0t [%s] %s", $time, test_name, message);
  end
  printed++;
endfunction

function automatic void note(string message);
  $display("%0t [%s] %s", $time, test_name, message);
endfunction

function automatic void check_equal(string what, longint seen, longint expected);
  if (seen != expected) begin
    fail($sformatf("%s: expected 0x%0h (%0d), seen 0x%0h (%0d)", what, expected, expected, seen, seen));
  end
endfunction

task automatic finish_bench();
  if (errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
  end
  $finish;
endtask

task automatic watchdog();
  #(watchdog_us * 1000.0);
  $display("ERROR %0t [%s] watchdog expired", $time, test_name);
  $display("BENCH FAIL %s: watchdog", test_name);
  $finish;
endtask

// clocks

task automatic start_clocks();
  real period;
  period = 8.138;
  if ($value$plusargs("period_ns=%f", period)) begin
  end
  core_half = period / 2.0;
  fork
    begin
      #(core_start_delay);
      forever begin
        #(core_half);
        core_clk = ~core_clk;
      end
    end
    begin
      #(pkt_start_delay);
      forever begin
        #((!rst_n || $realtime < pkt_reset_until) ? 5.0 : ((pkt_idle && !pkt_steady) ? PKT_IDLE_HALF : pkt_half));
        pkt_clk = ~pkt_clk;
      end
    end
    // the packet side leaves reset 528 core cycles and four pkt_clk cycles after rst_n rises
    forever begin
      @(posedge rst_n);
      pkt_reset_until = $realtime + 6000.0;
    end
    packet_driver();
    spi_host();
    sender_process();
  join_none
endtask

task automatic core_cycles(int count);
  repeat (count) @(posedge core_clk);
endtask

task automatic wait_ns(real ns);
  #(ns);
endtask

// start-up: rst_n high and cs_n low for a few core cycles, then cs_n high and rst_n low, so that
// every asynchronous reset sees an asserting edge even from a random start state
task automatic power_up();
  core_cycles(4);
  spi_cs_n = 1'b1;
  rst_n = 1'b0;
endtask

// chip reset at its minimum length unless told otherwise
task automatic chip_reset(real low_ns = 1000.0);
  rst_n = 1'b0;
  #(low_ns);
  rst_n = 1'b1;
endtask

function automatic void bench_init();
  $timeformat(-9, 0, " ns", 0);
  errors = 0;
  printed = 0;
  pkt_half = 5.0;
  pkt_reset_until = 0.0;
  watchdog_us = 20000.0;
  core_start_delay = 0.0;
  pkt_start_delay = 0.0;
  core_clk = 1'b0;
  pkt_clk = 1'b0;
  rst_n = 1'b1;
  ts_sync = 1'b0;
  test_mode = 1'b0;
  scan_en = 1'b0;
  scan_in = 4'b0000;
  spi_init();
  packet_init();
  tdm_init();
  flows_init();
endfunction

function automatic int signed_diff(bit [31:0] a, bit [31:0] b);
  bit [31:0] difference;
  difference = a - b;
  return $signed(difference);
endfunction

function automatic bit [31:0] mix32(bit [31:0] x);
  x = x ^ (x >> 16);
  x = x * 32'h7feb352d;
  x = x ^ (x >> 15);
  x = x * 32'h846ca68b;
  x = x ^ (x >> 16);
  return x;
endfunction
