"""Reference model of the Teal-ARX datapath, at the level of whole packets and frames.

A packet is applied after the resampler has processed its flow in the current frame, which is where
the testbench places its packets (in the middle of a frame).
"""

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
ONE_Q31 = 0x80000000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clamp(value, limit):
    return max(-limit, min(limit, value))


# coefficient words

def pack_half(coef, slope):
    return ((slope & 0x3FFF) << 18) | (coef & 0x3FFFF)


def unpack_half(half):
    return signed(half, 18), signed(half >> 18, 14)


def tap_coefficient(half, phi):
    coef, slope = unpack_half(half)
    return saturate(coef + ((slope * phi) >> 10), 18)


class CoefficientSet:
    """512 words of 64 bits: phase p, word k holds taps 2k (low half) and 2k+1 (high half)."""

    def __init__(self, halves):
        # halves[phase][tap] = 32-bit half
        self.halves = halves

    def word(self, address):
        phase, k = divmod(address, 16)
        return (self.halves[phase][2 * k + 1] << 32) | self.halves[phase][2 * k]

    def register_writes(self):
        """(address, data) pairs of COEF register writes, low half first."""
        writes = []
        for address in range(512):
            word = self.word(address)
            writes.append((0x1000 + 2 * address, word & MASK32))
            writes.append((0x1000 + 2 * address + 1, word >> 32))
        return writes


def lane_output(taps, halves_of_phase, phi):
    """taps: 32 sample values (missing ones already zero); halves_of_phase: 32 halves."""
    accumulator = 0
    for t in range(32):
        accumulator += taps[t] * tap_coefficient(halves_of_phase[t], phi)
    accumulator = signed(accumulator, 48)
    return saturate((accumulator + (1 << 16)) >> 17, 24)


# jitter buffer

def is_late(n, read_integer):
    return signed(n - (read_integer - 13), 32) < 0


def is_early(n, read_integer):
    return signed(n - (read_integer + 110), 32) > 0


def in_window(n, read_integer):
    return not is_late(n, read_integer) and not is_early(n, read_integer)


class Channel:
    """The 64 words of one channel as 128 halves of {tag, sample}."""

    def __init__(self):
        self.halves = [None] * 128   # None: never written since power-up (unknown contents)

    def zero(self):
        self.halves = [(0, 0)] * 128

    def write(self, n, sample):
        self.halves[n & 127] = ((n >> 7) & 0xFF, sample & 0xFFFFFF)

    def tap(self, n, newest):
        """(value, missing) of sample n."""
        half = self.halves[n & 127]
        if half is None:
            raise ValueError("tap of a half that was never written")
        tag, sample = half
        beyond = signed(n - newest, 32) > 0
        if tag == (n >> 7) & 0xFF and not beyond:
            return signed(sample, 24), False
        # a zero word (tag 0) reads as zero and counts only beyond the newest index
        return 0, beyond or tag != 0


# packet parsing

def ones_complement_sum(data):
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | (data[i + 1] if i + 1 < len(data) else 0)
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return total


class FlowConfig:
    def __init__(self, dest_ip=0, port=0, payload_type=0, rtp_offset=0, first=0, count=0, enable=0):
        self.dest_ip = dest_ip
        self.port = port
        self.payload_type = payload_type
        self.rtp_offset = rtp_offset
        self.first = first
        self.count = count
        self.enable = enable


class Parsed:
    def __init__(self, verdict, reason="", flow=None, ts=0, samples=(), aborted=False):
        self.verdict = verdict            # "accept" or "reject"
        self.reason = reason
        self.flow = flow
        self.ts = ts
        self.samples = list(samples)      # [(index, channel, value)] in payload order
        self.aborted = aborted
        self.per_channel = 0


