Fourth whole run: clean grid straps, macro row halo, split clock leaves, ECO in the build
=========================================================================================

Run signoff_third failed drc on the supply pads' straps and along the frame buffer's south
edge, slewed 564 ps at flow-table clock pins, left six antenna nets and missed setup by
0.605 ns with no repair after detailed routing. This run carries the fixes and builds its GDS
from the ECO round. It was built with ``make gds`` at commit 30d785d on the RTL of commit
5b87759 (before the fix for forward ``ts_sync`` steps, which came after it), and its clock
trunks were then wired again by the stage of commit 80f7105 (below). The layout picture is
runs/signoff_fourth.png.

Changes
-------

- Supply-pad straps in fingers of at most 22 um, 5 um apart, with TopVia2 arrays that leave out
  the grid generator's own vias where a core strap meets the ring. A scratch rule script on the
  grid alone gave 188 TV2.a, 213 TV2.b and ten slit places on the old grid (the drc's counts)
  and none on the new one.
- Rows stop 2 um from every macro edge (``cut_rows`` halo), for NW.b1.
- Long clock leaf nets split: 99 leaf nets whose registers spanned over 200 um got 226
  sg13g2_buf_4, one per group cut at the widest gap.
- Shift-mode hold margin 0.1 ns. A first attempt at 0.35 ns put 10,481 delay buffers on the
  chains and still ended at -0.98 ns, so that run was stopped at global route.
- The ECO round is part of the GDS build, with up to three antenna rounds. A first build of it
  ended at -1.910 ns on 535 endpoints: its ``repair_design`` split nets whose only excess loads
  were antenna diodes, with sg13g2_buf_1 fanout buffers that then drove routed wires at 2.1 to
  2.2 ns. The round now takes out the fanout buffers it adds and bars sg13g2_buf_1 and buf_2.
- Clock trunks wired again after the round (``make trunks``). Sign-off of the round's output
  found the core clock's and the SPI clock's trunks open (``routing``, ``parasitics`` and
  ``lvs``), with no violation counted by the router, which had reworked their wires near its
  changes. Routed again from their global routes at eight threads, they end with no violation.

Flow
----

============================== =========================== ===========================
Stage                          signoff_third               signoff_fourth
============================== =========================== ===========================
Global route, before repair    -11.28 ns                   -9.53 ns
Global route, after repair     -0.37 ns, TNS -2.42 ns      -0.93 ns, TNS -6.04 ns
Overflow after the reroutes    87                          59
Design area at global route    2,705,209 um2 (57%)         2,714,939 um2 (57%)
ECO round, own extraction      not in the build            -0.687 ns (12) to -0.173 ns (17)
Slew / load misses, ECO round  not in the build            100 / 37 to 29 / 19
Router violations              0                           0
Antenna nets, flow's check     23 after routing            0 after the ECO round
============================== =========================== ===========================

Hold buffers: clock-tree stage 232, bit clock 948 at slow and 110 at fast, shift mode 940 (at
0.1 ns), global route 49, ECO round 12. Stage times: place 436 s, cts 307 s and 149 s of hold
sessions, global route 1,862 s, detailed route 3,289 s, ECO round 2,521 s (12 threads), trunks
about 9 minutes (8 threads), GDS 179 s. Other runs shared the machine throughout.

Sign-off
--------

``signoff run signoff/teal_arx.toml`` with every check but drc, ``-j 5 --record`` (``--out
build/signoff_fourth``), on the ECO round's GDS. After the trunks were wired again, the checks
that their wires can move (routing, parasitics, lvs, antenna, slack, clocks, electrical,
placement, structure, equiv) ran again on the final GDS (``--out build/signoff_tp``). drc ran
on its own on each layout (three cores). The table gives the final layout's figures where
both exist.

============ ======== ======================================================================
Check        Result   What it found (final layout where it was run again)
============ ======== ======================================================================
lock         pass
design       pass
size         pass
structure    pass     the two lockup latches listed under [[allow]]
equiv        pass     final netlist against the synthesised one (scan_en = 0)
bench        pass     17 of 17 items
coverage     pass
crossings    pass
placement    pass
macros       pass     15 of 15 items
grid         pass     11 of 11 items
parasitics   pass     on the final layout; on the ECO round's output the two broken trunks
                      had partial parasitics
corners      pass
constrained  pass
exceptions   pass     20 exceptions
sdc          pass
slack        open     setup -0.173 ns at slow in func (9 endpoints, TNS -0.84 ns), recovery
                      -0.088 ns (8); func hold passes at every corner; scan_shift hold
                      -0.199 ns at fast (16 scan data pins)
clocks       open     clock-pin slew 219.5 ps at typical (19 pins, flow-table entries); port
                      skew passes in both modes
electrical   open     12 slew misses at slow, all SRAM data inputs (0.613 ns against 0.595),
                      and 2 load misses at slow; none at typical or fast
antenna      pass     no net over the ratio (the pending row from signoff_third is removed)
routing      open     on the final layout only top_layer (the 40 signal ports on their bond
                      pads); on the ECO round's output also two open trunks with four rule
                      markers on their wires
power        pass     86.1 mW over the peak window, 67.9 mW of it in the core (R11)
ir           pass     0.44% on VDD, 0.45% on VSS
rtl          pass
gatesim      pass     24 of 24 items
lvs          pass     26 of 26 items on the final layout; on the ECO round's output the two
                      trunks were open
mutants      pass     27 of 30 and 19 of 20 caught; the same four survivors, equivalent at
                      the ports (specification, Verification)
goals        pass
drc          fail     650 markers on the first ECO build: NW.b1 132, 516 off-grid strap
                      shapes and two on the broken trunks, below
============ ======== ======================================================================

Worst setup path, slow_1p08V_125C, func (-0.173 ns): clock recovery's timestamp register drives
288 fF and an inverter 284 fF, routed far beyond their placement estimate:

.. code-block:: text

    11  288.1848    1.8139    1.5247    4.5132 ^ u_core.u_pi_loop.ts_last[9]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     4  283.7061    1.7809    2.3956    6.9088 v u_core.u_pi_loop._9170_/Y (sg13g2_inv_1)
     1  116.3692    1.5108    1.1715    9.9326 ^ u_core.u_pi_loop._12267_/Y (sg13g2_a22oi_1)
                    0.1869    0.0002   10.6418 v u_core.u_pi_loop.low_a[13]$_DFFE_PP_/D
                                       -0.1726   slack (VIOLATED)

The recovery misses (-0.088 ns, 8 endpoints) run from the datapath reset register through
three hold delay cells (1.9 ns) and a buffer chain to the writer's scrub registers.

The clock-pin slew misses (219.5 ps at 19 flow-table pins) lie on leaf nets that the split left
whole, because it skipped every leaf net that carries one of the tree builder's dummy loads, and
one flow-table leaf buffer stands 340 um south of its seven registers. The shift-mode hold
misses (-0.199 ns at fast) come from the routed tree, which reaches neighbouring registers of
clock recovery up to 0.5 ns apart, while the shift mode was repaired for hold on placement
estimates alone.

drc ran on its own (three cores) on the GDS of the first ECO build, which has the same grid,
placement and trunk breaks as the ECO round's output (``--only drc --out build/drc_eco1``,
9,248 s), and was started on the ECO round's and on the final GDS, which had not ended when
this record was written. Its verdict, 650 counted markers in six rules:

