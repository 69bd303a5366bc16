Crossing the middle bank rows: tie cells, clock halves, scan order and the floorplan
====================================================================================

The global route of the first clock-tree database (run route_global) left 7,742 overflow, and
its detailed route, started anyway, was not converging: 39,857 violations after the first pass,
still 10,635 after the fourteenth (six minutes a pass on 12 threads), when the session ended.
Each run below went from synthesis through placement and the clock trees to the global route
(flow/global_route.tcl, Metal2 to Metal5, adjustments 0.5, 0.5, 0.15, 0.15, twenty extra
iterations). A net crosses when it has pins both north and south of the middle rows
(y 1,247 to 1,630 um).

What the clock-tree database held
---------------------------------

Sorting its 895 crossing nets by driver: 201 clock nets, 418 nets of placement repair buffers,
114 nets with a scan input on them, and the rest logic. Three findings:

- Synthesis had left one tie cell of each kind for the whole design; ``sg13g2_tiehi`` drove
  3,711 pins and ``sg13g2_tielo`` 1,507, two nets spanning the core.
- The scan stitching walked 16 columns over the whole core, each from south to north, so the
  chains crossed the rows once a column (15 scan links across the rows).
- The tree builder's branch buffers in one band drove leaf buffers in the other: 201 of the
  tree's nets crossed the rows.

Runs
----

============== ===================================================== ======== ========= ===========
Run            Change                                                Crossing Overflow  Setup (ns)
============== ===================================================== ======== ========= ===========
route_global   first clock-tree database (commit b5be490)            895      7,742     +0.03
exp1           tie cell per load, scan by halves, core clock halves  808      6,832     +0.04
exp2, exp3     gap 120 / 200 um, region adjustments on the strips    810, 801 19,490,   +0.07, +0.03
                                                                              21,965
exp4           gap 120 um, coefficient channel 80 um                 810      6,691     +0.03
exp5           gap 200 um, coefficient channel 80 um                 801      3,873     +0.06
exp6           gap 200 um, coefficient macro in the south-west       not run  75        -0.05
exp7           gap 120 um, coefficient macro in the south-west       515      75        +0.08
============== ===================================================== ======== ========= ===========

Setup is the worst clk_core setup slack at the end of the clock-tree stage (placement
parasitics, slow_1p08V_125C at 5% OCV, both corners loaded). exp5 and exp7 ran on four threads
each beside another run, the others on eight.

exp1: with a tie cell per load (repair_tie_fanout at a separation of 2 um), the chains stitched
south of the middle first and north of it after (3 scan links across the rows, was 15), and the
core clock split between two root buffers, the tree's crossing nets fell from 201 to 121; the
halves' mean insertion delays were 3.017 and 3.037 ns. The rest were gated clocks of the flow
table, whose entry registers stood on both sides, and the bit clock's tree by the TDM pads. The
overflow fell only to 6,832: 5,230 of it over the east and west pads, horizontal, from nets
whose pins all lay east of x = 1,000 um (529 of the 808), for which the 40 um gap between the
banks was the only way through the rows short of the west zone.

exp2 and exp3 gave the strips without cells (the gap and the channel beside the coefficient
macro) their own Metal2 and Metal4 adjustments with ``set_global_routing_region_adjustment``.
The router then counted those layers at three times their tracks over the whole core:

.. code-block:: text

   Metal2     Vertical      1302465       4083834          -213.55%
   Metal4     Vertical      1314039       4526793          -244.49%

and the overflow tripled, so region adjustments were dropped. exp4 and exp5, without them,
showed that a wider gap helps (6,691 at 120 um, 3,873 at 200 um) while the west zone, which the
rotated coefficient macro narrowed to 139 um of cells and an 80 um channel at mid-height, stayed
full: (600, 1,200) and (400, 1,400) were the worst gcell areas in both.

exp6 and exp7 moved the coefficient macro to the south-west of the west zone, below the middle
rows, its pins still east toward the lanes; the west zone's whole width at mid-height is then
free of macros. Both routed with 75 overflow, against 3,873 and 6,691 with the macro at mid-height.
exp7 keeps the smaller gap, so the west zone stays 489 um wide, and it had the better setup
slack (+0.08 ns against -0.05 ns). Its crossing nets are 515, of which 24 are clock nets, and the
two halves' mean insertion delays are 2.992 ns (4,136 registers north) and 3.089 ns (2,122 south).

.. code-block:: text

   exp7, global route of the clock-tree database
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          612306        191079           31.21%             0 /  2 / 13
   Metal3          747090        266199           35.63%             2 /  0 / 13
   Metal4         1055544        138747           13.14%             0 /  5 / 33
   Metal5         1278194        227347           17.79%             3 /  0 / 16

Of its 75, 50 lie in the core, at the east end of the middle rows by the TDM pads and in the
west zone at mid-height, and 25 over the east pads.

Result
------

The flow takes exp7: a 120 um gap between the banks of each row, the coefficient macro rotated
in the south-west of the west zone, a tie cell per load, chains stitched by halves and the core
clock's tree in two halves. The floorplan rules checked in CI follow (the coefficient macro below
the middle rows, no macro in the west zone at their height). The flow's pre-route stages are
pinned to four threads, detailed routing and the ECO round to eight; exp7's databases are the
flow's from here on. The hold figure at this stage (-3.29 ns, at the bit clock's falling-edge
registers of ``tdm_tx``) is the two-corner artifact described in cts_first and is not repaired
here.

.. image:: route_crossing.png
   :width: 480
