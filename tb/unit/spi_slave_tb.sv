`timescale 1ns/1ps

module spi_slave_tb;

  // The SCLK that the registers see lags the pin by the clock's insertion delay, while spi_cs_n
  // reaches the shift logic's clear pins through a few gates and no tree. Only the difference
  // counts here, so cs_n takes no delay of its own and the clock's delay is swept from 0 to 4 ns,
  // above the 2.4 ns insertion delay from the SPI clock pin of the routed layout of run
  // signoff_first. spi_mosi arrives as hold repair leaves a timed input, 0.5 ns behind the clock.
  localparam real SCLK_HALF = 20.0;
  localparam real CORE_HALF = 4.069;
  localparam real MOSI_LATE = 5.0;
  localparam real MOSI_HOLD = 0.5;
  localparam real CLOCK_DELAY_MAX = 4.0;
  localparam real CLOCK_DELAY_STEP = 0.25;
  localparam real CS_RISE_MAX = 18.0;
  localparam real CS_RISE_STEP = 0.25;
  localparam real FRAME_GAP = 250.0;
  localparam int FAILURES_SHOWN = 4;
  localparam int KINDS = 5;

  // pins and what the module sees
  logic        sclk_pin = 1'b0;
  logic        cs_n_pin = 1'b1;
  logic        mosi_pin = 1'b0;
  logic        sclk_dut = 1'b0;
  logic        cs_n_dut = 1'b1;
  logic        mosi_dut = 1'b0;
  logic        sclk_next;
  logic        cs_n_next;
  logic        mosi_next;
  real         clock_delay = 0.0;
  real         cs_n_delay = 0.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_rst_n_core = 1'b0;
  logic        spi_miso;
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid = 1'b0;
  logic [31:0] rsp_rdata = '0;

  always #(CORE_HALF) clk = ~clk;

  // A delay of zero is left out, because logic fed by a signal set after #0 is not updated
  // until the next event in this simulator
  always @(sclk_pin) begin
    sclk_next = sclk_pin;
    if (clock_delay > 0.0) begin
      #(clock_delay);
    end
    sclk_dut = sclk_next;
  end

  always @(cs_n_pin) begin
    cs_n_next = cs_n_pin;
    if (cs_n_delay > 0.0) begin
      #(cs_n_delay);
    end
    cs_n_dut = cs_n_next;
  end

  always @(mosi_pin) begin
    mosi_next = mosi_pin;
    #(clock_delay + MOSI_HOLD);
    mosi_dut = mosi_next;
  end

  spi_slave dut (
    .spi_sclk      (sclk_dut),
    .spi_cs_n      (cs_n_dut),
    .spi_mosi      (mosi_dut),
    .spi_miso      (spi_miso),
    .clk           (clk),
    .rst_n         (rst_n),
    .spi_rst_n_core(spi_rst_n_core),
    .test_mode     (1'b0),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata)
  );

  // requests seen by the core, and the answer to each read three cycles later
  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } request_t;

  request_t    seen[$];
  request_t    due[$];
  logic [15:0] seen_addr;
  logic [2:0]  read_due = '0;

  always @(posedge clk) begin
    rsp_valid <= read_due[2];
    rsp_rdata <= {16'hc0de, seen_addr};
    read_due <= {read_due[1:0], 1'b0};
    if (req_valid) begin
      seen.push_back({req_write, req_addr, req_wdata});
      seen_addr = req_addr;
      if (!req_write) begin
        read_due[0] <= 1'b1;
      end
    end
  end

  // mode 0 host: mosi changes after each falling edge, miso is sampled at each rising edge,
  // and cs_n rises rise_ns after the last falling edge
  logic [127:0] miso_bits;

  task automatic send(logic [127:0] bits, int count, real rise_ns);
    miso_bits = '0;
    cs_n_pin = 1'b0;
    for (int i = count - 1; i >= 0; i--) begin
      #(MOSI_LATE);
      mosi_pin = bits[i];
      #(SCLK_HALF - MOSI_LATE);
      miso_bits = {miso_bits[126:0], spi_miso};
      sclk_pin = 1'b1;
      #(SCLK_HALF);
      sclk_pin = 1'b0;
    end
    #(rise_ns);
    cs_n_pin = 1'b1;
    mosi_pin = 1'b0;
    #(FRAME_GAP);
  endtask

  int frames;
  int failures;
  int kind_failures[KINDS];
  int row_frames;
  int row_failures;
  real row_latest;

  // A read's data field is left open except bit 0, which marks a word fetched ahead
  function automatic logic same_request(request_t got, request_t want);
    logic [31:0] mask;
    mask = want.write ? 32'hffffffff : 32'd1;
    return got.write == want.write && got.addr == want.addr && (got.wdata & mask) == (want.wdata & mask);
  endfunction

  function automatic void judge(int kind, string what, logic [127:0] miso_due, real rise_ns);
    string found;
    int wrong;
    frames++;
    row_frames++;
    wrong = -1;
    for (int i = 0; i < due.size() && i < seen.size(); i++) begin
      if (wrong < 0 && !same_request(seen[i], due[i])) begin
        wrong = i;
      end
    end
    if (seen.size() == 0 && due.size() != 0) begin
      found = "no request";
    end else if (seen.size() != due.size()) begin
      found = $sformatf("%0d requests seen and %0d due, the last write %b address 0x%04h data 0x%08h", seen.size(),
                        due.size(), seen[$].write, seen[$].addr, seen[$].wdata);
    end else if (wrong >= 0) begin
      found = $sformatf("request %0d is write %b address 0x%04h data 0x%08h", wrong + 1, seen[wrong].write,
                        seen[wrong].addr, seen[wrong].wdata);
    end else if (miso_bits != miso_due) begin
      found = $sformatf("spi_miso gave 0x%0h", miso_bits);
    end else begin
      return;
    end
    failures++;
    row_failures++;
    row_latest = rise_ns;
    kind_failures[kind]++;
    if (kind_failures[kind] <= FAILURES_SHOWN) begin
      $display("FAIL clock delay %0.2f ns, cs_n %0.2f ns after the last falling edge: %s: %s", clock_delay, rise_ns, what, found);
    end
  endfunction

  logic [15:0] address;
  logic [31:0] data;
  logic [31:0] random;

  initial begin
    random = 32'h5eed_0001;
    #(50.0);
    rst_n = 1'b1;
    @(posedge clk);
    spi_rst_n_core = 1'b1;
    #(200.0);

    frames = 0;
    failures = 0;
    for (clock_delay = 0.0; clock_delay <= CLOCK_DELAY_MAX + 0.001; clock_delay += CLOCK_DELAY_STEP) begin
      row_frames = 0;
      row_failures = 0;
      row_latest = -1.0;
      for (real rise_ns = 0.0; rise_ns <= CS_RISE_MAX + 0.001; rise_ns += CS_RISE_STEP) begin
        // one whole word
        random = random * 32'd1664525 + 32'd1013904223;
        address = random[31:16];
        random = random * 32'd1664525 + 32'd1013904223;
        data = random;
        seen.delete();
        due = '{{1'b1, address, data}};
        send(128'({8'h80, address, data}), 56, rise_ns);
        judge(0, $sformatf("write of 0x%08h to 0x%04h", data, address), '0, rise_ns);

        // a word one bit short
        random = random * 32'd1664525 + 32'd1013904223;
        seen.delete();
        due.delete();
        send(128'({8'h80, random[31:16], data ^ random}) >> 1, 55, rise_ns);
        judge(1, "write frame cut before its last bit", '0, rise_ns);

        // a read frame that ends with its address
        random = random * 32'd1664525 + 32'd1013904223;
        address = random[31:16];
        seen.delete();
        due = '{{1'b0, address, 32'd0}};
        send(128'({8'h00, address}), 24, rise_ns);
        judge(2, $sformatf("read of 0x%04h ended after its address", address), '0, rise_ns);

        // The last falling edge of the turnaround and of every read word fetches the next
        // address ahead, so these frames end on a fetch
        random = random * 32'd1664525 + 32'd1013904223;
        address = random[31:16];
        seen.delete();
        due = '{{1'b0, address, 32'd0}, {1'b0, address + 16'd1, 32'd1}};
        send(128'({8'h00, address, random[7:0]}), 32, rise_ns);
        judge(3, $sformatf("read of 0x%04h ended after its turnaround", address), '0, rise_ns);

        random = random * 32'd1664525 + 32'd1013904223;
        address = random[31:16];
        random = random * 32'd1664525 + 32'd1013904223;
        data = random;
        seen.delete();
        due = '{{1'b0, address, 32'd0}, {1'b0, address + 16'd1, 32'd1}, {1'b0, address + 16'd2, 32'd1},
                {1'b0, address + 16'd3, 32'd1}};
        send({32'd0, 8'h00, address, data[7:0], data, ~data}, 96, rise_ns);
        judge(4, $sformatf("read burst of two words from 0x%04h", address),
              {64'd0, 16'hc0de, address, 16'hc0de, address + 16'd1}, rise_ns);
      end
      if (row_failures == 0) begin
        $display("clock delay %0.2f ns: %0d frames right", clock_delay, row_frames);
      end else begin
        $display("clock delay %0.2f ns: %0d of %0d frames wrong, the latest with cs_n %0.2f ns after the falling edge",
                 clock_delay, row_failures, row_frames, row_latest);
      end
    end

    if (failures == 0) begin
      $display("SPI CAPTURE PASS: %0d frames", frames);
    end else begin
      $display("SPI CAPTURE FAIL: %0d of %0d frames", failures, frames);
    end
    $finish;
  end

  initial begin
    #(50.0e6);
    $display("SPI CAPTURE FAIL: watchdog");
    $finish;
  end

endmodule
