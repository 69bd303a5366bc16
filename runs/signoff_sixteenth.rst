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

Sign-off
--------

``signoff run signoff/teal_arx.toml -j 8 --record`` on the macro-load stage's GDS and database,
started at 19:28 UTC, with the own checks beside it (current density and the SPI clear timing once
it had written its power and parasitics), ended with exit status 0 after 10,577 s:

.. code-block:: text

   PASS  lock, design (14), size (2), placement (3), structure (7), antenna (1), equiv (6),
         crossings (13), parasitics (3), electrical (19), slack (39), corners (12),
         constrained (19), clocks (13), exceptions (3), sdc (22), grid (11), lvs (26),
         bench (17), coverage (3), power (5), macros (15), gatesim (24), ir (2), rtl (6),
         mutants (2), goals (3)
   OPEN  routing      5 of 6 items passed, 4432 s
           fail top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 390.000 105.000 um, ...
   PASS  drc          3 of 3 items passed, 10577 s
   SIGNOFF OPEN teal_arx (not signed off): 28 passed; open: routing; not applicable: frozen,
   rebuilt, levels, faults, record

(Long lines folded and the passing groups joined.) drc counted no marker; its last deck, the
kit's extra rules part 0, ran from 19:59 to 22:29 UTC. --record renewed runs/signoff.csv. The
figures, from the run's report and timing tables:

============================ =====================================================================
Figure                       This run
============================ =====================================================================
setup, func, slow            +0.081 ns (``u_core.u_rs_sequencer.fs_din_q[43]``); recovery
                             +0.229 ns
hold, func, fast             +0.050 ns at ``u_core.g_bank[7].u_bank.u_sram.u_macro`` A_DIN[13]
hold, func, slow             +0.191 ns at ``u_core.g_bank[6].u_bank.u_sram.u_macro`` A_DIN[20]
``pkt_pause``                +0.64 ns setup at slow, +0.192 ns hold at fast
TDM outputs                  +2.65 ns setup at slow
power                        92.4 mW from ``peak_start_ns`` 355,203 ns, 72.9 mW without the
                             pads
IR drop                      0.44% on VDD, 0.45% on VSS (limit 1.6% at 1.0 x)
mutants                      27 of 30 and 19 of 20 caught, the same four survivors
coverage                     99.3% of lines, 98.0% of branches
synthesis                    58,942 cells by sign-off's count, 6.01 m of wire
============================ =====================================================================

The pads draw 19.5 mW against 15.7 mW in run signoff_fifteenth. The scan outputs follow the
last flop of each chain in the mission mode, and the chains are stitched by placement, so their
activity differs from one layout to the next; this was not traced further.

Own checks
----------

- floorplan and scan rules: none broken, 58.9% of the core (at most 62%), four chains of 2,630,
  2,630, 2,629 and 2,629 flops
- scan shift: pass, 0 wrong bits on all four chains
- four-state: pass, 166,515 output samples over 2,700 core cycles, none unknown
- signal layers: pass, 80,770 routed signal nets, none above Metal5
- process-order antenna check: pass, no marker under its 31 rules
- current density at 1.25 times the workload's power: pass, worst 0.331 of the allowance
  (TopVia1 on VSS), Metal1 0.323, supply pads 0.047, clock trunks 0.226
- SPI clear timing: pass, setup +34.894 / +38.643 ns and hold +21.796 / +20.660 ns at slow /
  fast, 50 endpoints each

The bad-input cases of the own checks (``make signoff-check-fails``) were not run on this layout.

Misses
------

The verdict is SIGNOFF OPEN, not PASS.

- The top-layer row of ``routing``, which signoff/pending lists as a locked limit that
  misstates the requirement for bond-pad ports.
- The own checks ran beside ``signoff run``, not after it as ``make signoff`` orders them.
