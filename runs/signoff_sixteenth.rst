Sixteenth run: the parser that reads on through a header extension, from synthesis
==================================================================================

The parser of commit 66c9479 no longer stops reading the FIFO after an RTP header extension,
where the parser before it divided the shortened payload again for 11 cycles. The change adds
and removes logic in ``pkt_parser`` only, but it is laid out again from synthesis in the core
outline set at the freeze, because no stage of the flow patches a routed database with new
logic. This run is ``make gds handoff`` on commit 66c9479 with ``build`` linked to an empty
folder under ``/var/cache``, each stage at its pinned thread count, and a last stage added
during the run (commit 4cefd0f). The database of run signoff_fifteenth was kept in another
folder. Bench, document and vector commits landed while it ran; none is an input of a flow
stage.

Stages
------

=============== ========== ========== =====================================================
Stage           Threads    Seconds    Result
=============== ========== ========== =====================================================
synthesis       4          71         58,969 cells (59,099 on commit 65b4337)
place           4          305
cts             4          363        setup +0.09 ns and hold +0.05 ns after the repair,
                                      with the three hold sessions
global          4          990        overflow 26 (13 in run signoff_fourteenth), setup and
                                      hold met after repair, 59% utilization
route           12         2,589      no router violation, 7 antenna nets left for the ECO
                                      round
eco             12         3,050      two passes; before: setup -0.401 ns at slow (13
                                      endpoints), hold -0.034 ns at fast (4), 56 nets over a
                                      slew or load limit; after: setup -0.064 ns (6), hold
                                      met, 2 nets; 0 router violations, 0 antenna nets
closure         8          1,439      one round: setup met, 0 nets over a limit
bit_hold        8          743        bit-clock hold at fast already met
trunks          8          876        shift hold already met, trunks wired again
margin          8          2,050      47 diodes (90% of a rule); timing met, 1 net over a
                                      limit (below)
finish, setup   8          206        nothing to repair, database kept
finish, ports   8          171        ``pkt_pause`` hold at fast +0.192 ns, nothing to repair
loads           8          785        one buffer moved toward its macro pin (below)
gds             1          180        seal ring and fill
=============== ========== ========== =====================================================

The checks of the placed design that CI runs (``make early checks check-fails``) pass on this
run's placement: ``signoff run --early`` (sdc, constrained, exceptions), the floorplan and scan
rules (four chains of 2,630, 2,630, 2,629 and 2,629 flops) and each rule check's bad inputs.

The macro-load stage
--------------------

The margin round reported one net over a slew or load limit, which the finishing round does not
repair (it sizes cells only). A ``signoff run`` on the finishing round's GDS and database, started
to have sign-off's reading, passed slack (39 of 39), parasitics and corners and failed on that
net alone:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 954 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           u_core.u_rs_sequencer.u_flow_state.u_macro/A_DOUT[15] 66.99 fF (at most 64)

The flow-state macro's output drove a buffer (wire35986) 267 um away over 63.4 fF of wire. The
closure round had left the net within the limit, and the margin round's rerouting lengthened it.
A macro output cannot be sized, so the new stage flow/macro_loads.tcl moves the single cell that
such an output drives to a free spot at least a quarter nearer the pin and wires the touched nets
again with the clock trunks. It moved wire35986 from (853, 1850) to (934.3, 1900.0) um, 136 um
from the pin, and ended with 0 nets over a limit, setup and hold met by the flow's extraction,
0 router violations and 0 antenna nets. That first sign-off run was stopped once the stage's GDS
existed, with drc and lvs still running.
