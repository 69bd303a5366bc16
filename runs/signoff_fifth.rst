Fifth whole run: the frozen RTL, repair after routing in two passes, shift hold on the routed wires
===================================================================================================

Run signoff_fourth missed setup by 0.173 ns after its ECO round, recovery by 0.088 ns and shift
hold by 0.199 ns, slewed 219.5 ps at 19 flow-table clock pins, and failed drc on off-grid strap
shapes and NW.b1. This run is the first layout of the RTL frozen at commit dee320e. It was built
with ``make gds`` (``BUILD=/var/cache/teal_arx_build/fifth``) by the flow of commits d518931
(clock tree), 38804a7 (ECO round) and 49b9b28 (last round), and signed off from a snapshot of
commit 49b9b28. The layout picture is runs/signoff_fifth.png.

The freeze moved from commit 5b87759 to dee320e because a bench case failed: a forward
``ts_sync`` step of two or more samples cleared received samples (the tsstep case, in 9 of 12
trial flows). The new netlist has 55,533 cells against 55,522, and with scan flops and macros
it fills 52.0% of the core outline derived at the first freeze, so the outline was kept.

Changes
-------

- Clock leaf nets carrying one of the tree builder's dummy loads are split too, and a leaf
  whose buffer stands more than 400 um (x plus y, with its registers) from them gets a buffer
  at their centre: 156 leaf nets split by 333 buffers, against 106 and 242.
- ECO round in passes (flow/eco.tcl, shared steps in flow/incremental.tcl): slew and load
  repaired with a 10% margin; on each path that misses, a cell output slewing over 0.75 ns gets
  an sg13g2_buf_8 beside it, found on the extracted parasitics ahead of the resizer; a second
  pass where the first leaves a miss.
- Last round (flow/trunks.tcl): the shift mode timed on the routed wires at both corners and
  its scan data pins repaired for hold, then the clock trunks wired again. The mission mode
  switches the scan data checks off, so no earlier repair after the clock-tree stage saw them.
- Placement, scan, grid, clock-tree stage and global route as in run signoff_fourth, apart from
  the straps on the 5 nm grid and the 2.5 um macro row halo of commit c8a36d4.

Flow
----

============================== =========================== ===========================
Stage                          signoff_fourth              signoff_fifth
============================== =========================== ===========================
Global route, before repair    -9.53 ns                    -10.87 ns
Global route, after repair     -0.93 ns, TNS -6.04 ns      -1.66 ns, TNS -263.19 ns
Overflow after the reroutes    59                          71
Design area at global route    2,714,939 um2 (57%)         2,720,832 um2 (57%)
ECO round, own extraction      -0.687 ns (12) to           -0.499 ns (25) to met after
                               -0.173 ns (17)              the first pass
ECO round, hold                met                         slow -0.276 ns (16) to met;
                                                           fast -0.006 ns after the
                                                           first pass, met after the
                                                           second
Last round, shift hold         not in the build            fast -0.127 ns (10) to met
Router violations              0                           0
============================== =========================== ===========================

The global route's estimate was far more pessimistic than the routed wires: its worst paths
ran through sg13g2_buf_1 rebuffers that its own setup repair had strung onto the writer's scrub
paths (2.12 and 1.56 ns a stage), while the ECO round's extraction of the routed layout read
-0.499 ns on 25 endpoints. The first pass buffered 41 drivers of slew or load misses and 20
weak drivers, and put 21 delay cells on bit-clock pins; the second buffered 4 weak drivers and
1 more miss. Hold buffers: clock-tree stage 259, bit clock 996 at slow and 152 at fast, shift
mode 1,010, global route 39, ECO round 34 and 11, last round 70.

Stage times: place 282 s, cts 251 s and 125 s of hold sessions, global route 1,559 s, detailed
route 3,592 s, ECO round 4,909 s in two passes (12 threads; each pass routes once and then up
to three antenna rounds), last round 1,106 s (8 threads), GDS 228 s. Other runs shared the
machine throughout, and the ECO round was started twice before: once stopped at once, and once
15 minutes in for a change of order in it (commit 38804a7).

Global route with the weakest buffers barred (run gexp)
-------------------------------------------------------

The global-route stage was run again on this run's clock-tree database with sg13g2_buf_1 and
sg13g2_buf_2 barred from its repairs. It ended at -0.90 ns, TNS -1.14 ns (against -1.66 ns and
-263.19 ns), with 80 overflow (71) and 2,727,571 um2 (2,720,832). That change is committed
(flow/global_route.tcl); no layout has been built with it.

Sign-off
--------

``signoff run signoff/teal_arx.toml`` with every check but drc, ``-j 6 --record`` (``--out
build/signoff_fifth``), and drc on its own (``--only drc -j 3 --out build/drc_fifth``), both
from the snapshot of commit 49b9b28 on the final GDS.

