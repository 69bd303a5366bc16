Teal-ARX interface
==================

Teal-ARX is reached through four signal interfaces and one register map. The switch delivers
Ethernet frames on the packet port, the chip plays 64 output slots on the eight TDM lanes, and
the host sets up flows, slot map and resampler coefficients through SPI registers. A pulse on
``ts_sync`` aligns local media time. The function behind the ports, and every size and margin,
is given in the specification.

Ports
-----

Every signal port has its own pad. Input and output budgets are the external delays that the
constraints apply, measured from the reference edge at the chip's own pin. Every input is
timed as driven by sg13g2_buf_4, and every output as loaded by 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 30 40

   * - Port
     - Dir
     - Width
     - Edge
     - Timing
     - Function
   * - ``core_clk``
     - in
     - 1
     - south
     - clock
     - Core clock, 122.88 MHz in func and 25 MHz in scan_shift
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Chip reset, active low
   * - ``pkt_clk``
     - in
     - 1
     - west
     - clock
     - Packet clock, 100 MHz, sent by the switch with the stream
   * - ``pkt_data[7:0]``
     - in
     - 8
     - west
     - input delay 0.0 to 6.5 ns after ``pkt_clk`` rises
     - Frame byte
   * - ``pkt_valid``
     - in
     - 1
     - west
     - as ``pkt_data``
     - ``pkt_data`` holds a byte in this cycle
   * - ``pkt_last``
     - in
     - 1
     - west
     - as ``pkt_data``
     - With ``pkt_valid``, the byte is the last of its frame
   * - ``pkt_pause``
     - out
     - 1
     - west
     - output delay 0.0 to 6.5 ns against ``pkt_pause_clk`` rising
     - Asks the switch to hold the stream
   * - ``pkt_pause_clk``
     - out
     - 1
     - west
     - clock
     - ``pkt_clk`` forwarded back with ``pkt_pause``
   * - ``spi_sclk``
     - in
     - 1
     - south
     - clock
     - SPI clock, mode 0, at most 25 MHz, runs only during a frame
   * - ``spi_cs_n``
     - in
     - 1
     - south
     - input delay 0.0 to 18 ns after ``spi_sclk`` falls
     - Chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - south
     - as ``spi_cs_n``
     - Host data, MSB first
   * - ``spi_miso``
     - out
     - 1
     - south
     - output delay 0.0 to 18 ns against ``spi_sclk`` rising
     - Device data, MSB first, low while ``spi_cs_n`` is high
   * - ``tdm_bclk``
     - out
     - 1
     - east
     - clock
     - Bit clock, 12.288 MHz (core clock divided by 10)
   * - ``tdm_fsync``
     - out
     - 1
     - east
     - output delay 0.0 to 35 ns against ``tdm_bclk`` rising, launched on its falling edge
     - Frame sync
   * - ``tdm_data[7:0]``
     - out
     - 8
     - east
     - as ``tdm_fsync``
     - One TDM lane per bit
   * - ``ts_sync``
     - in
     - 1
     - north
     - asynchronous
     - Time-sync pulse, rising edge
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - 1 selects scan_shift
   * - ``scan_en``
     - in
     - 1
     - south
     - ``core_clk``
     - 1 while the chains shift
   * - ``scan_in[3:0]``
     - in
     - 4
     - south
     - ``core_clk``
     - Scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - south
     - ``core_clk``
     - Scan chain outputs

The pad order on each edge, and the supply pads, are given in the specification, Floorplan.
In func ``test_mode`` and ``scan_en`` must be held at 0.

Packet port
-----------

The stream carries one Ethernet frame after another, from the first byte of the destination
MAC address to the last byte of the frame, without preamble, start delimiter or frame check
sequence. A byte is taken on each rising edge of ``pkt_clk`` at which ``pkt_valid`` is 1, and
``pkt_valid`` may drop inside a frame. ``pkt_clk`` must run at 100 MHz while the packet side is
in reset or leaving it. Between frames it may slow down or stop once one edge has followed the
edge that takes a frame's last byte. The byte taken with ``pkt_last`` = 1 ends the frame.