def parse_frame(frame, flows, aborted=False):
    """Checks of the specification's packet format, in order. frame: bytes up to the last byte."""
    data = bytes(frame)
    position = 12
    if len(data) < 14:
        return Parsed("reject", "short")
    ethertype = (data[12] << 8) | data[13]
    position = 14
    if ethertype == 0x8100:
        if len(data) < 18:
            return Parsed("reject", "short")
        ethertype = (data[16] << 8) | data[17]
        position = 18
    if ethertype != 0x0800:
        return Parsed("reject", "ethertype")
    ip = position
    if len(data) < ip + 20:
        return Parsed("reject", "short")
    version, ihl = data[ip] >> 4, data[ip] & 15
    if version != 4:
        return Parsed("reject", "ip version")
    if ihl < 5:
        return Parsed("reject", "ihl")
    if len(data) < ip + 4 * ihl:
        return Parsed("reject", "short")
    if ones_complement_sum(data[ip:ip + 4 * ihl]) != 0xFFFF:
        return Parsed("reject", "ip checksum")
    total_length = (data[ip + 2] << 8) | data[ip + 3]
    flags_fragment = (data[ip + 6] << 8) | data[ip + 7]
    if flags_fragment & 0x2000 or flags_fragment & 0x1FFF:
        return Parsed("reject", "fragment")
    if data[ip + 9] != 17:
        return Parsed("reject", "protocol")
    if total_length < 4 * ihl + 8 + 12:
        return Parsed("reject", "ip length")
    dest_ip = int.from_bytes(data[ip + 16:ip + 20], "big")
    udp = ip + 4 * ihl
    if len(data) < udp + 8:
        return Parsed("reject", "short")
    dest_port = (data[udp + 2] << 8) | data[udp + 3]
    udp_length = (data[udp + 4] << 8) | data[udp + 5]
    flow = None
    for index, config in enumerate(flows):
        if config.enable and config.dest_ip == dest_ip and config.port == dest_port:
            flow = index
            break
    if flow is None:
        return Parsed("reject", "no flow")
    if udp_length > total_length - 4 * ihl:
        return Parsed("reject", "udp length")
    rtp = udp + 8
    if len(data) < rtp + 12:
        return Parsed("reject", "short")
    if data[rtp] >> 6 != 2:
        return Parsed("reject", "rtp version")
    if data[rtp] & 0x20:
        return Parsed("reject", "rtp padding")
    if data[rtp + 1] & 0x7F != flows[flow].payload_type:
        return Parsed("reject", "payload type")
    csrc_count = data[rtp] & 15
    extension = (data[rtp] >> 4) & 1
    ts = int.from_bytes(data[rtp + 4:rtp + 8], "big")
    payload = rtp + 12 + 4 * csrc_count
    header_bytes = 12 + 4 * csrc_count
    if len(data) < payload:
        return Parsed("reject", "short")
    if extension:
        if len(data) < payload + 4:
            return Parsed("reject", "short")
        length_words = (data[payload + 2] << 8) | data[payload + 3]
        payload += 4 + 4 * length_words
        header_bytes += 4 + 4 * length_words
        if len(data) < payload:
            return Parsed("reject", "short")
    payload_length = udp_length - 8 - header_bytes
    if payload_length < 0:
        return Parsed("reject", "payload length")
    config = flows[flow]
    result = Parsed("accept", flow=flow, ts=ts)
    # a frame that ends before its UDP payload does is cut, whatever part of it is missing
    result.aborted = aborted or len(data) < payload + max(payload_length, 0)
    if config.count == 0 or payload_length <= 0:
        return result
    per_channel = payload_length // (3 * config.count)
    result.per_channel = per_channel
    for i in range(per_channel):
        for j in range(config.count):
            offset = payload + 3 * (i * config.count + j)
            if offset + 3 > len(data):
                return result
            channel = config.first + j
            if channel < 64:
                value = int.from_bytes(data[offset:offset + 3], "big")
                result.samples.append(((ts + i) & MASK32, channel, value))
    return result


