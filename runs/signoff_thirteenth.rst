Thirteenth run: make signoff to its end
========================================

Run signoff_twelfth took ``make signoff`` from an empty build folder through every stage and
the hand-off views, and was stopped in its ``signoff run`` at the end of its working window. This
run is ``make signoff`` again, in a new clean clone of commit 5ef12fd (flow, constraints and RTL
equal to those of commits b5300d1 and 3a6a1f0), with ``build`` linked to run signoff_twelfth's
build folder (``/var/cache/teal_arx_build/twelfth``). Every stage's content stamp matched, so
``make gds handoff`` ran no tool, and the target went on to ``signoff run
signoff/teal_arx.toml -j 8``, the floorplan and scan rules and the own checks, one after the
other, and ran all of them to the end. Nothing else ran on the machine.

Together the two runs are one ``make signoff`` from a clean checkout: run signoff_twelfth built
every database from the RTL (byte for byte those of runs signoff_ninth and signoff_eleventh)
and this run judged them with every check. The layout is run signoff_eleventh's, so its
picture (runs/signoff_eleventh.png), its worst paths, its congestion map and the review
findings R11, R12 and R15 in that run's record stand for this one; the figures below are this
run's own.

``make signoff`` ended with exit status 0 after 11,444 s (3 h 11 min): ``signoff run`` about
2 h 5 min, the floorplan rules and the own checks the rest, the process-order antenna check
3,299 s of it.

Sign-off
--------

``signoff run signoff/teal_arx.toml -j 8``, all checks, drc included, in one run:

.. code-block:: text

   signoff 1.6d: teal_arx (block, ihp-sg13g2)
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  crossings    12 of 12 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  grid         11 of 11 items passed, 344 s
   PASS  parasitics   3 of 3 items passed, 355 s
   PASS  electrical   19 of 19 items passed, 358 s
   PASS  slack        39 of 39 items passed, 361 s
   PASS  corners      12 of 12 items passed, 363 s
   PASS  bench        17 of 17 items passed, 467 s
   PASS  coverage     3 of 3 items passed, 602 s
   PASS  constrained  19 of 19 items passed, 822 s
   PASS  clocks       13 of 13 items passed, 828 s
   PASS  exceptions   3 of 3 items passed, 862 s
   PASS  sdc          22 of 22 items passed, 1039 s
   PASS  macros       15 of 15 items passed, 1041 s
   OPEN  routing      5 of 6 items passed, 1056 s
           fail top_layer: 40 nets above Metal5: core_clk on TopMetal2 at 390.000 105.000 um,
           pkt_clk on TopMetal2 at 105.000 1048.000 um, ... and 35 more [open: ...]
   PASS  power        5 of 5 items passed, 1550 s
   PASS  ir           2 of 2 items passed, 1899 s
   PASS  gatesim      24 of 24 items passed, 2111 s
   PASS  rtl          6 of 6 items passed, 2871 s
   PASS  mutants      2 of 2 items passed, 3203 s
   PASS  lvs          26 of 26 items passed, 3359 s
   PASS  drc          3 of 3 items passed, 7461 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN teal_arx (not signed off): 29 passed; open: routing; not applicable: frozen,
   rebuilt, levels, faults

(Long lines folded; the full lines are in the run's log.) The setup, hold and slew reports of
both modes at every corner, and the power of each instance, equal run signoff_eleventh's byte
for byte; the timing scripts' logs differ only in the clone's path. The figures, from the run's
report:

============================ =====================================================================
Figure                       This run
============================ =====================================================================
setup, func, slow            +0.053 ns (``u_core.u_pi_loop.write_step[1]`` to
                             ``u_core.u_rs_sequencer.fs_din_q[61]``)
hold, func, fast             +0.043 ns (``pkt_data[1]`` to ``u_core.u_pkt_rx.data_q[1]``)
hold, func, slow             +0.172 ns at ``u_core.g_bank[6].u_bank.u_sram.u_macro/A_DIN[25]``
                             (R15)
recovery / removal, worst    +0.169 ns (func, slow) / +0.154 ns (func, fast)
port timing, func, slow      ``pkt_pause`` +0.97 ns; packet port skew 0.22 ns (limit 0.5), SPI
                             1.07 ns (limit 1.2)
clock-pin slew               76.4 ps (limit 150)
power                        86.7 mW from ``peak_start_ns`` 355,203 ns (R11), 19.5 mW of it pads
IR drop                      0.44% on VDD, 0.42% on VSS (limit 1.6% at 1.0 x)
placement                    80,255 cells, 57.9% of a 2,177.28 x 2,173.5 um core; die 2,878 um
coverage                     98.6% of lines, 97.3% of branches
mutants                      27 of 30 and 19 of 20 caught, the same four survivors
bench                        12 runs, 25.2 s by its count; frame 2,211 cycles, 64 channels,
                             16 flows
lvs                          231,306 instances, 76,523 nets and 40 ports compared
drc                          0 counted markers in 7,461 s (699 inside the kit's black boxes,
                             where a bond pad meets its I/O cell, not counted)
record                       every figure equal to runs/signoff.csv
============================ =====================================================================

R12: ``macros`` passed 15 of 15 items and ``grid`` 11 of 11, so the grid reaches every SRAM
supply pin.

Own checks
----------

On the final database, from the same ``make signoff``:

- floorplan and scan rules (``scripts/check_floorplan.tcl``): none broken; outline die 2,878 x
  2,878 um, core 2,177.28 x 2,173.5 um; 57.4% of the core by the rule's count (at most 62%);
  four chains of 2,451, 2,451, 2,451 and 2,450 flops
- scan shift: pass on all four chains, 0 wrong bits
- four-state: pass, 166,515 output samples over 2,700 core cycles, none unknown
- current density at 1.25 times the workload's power: pass; worst 0.367 of the allowance
  (Metal1 on VSS), TopVia1 0.308, supply pads 0.045, clock trunks 0.191
- signal layers: pass, 76,054 routed signal nets, none above Metal5 (the 40 ports on their bond
  pads listed apart)
- process-order antenna check (``make antenna-strict``, 3,299 s): pass, no marker under any of
  its 31 rules

Misses
------

Only the top-layer row of ``routing``, which signoff/pending lists as a locked limit that
misstates the requirement for bond-pad ports. The verdict is SIGNOFF OPEN, not PASS.
