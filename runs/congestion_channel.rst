Routing channel beside the middle rows
======================================

The placement of the first congestion map was made again from the same netlist
(one lane, 51,231 cells before repair and 7,211 repair buffers after it) and
routed globally with the same overflow, and the congestion report was sorted by
place. Of its 17,244
overflow, 8,263 lie over the two middle bank rows, almost all of it vertical and
in gcells of capacity 0, 6,600 over the east pads and 600 over the west pads. The
router's guides cross the middle of the core 1,196 times (1,118 nets). About 230
of those crossings go straight over the banks, and about 130 leave the core,
cross the east or west pads (capacity 0) and run north-south beyond them.

The cause is the cut through the middle rows. There the banks block Metal1 to
Metal4 over 1,569 um and the rotated coefficient macro over 191 um, so north-south
nets have the 160 um west of the coefficient macro, the 160 um channel east of
it, the 40 um bank gap and the 30 um between core and east pads. Metal4 over a
bank is no help: its obstructions and supply pins cover it. At 17 tracks a
7.2 um gcell that is about 920 tracks for 1,118 nets. The channel east of the
coefficient macro held 1,231 cells, whose pins took its Metal2 tracks.

Fix
---

The part of that channel beside the middle rows (160 by 383 um) is now a
placement blockage, like the bank gaps, and ``scripts/check_floorplan.tcl``
checks every gap and this channel for a blockage and no cells
(``channel_02`` to ``channel_57``, ``channel_middle``). On the earlier
placement the new rule fails, as it must:

.. code-block:: text

   FAIL channel_middle: 160.0 um between the coefficient macro and the middle rows not blocked, 1231 cells inside

A first try also set a global-route adjustment of 0.15 on Metal2 and Metal3
inside the cell-free channels (``set_global_routing_region_adjustment``). The
router then reported 13,893,135 Metal2 and 44,453,968 Metal3 resources, while
the gcells in the channel kept a capacity of 16, and the overflow stayed at
16,982. That setting is not used.

Results
-------

Global route on Metal2 to Metal5 with the adjustments 0.65, 0.5, 0.15 and 0.15,
ten extra iterations, clock nets left out:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          402225        147861           36.76%             1 /  3 / 2238
   Metal3          703477        273640           38.90%             7 /  1 / 5699
   Metal4          991727        210908           21.27%             1 /  5 / 5182
   Metal5         1203229        246470           20.48%             5 /  1 / 2257
   Total          3300658        878879           26.63%            14 / 10 / 15376

============================== ========== ==========
Figure                         Before     After
============================== ========== ==========
Metal2 overflow                2,800      2,238
Metal3 overflow                5,708      5,699
Metal4 overflow                6,842      5,182
Metal5 overflow                1,894      2,257
Total overflow                 17,244     15,376
over the middle rows           8,263      6,803
over the east pads             6,600      6,191
over the west pads             600        1,608
clk_core setup WNS (slow)      -1.737 ns  -2.372 ns
clk_core setup TNS (slow)      -50.9 ns   -58.0 ns
hold WNS                       1.505 ns   1.940 ns
utilization (floorplan check)  55.5%      55.5%
global placement utilization   47.98%     48.82%
============================== ========== ==========

The overflow fell by 11%, but the channel itself is full (usage 17 for a
capacity of 16) and more nets now go round the west pads. The demand across
the cut must fall, which the next run takes up. Timing is at placement, with
ideal clocks. Detailed routing was not run.

.. image:: congestion_channel.png
