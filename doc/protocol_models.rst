Protocol models
===============

The two read-modify-write protocols of the datapath are checked as Murphi models with rumur before
the writer, clock recovery and the sequencer are written. ``model/murphi/jb_slots.m`` covers the
jitter-buffer slot protocol of one channel. ``model/murphi/flow_state.m`` covers the
flow-state macro, which the sequencer and clock recovery both read and write, cycle by cycle.
``make model`` generates each verifier with rumur (two threads, deadlock detection ``stuck``),
compiles it with ``-O2 -mcx16`` into ``build/model/`` and runs it with a limit of 300 seconds.
The target fails when a model reports an error, when a run is cut off, or when its summary is
missing. It runs outside CI.

Every rule that a counterexample added to the specification is a constant in its model, set to
``true``. ``make model`` also builds one copy of a model for each of these constants with the
constant set to ``false``, and requires that copy to report a counterexample. This shows that each
check still sees the fault that the rule removes.

Jitter-buffer slot model
------------------------

The model holds the four slots of one channel, the flow's status (off, filling, waiting for a first
packet, running), its read position, newest sample index and out-of-window count, one packet in
the writer and the sequencer's frame. Clock recovery's decisions on a header are atomic here,
because the second model covers their timing. The environment can enable and disable the flow at
any time and sends packets of one or two samples at any timestamp, so packets arrive in any order,
duplicated, late or early, or not at all. A first packet starts either from local media time, at
any read position whose window holds the whole packet, or from the fallback ``ts + ns - link
offset``.

Each frame the sequencer takes the run-mask snapshot, reads the read position and newest index,
reads the two taps one at a time (writes may fall between them), and writes the read position
advanced by 0, 1 or 2. The ratio stays within 1000 ppm of 1.0, so the read position slips by one
sample from the frame count at most once in any run of 128 frames. The model keeps that rule for
runs of five frames. A packet lasts less than one frame, and a zero fill about one frame of the
real buffer, so at most one frame start falls inside either.

Sizes are scaled down as follows. The relations that matter are kept: the window's early edge lies
below the overwrite limit (oldest tap plus slots minus one), its late edge lies above the oldest
tap, and the silence limit less the two frames of counting and slip exceeds the distance from the
oldest tap to the early edge (126 > 125 in the design, 3 > 2 in the model).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - Slots per channel
     - 128
     - 4
   * - Tag
     - 8 bits, repeats after 32,768 samples
     - 1 bit, repeats after 8 samples
   * - Sample index
     - 32 bits
     - 4 bits, signed distance -8 to 7
   * - Taps
     - I-15 to I+16
     - I-1 and I
   * - Window (late and early edges)
     - I-13 to I+110
     - I to I+1
   * - Overwrite limit
     - I+112
     - I+2
   * - Link offset
     - 64 (17 to 112)
     - 2
   * - Silence limit
     - 128 frames
     - 5 frames
   * - Out-of-window packets before a restart
     - RESTART register
     - 2
   * - Samples per packet and channel
     - any
     - 1 or 2

A slot holds either a zero word (tag 0) or a sample with its index and a flag that marks it as a
sample of the current stream. A first packet clears that flag in every slot. Fields that no unit
holds at the time (the packet, the sequencer's copies, the fill pointer, the silence counter, and
the read position and newest index of a flow that is not running) are undefined, so that states
which differ only in dead values are one state.

The model checks the following.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Ownership
     - A sample write, a zero fill and a scrub never replace a sample of the current stream that lies
       at or above the oldest tap while the flow runs. The read position never changes between the
       sequencer's read and its write.
   * - Data
     - A tap that is not missing (not newer than the newest index, tag equal) reads a zero word or
       exactly its own sample of the current stream.
   * - Order
     - No sample of the running stream in the buffer is newer than the newest index, so a header
       always updates the newest index before its samples land.
   * - Messages
     - A header in a state that takes none, or a refused first packet outside the run mask, is an
       error.
   * - Deadlock
     - Every state has a successor. Disable is enabled in every state but off, and enable, fill,
       frame and first packet lead from off to running, so no state is stuck away from running.

The model leaves out other channels and flows, the bank port schedule (a sample is decided and
written in one step, which is exact because the writer queue drains ahead of the fill and keeps
its order), ``ts_sync`` steps, the ratio and loop arithmetic, the counters, and channels at 64 or
above. Rumur's liveness check took longer than the five-minute limit on this state space, so
reachability of the running state is argued above rather than checked.

Flow-state pipeline model
-------------------------