``pkt_pause`` is 1 while 16 or more of the 32 receive FIFO entries are in use, and while the
packet side or the datapath is in reset. Once ``pkt_pause`` has risen at the pin, the switch
must send no byte more than 12 ``pkt_clk`` cycles later. If a byte finds the FIFO full anyway,
the rest of its frame is dropped and the frame is cut (see Cut frames).

While the packet side is in reset, every byte is dropped. After it leaves reset, bytes are
dropped up to and including the first byte with ``pkt_last`` = 1, and the next byte starts a
frame. The first frame that begins after the reset is therefore dropped as well, unless the
reset ended inside a frame. A dropped byte is not counted.

Header checks
~~~~~~~~~~~~~

The checks are made in the order below. A frame that fails one is dropped and counts in
CNT_REJECTED. Bytes beyond the UDP length (Ethernet padding) are ignored.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - Order
     - Header
     - Frame passes when
   * - 1
     - Ethernet
     - The EtherType is 0x0800, or 0x8100 followed by a 2-byte tag control field and 0x0800
   * - 2
     - IPv4
     - Version is 4, IHL is at least 5 (options are skipped), the header checksum over IHL x 4
       bytes is correct, MF is 0, the fragment offset is 0, the protocol is 17 and the total
       length is at least IHL x 4 + 20
   * - 3
     - UDP
     - Destination address and UDP destination port equal those of an enabled flow (the lowest
       flow index wins), and the UDP length is at most the total length less IHL x 4. The UDP
       checksum is not checked.
   * - 4
     - RTP
     - Version is 2, the padding bit is 0 and the payload type is that of the matched flow. The
       CSRC list (4 x CC bytes) and a header extension (X = 1: 4 bytes and 4 x length bytes)
       are skipped.
   * - 5
     - Payload
     - The payload length, UDP length - 20 - 4 x CC - extension bytes, is not negative

A frame whose last byte comes before its headers are complete is rejected. Every frame that
passes the checks, and so matches a flow, counts in CNT_ACCEPTED, whatever the state of its
flow. Clock recovery may still drop it (specification, Clock recovery).

Clock recovery takes the header of an accepted frame in a core cycle that begins at most
42.6 ns (one ``pkt_clk`` period and four core cycles) after the ``pkt_clk`` edge that takes the
header's last byte at the pin, and a first packet takes its read position from the local time of
that cycle (specification, Clock recovery). Neither the CSRC list nor an RTP header extension
adds to it. The bound holds unless the writer, or clock
recovery holding back an earlier header after a ``ts_sync`` step, has left earlier bytes
waiting in the FIFO or earlier samples waiting for their window (specification, Packet receiver
and Jitter buffer).

The payload holds L24 samples, big endian and interleaved by channel. With a flow of C
channels, sample i of flow channel j starts at payload byte 3 x (i x C + j), and the packet
carries floor(payload / (3 x C)) samples per channel. Remaining bytes are ignored. A packet of
a flow with C = 0 is accepted and carries no sample. Sample i has the sample index RTP
timestamp + i (modulo 2^32) and belongs to chip channel first + j. Channels above 63 are
dropped and counted neither as late nor as early.

Cut frames
~~~~~~~~~~

CNT_ABORT counts every frame cut short that has not failed a check, once. A frame is cut by a
FIFO overflow or a packet-side reset (an abort), or when it ends with ``pkt_last`` on its last
header byte or later but before its UDP payload does. A cut frame that has passed the header checks keeps
every sample whose three bytes arrived before the cut and counts in CNT_ACCEPTED as well. A
frame that an abort cuts inside its headers before any check has failed counts in CNT_ABORT
alone and is not rejected. The byte at which each check is made is free. A frame that ends with
``pkt_last`` before its last header byte, or that fails a check, counts in CNT_REJECTED alone. An abort
that reaches the parser between frames is discarded and not counted.

TDM port
--------