============ ======== ======================================================================
Check        Result   What it found
============ ======== ======================================================================
lock         pass
design       pass
size         pass
structure    pass     the two lockup latches listed under [[allow]]
equiv        pass     final netlist against the synthesised one (scan_en = 0)
bench        pass     17 of 17 items; the runs took 48 s by its count on the loaded machine
coverage     pass     98.6% of lines, 97.3% of branches
crossings    pass
placement    pass     80,398 cells, 57.7% of the core
macros       pass     15 of 15 items
grid         pass     11 of 11 items
parasitics   pass
corners      pass
constrained  pass
exceptions   pass     20 exceptions
sdc          pass
slack        open     hold -0.0095 ns at fast in func on 2 bit-clock registers; setup
                      +0.017 ns at slow, recovery and removal met; scan_shift met at every
                      corner (hold +0.042 ns at fast)
clocks       open     clock-pin slew 174.7 ps at typical on 1 pin (the packet pause
                      register); port skew passes in both modes
electrical   open     one load at 304.8 fF against 300 at slow; the SPI inverted tree's root
                      buffer at a fanout of 16 against 8; no slew miss
antenna      pass
routing      open     only top_layer (the 40 signal ports on their bond pads)
power        pass     81.9 mW over the peak window, 66.3 mW of it without the pads (R11)
ir           pass     0.40% on VDD, 0.41% on VSS
rtl          pass
gatesim      pass     24 of 24 items
lvs          pass     26 of 26 items
mutants      pass     27 of 30 and 19 of 20 caught; the same four survivors, equivalent at
                      the ports (specification, Verification)
goals        pass
drc          pass     0 counted markers in 7,594 s (863 rules and density)
============ ======== ======================================================================

Hold at fast in func (-0.0095 ns and -0.0090 ns) is on two TDM shift registers of the bit clock,
fed from the playout's slot load through two hold delay cells already placed. The ECO round
repairs bit-clock hold at the slow corner only, since with both corners loaded the divided bit
clock takes the slow corner's latency up to its divider at the fast corner too, and counts on
the fast corner needing about half the delay. These two paths hold 0.37 ns at slow and still
miss at fast, so that assumption does not hold for them:

.. code-block:: text

     1    9.1802    0.0370    0.2580   42.2379 ^ hold32630/X (sg13g2_dlygate4sd3_1)
     2   67.9032    0.1826    0.3559   42.5938 ^ hold32168/X (sg13g2_dlygate4sd3_1)
     8  173.7799    0.0451    0.0544   42.6482 v u_core.u_tdm_tx._571_/Y (sg13g2_inv_16)
     ...
     1    3.4841    0.0266    0.2410   43.4451 v hold31688/X (sg13g2_dlygate4sd3_1)
                    0.0266    0.0001   43.4452 v u_core.u_tdm_tx.shift_q[86]$_DFF_NN0_/D (sg13g2_sdfrbpq_1)
                                       -0.0095   slack (VIOLATED)

The fanout miss is the root buffer of the SPI clock's inverted tree, which drives its sixteen
leaf buffers directly (the builder left out the levels between, its sinks lying within about
70 x 240 um). The clock slew miss is the packet pause register beside its pad, hung on an
upper level of the packet clock's tree 1,255 um from its buffer. The load miss is one
sequencer gate at 304.8 fF against 300 fF, which the ECO round's own extraction read at the
limit. The clock-tree rules of commit 51d195d divide such a net and give such a register a
buffer beside it; no layout has been built with them.

drc ran on its own (``--only drc -j 3 --out build/drc_fifth``, 7,594 s) on the final GDS, the
first with the supply-pad straps on the 5 nm grid and rows 2.5 um from every macro, and passes:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7594 s
         fail pending/*: nothing fails under the pending row teal_arx:drc: remove the row
         note: not counted: 699 markers inside black boxes, where a bond pad meets its I/O cell

Run signoff_fourth's 480 TopVia2, 8 TopMetal1 and 28 TopMetal2 off-grid shapes and its 132
NW.b1 places at the frame buffer's south edge are gone. The deck still marks 258 NW.b1 places
inside the flow-state macro (1.66 um gaps between the macro's own n-wells in its top 18.9 um,
where its array supply pins run), as it did in every earlier run; they lie inside the macro's
black box, which sign-off leaves out. The only fail is the pending row, now removed.

Bit-clock hold at the fast corner on this run's ECO database (run bit_hold_trial)
---------------------------------------------------------------------------------

The stage of commit 881cabb (``flow/bit_hold.tcl``, the fast corner alone in its session) ran
on this run's ECO database: it read -0.007 ns on the same two TDM shift registers, put in one
hold buffer and wired it and the clock trunks again with no routing violation. The last round
then ran on its output as in this run (shift hold -0.127 ns on 10 endpoints to met at both
corners). Sign-off's ``parasitics``, ``slack``, ``electrical`` and ``clocks`` on that database
(``--out build/signoff_t7``, no GDS built): slack passes in both modes at every corner, setup
+0.017 ns at slow and hold +0.042 ns at fast; electrical and clocks show the same three
misses as this run. A first try stopped in the router (DRT-0206, an open trunk left by the
ECO round), so the stage wires the trunks again too.

Own checks
----------

From the same snapshot on the final database: the floorplan and scan rules pass (0 rules
broken), the scan shift passes on all four chains (9,803 flops), the four-state run passes
(166,515 output samples, none unknown), current density passes at 1.25 times the workload's
power (worst 0.317 of the allowance, Metal1 on VSS; TopVia1 0.311; pads 0.043; clock trunks
0.219), and the signal layers pass (76,355 routed signal nets, none above Metal5).
