Second whole run: repair at global route
========================================

The first whole run (signoff_first) routed a database that had last been repaired against the
placement's estimate. Its setup miss (-11.4 ns) and its 568 slew misses sat on nets that the
router took far round a macro. This run repairs slew, load, setup and hold again with the global
routes' parasitics, and carries the fixes to the other misses of that run. It was built with
``make route`` and ``make gds`` at commit 06d5f52, and judged by ``signoff run
signoff/teal_arx.toml`` with drc left out (below).

Detours in the first run
------------------------

The routed wire of every signal net of signoff_first against its pins' half perimeter (own
query of the routed database, ``report_wire_length``):

================================================ ====== ================== =================
Nets                                             Count  Excess wire (mm)   Over 300 um extra
================================================ ====== ================== =================
pins on both sides of the middle bank rows       457    281                287
pins on both sides of the flow-state macro       264    181                202
all others                                       55,397 338                55
================================================ ====== ================== =================

The worst path of that run (``u_pi_loop.state[4]`` to ``low_a[1]``) ran through
``net19559``, 250 um of half perimeter and 1,579 um of wire round the flow-state macro. A clock
net of the core tree beside it had 1,818 um for 292 um.

Flow-state macro moved, and moved back (runs expA and expB)
-----------------------------------------------------------

Run expA rotated the flow-state macro into the north-west of the west zone, pins east, so that
the north band held one open block of logic. Run expB was the same flow with the macro back
halfway across the north band, and without the channel blockage behind the coefficient
macro that expA had. Both were built through global route before the supply-pad straps went in:

======== ========================= ================= ====================================
Run      Flow-state macro          Overflow          Worst setup, routes' parasitics
======== ========================= ================= ====================================
expA     north-west, rotated       1,242             -9.65 ns
expB     north band, as before     58                -6.35 ns
======== ========================= ================= ====================================

In expA, 942 of the overflow lay east of the core at the east end of the middle rows, on 129
nets of bank 3 and the TDM tree that the router took over the pads. The macro stays in the
north band, and its detours are left to the repair below. Its placement in run expA also
needed its TopMetal1 stacks to start 4 to 5 um in, over its array supply (PSM-0069 at 10 um).

Repair at global route
----------------------

The global-route stage now estimates parasitics from the routes, runs ``repair_design``,
reroutes the changed nets incrementally, repairs setup and hold, and reroutes again. An
incremental reroute without ``-allow_congestion`` ran over 15 minutes without a line in run
expB and was stopped, so both reroutes now allow congestion and stop after five iterations. The hold repair's first try chased the TDM registers' two-corner misses
(-3.16 ns at ``u_tdm_tx.shift_q[141]``, which sign-off, one corner at a time, did not report
in signoff_first) for 21 minutes without a step, so the bit clock's hold paths are left out of
the flow's repair.

