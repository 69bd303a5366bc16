Fifteenth run: the mended receiver to the GDS and sign-off
==========================================================

Run signoff_fourteenth laid out the mended RTL (commit 65b4337) up to a detailed route with no
router violation and stopped at the start of its ECO round. This run is ``make gds`` from that
routed database, in the working checkout with ``build`` linked to
``/var/cache/teal_arx_build/main``: every stage's content stamp up to the detailed route
matched, so the flow went on from the ECO round, each stage at its pinned thread count. The
finishing round (commit a8f3705) was added during the run, after the margin round's database
missed sign-off's timing by two small amounts, and the GDS and hand-off views were made from its
database. Then the parts of ``make signoff`` ran: ``signoff run signoff/teal_arx.toml -j 8
--record`` with the floorplan and scan rules, the scan-shift, four-state, signal-layer and
process-order antenna checks beside it, and current density and the SPI clear timing once it
had written its power and parasitics. Besides this run the machine ran short bench runs of
two test changes and two CI runs on clean clones.

Stages
------

=============== ========== ========== =====================================================
Stage           Threads    Seconds    Result
=============== ========== ========== =====================================================
eco             12         3,031      two passes; before: setup -0.134 ns, hold -0.130 ns at
                                      slow, 60 nets over a slew or load limit; after: all
                                      met, 0 router violations, 0 antenna nets
closure         8          1,386      one round, 3 drivers and 2 forwarded-output drivers
                                      buffered, all met
bit_hold        8          856        bit clock hold at fast -0.092 ns, 13 endpoints -> met
trunks          8          872        shift hold at fast -0.013 ns, 5 endpoints -> met
margin          8          2,043      41 diodes (90% of a rule); setup -0.017 ns at slow
                                      after them, 1 endpoint
finish, setup   8          1,155      one cell sized up, one pin swap; setup met
finish, ports   8          756        ``pkt_pause`` hold at fast -0.014 -> +0.069 ns
gds             1          163        seal ring and fill
handoff         4          about 240  10 views
=============== ========== ========== =====================================================

The ECO round took 3,031 s against 5,425 s in run signoff_twelfth, with fewer misses to repair
after the route (global-route overflow 13 against 95).

The finishing round
-------------------

Sign-off's timing of the margin round's database (``signoff run --only parasitics,slack``)
failed on two items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.016733 ns (at least 0), u_core.u_reg_file.ft_addr[4]$_DFFE_PN0P_/Q
        to u_core.u_reg_file.rsp_rdata[1]$_DFFE_PN0P_/D; 1 of 11882 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.013552 ns (at least 0), u_core.u_pkt_rx.pkt_pause$_DFF_PN1_/Q
        to pkt_pause; 1 of 11 endpoints miss