Each lane of ``tdm_data`` carries eight slots of 32 bits per 48 kHz frame, 256 bit periods in
all. The receiver samples on the rising edge of ``tdm_bclk``, and ``tdm_data`` and
``tdm_fsync`` change on its falling edge. Bit periods are numbered b = 0 to 255 from the frame
start, and the rising edge of period b is core cycle 10 x b of the frame.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sampled at the rising edge of period b
     - Value
   * - ``tdm_fsync``
     - 1 when b = 0, else 0
   * - ``tdm_data[l]``, b mod 32 = 0 to 23
     - Bit 23 - (b mod 32) of the sample of the channel that SLOT 8 x l + b div 32 selects
   * - ``tdm_data[l]``, b mod 32 = 24 to 31
     - 0

The MSB of slot 0 and the ``tdm_fsync`` pulse share bit period 0, with no one-bit delay. A
slot whose SLOT register is disabled carries zero. While the datapath is in reset every lane
carries zero from the first falling edge of ``tdm_bclk`` after the reset takes effect, and
``tdm_bclk`` and ``tdm_fsync`` keep running.

SPI
---

The host is a plain SPI mode 0 host, with ``spi_sclk`` low between frames and no dummy clock.
``spi_cs_n`` falling starts a frame and ``spi_cs_n`` rising ends it. Edges of ``spi_sclk`` in a
frame are counted from 1 and frame bits from 0. The host changes ``spi_mosi`` after a falling
edge (or after ``spi_cs_n`` falls), so bit k is stable at rising edge k + 1, and the device
captures it on falling edge k + 1. The device launches ``spi_miso`` bit k on rising edge k, and
the host samples it on rising edge k + 1. The first data bit of a read, frame bit 32, therefore
leaves at rising edge 32 and is sampled at rising edge 33.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Frame bits
     - ``spi_mosi``
     - ``spi_miso``
   * - 0 to 7
     - Command: 0x80 write, 0x00 read
     - 0
   * - 8 to 23
     - Word address, MSB first
     - 0
   * - Write, from 24
     - 32-bit data words, MSB first
     - 0
   * - Read, 24 to 31
     - Turnaround, ignored
     - 0
   * - Read, from 32
     - Ignored
     - 32-bit data words, MSB first

Any other command leaves ``spi_miso`` at 0 for the rest of the frame and has no effect. A write
stores each complete data word at the address and then increments the address, and an
incomplete last word is discarded. A read returns words from consecutive addresses for as long
as the host clocks. A write takes effect in the core within 24 core cycles of the falling edge
that captures its last bit, and SPI accesses are served in the order of their frames.

Reads are fetched ahead. The first address is read when its last address bit is captured, and
each following address at the falling edge after the MSB of the word before it leaves, so a
frame may read the one or two addresses that follow the last word that the host clocks. Only
the first word of a read frame has the side effects of a read (the RC fields below). Words
fetched ahead have none, so an RC field is cleared only by a frame that starts at its
address.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Host timing
     - Value
   * - ``spi_sclk`` period
     - at least 40 ns
   * - ``spi_sclk`` high and low
     - at least 20 ns each
   * - ``spi_cs_n`` falling to the first rising edge
     - at least 20 ns
   * - ``spi_cs_n`` rising
     - on or after the falling edge that follows the last rising edge
   * - ``spi_cs_n`` high between frames
     - at least 100 ns
   * - ``spi_cs_n`` high while ``rst_n`` is low, and after it rises
     - at least 100 ns after

Time sync
---------

``ts_sync`` is sampled through a two-stage synchronizer on the core clock, and its rising edge
is the event. It must stay high and low for at least 25 ns each, and at most one rising edge may
come in a frame of 20.8 us. How an edge moves local media time is given in the specification,
Media clock.

Registers
---------

