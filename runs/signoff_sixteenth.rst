Sixteenth run: the parser that reads on through a header extension, from synthesis
==================================================================================

The parser of commit 66c9479 no longer stops reading the FIFO after an RTP header extension,
where the parser before it divided the shortened payload again for 11 cycles. The change adds
and removes logic in ``pkt_parser`` only, but it is laid out again from synthesis in the core
outline set at the freeze, because no stage of the flow patches a routed database with new
logic. This run is ``make gds handoff`` on commit 66c9479 with ``build`` linked to an empty
folder under ``/var/cache``, each stage at its pinned thread count. The database of run
signoff_fifteenth was kept in another folder.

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
=============== ========== ========== =====================================================

The checks of the placed design that CI runs (``make early checks check-fails``) pass on this
run's placement: ``signoff run --early`` (sdc, constrained, exceptions), the floorplan and scan
rules (four chains of 2,630, 2,630, 2,629 and 2,629 flops) and each rule check's bad inputs.