.. code-block:: text

   [INFO GRT-0303] Global routing runtime = 00:14:03          (62 overflow)
   worst slack max -7.55                                      (routes' parasitics, before repair)
   [INFO RSZ-0038] Inserted 309 buffers in 228 nets.          (175 slew, 71 load, 64 fanout)
   [INFO GRT-0009] rerouting 703 nets.                        (73 overflow)
          0* |  0 |   0 |  0 | ... |   -4.597 |  -79.0 | -365.5 | 403 | u_pi_loop.low_a[14]
       final |  0 | 101 | 38 | ... |    0.051 |    0.0 |    0.0 |   0 |
   [INFO RSZ-0046] Found 150 endpoints with hold violations.   (-1.198 ns, u_pkt_rx.last_q)
   [INFO RSZ-0032] Inserted 127 hold buffers.
   Total  3693134  834938  22.61%  5 / 9 / 74                 (after the second reroute)
   tns max -0.80
   wns max -0.47                                              (u_pi_loop, one o21ai_1 at 1.49 ns)
   worst slack min -0.01
   Design area 2697446 um^2 57% utilization.

The stage took 1,803 s on four threads. The flow's own slew report still lists 26 pins at
slow after the repair: the 17 output pads (held by sign-off to their tables' range), five
parser inputs behind one placement buffer (``place17443``, 0.64 pF against 0.60), two clock
gates' SCE pins, which trace back to ``test_mode`` (the repair there releases only
``scan_en`` from the mission mode's case analysis), and two bank pins. Why repair left the
parser buffer over its limit was not looked into.

Other fixes in this run
-----------------------

- Constraints: the packet, SPI and tester budgets count from the clock pin's edge, and in
  scan_shift the TDM outputs are strobed against the falling edge.
- Scan: no lead ends on a synchronizer's first stage.
- Power: every VDD and VSS supply pad is strapped to the core ring (none was), and IOVDD and
  IOVSS have feed points at their bond pads.
- Route: a last antenna round with a 50% margin, then another router pass.
- GDS: the metal fill reaches the kit's density limits (checked on the GDS of signoff_first).
- The TDM output registers are listed as registers clocked apart for the shift mode's port skew.

Detailed route
--------------

Detailed route on 12 threads, 2,814 s for the stage:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26041.   (pass 0)
   [INFO DRT-0199]   Number of violations = 0.       (pass 4)
   [INFO ANT-0002] Found 235 net violations.
   [INFO GRT-0015] Inserted 488 diodes.
   [INFO GRT-0302] Inserted 11 jumpers for 8 nets.
   [INFO DRT-0199]   Number of violations = 6291.    (second pass, pass 0)
   [INFO DRT-0199]   Number of violations = 0.       (second pass)
   [INFO GRT-0015] Inserted 23 diodes.                (last round, 50% margin)
   [INFO DRT-0199]   Number of violations = 0.       (third pass)
   [INFO ANT-0002] Found 1 net violations.

Wire: 6.04 m on Metal2 to Metal5 (1.50, 1.99, 0.99 and 1.55 m). The detours are much as in
signoff_first: 451 nets across the middle rows with 257 mm of excess wire and 303 round the
flow-state macro with 154 mm (own query as above).

Sign-off
--------

``signoff run signoff/teal_arx.toml --only`` every check but drc, ``-j 9 --record`` (its
figures are in runs/signoff.csv, which that option writes), on the
GDS of commit 06d5f52 with the configuration of commit c5d3b46. In that configuration the
shift mode timed ``rst_n`` as a tester input, which made all 6,240 registers on its reset tree
port registers (port skew 1.413 ns) and gave recovery misses of -3.18 ns at the TDM shift
register. The shift mode now bounds ``rst_n`` by 16 ns from the pin as the mission mode bounds
it by 8 ns (the mission constraints are unchanged), and slack, clocks, sdc, constrained and
exceptions were run again on the same layout with that change (``--out
build/signoff_sdc2``). The table gives the second figures for those five checks. The run's own summary line:

.. code-block:: text

   SIGNOFF FAIL teal_arx (not signed off): 19 passed; failed: crossings, grid, routing, lvs, sdc;
   open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults,
   record; not run: drc

In the table, "items" marks a check whose items all pass and which failed only because a
pending row from signoff_first had nothing left to hold.

============ ======== ======================================================================
Check        Result   What it found
============ ======== ======================================================================
lock         pass
design       pass
size         pass
structure    pass     the two lockup latches listed under [[allow]]
equiv        pass     final netlist against the synthesised one (scan_en = 0)
bench        pass     17 of 17 items
coverage     pass
crossings    items    every item passes; failed only on its stale pending row, now removed
placement    pass
macros       pass
grid         items    every item passes, IOVDD and IOVSS fed at their bond pads; failed only
                      on the two stale pending rows, now removed
parasitics   pass
corners      pass
constrained  pass
exceptions   pass
sdc          items    every item passes, budgets from the clock pin; failed only on its stale
                      pending row, now removed
slack        open     setup -2.693 ns (slow, func); hold -0.600 ns (slow), -0.266 ns (fast),
                      func; scan_shift hold -3.682 ns, output setup -4.805 ns
clocks       open     clock-pin slew 391.0 ps at typical (11 pins); scan_shift packet port
                      registers 1.279 ns from the mean (limit 1.2)
electrical   open     182 slew and 110 load misses at slow
antenna      open     one net, ratio 236.5 against 200
routing      open     only top_layer (the 40 signal ports on their bond pads) and the two
                      stale pending rows, now removed; no short, no rule broken
power        pass     84.9 mW over the peak window, 67.4 mW of it in the core (R11)
ir           pass     0.46% on VDD, 0.43% on VSS
rtl          pass
gatesim      pass     24 of 24 items, synthesised and final netlists
lvs          items    26 of 27 items pass, no short; failed only on its stale pending row, now
                      removed
mutants      pass     the five survivors of signoff_first, each listed
drc          stopped  about two hours on this die; stopped before its verdict, see below
============ ======== ======================================================================

The kit's DRC deck, run by sign-off on the GDS of signoff_first (``--only drc``, 7,268 s on
three cores), failed only M2.j (global Metal2 density 35%), M2Fil.h (nine 800 um windows) and
M3Fil.h (five). The fill script was changed for this run and, on the unfilled stream of that
layout, the kit's density deck passed and a scratch deck with the kit's filler width and
spacing rules found nothing. Sign-off's drc run on this GDS (``--only drc --out build/drc_new``, three cores) was
started beside the other checks and stopped after 1 h 40 min, before its verdict, so that the
session could end with nothing running. Of its rule files, the density deck and four of the
six extra decks had ended with no marker, and the wells deck with 516 NW.b1 markers, all at
y = 1,292 um inside the middle-south bank row's SRAMs (in signoff_first the same markers lay
inside the SRAM black boxes and sign-off did not count them). The main deck (extra0), one
extra deck and the tiled deck had not ended, so the supply-pad straps in particular are
unchecked, and drc stays without a verdict for this GDS.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 4 chains          (2,447, 2,447, 2,446 and 2,446 flops, 0 wrong bits; 363 s)
   FOUR STATE PASS: 166515 output samples over 2700 core cycles, none unknown
   SIGNAL LAYERS PASS: 74623 routed signal nets, none above Metal5
   CURRENT DENSITY PASS

   rail   layer      kind  segments  worst mA  allowed mA  ratio
   VDD    Metal1     wire    350344    0.0897      0.2640  0.340
   VDD    Metal5     wire      7338    0.7110      2.6400  0.269
   VDD    TopVia1    via       7503    0.2715      0.8400  0.323
   VDD    TopMetal1  wire      7779    1.6263     19.8000  0.082
   VDD    TopVia2    via       1091    1.0426      6.0000  0.174
   VDD    TopMetal2  wire      7069    2.2038     21.1200  0.104
   VDD    pad        pad          6   13.5849    384.0000  0.035
   VSS    Metal1     wire    330940    0.0817      0.2640  0.309
   VSS    Metal5     wire      8011    0.6284      2.6400  0.238
   VSS    TopVia1    via       7889    0.2812      0.8400  0.335
   VSS    TopMetal1  wire      8341    3.2325     19.8000  0.163
   VSS    TopVia2    via       1204    1.1704      6.0000  0.195
   VSS    TopMetal2  wire      7326    2.9625     21.1200  0.140
   VSS    pad        pad          6   15.6174    214.4700  0.073

