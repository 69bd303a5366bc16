Lanes, sequencer and writer held at the west end of the bank rows (failed)
==========================================================================

After the channel beside the middle rows was blocked, 15,376 overflow remained,
and the channel itself was full. The demand across the middle rows came mostly
from where the placer had put the units that reach all eight banks. Their
registers stood over the middle of the bank rows rather than at their west end:

============ =============== ====================
Unit         median x (um)   median y (um)
============ =============== ====================
lane         1,996           759 (south band)
writer       1,956           1,988 (north band)
sequencer    1,580           1,152
playout      946             695
============ =============== ====================

Wire length alone does not see that the middle rows block the lower four
metals, so the lane read all four north banks, and the writer wrote all four
south banks, across them. On the first placement, sorted by the cells at
their ends, 349 of the 1,118 crossing nets ran between bank wrappers and the
read multiplexer, which the placer spread over both bands next to the middle
rows (drivers near y = 1,165 um, loads near y = 1,670 um, at the same x).

Fix
---

Before global placement the named cells of the lane, the sequencer and the
writer (2,613 cells, nearly all registers) were put in a placement region east of
the coefficient macro's halo, from the west end of the bank rows 440 um into the
bands and 400 um beyond the coefficient macro's ends. A first region, 120 um
beyond those ends, had 125,000 um2 free for 158,241 um2 of cells (GPL-0301).
With the region kept through legalization, 91 repair buffers and cells found no
site (DPL-0036), so it was removed after global placement. A rule in the
floorplan check for the region's box rejected the earlier placement (2,231 of
the 2,613 cells outside).

Results
-------

The global placer keeps every other cell out of a region (its fixed area rose
from 1.85 to 2.48 mm2), so the unnamed logic of the three units, most of their
cells, was pushed out of the box round the registers it serves, and the rest of
the design spread over the whole core:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          402225        171880           42.73%             1 /  4 / 5303
   Metal3          703477        341810           48.59%             7 /  1 / 10165
   Metal4          991727        276242           27.85%             1 /  9 / 9334
   Metal5         1203229        354707           29.48%             8 /  1 / 7117
   Total          3300658       1144639           34.68%            17 / 15 / 31919

=========================== ============ ============
Figure                      Channel run  This run
=========================== ============ ============
Total overflow              15,376       31,919
over the middle rows        6,803        10,597
in the west zone            752          5,583
global-route wire length    7.78 m       9.89 m
clk_core setup WNS (slow)   -2.372 ns    -4.829 ns
clk_core setup TNS (slow)   -58.0 ns     -510.6 ns
hold WNS                    1.940 ns     1.266 ns
=========================== ============ ============

The region is not used, and the flow stays at the channel run. Holding whole
units in place needs their combinational cells too, which the flat netlist
names only by number. Keeping each band's read multiplexer as its own module
in synthesis, so that the 4:1 selection happens in the band, would cut the
crossings at their source.

.. image:: congestion_hub.png