Every address holds 32 bits. Unlisted addresses read 0 and ignore writes, as do unlisted bits.
Written fields and counters are cleared by ``rst_n`` alone and keep their values through both
soft resets. Counts of events still in the datapath when a datapath reset takes hold may be
lost, those of the frame that it cuts included. Status fields show the logic behind them.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Access
     - Meaning
   * - RW
     - Read and write
   * - RO
     - Read only, writes are ignored
   * - RC
     - Read only, a read clears the field
   * - W1
     - Writing 1 starts an action, and the bit reads 1 while it runs
   * - RWD
     - Read and write while the flow's enable is 0. A write while it is 1 is ignored and sets
       STATUS bit 2.

.. list-table::
   :header-rows: 1
   :widths: 16 16 9 16 43

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 0x54415258
     - Chip identifier
   * - 0x0001
     - RESET
     - W1
     - 0
     - Soft resets
   * - 0x0002
     - STATUS
     - RO, RC
     - 0x00000003
     - Reset state and sticky events
   * - 0x0003
     - LINK_OFFSET
     - RW
     - 0x00000040
     - Link offset in samples
   * - 0x0004
     - LOOP
     - RW
     - 0x41890E08
     - Clock-recovery gains and ratio limit
   * - 0x0005
     - RESTART
     - RW
     - 0x00000008
     - Re-acquisition count
   * - 0x0006
     - SYNC_TIME
     - RW
     - 0
     - Media sample count due at the next ``ts_sync`` edge
   * - 0x0007
     - SYNC_CTRL
     - RW
     - 0
     - Time-sync arming
   * - 0x0008
     - MEDIA_TIME
     - RO
     - 0
     - Local media time in samples, +1 each frame
   * - 0x0009
     - SYNC_CAPTURE
     - RO
     - 0
     - Bits 11:0, frame cycle in which the last ``ts_sync`` edge leaves the synchronizer, two
       cycles after the cycle in which the pin rose
   * - 0x000A
     - SYNC_STEP
     - RO
     - 0
     - Last nonzero step applied to local time, signed
   * - 0x000B
     - FRAME_CYCLES
     - RO, RC
     - 0
     - Resampler frame length
   * - 0x0010
     - CNT_ACCEPTED
     - RO
     - 0
     - Frames that passed every header check and matched a flow
   * - 0x0011
     - CNT_REJECTED
     - RO
     - 0
     - Frames that failed a header check or matched no flow
   * - 0x0012
     - CNT_LATE
     - RO
     - 0
     - Samples dropped as late
   * - 0x0013
     - CNT_EARLY
     - RO
     - 0
     - Samples dropped as early
   * - 0x0014
     - CNT_MISSING
     - RO
     - 0
     - Taps newer than the flow's newest sample index, or whose half has a tag that is neither
       the expected one nor 0 (specification, Jitter buffer)
   * - 0x0015
     - CNT_ABORT
     - RO
     - 0
     - Frames cut short (see Cut frames)
   * - 0x0016
     - CNT_RESTART
     - RO
     - 0
     - Flow re-acquisitions
   * - 0x0020
     - FLOW_RUNNING
     - RO
     - 0
     - Bits 15:0 running flags, bits 31:16 filling flags, one per flow
   * - 0x0100 + 8f + k
     - flow f entry
     - see below
     - 0
     - Flow table entry f (0 to 15), word k (0 to 5)
   * - 0x0200 + s
     - SLOT s
     - RW
     - 0
     - Output slot s (0 to 63), s = 8 x lane + slot
   * - 0x1000 + 2w + h
     - COEF w
     - RW
     - not reset
     - Coefficient word w (0 to 511), half h

Counters are 32 bits wide and wrap. The STATUS reset value holds until the datapath reset that
follows ``rst_n`` ends, after which STATUS reads 0.

