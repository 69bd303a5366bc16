First whole sign-off run
========================

``make signoff SIGNOFF_FLAGS=--record`` at commit 1c1b3d9 (flow) with the signal-layer check of
the commit after it: the databases of run route_crossing (exp7) up to the global route, then the
route stage, the GDS and ``signoff run signoff/teal_arx.toml -j 8 --record``, then the floorplan
rules on the final database and the own checks. The run was started from a copy of the checkout
outside the project folder, so sign-off found no locked files beside it and reported ``lock`` as
N/A; ``make ci`` on a clean clone of 345b7e9 ran the lock comparison and passed it.

Route stage
-----------

Global route of the clock-tree database: 75 overflow (table in route_crossing). Detailed route on
12 threads, 2,452 s for the stage:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24228.   (pass 0)
   [INFO DRT-0199]   Number of violations = 5292.    (pass 1)
   [INFO DRT-0199]   Number of violations = 0.       (pass 6)
   [INFO ANT-0002] Found 236 net violations.
   [INFO GRT-0015] Inserted 577 diodes.
   [INFO GRT-0302] Inserted 10 jumpers for 8 nets.
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO GRT-0015] Inserted 8 diodes.
   [INFO DRT-0199]   Number of violations = 7330.    (second pass, pass 0)
   [INFO DRT-0199]   Number of violations = 1.       (second pass, pass 21)
   [INFO ANT-0002] Found 18 net violations.

The first attempt of this stage placed the fillers before routing, and antenna repair then
stopped with ``DPL-0036`` (no room for its diodes); fillers now go in after the second pass.
Wire: 5.95 m on Metal2 to Metal5 (1.46, 1.94, 1.00 and 1.56 m), no signal wire or via above
Metal5 (own signal-layer check).

The ECO round (flow/eco.tcl) was run twice on this database, outside ``make signoff`` and on six
threads. Both times the extraction with the kit flow's rules and the two-corner timing ran
(worst setup -9.69 ns, 706 endpoints, TNS -813 ns), and ``repair_timing -setup`` stopped:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net net19542.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core.u_jb_writer._5500_/Y'
   and net 'u_core.u_jb_writer._1691_' at grid (1818000, 1810800): found route to 1 pins, expected 2

So the GDS was streamed from the routed database without repair.

Sign-off
--------

The run's checks, in the order they ended (drc still running when this record was first
written; its line below is updated when it ends):

============ ======== ======================================================================
Check        Result   What it found
============ ======== ======================================================================
lock         N/A      run from a copy outside the project folder (see above); passed in ``make ci``
design       pass
size         pass     55,495 synthesised cells
structure    pass     the two lockup latches listed under [[allow]]
equiv        pass     final netlist against the synthesised one (scan_en = 0)
rtl          pass
bench        pass     17 of 17 items
coverage     pass
mutants      pass
gatesim      pass     24 of 24 items, synthesised and final netlists
crossings    fail     the SPI chain's lead ends on a synchronizer's first stage (below)
placement    pass
macros       pass
grid         fail     IOVDD and IOVSS have no feed points
routing      fail     one Metal5 short, four pad-ring corner nets shorted to the supplies, 40
                      signal ports on TopMetal2 bond pads (top_layer)
antenna      fail     18 nets, worst ratio 367 against 200
lvs          fail     the same five shorts; every other item passes
drc          running  the kit's deck on the routed GDS (two of its rule files still running)
parasitics   pass     nominal extraction rules, max and min RC at 1.12 and 0.88 times
corners      pass
slack        fail     setup -11.374 ns (slow, func), hold -1.705 ns (slow), -0.600 ns (fast)
clocks       fail     SPI port-register skew 1.246 ns, TDM port registers in scan_shift, clock
                      slew 282.5 ps at typical
electrical   fail     568 slew and 189 capacitance misses at slow
sdc          fail     pad-port budgets against the mean arrival, not the pin edge
constrained  pass
exceptions   pass
power        pass     66.9 mW over the peak window (R11)
ir           pass     0.45% on VDD, 0.47% on VSS
goals        waits    judged at the end of the run, after drc
record       waits    --record writes runs/signoff.csv at the end of the run
============ ======== ======================================================================

Own checks
----------

The own checks ran on the final database with sign-off's workload power:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains          (2,447, 2,447, 2,446 and 2,446 flops, 0 wrong bits; 329 s)
   FOUR STATE PASS: 166515 output samples over 2700 core cycles, none unknown
   SIGNAL LAYERS PASS: 74171 routed signal nets, none above Metal5
   CURRENT DENSITY FAIL

   rail   layer      kind  segments  worst mA  allowed mA  ratio
   VDD    Metal1     wire    346531    0.1010      0.2640  0.383
   VDD    Metal5     wire      7338    0.6419      2.6400  0.243
   VDD    TopVia1    via       7503    0.2373      0.8400  0.283
   VDD    TopMetal1  wire      7777    2.1488     19.8000  0.109
   VDD    TopVia2    via       1089    1.8447      6.0000  0.307
   VDD    TopMetal2  wire      7024    6.3138     21.1200  0.299
   VDD    pad        pad          6   11.1275      0.0000    inf  u_pad_e02_vdd not joined
   VSS    Metal1     wire    326733    0.1144      0.2640  0.433
   VSS    TopVia1    via       7889    0.2785      0.8400  0.332
   VSS    pad        pad          6    9.2294      0.0000    inf  u_pad_e13_vss not joined

Every supply segment holds the derated limit; the miss is that no VDD or VSS wire of the grid
touches the supply pads' core pins, so the pad connections are not there to judge. The own IR
step, at the same power, read 0.57% and 0.77%. The clock trunks from the pads carry at most
0.038 mA (ratio 0.16), but parts of them were routed on Metal2 at 0.20 um instead of the
trunk rule's 1.2 um.

