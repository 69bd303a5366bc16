Tenth run: the antenna margin round clears the process-order antenna check, and opens two clock trunks
======================================================================================================

The own process-order antenna check found three nets just over the rule of 200 on run
signoff_ninth's GDS (203.85, 200.49, 200.21) that the router's check passes (199.98, 198.05,
199.46). This run puts the antenna margin round of commit 3a0dd3b between the last round and the
GDS: every gate pin above 90% of a rule by the router's per-layer figures gets a diode beside
it, and the touched nets are wired again.

It was built in ``BUILD=/var/cache/teal_arx_build/tenth`` from run signoff_ninth's last-round
database (``trunks/teal_arx.odb``, copied), with ``make -o .../trunks/teal_arx.odb margin`` from
the checkout at commit 3a0dd3b and ``make ... gds`` from a snapshot of that commit.

The round
---------

The first attempt stopped with a crash in the router's diode repair (signal 11 in
RepairAntennas::setDiodeLoc): the repair names its diodes ANTENNA_<n>, counting on from the first
free number, and the database had nine gaps in its 757 numbers, so a later number was taken.
The round now numbers the router's diodes again without gaps before it starts.

.. code-block:: text

   antenna margin: 2373120 ratios read, 57 gate pins above 90% of a rule
   antenna margin: 757 router diodes numbered 1 to 757
   incremental: 50 nets touched, 50 wires removed
   incremental: antenna round 1, 1 nets break a rule
   incremental: antenna round 2, 0 nets break a rule
   antenna margin: 2372826 ratios read, 0 gate pins above 90% of a rule
   margin: 57 diodes, after route violations 0 antenna nets 0, 0 gate pins still within the margin

The round took 2,137 s at eight threads, the GDS 180 s. Its report read -2.324 ns of setup at
``tdm_data[3]`` and -3.281 ns of hold at ``pkt_pause``: with both corners loaded, the forwarded
clocks' latency mixes the corners. Timed with the fast corner alone, ``pkt_pause`` has +0.082 ns
of hold on the same database, and sign-off's ``slack`` passed all 39 items (below). Commit
3a6a1f0 leaves the forwarded outputs out of the round's report, as the ECO and closure rounds do.

Checks
------

The process-order antenna check (``make antenna-strict``, 3,799 s at four threads) passes on
this GDS: no marker under any of its 31 rules.

``signoff run`` without drc (``-j 8 --out build/signoff_tenth``) passed lock, design, size,
structure, placement, bench, equiv, crossings, grid, electrical, slack (39 of 39 items),
corners, coverage, constrained, exceptions, clocks, sdc and power, and failed ``parasitics``:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 551 s
           fail slow_1p08V_125C: 2 of 76054 loaded nets have no or partial parasitics (unrouted or open?): in_core_clk, in_pkt_clk

(``antenna`` reported FAIL only for the stale pending row of the snapshot's commit.) The round's
router passes rework wires near the new diodes, and two clock trunks, whose wires the last
round lays on their non-default rule, came out with partial parasitics, as the ECO round left two
trunks open in run signoff_fourth. The run was stopped there, before its routing check had
reported, and drc with it; the layout is not signed off. Commit
3a6a1f0 wires the three trunks again with the touched nets in the margin round, as the last
round does, and fails if a trunk has no wire; run signoff_eleventh builds it.