.. list-table:: RESET, STATUS, LINK_OFFSET, LOOP, RESTART, SYNC_CTRL and FRAME_CYCLES fields
   :header-rows: 1
   :widths: 16 10 8 66

   * - Register
     - Bits
     - Access
     - Field
   * - RESET
     - 0
     - W1
     - Packet-side reset, reads as STATUS bit 0
   * - RESET
     - 1
     - W1
     - Datapath reset, reads as STATUS bit 1
   * - STATUS
     - 0
     - RO
     - Packet side in reset, by either soft reset
   * - STATUS
     - 1
     - RO
     - Datapath in reset or sweeping
   * - STATUS
     - 2
     - RC
     - A flow-entry write was refused
   * - STATUS
     - 3
     - RC
     - An aligned ``ts_sync`` edge (armed or continuous) has been processed
   * - LINK_OFFSET
     - 6:0
     - RW
     - Link offset in samples. A value below 17 is used as 17, and one above 111 as 111.
   * - LOOP
     - 4:0
     - RW
     - kp_shift, reset 8
   * - LOOP
     - 12:8
     - RW
     - ki_shift, reset 14
   * - LOOP
     - 31:16
     - RW
     - ratio_limit in units of 2^-24, reset 0x4189 (1,000 ppm)
   * - RESTART
     - 7:0
     - RW
     - Out-of-window packets in a row that restart a flow, 0 used as 1
   * - SYNC_CTRL
     - 0
     - RW
     - Arm: the next edge is aligned, then hardware clears the bit (also when the step is 0)
   * - SYNC_CTRL
     - 1
     - RW
     - Continuous: every edge is aligned
   * - FRAME_CYCLES
     - 11:0
     - RC
     - Most core cycles any frame took since the last read
   * - FRAME_CYCLES
     - 27:16
     - RO
     - Core cycles of the last completed frame

A frame's length is counted from core cycle 0 of the frame to the cycle of its 64th frame-buffer
write, computed or zero. LINK_OFFSET reads back as written. A write of 0 to a RESET bit has no
effect, and a write of 1 while that reset runs starts it again at its full length.

.. list-table:: Flow table entry f, address 0x0100 + 8f + k
   :header-rows: 1
   :widths: 6 14 9 71

   * - k
     - Name
     - Access
     - Bits
   * - 0
     - DEST_IP
     - RWD
     - IPv4 destination address
   * - 1
     - PORT_PT
     - RWD
     - 15:0 UDP destination port, 22:16 RTP payload type
   * - 2
     - RTP_OFFSET
     - RWD
     - RTP timestamp offset of the flow's media clock (RFC 7273)
   * - 3
     - CHANNELS
     - RWD
     - 5:0 first chip channel, 14:8 channel count C
   * - 4
     - ENABLE
     - RW
     - 0 enable
   * - 5
     - STATE
     - RO
     - 0 running, 1 filling, 2 averaging, 3 waiting for a first packet. Bit 3 is set from the
       enable or restart on, during the fill as well.

A flow owns chip channels first to min(first + C, 64) - 1. The host must not give two enabled
flows overlapping channels.

.. list-table:: SLOT s and COEF w
   :header-rows: 1
   :widths: 16 10 74

   * - Register
     - Bits
     - Field
   * - SLOT s
     - 5:0
     - Chip channel played in slot s
   * - SLOT s
     - 8
     - Slot enable
   * - COEF w, h = 0 or 1
     - 17:0
     - Coefficient of tap 2k + h of phase p, signed, where w = 16p + k
   * - COEF w, h = 0 or 1
     - 31:18
     - Phase slope of the same tap, signed

A write with h = 0 is held in a register, and a write with h = 1 writes the whole word w, with
the held value as its low half. A read returns the stored half of word w. The held value is
shared by all words and cannot be read.

Requests that meet
------------------

