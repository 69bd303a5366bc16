Third whole run: wire values fitted to sign-off, hold by corner and mode
========================================================================

Run signoff_second missed setup by 2.69 ns after routing, on nets that its repair at global
route had seen as fast. The routed wires of those nets lay mostly on Metal5, and the kit
flow's wire table gives Metal5 0.086 fF/um where sign-off's extraction of that layout gives
0.205. This run fits the flow's wire values to that extraction and carries the fixes for the
other misses of signoff_second. It was built with ``make route`` and ``make gds`` at commit
64be98f (flow) and judged by ``signoff run`` at commit 5c46052, then re-timed with the shift
mode's constraints of commit a090dd0 (below).

Changes
-------

- Wire values: ``scripts/fit_rc.py`` fits each routing layer's capacitance and resistance by
  least squares over the 59,649 routed signal nets of signoff_second against sign-off's SPEF
  (median error of a net's capacitance 12.5%), and writes ``flow/rc.tcl``, which every stage
  applies. Metal2 to Metal4 came out within 6% of the kit flow's capacitance and Metal5 at
  2.4 times it. Resistance fits 0.44 ohm/um on every layer and 20 ohm a via (the kit flow's
  table has 0.63 to 2.5 ohm/um and 2 ohm).
- Hold repair one corner or one mode at a time (``flow/hold.tcl``, after the clock-tree stage):
  the bit clock's registers at slow and then at fast, and the scan data pins in scan_shift.
- A buffer beside each clock gate, clock mux and clock inverter whose output net spans more
  than 60 um (30 of them, the packet clock's mux at 828 um).
- Lockup latches beside the flop whose clock they take.
- The middle bank rows 7.56 um apart. The wells deck on the GDS of signoff_second had 516
  NW.b1 markers across the two abutting rows. The gap removed them there, but the deck on this
  GDS found such markers at the frame buffer and inside the flow-state macro instead (see drc
  below).
- Shift-mode strobes of the forwarded clocks edge for edge.
- Legalization retries with a wider search; at global route two long-wire buffers in the
  channel between banks needed it (DPL-0036 stopped the stage once).

Flow
----

============================== =========================== ===========================
Stage                          signoff_second              signoff_third
============================== =========================== ===========================
Global route, before repair    -7.55 ns                    -11.28 ns
Global route, after repair     -0.47 ns, TNS -0.80 ns      -0.37 ns, TNS -2.42 ns
Overflow after the reroutes    74                          87
Design area at global route    2,697,446 um2 (57%)         2,705,209 um2 (57%)
Router violations              0                           0
Antenna nets after 3 rounds    1                           6
Routed setup, sign-off (slow)  -2.693 ns, 536 endpoints    -0.605 ns, 62 endpoints
============================== =========================== ===========================

The hold sessions, from the stage logs:

.. code-block:: text

   cts (two corners, bit clock left out)   476 endpoints   299 hold buffers
   hold_bit_slow                           -2.39 ns   335 endpoints   890 hold buffers
   hold_bit_fast                           -0.27 ns   176 endpoints   145 hold buffers
   hold_shift (33,038 other pins left out) -3.12 ns   512 endpoints   547 hold buffers
   global route (two corners)               31 endpoints    35 hold buffers

At slow the bit clock reaches its registers 5.35 ns after the core clock's pin against 2.95 ns
for the core tree (sign-off's mean arrivals), and the 890 delay cells are the price of that
difference on the paths from playout into the TDM shift register.

Stage times: place 268 s, cts 268 s and 135 s of hold sessions, global route 2,277 s,
detailed route 2,753 s (12 threads), GDS 254 s.

Sign-off
--------

``signoff run signoff/teal_arx.toml`` with every check but drc, ``-j 9 --record``
(``--out build/signoff_third``), and drc on its own (``--only drc``, three cores, below). Its
summary line:

.. code-block:: text

   SIGNOFF PARTIAL teal_arx (not signed off): 23 passed; open: routing, antenna, slack, clocks,
   electrical; not applicable: record; not run: frozen, drc, rebuilt, levels, faults

In the shift mode its hold misses were the packet port registers' D pins (-0.756 ns from
``pkt_last``), which no flop samples while ``scan_en`` is high, and 23 scan data pins. With the
D checks switched off in scan_shift, as func switches off SCD (commit a090dd0), and the TDM
shift register listed as clocked apart (one of its flops takes ``scan_in[2]`` and sat 1.35 ns
from the mean), slack, clocks, sdc, constrained, exceptions and electrical were run again on
the same layout (``--out build/signoff_sdc3``). The table gives those second figures, and
four figures of runs/signoff.csv (hold slack, timed endpoints, exceptions, excepted
endpoints) are taken from that second report.

============ ======== ======================================================================
Check        Result   What it found
============ ======== ======================================================================
lock         pass
design       pass
size         pass
structure    pass     the two lockup latches listed under [[allow]]
equiv        pass     final netlist against the synthesised one (scan_en = 0)
bench        pass     17 of 17 items; the runs took 45 s with the machine loaded
coverage     pass
crossings    pass
placement    pass
macros       pass
grid         pass
parasitics   pass
corners      pass
constrained  pass
exceptions   pass     20 exceptions
sdc          pass
slack        open     setup -0.605 ns at slow in func (62 endpoints); func hold passes at
                      every corner; scan_shift hold -0.259 ns at fast (23 scan data pins)
clocks       open     clock-pin slew 563.8 ps at typical (43 pins, flow-table entries);
                      port skew passes in both modes
electrical   open     125 slew and 12 load misses at slow, 4 load misses at typical
antenna      open     six nets, worst ratio 709.6 against 200
routing      open     only top_layer (the 40 signal ports on their bond pads)
power        pass     82.7 mW over the peak window, 67.9 mW of it in the core (R11)
ir           pass     0.42% on VDD, 0.43% on VSS
rtl          pass
gatesim      pass     24 of 24 items
lvs          pass     232,320 instances, 75,406 nets and 40 ports compared
mutants      pass     27 of 30 and 19 of 20 caught; the four survivors are equivalent at the
                      ports (specification, Verification)
goals        pass
drc          fail     543 markers in five rules, below
============ ======== ======================================================================

drc ran on its own on this GDS (``--only drc --out build/drc_third``, three cores, 8,415 s).
The GDS holds every shape and cell of the database, and of the kit's 863 rules five fail:

.. code-block:: text

   FAIL  drc          3 of 8 items passed, 8415 s
         fail rule/NW.b1: 132 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
         fail rule/Slt.c.TM1: 4 of 'Max. TopMetal1 width without requiring a slit = 30.00'
         fail rule/Slt.c.TM2: 6 of 'Max. TopMetal2 width without requiring a slit = 30.00'
         fail rule/TV2.a: 188 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 µm'
         fail rule/TV2.b: 213 of '5.24. TV2.b : Min. TopVia2 space: 1.06 µm'
         note: not counted: 699 markers inside black boxes, where a bond pad meets its I/O cell

- TV2.a, TV2.b and Slt.c lie on the supply pads' straps to the core ring, added in run
  signoff_second (whose drc was stopped before these decks ended). The straps are as wide as
  the pads' pins (34 to 68 um), where the kit wants a slit above 30 um, and their TopVia2 cuts
  are off the kit's 0.9 um size and 1.06 um spacing. They need fingers of at most 30 um and
  cuts drawn by the kit's via rule.
- The 132 counted NW.b1 markers lie at y = 832.8 um along the frame buffer's south edge, the
  side without a keep-out, where the macro's n-well meets the n-well of the cell row below it.
  That edge needs a gap of at least 1.8 um to the rows. The wells deck also found 388 markers
  inside the flow-state macro and the frame buffer, which sign-off does not count inside the
  black boxes; in signoff_second the same kind of markers lay across the two abutting middle
  rows.
- Every other rule file ended with no marker, the density deck among them.

Worst setup path, slow_1p08V_125C, func (-0.605 ns): clock recovery's write step into the
sequencer's flow-state write data, through single-strength cells on long wires that the
repair at global route left as they were:

.. code-block:: text

     6   43.6959    0.2882    0.5261    3.8784 ^ u_core.u_pi_loop.write_step[1]$_DFFE_PN0P_/Q
     4  183.6075    0.9446    0.8778    6.6524 v place18196/X (sg13g2_buf_1)
     1  110.6282    1.4615    1.2355    8.4031 ^ u_core.u_pi_loop._8725_/Y (sg13g2_a22oi_1)
     2   64.6011    1.0040    1.0556   10.5415 ^ u_core.u_rs_sequencer._13038_/Y (sg13g2_o21ai_1)
                    0.1001    0.0003   11.1722 v u_core.u_rs_sequencer.fs_din_q[60]$_DFFE_PN0P_/D
                                       -0.6051   slack (VIOLATED)

The clock-pin slew misses are new. The flow-table entries' registers are spread over the
west zone, and the leaf nets of their gated trees span up to 430 um with six loads on a
buf_16 (``clknet_4_15__leaf_u_core.u_flow_table.g_entry[6].gclk``). Routed with detours, those
leaf nets run 400 to 650 um, and one of them carries 0.41 pF to the clock pin that slews 564 ps,
against the limit of 150 ps. In signoff_second the worst was the lockup latch, which now sits
beside its clock's leaves.

Own checks
----------

.. code-block:: text

   SCAN SHIFT PASS: 4 chains          (2,447, 2,447, 2,446 and 2,446 flops, 0 wrong bits)
   FOUR STATE PASS: 166515 output samples over 2700 core cycles, none unknown
   SIGNAL LAYERS PASS: 74989 routed signal nets, none above Metal5
   CURRENT DENSITY PASS               (worst 0.345 of the allowance, Metal1 on VDD; pads 0.074)
   PASSED: 0 rules broken             (floorplan and scan rules, final database, utilization 56.7%)

Review findings in this run
---------------------------

- R11: the power check counted activity from 480,203 ns (``peak_start_ns``) to the run's end
  and read 82.7 mW; the IR analysis, without the pads, totals 67.9 mW, with a static drop of
  0.42% on VDD and 0.43% on VSS against 1.6%.
- R12: ``macros`` passed 15 of 15 items and ``grid`` 11 of 11.
- R15: sign-off's own hold report in func covers the 1,304 SRAM data, address and control
  inputs; their worst slack is +0.073 ns at slow, +0.039 ns at typical and +0.007 ns at fast,
  all at ``u_core.g_bank[2].u_bank.u_sram.u_macro/A_DIN[9]``.

ECO trial on this layout
------------------------

The ECO round of commit 7d0f96f (``flow/eco.tcl``, eight threads, about 32 minutes) was run on
this run's routed database in a folder of its own, and sign-off's slack, electrical and clocks
checks were run on its output (``--only slack,electrical,clocks``, from a copy of the checkout
whose build folder held that database). Its own extraction read the same figures as sign-off
before the round (-0.605 ns, 62 endpoints), and sign-off read what it predicted after it:

=============================== ====================== ======================
Figure                          signoff_third          after the ECO round
=============================== ====================== ======================
Setup, slow, func               -0.605 ns, 62, -14.87  -0.285 ns, 53, -7.08
Hold, func, every corner        met                    met
Slew / load misses, slow        125 / 12               22 / 7
Router violations               0                      0
Antenna nets                    6                      6
=============================== ====================== ======================

No GDS was built from it, so drc, lvs and the other checks have not seen it, and it is not the
layout of this run.

Not done
--------

- No repair after detailed routing in the GDS build; the ECO round above is a trial outside it.
- The shift hold margin of commit a090dd0 (0.35 ns) and the flow-table clock slew have not
  been through a run.