The model runs one flow's four words in the single-port 64x64 macro, one rule firing per core
cycle. A frame is 32 cycles. The sequencer owns the even cycles and clock recovery the odd ones,
and the model raises an error on a second access in one cycle or on an access in the other unit's
parity. A read samples the word at the end of its cycle and its data is registered two cycles later.

At the frame start the sequencer snapshots the run mask. A flow in the mask has its slot start at
cycle 0, 2 or 4 (other flows ahead of it in index order), reads word 0, word 1 and word 2 in three
even cycles, spends 14 cycles on its groups and writes word 1 in cycle start + 20, adding the step
and clearing ``step_pending`` in that cycle when the frame is a step frame. Clock recovery takes
one header at a time. It reads words 0 to 3 in the odd cycles t, t+2, t+4 and t+6, decides in t+8
on the registered words, and writes in t+10 onwards: word 1, 0, 2 and 3 for a first packet, words
0, 2 and 3 for an update, word 3 for a restart. A restart sets filling, and the fill may end in any
later cycle. At a frame boundary a ``ts_sync`` step of one sample may occur, which moves ACC and
ACC_prev and sets ``step_pending`` for a flow in the new run mask.

The model follows only what its checks need: the number of steps that word 1 holds (mod 4), and a
flag that records a write of word 1 by clock recovery after the sequencer's read of it.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Ownership
     - No write of word 1 by clock recovery falls between the sequencer's read of word 1 and its
       write, so a first packet's read position is never replaced by a stale one.
   * - Data
     - At every update, the steps held in the word 1 that clock recovery read equal the ACC_eff that
       it used, so q - SP does not move at a step. A running flow's word 1 holds ACC, or ACC_prev
       while ``step_pending`` is set.
   * - Order
     - One access per cycle, on the owner's parity. The sequencer finishes before the next frame
       start.
   * - Deadlock
     - Every state has a successor, the flow can always reach running, and clock recovery can always
       take a header (both as rumur liveness properties).

The model leaves out the loop arithmetic and the contents of words 0, 2 and 3, enable and disable,
the datapath reset and its sweep, the coefficient macro, and other flows except as the offset of
the slot start. Its frame and group lengths are scaled so that the sequencer's read-modify-write of
word 1 can span a restart and the next first packet, as a long frame with many groups can in the
design. It also leaves out the hold that clock recovery keeps on a flow's headers after a forward
``ts_sync`` step of two or more samples (specification, Jitter buffer). By the RTL such a hold ends
in the frame that set it, when the sequencer releases the flow's trailing zero writes or drops the
flow at the cutoff, so it only delays a header's hand-over to the writer. The model's liveness
property has not been run with it.

Findings
--------

Each counterexample below is a finding. The switch named in the table turns its rule off in the
model. The traces are given in design terms.

.. list-table::
   :header-rows: 1

   * - Id
     - Switch
     - Failing trace
     - Rule
   * - M1
     - ``RESTART_FILL``
     - A running flow has samples in the buffer. Packets out of window restart it, and the next
       packet is taken as a first packet with a new timestamp base. Its first taps lie before the
       packet, read old slots, and one whose old sample has the same slot and tag plays the old
       stream (about one tap in 256).
     - A restart clears ``running``, sets ``waiting_first`` and starts the same zero fill as an
       enable. Packets are dropped until the fill ends.
   * - M2
     - ``SCRUB``
     - A sample is written, then the packets that carry the samples 128 and 256 later in the same
       slot are lost while other samples keep arriving, so the silence counter never fills the
       buffer. After 32,768 samples the tap for that slot finds the old sample with a matching tag,
       and it is not newer than the newest index.
     - When the sequencer writes a flow's read position from I0 to I1, the writer zeroes the slots
       of samples I0-15 to I1-16 (those that left the taps) in every channel of the flow. The zero
       writes enter the writer queue in that cycle, ahead of every sample decided with I1. This is
       at most two writes per channel per frame.
   * - M3
     - ``SILENCE_AT_HEADER``
     - A running flow is silent for 127 frames. A header is accepted, the frame boundary brings the
       silence counter to 128 and the silence fill starts, and the packet's samples, written first
       because the writer queue has priority, are then zeroed by the fill although the taps still
       need them.
     - The silence counter is also cleared when clock recovery accepts an in-window header of the
       flow.
   * - M4
     - ``NEWEST_RESYNC``
     - An enabled flow is silent for 2^31 samples (12.4 hours, or one ``ts_sync`` step of that
       size). The next packet's last index minus the newest index is negative as a signed number,
       so the newest index stays behind every sample written from then on.
     - An in-window packet also replaces the newest index when the newest index lies below the
       window's late edge (newest - (I - 13) negative as signed).
   * - M5
     - ``FIRST_OUTSIDE_MASK``
     - A flow in the run mask restarts after the sequencer read word 1. The next packet is accepted
       as a first packet in the same frame and writes word 1, and the sequencer's write of I.F + R
       replaces it. This confirms the specification's rule that a first packet is accepted only for
       a flow outside the current run mask.
     - No change.
   * - M6
     - ``RUNNING_AT_WRITE``
     - A first packet is decided in the last odd cycle of a frame and ``running`` is set with the
       decision. The next frame is a step frame, its run mask holds the flow and ``step_pending`` is
       set. Word 1 is written in cycle 1 from local time that already includes the step, and the
       sequencer adds the step a second time.
     - ``running`` is set in the cycle of the first packet's word-1 write, and word 1 is the first
       write of a first packet, in the odd cycle after the decision.
   * - M7
     - ``STEP_SAMPLED_AT_READ``
     - In a step frame clock recovery reads word 1 in the odd cycle before the sequencer's step
       write. It samples ``step_pending`` when the data arrives, two cycles later, after the
       sequencer cleared it, and so uses ACC with the unstepped read position. q moves by n.
     - Clock recovery samples ``step_pending`` (and so ACC or ACC_prev) in the cycle in which it
       issues the read of word 1.
   * - M8
     - ``START_FOLLOWS_STEP``
     - A first packet's header completes near the end of a frame and local time is taken there. A
       step occurs at the boundary, and word 1 is written in the next frame. The flow was not in
       that frame's run mask, so no step is added, and the read position stays n samples off local
       time for as long as the flow runs.
     - The first packet's read position includes the steps between the header and its word-1
       write (rp0 + ACC at the write - ACC at the header). The writer keeps the window of the
       decided rp0 for that packet.