The single-port memories are shared by cycle parity, so two units never contend for a port in
one cycle. Even and odd cycles are those of the core-cycle count within the frame, which starts
at 0. The table gives the outcome wherever two requests reach one address or one piece of
state.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests
     - Outcome
   * - Jitter-buffer writer and resampler lanes on a sample bank
     - Lanes read in even cycles and the writer writes in odd cycles. A lane read returns
       every sample written in an earlier cycle. A sample written after its group read the
       word is missing from that output and is used by later outputs.
   * - Writer queue and a zero fill on a bank
     - The queue has priority, and the fill takes the odd cycles that the queue leaves free.
       Fills of several flows run one after another, in an order that is free.
   * - Trailing zero writes and the writer queue on a bank
     - The zero writes go first, and no sample is written while a flow's request waits behind
       another flow's zero writes.
   * - SPI coefficient write and a group read on the coefficient macro
     - Group reads use even cycles and SPI accesses odd cycles. The word is written whole, so
       a read returns the old or the new word, never one half of each. An output can take some
       taps from before the write and some from after it, so coefficients are loaded before
       flows are enabled.
   * - Clock recovery and the sequencer on one flow's read position
     - The sequencer reads the flow's state in even cycles and writes the advanced read position
       once in each frame. Clock recovery reads it in odd cycles and uses the value found at its
       read, before or after that write. The order is free and shifts the loop's error by one
       frame's advance at most. The ratio, read position and newest index that the sequencer
       reads hold for the flow's outputs of that frame, whenever clock recovery writes them.
       When the advance is 3 samples or more (a ``ts_sync`` step of 2 or more), a header that
       clock recovery decides between that write and the sequencer's release of the flow's
       trailing zero writes passes its window to the writer only after the release, so its
       samples land behind the zero writes.
   * - Clock recovery's first packet and the sequencer
     - A first packet is taken only while its flow is outside the current frame's run mask,
       and is otherwise dropped without being counted. So only one of the two writes the read
       position in a frame. The flow's outputs start in the first frame that begins after
       clock recovery has written its read position. A ``ts_sync`` step that falls between the
       first packet's header and that write is included in the written position.
   * - A ``ts_sync`` step and clock recovery on a running flow
     - The sequencer adds the step to the read position in the step frame. Clock recovery
       takes the flow's step flag in the cycle in which it issues its read of the read
       position, so the loop's error is the same whether its read falls before or after the
       step.
   * - Two packets of one flow
     - Frames are parsed one at a time in arrival order. Each packet's window comes from the
       read position at its own header, and its samples are written in arrival order after
       that decision. At one sample index the later packet's sample stands, and a duplicate
       writes the same value. The newest index is the larger of the two packets' last samples.
   * - Register written over SPI while the datapath uses it
     - A register changes as a whole word in one core cycle. LINK_OFFSET is taken at each
       first packet and moves no running flow. LOOP and RESTART are taken at each packet.
       SYNC_TIME and SYNC_CTRL are taken when an edge is processed, and a host write of the arm
       bit in the cycle that hardware clears it wins. A SLOT change takes effect at the slot's
       next fetch and never changes a slot being played. Flow-entry words 0 to 3 cannot change
       under an enabled flow. A frame whose headers arrive while an ENABLE write takes effect
       is matched with the old or the new value.
   * - Read of a counter or an RC field while it changes
     - A read returns the value before or after the change, and no event is lost. An event in
       the cycle of a clearing read is kept for the next read.
   * - Flow disabled while it streams
     - From the write on, its frames are rejected, no further sample of it is written, a frame
       parsed before the write loses its remaining samples, and the flow's STATE reads 0. The
       frame in progress still computes its channels. From the next frame on they play zero. A
       fill in progress stops.
   * - Flow restarted by out-of-window packets
     - The frame in progress still computes its channels, and from the next frame on they
       play zero. They are zero-filled, the flow's packets are dropped without a late or early
       count until the fill ends, and the next packet is taken as a first packet.
   * - Flow enabled while its packets arrive
     - Its channels are zero-filled first (filling), and its packets are dropped without a
       late or early count. Then the next packet is taken as a first packet, and the ratio
       stays 1.0 for the 8 packets after it (averaging).
   * - Two enabled flows with overlapping channels
     - Both write the shared channels' samples and both compute outputs for them. The order
       is free. The frame may exceed the specification's budget, and then the sequencer's
       cut-off (specification, Resampler) leaves some channels without that frame's output.
   * - Two enabled flows with the same address and port
     - The lower flow index takes the frame. A frame with the payload type of the higher one
       is rejected.
   * - SPI access during the datapath reset
     - Registers, flow table, slot map and coefficients are served as usual. A flow left
       enabled restarts as if just enabled when the reset ends.