def build_frame(dest_ip, port, payload_type, ts, channel_samples, vlan=None, ip_options=b"",
                csrc=0, extension_words=None, sequence=0, source_ip=0x0A000001, **faults):
    """Ethernet, IPv4, UDP and RTP frame without preamble or FCS.

    channel_samples[i][j]: sample i of flow channel j. faults change single fields.
    """
    payload = bytearray()
    for frame_samples in channel_samples:
        for value in frame_samples:
            payload += (value & 0xFFFFFF).to_bytes(3, "big")
    payload += faults.get("payload_tail", b"")
    rtp = bytearray(12)
    rtp[0] = (faults.get("rtp_version", 2) << 6) | (faults.get("rtp_padding", 0) << 5) \
        | ((1 if extension_words is not None else 0) << 4) | csrc
    rtp[1] = payload_type & 0x7F
    rtp[2:4] = (sequence & 0xFFFF).to_bytes(2, "big")
    rtp[4:8] = (ts & MASK32).to_bytes(4, "big")
    rtp[8:12] = (0x12345678).to_bytes(4, "big")
    for k in range(csrc):
        rtp += (0xC0000000 + k).to_bytes(4, "big")
    if extension_words is not None:
        rtp += (0xBEDE).to_bytes(2, "big") + len(extension_words).to_bytes(2, "big")
        for word in extension_words:
            rtp += (word & MASK32).to_bytes(4, "big")
    udp_length = 8 + len(rtp) + len(payload) + faults.get("udp_length_delta", 0)
    udp = bytearray(8)
    udp[0:2] = (5004).to_bytes(2, "big")
    udp[2:4] = (port & 0xFFFF).to_bytes(2, "big")
    udp[4:6] = (udp_length & 0xFFFF).to_bytes(2, "big")
    ihl = 5 + len(ip_options) // 4
    total_length = faults.get("ip_total", 4 * ihl + 8 + len(rtp) + len(payload))
    ip = bytearray(20)
    ip[0] = (faults.get("ip_version", 4) << 4) | faults.get("ihl", ihl)
    ip[2:4] = (total_length & 0xFFFF).to_bytes(2, "big")
    ip[4:6] = (sequence & 0xFFFF).to_bytes(2, "big")
    ip[6:8] = (faults.get("flags_fragment", 0x4000)).to_bytes(2, "big")
    ip[8] = 32
    ip[9] = faults.get("protocol", 17)
    ip[12:16] = source_ip.to_bytes(4, "big")
    ip[16:20] = (dest_ip & MASK32).to_bytes(4, "big")
    ip += ip_options
    checksum = 0xFFFF - ones_complement_sum(ip)
    ip[10:12] = ((checksum ^ faults.get("checksum_flip", 0)) & 0xFFFF).to_bytes(2, "big")
    ethernet = bytearray(b"\x01\x00\x5e\x00\x01\x01" + b"\x02\x00\x00\x00\x00\x01")
    if vlan is not None:
        ethernet += b"\x81\x00" + (vlan & 0xFFFF).to_bytes(2, "big")
    ethernet += (faults.get("ethertype", 0x0800)).to_bytes(2, "big")
    frame = ethernet + ip + udp + rtp + payload
    cut = faults.get("truncate")
    return bytes(frame[:cut] if cut else frame)


# flow state and clock recovery

class FlowState:
    def __init__(self):
        self.filling = False
        self.waiting_first = False
        self.running = False
        self.averaging = False
        self.step_pending = False
        self.ratio = ONE_Q31
        self.integrator = 0
        self.position = 0          # I.F as a 64-bit number
        self.set_point = 0
        self.newest = 0
        self.average_sum = 0
        self.average_count = 0
        self.out_of_window = 0
        self.silence = 0
        self.silence_armed = True

    @property
    def integer(self):
        return (self.position >> 32) & MASK32

    @property
    def fraction(self):
        return self.position & MASK32


class Registers:
    def __init__(self):
        self.link_offset = 64
        self.kp_shift = 8
        self.ki_shift = 14
        self.ratio_limit = 0x4189
        self.restart = 8

    @property
    def link(self):
        return max(17, min(111, self.link_offset))


class Counters:
    NAMES = ("accepted", "rejected", "late", "early", "missing", "abort", "restart")

    def __init__(self):
        for name in self.NAMES:
            setattr(self, name, 0)

    def as_dict(self):
        return {name: getattr(self, name) for name in self.NAMES}


