// switch model: drives the byte stream, honours pkt_pause after pause_react cycles

// time from queueing a packet to clock recovery taking its header: 54 bytes on the port, the port
// register and the FIFO crossing
localparam real HEADER_NS = 600.0;

logic [8:0] pkt_queue [$];
int pkt_gap;
int pause_react;
bit pause_ignore;
int pause_events;
int pause_late_bytes;
int pause_max_late;
longint pkt_bytes_sent;
int pkt_frames_queued;
int bytes_since_idle;
int pause_first_fill;

// The packet clock runs at 25 MHz while the switch has nothing to send, which spares the simulator
// most of its edges. A run that times a frame against the core clock sets pkt_steady, so that the
// clock keeps its period and a queued frame leaves on the next edge.
localparam real PKT_IDLE_HALF = 20.0;
bit pkt_idle;
bit pkt_steady;

// pin time of one byte of the next frame: the pkt_clk edge that takes byte pin_mark
int pin_byte;
int pin_mark;
real pin_mark_ns;

always @(posedge pkt_clk) begin
  if (pkt_valid === 1'b1) begin
    if (pin_byte == pin_mark) begin
      pin_mark_ns = $realtime;
      pin_mark = -1;
    end
    pin_byte = (pkt_last === 1'b1) ? 0 : pin_byte + 1;
  end
end

byte unsigned frame_bytes [0:4095];
int frame_length;
bit [23:0] payload [0:4095];

function automatic void packet_init();
  pkt_data = 8'h00;
  pkt_valid = 1'b0;
  pkt_last = 1'b0;
  pkt_gap = 2;
  pkt_idle = 1'b0;
  pkt_steady = 1'b0;
  pause_react = 12;
  pause_ignore = 1'b0;
  pause_events = 0;
  pause_late_bytes = 0;
  pause_max_late = 0;
  pkt_bytes_sent = 0;
  pkt_frames_queued = 0;
  bytes_since_idle = 0;
  pause_first_fill = -1;
  pin_byte = 0;
  pin_mark = -1;
  pin_mark_ns = 0.0;
  pkt_queue.delete();
endfunction

task automatic packet_driver();
  longint cycle;
  longint stop_at;
  bit pause_high;
  int gap;
  int late;
  int frames_seen;
  logic [8:0] entry;
  frames_seen = 0;
  cycle = 0;
  stop_at = 0;
  pause_high = 1'b0;
  gap = 0;
  late = 0;
  forever begin
    @(posedge pkt_clk);
    #1.0;
    cycle++;
    // idle until a frame is queued
    if (pkt_queue.size() == 0 && gap == 0 && !pause_high && pkt_pause !== 1'b1) begin
      pkt_valid = 1'b0;
      pkt_last = 1'b0;
      pkt_data = 8'h00;
      bytes_since_idle = 0;
      pkt_idle = 1'b1;
      while (pkt_frames_queued == frames_seen) begin
        `BENCH_CHANGE;
      end
      pkt_idle = 1'b0;
      frames_seen = pkt_frames_queued;
      continue;
    end
    frames_seen = pkt_frames_queued;
    if (pkt_pause === 1'b1) begin
      if (!pause_high) begin
        pause_high = 1'b1;
        stop_at = cycle + pause_react;
        pause_events++;
        late = 0;
        if (pause_first_fill < 0) begin
          pause_first_fill = bytes_since_idle;
        end
      end
    end else begin
      pause_high = 1'b0;
    end
    if (gap > 0) begin
      gap--;
      pkt_valid = 1'b0;
      pkt_last = 1'b0;
    end else if (pkt_queue.size() != 0 && (!pause_high || pause_ignore || cycle <= stop_at)) begin
      entry = pkt_queue.pop_front();
      pkt_data = entry[7:0];
      pkt_last = entry[8];
      pkt_valid = 1'b1;
      pkt_bytes_sent++;
      bytes_since_idle++;
      if (pause_high) begin
        late++;
        if (late > pause_max_late) begin
          pause_max_late = late;
        end
      end
      if (entry[8]) begin
        gap = pkt_gap;
      end
    end else begin
      pkt_valid = 1'b0;
      pkt_last = 1'b0;
      pkt_data = 8'h00;
      if (pkt_queue.size() == 0) begin
        bytes_since_idle = 0;
      end
    end
  end
endtask

function automatic void put8(int value);
  frame_bytes[frame_length] = value[7:0];
  frame_length++;
endfunction

function automatic void put16(int value);
  put8(value >> 8);
  put8(value);
endfunction

function automatic void put32(bit [31:0] value);
  put16(value[31:16]);
  put16(value[15:0]);
endfunction

function automatic bit [15:0] ip_checksum(int start, int length);
  bit [31:0] sum;
  sum = 0;
  for (int i = 0; i < length; i += 2) begin
    sum += {frame_bytes[start + i], frame_bytes[start + i + 1]};
  end
  while (sum[31:16] != 0) begin
    sum = sum[15:0] + sum[31:16];
  end
  return ~sum[15:0];
endfunction

// Ethernet, IPv4, UDP and RTP around payload[0 .. samples-1]
function automatic void build_frame(bit [31:0] dest_ip, bit [15:0] port, bit [6:0] payload_type,
                                    bit [31:0] ts, int samples, bit vlan, int csrc, int extension_words);
  int ip_start;
  int rtp_length;
  int udp_length;
  frame_length = 0;
  put32(32'h01005e00);
  put16(16'h0101);
  put32(32'h02000000);
  put16(16'h0001);
  if (vlan) begin
    put16(16'h8100);
    put16(16'h0064);
  end
  put16(16'h0800);
  rtp_length = 12 + 4 * csrc + (extension_words >= 0 ? 4 + 4 * extension_words : 0);
  udp_length = 8 + rtp_length + 3 * samples;
  ip_start = frame_length;
  put8(8'h45);
  put8(8'h00);
  put16(20 + udp_length);
  put16(16'h1234);
  put16(16'h4000);
  put8(8'd32);
  put8(8'd17);
  put16(16'h0000);
  put32(32'h0a000001);
  put32(dest_ip);
  {frame_bytes[ip_start + 10], frame_bytes[ip_start + 11]} = ip_checksum(ip_start, 20);
  put16(16'd5004);
  put16(port);
  put16(udp_length);
  put16(16'h0000);
  put8({2'b10, 1'b0, extension_words >= 0 ? 1'b1 : 1'b0, csrc[3:0]});
  put8({1'b0, payload_type});
  put16(ts[15:0]);
  put32(ts);
  put32(32'h5eed0001);
  for (int k = 0; k < csrc; k++) begin
    put32(32'hc0000000 + k);
  end
  if (extension_words >= 0) begin
    put16(16'hbede);
    put16(extension_words);
    for (int k = 0; k < extension_words; k++) begin
      put32(32'hee000000 + k);
    end
  end
  for (int i = 0; i < samples; i++) begin
    put8(payload[i][23:16]);
    put8(payload[i][15:8]);
    put8(payload[i][7:0]);
  end
endfunction

// queue frame_bytes[0 .. length-1]; the last byte carries pkt_last
function automatic void queue_frame(int length = -1);
  if (length < 0) begin
    length = frame_length;
  end
  for (int i = 0; i < length; i++) begin
    pkt_queue.push_back({i == length - 1, frame_bytes[i]});
  end
  pkt_frames_queued++;
endfunction

task automatic wait_packets_sent();
  while (pkt_queue.size() != 0) begin
    @(posedge pkt_clk);
  end
  repeat (4) @(posedge pkt_clk);
endtask