Worst paths
-----------

Setup at slow_1p08V_125C, func, as sign-off reports it: -11.374 ns from
``u_core.u_pi_loop.state[4]`` to ``u_core.u_pi_loop.low_a[1]``, 1,056 of 11,122 endpoints. The
same path in the flow's own session with the extraction of the ECO round (slow corner only):

.. code-block:: text

     5    0.273    1.726    1.367    6.740 ^ place19559/X (sg13g2_buf_1)
    13    0.180    1.225    1.707    8.447 v u_core.u_pi_loop._11877_/Y (sg13g2_nor2_1)
     4    0.269    1.777    1.950   10.397 ^ u_core.u_pi_loop._11878_/Y (sg13g2_inv_1)
     7    0.295    1.522    1.204   14.028 v place17298/X (sg13g2_buf_1)
     1    0.299    5.752    4.967   18.995 ^ u_core.u_pi_loop._12401_/Y (sg13g2_nor3_1)
                                    19.923   data arrival time
                                    -9.690   slack (VIOLATED)

(Fanout, capacitance in pF, slew, delay, time.) Small drivers carry 0.18 to 0.30 pF although
their pins lie within 300 um of each other, near the north end of the west zone: the routed
nets are far longer than the placement estimate that the clock-tree stage repaired against
(+0.08 ns there). No repair ran at or after global routing, so ``electrical`` reports the same
nets (568 slew and 189 capacitance misses at the slow corner, worst 6.8 ns and 580 fF). The next
run repairs at global route (now that it has 75 overflow, not 7,742) and again by ECO.

Hold: -1.71 ns at slow, -0.60 ns at fast (func), ``u_core.u_jb_writer.wr_data[10]`` and
``u_core.u_reset_ctrl.sweep_en`` to ``u_core.g_bank[1].u_bank.data_q``; in scan_shift -2.71 ns
on scan links from bank 3 to bank 1 (slow). The flow's hold repair ran in the two-corner
session of the clock-tree stage only.

Congestion map
--------------

Global-route overflow of the clock-tree database in 240 um squares of the die, north up (75 in
all; 50 at the east end of the middle rows beside the TDM pads, 21 in the west zone at
mid-height):

.. code-block:: text

     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   4   .
     .   .  12   .   .   .   .   .   .   .  50   .
     .   .   7   .   .   .   .   .   .   .   .   .
     .   .   2   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .
     .   .   .   .   .   .   .   .   .   .   .   .

Review findings in this run
---------------------------

- R11 (power window): sign-off's power check counted activity from 480,203 ns, the bench's
  ``peak_start_ns``, to the run's end at 1,223,710 ns, and read 66.9 mW (own tool line of the
  IR analysis: ``Total power : 6.69e-02 W``). The static drop at that power is 0.45% on VDD
  (5.41 mV worst) against the 1.6% limit, so about 0.56% at 1.25 times the power.
- R12 (grid reaching every SRAM supply pin): ``macros`` passed 15 of 15 items, among them
  that every macro reaches the grid, and ``grid`` passed its supply-pin and one-piece items for
  VDD and VSS; its two misses are the I/O supplies' feed points. The IR analysis found no
  unconnected SRAM supply pin.
- R15 (SRAM input hold): the SRAM clock pins were hung 0.64 to 0.75 ns ahead of their band
  registers at the clock-tree stage (build/teal_arx/cts/sram_clock.txt). On the routed layout,
  timed in an own OpenSTA session with sign-off's extracted parasitics (not a sign-off figure),
  1,304 SRAM data, address and control inputs have a worst hold slack of -0.131 ns at
  fast_1p32V_m40C (39 negative) and -0.190 ns at slow_1p08V_125C (5 negative), both at
  ``u_core.g_bank[0].u_bank.u_sram.u_macro/A_DIN[2]``; without the lead the review put the need
  at 0.36 ns (fast) and 1.01 ns (slow). The rest goes to hold repair in the ECO round.

Diagnoses and next steps
------------------------

- Timing and electrical: repair at global route with its parasitics, then the ECO round; the
  round's repair must not rest on restored guides (RSZ-0074).
- ``sdc``: the port budgets are written against the mean clock arrival at the registers
  (``at_mean_arrival``), but at the pads sign-off judges them against the pin edge, so after the
  tree every input window starts at the tree's insertion delay (2.1 ns on the packet port,
  2.4 ns on SPI, 2.9 to 3.0 ns on the scan ports). The pad ports' budgets go back to the clock
  itself (``-clock``), which the specification's budgets already allow for.
- ``crossings``: the SPI chain's lead ends on ``u_core.u_spi_slave.u_ack_sync.stage_q[0]``,
  whose output then also feeds the lockup latch into the core tree; the stitching must keep a
  synchronizer's first stage off the end of a lead as it already does at the chain's end.
- ``routing``: four shorts between the pad ring's corner nets (``IO_CORNER_NORTH_WEST_INST.*_RING``)
  and VDD, VSS, IOVDD and IOVSS, which the corner cells still carry after the ring's other nets
  were joined; one Metal5 short left by the router; and the 40 signal ports on their bond pads'
  TopMetal2, which the locked top layer counts (pending row).
- ``grid``: IOVDD and IOVSS have no feed points in power.sources.
- ``antenna``: 18 nets over the ratio after repair, 14 of them read buses into ``band_select``.
- The kit's DRC deck, run on the placed layout of an earlier trial, marked NW.b1 and M2.b where
  the two middle rows abut (774 and 2,579 markers), inside the SRAM black boxes, which
  sign-off does not count; a few micrometres between the middle rows would remove them.

.. image:: signoff_first.png
   :width: 480