Findings by reasoning
~~~~~~~~~~~~~~~~~~~~~

These were found while the models were scaled and are not model counterexamples.

* With a link offset of 112, the first packet's newest sample lies at rp0 + 111, above the window's
  early edge at I + 110, and is dropped as early. The valid range must end at 111.
* A ``ts_sync`` step backwards by more than four samples moves the window back while samples up to
  the old I + 110 are held, so later writes replace samples that the taps will still read. The
  silence counter also adds \|n\| for such a step and can start a silence fill over readable samples.
  The silence counter should add n only for n > 0, and a backward step of more than four samples
  loses samples by design.
* The silence fill is safe by one sample only: after 128 frames at the lowest ratio the oldest tap
  has passed at least I + 111, one above the early edge. A shorter silence limit or a later early
  edge breaks it.

Decisions
---------

The specification left these points open, and the models use the following choices.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
   * - Clock recovery concurrency
     - One header at a time. Its four reads, the decision and its writes end before the next
       header's first read, so its own read-modify-write needs no bypass.
   * - Cycle of the run-mask test for a first packet
     - The decision cycle, two cycles after the last word's read data is registered.
   * - Write order
     - First packet: word 1, 0, 2, 3. Update: word 0, 2, 3. Restart: word 3.
   * - Silence counter
     - Counts only while the flow runs. Cleared at enable, at a first packet, at an accepted
       in-window header and at every written sample.
   * - First-packet fallback
     - Used even when its window does not hold every sample of the packet. Samples outside are
       dropped as late or early.
   * - Disabled or restarted flow in the run mask
     - The sequencer completes the frame for it and writes word 1. The next first packet replaces
       that value.
   * - Zero fill and scrub words
     - A zero word has tag 0, so a tap whose tag is 0 reads it as a present zero sample and does not
       count it as missing.

Runs
----

Rumur 2025.02.02, two threads, on the shared build machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``jb_slots``
     - 5,972,514
     - 29,363,044
     - 54 to 60 s
     - No error
   * - ``flow_state``
     - 31,742
     - 139,110
     - 1 s
     - No error

Each copy with one switch off reports its counterexample within 15 seconds, and the whole of
``make model`` takes about 90 seconds. With a limit of 5 seconds the target fails on the cut-off
``jb_slots`` run, as it must.

With a 1-bit tag and a 4-bit index the model's tag period (8 samples) lies close to its silence
limit, so the ``SCRUB`` copy fails first on the order invariant, where a stale sample looks newer
than the newest index. The trace of M2 was taken from a copy with a 2-bit tag and a 5-bit index
(15,665,537 states, 221 s): sample 1 is written in slot 1, the samples 5, 9 and 13 of that slot
never arrive while samples 4, 10, 16 and 17 do, the header of 16 and 17 sets the newest index to
17, and the tap for 17 reads sample 1 with an equal tag before sample 17 lands.