.. code-block:: text

   OPEN  drc          3 of 9 items passed, 9248 s
         fail rule/M2.d: 1 of 'Min. Metal2 area (µm²) = 0.144' at (370.56, 1237.74)
         fail rule/M4.d: 1 of 'Min. Metal4 area (µm²) = 0.144' at (696.48, 687.96)
         fail rule/NW.b1: 132 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2212.40, 832.81) ...
         fail rule/topmetal1_drw_Offgrid: 8 of '3.1 topmetal1_drw_Offgrid: ...' at (2466.07, 347.04) ...
         fail rule/topmetal2_drw_Offgrid: 28 of '3.1 topmetal2_drw_Offgrid: ...' at (1035.83, 296.50) ...
         fail rule/topvia2_drw_Offgrid: 480 of '3.1 topvia2_drw_Offgrid: ...' at (2500.90, 345.51) ...
         note: not counted: 699 markers inside black boxes, where a bond pad meets its I/O cell

By deck:

.. code-block:: text

   back    Pad.fR_* 699 (inside the pads, not counted), topvia2_drw_Offgrid 480,
           topmetal1_drw_Offgrid 8, topmetal2_drw_Offgrid 28
   wells   NW.b1 520, of which 388 inside the flow-state macro and the frame buffer (not
           counted) and 132 at y = 832.8 um along the frame buffer's south edge
   extra5  M2.d 1 and M4.d 1, on the two trunks that the ECO round broke
   front, density, extra0 to extra4: no marker

- TV2.a, TV2.b and Slt.c are gone from the supply-pad straps. Their finger edges and TopVia2
  array centres were drawn at 1 nm, off the kit's 5 nm grid, which the back deck marks
  (commit c8a36d4 puts them on the grid).
- The row halo of 2 um left the nearest row 2.035 um below the frame buffer, and the cells'
  n-well reaches 0.39 um past their row, so 1.645 um of gap remained against the kit's 1.8 um
  (commit c8a36d4 keeps rows 2.5 um away).
- The two minimum-area markers lie on the broken trunks, whose wiring the trunks stage
  replaces; the final layout's own drc has not been read.

Own checks
----------

On the ECO round's database and again on the final one (trunks wired again), with the power
check's instance power; both gave the same lines:

.. code-block:: text

   SCAN SHIFT PASS: 4 chains
   FOUR STATE PASS: 166515 output samples over 2700 core cycles, none unknown
   SIGNAL LAYERS PASS: 75685 routed signal nets, none above Metal5
   CURRENT DENSITY PASS               (worst 0.348 of the allowance, Metal1 on VDD; pads 0.045)
   PASSED: 0 rules broken             (floorplan and scan rules, final database)

Review findings in this run
---------------------------

- R11: the power check counted activity from 480,203 ns (``peak_start_ns``) to the run's end
  and read 86.1 mW; the IR analysis, without the pads, totals 67.9 mW, with a static drop of
  0.44% on VDD and 0.45% on VSS against 1.6%.
- R12: ``macros`` passed 15 of 15 items and ``grid`` 11 of 11.
- R15: in sign-off's hold report for func at fast, the core clock's worst hold path ends at an
  SRAM data input, +0.020 ns at ``u_core.g_bank[7].u_bank.u_sram.u_macro/A_DIN[19]``.