class Chip:
    """Frame and packet level model of one Teal-ARX after its datapath reset."""

    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.registers = Registers()
        self.flows = [FlowConfig() for _ in range(16)]
        self.state = [FlowState() for _ in range(16)]
        self.channels = [Channel() for _ in range(64)]
        for channel in self.channels:
            channel.zero()
        self.counters = Counters()
        self.local_time = 0
        self.accumulated = 0
        self.slot_map = [(s, True) for s in range(64)]
        self.run_mask = []

    # flow table

    def owned_channels(self, flow):
        config = self.flows[flow]
        return [c for c in range(config.first, config.first + config.count) if c < 64]

    def enable(self, flow):
        self.flows[flow].enable = 1
        for channel in self.owned_channels(flow):
            self.channels[channel].zero()
        state = self.state[flow]
        state.waiting_first = True
        state.running = False
        state.silence = 0
        state.silence_armed = True

    def zero_fill(self, flow):
        for channel in self.owned_channels(flow):
            self.channels[channel].zero()

    def disable(self, flow):
        self.flows[flow].enable = 0
        self.state[flow].running = False
        self.state[flow].waiting_first = False

    # clock recovery and writer

    def packet(self, frame, aborted=False):
        """Apply one frame at the current local time, after the resampler has run this frame."""
        parsed = parse_frame(frame, self.flows, aborted)
        if parsed.verdict != "accept":
            # an abort inside the headers before any check has failed is not a rejection
            if aborted and parsed.reason == "short":
                self.counters.abort += 1
            else:
                self.counters.rejected += 1
            return parsed
        self.counters.accepted += 1
        if parsed.aborted:
            self.counters.abort += 1
        flow = parsed.flow
        state = self.state[flow]
        registers = self.registers
        ts = parsed.ts
        count = parsed.per_channel
        last = (ts + count - 1) & MASK32
        if state.filling:
            return parsed
        if state.waiting_first:
            if flow in self.run_mask:
                return parsed
            start = (self.local_time + self.flows[flow].rtp_offset - registers.link) & MASK32
            indices = [(ts + i) & MASK32 for i in range(count)]
            if not all(in_window(n, start) for n in indices):
                start = (ts + count - registers.link) & MASK32
            state.position = start << 32
            state.ratio = ONE_Q31
            state.integrator = 0
            state.set_point = 0
            state.newest = last
            state.average_sum = 0
            state.average_count = 0
            state.out_of_window = 0
            state.running = True
            state.averaging = True
            state.waiting_first = False
            state.silence = 0
            state.silence_armed = True
            self.write_samples(flow, parsed, start)
            return parsed
        if not state.running:
            return parsed
        read_integer = state.integer
        indices = [(ts + i) & MASK32 for i in range(count)]
        if count and not any(in_window(n, read_integer) for n in indices):
            state.out_of_window += 1
            self.count_drops(parsed, read_integer)
            if state.out_of_window >= max(1, registers.restart):
                state.running = False
                state.waiting_first = True
                state.out_of_window = 0
                self.counters.restart += 1
                self.zero_fill(flow)
            return parsed
        state.out_of_window = 0
        if count:
            state.silence = 0
        accumulated = self.accumulated_for(flow)
        error_q = signed((((ts - read_integer + accumulated) & MASK32) << 16) - (state.fraction >> 16), 32)
        if state.averaging:
            state.average_sum = signed(state.average_sum + error_q, 32)
            state.average_count += 1
            if state.average_count == 8:
                state.set_point = state.average_sum >> 3
                state.averaging = False
        else:
            error = clamp(signed(error_q - state.set_point, 32), 1 << 24)
            limit = registers.ratio_limit << 7
            # both terms are exact (48 bits hold them) and only the clamped sums are kept
            shifted = error << 15
            state.integrator = clamp(state.integrator + (shifted >> registers.ki_shift), limit)
            state.ratio = ONE_Q31 + clamp(state.integrator + (shifted >> registers.kp_shift), limit)
        if count and (signed(last - state.newest, 32) > 0 or signed(state.newest - (read_integer - 13), 32) < 0):
            state.newest = last
        self.write_samples(flow, parsed, read_integer)
        return parsed

    def accumulated_for(self, flow):
        return self.accumulated

    def count_drops(self, parsed, read_integer):
        for n, channel, value in parsed.samples:
            if is_late(n, read_integer):
                self.counters.late += 1
            elif is_early(n, read_integer):
                self.counters.early += 1

    def write_samples(self, flow, parsed, read_integer):
        for n, channel, value in parsed.samples:
            if is_late(n, read_integer):
                self.counters.late += 1
            elif is_early(n, read_integer):
                self.counters.early += 1
            else:
                self.channels[channel].write(n, value)
                state = self.state[flow]
                state.silence = 0
                state.silence_armed = True

    # resampler

    def frame(self):
        """One frame at fc = 0: local time advances, then the resampler runs. Returns the outputs
        written to the frame buffer this frame (channel -> value), played in the next frame."""
        self.local_time = (self.local_time + 1) & MASK32
        for flow in range(16):
            state = self.state[flow]
            if state.running:
                state.silence = min(128, state.silence + 1)
                if state.silence == 128 and state.silence_armed:
                    state.silence_armed = False
                    self.zero_fill(flow)
        self.run_mask = [f for f in range(16) if self.state[f].running]
        outputs = {c: 0 for c in range(64)}
        for flow in self.run_mask:
            state = self.state[flow]
            integer, fraction = state.integer, state.fraction
            phase, phi = fraction >> 27, (fraction >> 17) & 1023
            halves = self.coefficients.halves[phase]
            for channel in self.owned_channels(flow):
                taps = []
                for t in range(32):
                    value, missing = self.channels[channel].tap((integer - 15 + t) & MASK32, state.newest)
                    self.counters.missing += missing
                    taps.append(value)
                outputs[channel] = lane_output(taps, halves, phi)
            state.position = (state.position + (state.ratio << 1)) & MASK64
            self.scrub(flow, integer, state.integer)
        return outputs

    def scrub(self, flow, before, after):
        """Trailing zero writes: the samples that left the taps as the read position moved."""
        count = min(128, signed(after - before, 32))
        for channel in self.owned_channels(flow):
            for m in range(count):
                n = (before - 15 + m) & MASK32
                self.channels[channel].halves[n & 127] = (0, 0)

    def tdm(self, outputs):
        """Lane words of one frame: slot index lane*8 + slot."""
        return [outputs[channel] if enabled else 0 for channel, enabled in self.slot_map]