The floorplan and scan rule check failed two rules on the final database before a fix to the
check itself: it traced scan links and the clock gates' test input through buffers but not
through the delay cells that hold repair now adds (one link), and it counted only registers
hung directly on a gate's output, which after the clock-tree stage drives a tree (26 gates).
It now traces both, and passes every rule on the final database.

The current-density check at 1.25 times the workload's power judges the twelve supply pads'
straps for the first time (worst 0.073 of the allowance at ``u_pad_w14_vss``), and every rail
segment and via stays within 60% of the DC limit (worst 0.340, Metal1 on VDD). The clock trunks
carry at most 0.053 mA (ratio 0.22 on single vias of ``in_pkt_clk``). Before the check was
changed it failed on the 56 bond pads, which draw nothing and have no supply pin.

Worst paths
-----------

Setup at slow_1p08V_125C, func: -2.693 ns from ``u_core.u_pi_loop.ts[6]`` to
``u_pi_loop.delta[15]``:

.. code-block:: text

     6  359.7413    2.2563    1.8582    5.1179 ^ u_core.u_pi_loop.ts[6]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     3  314.8737    2.0462    2.7831    7.9010 v u_core.u_pi_loop._10072_/Y (sg13g2_inv_1)
     1  130.3280    2.1471    2.5017   10.4026 ^ u_core.u_pi_loop._13390_/Y (sg13g2_o21ai_1)
     1  105.9108    0.2317    0.8497   11.2524 ^ wire32799/X (sg13g2_buf_4)
                                       13.6114   data arrival time
                                      -2.6928   slack (VIOLATED)

