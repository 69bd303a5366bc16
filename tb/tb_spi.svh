// spi host, mode 0
//
// The host changes mosi and cs_n after a falling edge of SCLK (the first bit after cs_n falls) and
// samples miso at each rising edge, just before the device launches its next bit.
// Every transfer is made by one host process; the tasks below hand it a request and wait.

localparam real SPI_HALF = 20.0;

real spi_late;
real spi_gap;
bit [31:0] spi_buffer [0:1023];
int spi_transfers;
real spi_last_fall_ns;

// request to the host process: command, address, then words from spi_buffer (write) or into it
// (read); a write may end early after tail_bits bits of its last word
bit spi_request;
bit [7:0] spi_command;
bit [15:0] spi_address;
int spi_words;
int spi_tail_bits;
bit spi_reading;

// cs_n starts low, so that the start-up sequence gives it a rising edge
function automatic void spi_init();
  spi_sclk = 1'b0;
  spi_cs_n = 1'b0;
  spi_mosi = 1'b0;
  spi_late = 2.0;
  spi_gap = 100.0;
  spi_transfers = 0;
  spi_last_fall_ns = 0.0;
  spi_request = 1'b0;
endfunction

// one SCLK period from a falling edge to the next: place a bit, sample miso, rise, fall
task automatic spi_bit(input bit value, output bit sampled);
  #(spi_late);
  spi_mosi = value;
  #(SPI_HALF - spi_late);
  sampled = spi_miso;
  spi_sclk = 1'b1;
  #(SPI_HALF);
  spi_sclk = 1'b0;
endtask

task automatic spi_shift(input bit [31:0] value, input int bits, output bit [31:0] received);
  bit sampled;
  received = 0;
  for (int i = bits - 1; i >= 0; i--) begin
    spi_bit(value[i], sampled);
    received[i] = sampled;
  end
endtask

task automatic spi_host();
  bit [31:0] received;
  bit [31:0] ignored;
  bit sampled;
  bit packet_reset;
  forever begin
    while (!spi_request) begin
      `BENCH_CHANGE;
    end

    // pkt_clk at 100 MHz while the packet side is in reset or leaving it (interface, Packet port)
    packet_reset = !spi_reading && spi_command == 8'h80 && spi_address == REG_RESET && spi_buffer[0][1:0] != 2'b00;
    if (packet_reset) begin
      pkt_reset_until = 1.0e18;
    end

    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    spi_shift({24'd0, spi_command}, 8, ignored);
    spi_shift({16'd0, spi_address}, 16, ignored);
    if (spi_reading) begin
      spi_shift(32'd0, 8, ignored);
    end
    for (int i = 0; i < spi_words; i++) begin
      if (spi_reading) begin
        spi_shift(32'd0, 32, received);
        spi_buffer[i] = received;
      end else if (i == spi_words - 1 && spi_tail_bits < 32) begin
        for (int b = 31; b > 31 - spi_tail_bits; b--) begin
          spi_bit(spi_buffer[i][b], sampled);
        end
      end else begin
        spi_shift(spi_buffer[i], 32, ignored);
      end
    end
    spi_last_fall_ns = $realtime;
    if (packet_reset) begin
      pkt_reset_until = $realtime + 6000.0;
    end
    #(spi_late);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_gap);
    spi_transfers++;
    spi_request = 1'b0;
  end
endtask

task automatic spi_transfer(bit [7:0] command, bit [15:0] address, bit reading, int words, int tail_bits = 32);
  spi_command = command;
  spi_address = address;
  spi_reading = reading;
  spi_words = words;
  spi_tail_bits = tail_bits;
  spi_request = 1'b1;
  wait_spi_idle();
endtask

// a one-word write handed to the host without waiting for it; its last bit is captured
// 56 SCLK periods later
task automatic spi_write_start(bit [15:0] address, bit [31:0] data);
  wait_spi_idle();
  spi_buffer[0] = data;
  spi_command = 8'h80;
  spi_address = address;
  spi_reading = 1'b0;
  spi_words = 1;
  spi_tail_bits = 32;
  spi_request = 1'b1;
endtask

task automatic wait_spi_idle();
  while (spi_request) begin
    `BENCH_CHANGE;
  end
endtask

task automatic spi_write(bit [15:0] address, bit [31:0] data);
  spi_buffer[0] = data;
  spi_transfer(8'h80, address, 1'b0, 1);
endtask

// words spi_buffer[0 .. count-1] to consecutive addresses
task automatic spi_write_burst(bit [15:0] address, int count);
  spi_transfer(8'h80, address, 1'b0, count);
endtask

task automatic spi_read(bit [15:0] address, output bit [31:0] data);
  spi_transfer(8'h00, address, 1'b1, 1);
  data = spi_buffer[0];
endtask

// consecutive words into spi_buffer[0 .. count-1]
task automatic spi_read_burst(bit [15:0] address, int count);
  spi_transfer(8'h00, address, 1'b1, count);
endtask

task automatic spi_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
  spi_transfer(8'h00, address, 1'b1, 1);
  spi_compare(address, expected, mask);
endtask

function automatic void spi_compare(bit [15:0] address, bit [31:0] expected, bit [31:0] mask);
  if ((spi_buffer[0] & mask) != (expected & mask)) begin
    fail($sformatf("register 0x%04h: expected 0x%08h (mask 0x%08h), read 0x%08h", address, expected, mask, spi_buffer[0]));
  end
endfunction

task automatic read_counters(output bit [31:0] counters [7]);
  spi_read_burst(REG_CNT_ACCEPTED, 7);
  for (int i = 0; i < 7; i++) begin
    counters[i] = spi_buffer[i];
  end
endtask
