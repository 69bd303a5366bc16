Design review
=============

The plan was reviewed before design work, against the requirements and the plan alone, by
working concrete cases through it: area and pins against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards. Each row below is
a case that fails on the plan as first written, with the change made to it and the bench run or
flow run that shows the fix. R1 to R18 come from the first review. A second review of the
revised plan found R19 to R23, whose cases also failed, and their fixes are part of the
specification. The protocol models then found M1 to M8, listed in the second table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Raising ``spi_cs_n`` cleared the whole SPI interface, including the held word and toggle
       of a write still crossing into the core. The core then took a cleared word or saw a
       second toggle, so writes also wrote zero to address 0 and coefficient loads shifted.
     - Serious
     - ``spi_cs_n`` clears only the bit counter, shift registers and ``spi_miso``. Held words,
       toggles and the SPI side's record of the core's toggle are cleared by ``rst_n`` alone.
     - spi, resets
   * - R2
     - A clocked reset synchronizer on the SPI clock can release only on SCLK edges, so the
       first frame after ``rst_n`` lost its first two bits.
     - Serious
     - No clocked synchronizer in the SPI domain. The core reset or ``spi_cs_n`` high holds it,
       and ``spi_cs_n`` falling releases it, timed as a recovery check.
     - spi, resets, sign-off timing (recovery)
   * - R3
     - No memory was initialized. A flow's state could read as running, an unwritten bank half
       whose random tag matched played at full scale at flow start (about 56% of 4-channel
       starts), and the first frame after a reset played unwritten frame-buffer entries.
     - Serious
     - A zero sweep of banks, flow state and frame buffer in the datapath reset, 512 cycles of
       its length. A zero fill of a flow's channels at enable, before its first packet. First
       packet flags in flops.
     - resets, restart
   * - R4
     - The tag repeats every 32,768 samples, so a flow whose sender stopped replayed its last
       2.67 ms every 0.683 s.
     - Serious
     - Each flow keeps its newest sample index, and taps newer than it read as missing.
     - silence
   * - R5
     - A packet-side reset in mid-frame cleared the FIFO but not the parser, which then took
       the next frame's header and payload as samples of the old one.
     - Serious
     - The FIFO hands the parser an abort when the packet side leaves reset, and ``pkt_rx``
       takes bytes only from the next frame start.
     - resets
   * - R6
     - A sender restart with a new timestamp base left every sample outside the window. The
       loop wound up and the flow stayed silent for minutes or for ever.
     - Serious
     - After RESTART out-of-window packets in a row the next packet is taken as a first packet.
       The integrator is clamped.
     - restart
   * - R7
     - The datapath reset restarted the media clock while the TDM frame ran on, so the
       resampler's frame and the playout's drifted apart until the next ``rst_n``.
     - Serious
     - One frame counter, cleared by ``rst_n`` alone, drives the bit clock, ``tdm_fsync``, the
       sequencer's frame start and the playout. ``ts_sync`` moves local time only at a frame
       boundary.
     - resets, tssync
   * - R8
     - Flows with a nonzero media clock offset (RFC 7273) never played, because their
       timestamps and the read position had different bases.
     - Serious
     - A 32-bit RTP offset in each flow entry, and the read position kept in the flow's own
       timestamp space.
     - offsets
   * - R9
     - The clock-recovery error did not depend on the ratio it set, so the loop was open and a
       1 ppm sender drifted out of the buffer.
     - Serious
     - Each packet's timestamp is compared with the flow's read position at arrival, against a
       set point. Clock recovery reads the read position, and the flow-state model includes
       that read.
     - loop
   * - R10
     - ``spi_mosi`` and ``spi_cs_n`` were timed against the rising edge. A mode 0 host changes
       them on the falling edge, which leaves about 1 ns and fails by 0.2 ns on the board while
       sign-off passes.
     - Serious
     - Both are constrained against the falling edge and captured on the next falling edge.
       ``spi_miso`` stays launched on the rising edge.
     - spi, sign-off timing (SPI port budgets)
   * - R11
     - Power was taken over the whole workload, with about 1.3 ms of coefficient loading, so IR
       drop and current density were checked near 0.95 times the peak instead of 1.25 times.
     - Serious
     - The workload prints ``FIGURE peak_start_ns``, and power is taken from that time on.
     - workload, sign-off power and IR (runs signoff_first to signoff_fifth: activity from
       480,203 ns)
   * - R12
     - The rotated coefficient macro's Metal4 supply pins run east to west, and the flow-state
       macro and frame buffer stand outside the rows, so the Metal5 stripes over the rows could
       leave their VDDARRAY! pins unconnected.
     - Serious
     - Every SRAM outside the rows gets a grid of its own.
     - power grid run, sign-off grid and macros (runs signoff_first to signoff_fifth)
   * - R13
     - Choosing LANES to come nearest 31,000 instances may add a lane that no frame needs.
     - Serious
     - Not changed. The requirements accept one to three lanes once trial synthesis gives the
       area, every lane carries groups of the schedule, and every value fits the worst frame.
       The first synthesis then set LANES to 1, the value nearest 31,000, so no lane is
       added that a frame does not need.
     - synth_lanes run, workload (``frame_cycles``)
   * - R14
     - The 512x64 read margin used 0.1 ns of setup. The kit's scan flop needs 0.37 ns, so the
       margin is 0.58 ns at the pin's load limit, not 0.86 ns.
     - Minor
     - Restated. Every macro output is captured by a register beside its pins.
     - placement timing run, sign-off timing, slow corner
   * - R15
     - SRAM input hold, 0.36 ns at fast and 1.01 ns at slow, had no budget and costs about
       2,700 delay cells unless the macro clocks arrive early.
     - Minor
     - The macro clock pins lead their band registers by about 0.7 ns at slow, or two delay
       cells per pin are budgeted.
     - clock tree run; runs signoff_first and signoff_second (SRAM input hold on the routed
       layout, own session); runs signoff_third and signoff_fourth (sign-off's hold, +0.007
       and +0.020 ns at fast); run signoff_fifth (no SRAM input among sign-off's hold misses)
   * - R16
     - The TDM window left out setup uncertainty and pad OCV.
     - Minor
     - Restated as 5.44 ns, about 0.5 ns of which goes to pad OCV.
     - sign-off timing, TDM port budgets
   * - R17
     - The kit has no SRAM view at fast_1p32V_m40C.
     - Minor
     - That corner takes the SRAMs' fast_1p32V_m55C view and the pads' fast_1p32V_3p6V_m40C
       view.
     - sign-off timing, fast corner
   * - R18
     - With three lanes, two lanes of a group read banks of one band in the same cycle.
     - Minor
     - Each band carries two read buses when LANES is 3.
     - workload, when LANES is 3. At 1 or 2 lanes no band carries two reads.
   * - R19
     - A flow whose timestamps have moved away from local time plus its RTP offset can never
       restart. After a disable and enable, or a sender restart, the first packet's read
       position comes from the configured offset and may leave every packet outside the
       128-sample buffer for good.
     - Serious
     - A first packet outside the window of the configured offset sets the read position from
       itself, at its timestamp plus its length less the link offset.
     - offsets
   * - R20
     - Disabling a flow left a 12 kHz tone. Nothing wrote its channels into the 4-frame buffer
       any more, so the playout repeated the last four outputs. Shrinking a flow did the same
       to the channels it lost.
     - Serious
     - In every frame the sequencer writes zero for each channel that no running flow owns.
     - restart
   * - R21
     - After a long silence old samples passed the checks: the tag check after exactly 32,768
       samples, and the newest-index check after 2^31 samples, when the modular comparison
       reverses.
     - Serious
     - A running flow with no sample written for 128 sample periods has its channels zero-filled
       once, and its next packet is taken only after the fill.
     - silence
   * - R22
     - The network delay of the first packet shifted the flow off its link offset for good,
       because the set point was taken from that one packet.
     - Serious
     - The ratio is held at 1.0 while the set point is averaged over 8 packets.
     - offsets
   * - R23
     - A ``ts_sync`` step of local time left running flows misaligned with flows started after
       it.
     - Serious
     - The step is added to each running flow's read position in the step frame, and the
       loop's reference moves with it, so the error that the loop sees is unchanged.
     - tssync

Protocol model findings
-----------------------

Each row is a counterexample of the protocol models, given in design terms, with the rule that
the specification adopted and the bench run that carries the case.

.. list-table::
   :header-rows: 1
   :widths: 5 40 37 18

   * - Id
     - Failing trace
     - Rule adopted
     - Covered by
   * - M1
     - After a restart, the new stream's first taps read old halves whose slot and tag match,
       and play the old stream.
     - A restart zero-fills the flow's channels as an enable does, and the next packet waits
       for the fill.
     - restart
   * - M2
     - A slot whose later samples are lost while other samples arrive returns its old sample,
       with a matching tag, after 32,768 samples.
     - Trailing zero writes clear the samples that leave the taps, ahead of every sample
       decided with the new read position.
     - tssync
   * - M3
     - A header accepted at a silence count of 127 has its samples zeroed by the silence fill
       that starts at the next boundary.
     - An accepted in-window header clears the silence count.
     - silence
   * - M4
     - After 2^31 samples of silence every new index lies behind the newest index as a signed
       number, so the index never moves again.
     - The newest index is also replaced when it lies below the late edge.
     - silence
   * - M5
     - A first packet taken for a flow still in the run mask is overwritten by the sequencer's
       write.
     - None. This confirms the rule that a first packet waits until its flow is outside the
       run mask.
     - Rule already in the specification
   * - M6
     - A first packet decided in the last odd cycle before a step frame has the step added
       twice.
     - The running flag is set in the cycle of the word-1 write, and word 1 is written first.
     - tssync
   * - M7
     - Clock recovery samples the step flag after the sequencer has cleared it, and pairs the
       new accumulated step with the unstepped read position.
     - The step flag is sampled in the cycle in which the read of word 1 is issued.
     - tssync
   * - M8
     - A step between a first packet's header and its write leaves the flow n samples off
       local time for as long as it runs.
     - The written read position adds the steps between the header and the write.
     - tssync