(Fanout, capacitance in fF, slew and delay in ns.) A minimum-size flop and inverter drive
360 fF and 315 fF: nets of clock recovery on both sides of the flow-state macro. Worst slack by
group at slow: clk_core -2.693, clk_pkt +0.471 (``pkt_last``), clk_pkt_fwd +0.044
(``pkt_pause``), clk_tdm_fwd +2.193, clk_spi +6.757, clk_bit +4.104, asynchronous +0.179.

Hold at slow, func: -0.600 ns from ``u_playout.lane_word[94]`` into ``u_tdm_tx.shift_q[94]``
(25 endpoints). The flow's hold repair left the bit clock's registers out after its first try
spent 21 minutes on their two-corner misses of about 3 ns; one corner at a time they are
-0.27 to -0.60 ns, so they need a repair with one corner loaded.

Congestion map
--------------

Global-route overflow before repair in 240 um squares of the die, north up (73 after the
repair's reroutes, 74 at the end of the stage):

.. code-block:: text

     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   4   .
     .   .  10   2   .   .   .   .   .   .  54   .
     .   .   3   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .

Review findings in this run
---------------------------

- R11 (power window): sign-off's power check counted activity from 480,203 ns, the bench's
  ``peak_start_ns``, to the run's end at 1,223,710 ns, and read 84.9 mW in all, of which the
  pads take 17.5 mW; the IR analysis, which leaves the pads' own current out, totals
  67.4 mW (``Total power : 6.74e-02 W`` in its log). The static drop at that power is 0.46% on VDD
  (5.54 mV worst) and 0.43% on VSS against the 1.6% limit.
- R12 (grid reaching every SRAM supply pin): ``macros`` passed 15 of 15 items and ``grid`` 13
  of 13, with VDD, VSS, IOVDD and IOVSS fed.
- R15 (SRAM input hold): on the routed layout, timed in an own OpenSTA session with
  sign-off's extracted parasitics of this run (not a sign-off figure), the 1,304 SRAM data,
  address and control inputs have a worst hold slack of -0.110 ns at fast_1p32V_m40C (13
  negative) and +0.003 ns at slow_1p08V_125C (none negative), both at
  ``u_core.g_bank[0].u_bank.u_sram.u_macro/A_DIN[3]``; in signoff_first they were -0.131 ns (39)
  and -0.190 ns (5). Hold repair at global route took the rest of the need that the clock lead
  leaves.

Next steps
----------

- Setup and electrical: repair again after detailed routing, which needs an ECO round that runs
  to the end. A trial (not merged) got past RSZ-0074 by repairing with placement estimates for
  the changed nets while keeping the extracted values for the others, but its detailed route
  then stopped with DRT-1010 on wires read back from the database, and did not converge once
  those nets were unrouted. Repair at global route with margins for the router's detours is
  the other lever.
- Hold: repair the TDM shift register's inputs with one corner loaded, and let the flow's
  repair see the scan-data checks (the mission constraints disable them) so that shift paths
  are repaired.
- Clock-pin slew: the lockup latch's clock pin and ten others at typical.
- The flow's repair at global route leaves nets held by case analysis (``test_mode``) alone;
  release it there as the placement stage does.