The first is the slot map's read-back, the longest path of the core since placement. It met
after the closure round and lost 0.07 ns to the margin round's diodes, which load its nets. The
second comes from the closure round: it put a sg13g2_buf_8 behind the packet pause register,
whose output slewed past the weak-driver limit, and the data then reached the pad ahead of the
forwarded ``pkt_pause_clk``. The flow's rounds leave the forwarded outputs out of their own
timing, because two corners loaded together mix the forwarded clocks' latency, so nothing
before sign-off saw it. The finishing round (flow/finish.tcl) repairs setup with both corners by
sizing and pin swaps only, so no new net needs the margin round again, and then, in a session
of the fast corner alone, puts a sg13g2_dlygate4sd1_1 in front of the cell that drives the pad
of each forwarded output within 0.05 ns of its hold. Its ports session ran by hand after two
script errors, mended in the same commit (a path read after a second search had freed it, and
the port and its bond pad among the net's pins); the setup session ran through make with the
same setup code.

============================== ================= ================= ==========================
Sign-off item                  margin round      finishing round   limit
============================== ================= ================= ==========================
setup, func, slow              -0.017 ns         +0.061 ns         0
``pkt_pause`` hold, fast       -0.014 ns         +0.069 ns         0
``pkt_pause`` setup, slow      +1.19 ns          +0.99 ns          0
============================== ================= ================= ==========================

Sign-off
--------

``signoff run signoff/teal_arx.toml -j 8 --record`` on the finishing round's GDS and database
ended with exit status 0 after 8,092 s:

.. code-block:: text

   PASS  lock, design (14), size (2), placement (3), structure (7), antenna (1), equiv (6),
         crossings (13), parasitics (3), electrical (19), slack (39), corners (12), grid (11),
         lvs (26), power (5), coverage (3), bench (17), constrained (19), clocks (13),
         exceptions (3), sdc (22), ir (2), macros (15), gatesim (24), rtl (6), mutants (2),
         goals (3)
   OPEN  routing      5 of 6 items passed, 3794 s
           fail top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 390.000 105.000 um, ...
   PASS  drc          3 of 3 items passed, 8081 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN teal_arx (not signed off): 28 passed; open: routing; not applicable: frozen,
   rebuilt, levels, faults, record

(Long lines folded and the passing groups joined; the full lines are in the run's log.) drc
counted no marker; 699 markers inside the kit's black boxes, where a bond pad meets its I/O cell,
are not counted. The figures, from the run's reports and its figures line:

============================ =====================================================================
Figure                       This run
============================ =====================================================================
setup, func, slow            +0.061 ns (``u_core.u_pi_loop.flow[2]`` to
                             ``u_core.u_pi_loop.waiting_first[9]``); recovery +0.110 ns
hold, func, fast             +0.049 ns at ``u_core.g_bank[1].u_bank.u_sram.u_macro`` data input
hold, func, slow             +0.143 ns at ``u_core.g_bank[6].u_bank.u_sram.u_macro``
``pkt_pause``                +0.99 ns setup at slow, +0.069 ns hold at fast
TDM outputs                  +2.68 ns setup at slow
power                        86.8 mW from ``peak_start_ns`` 355,203 ns, 71.1 mW without the pads
IR drop                      0.44% on VDD, 0.45% on VSS (limit 1.6% at 1.0 x)
synthesis                    59,072 cells by sign-off's count, 5.89 m of wire
mutants                      27 of 30 and 19 of 20 caught, the same four survivors
coverage, bench              98.7% of lines, 97.5% of branches, bench 21.5 s (CI run on commit
                             a8f3705, same RTL and bench)
============================ =====================================================================

Own checks
----------

Run beside ``signoff run`` on the final database and GDS:

- floorplan and scan rules: none broken, 58.8% of the core (at most 62%), four chains of 2,635,
  2,635, 2,634 and 2,634 flops (37 s)
- scan shift: pass, 0 wrong bits on all four chains (289 s)
- four-state: pass, 166,515 output samples over 2,700 core cycles, none unknown (38 s)
- signal layers: pass, 80,613 routed signal nets, none above Metal5 (16 s)
- process-order antenna check: pass, no marker under its 31 rules (3,649 s)
- current density at 1.25 times the workload's power: pass, worst 0.406 of the allowance
  (TopVia1 on VSS), Metal1 0.300, supply pads 0.045, clock trunks 0.190 (295 s)
- SPI clear timing: the first run failed on report lines it could not read, OpenSTA's warning of
  clock pairs without a common period, which a layout's propagated clocks bring into each
  report; with that message suppressed (commit 73940d8) it passes, setup +36.217 / +39.122 ns
  and hold +21.663 / +20.627 ns at slow / fast, 50 endpoints each (91 s), and its bad-input
  case (``make spi-clear-timing-fails``) still rejects the old write capture (-0.569 ns)

Misses
------

The verdict is SIGNOFF OPEN, not PASS.

- The top-layer row of ``routing``, which signoff/pending lists as a locked limit that
  misstates the requirement for bond-pad ports. The run read the pending row before its count of
  signal nets was renewed to this run's 80,613.
- The current-density and SPI clear checks ran while drc was still going, on the power and
  parasitics that the run had already written, not after the run as ``make signoff`` orders them.
