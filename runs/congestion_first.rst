First congestion map
====================

The fifth placement (50,789 cells, 55.2% utilization) was routed globally on Metal2
to Metal5 with the adjustments 0.65, 0.5, 0.15 and 0.15, ten extra iterations and the
clock nets (no tree yet) left out. The router ended with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          402225        147276           36.62%             1 /  3 / 2800
   Metal3          703477        273097           38.82%             6 /  1 / 5708
   Metal4          991727        206806           20.85%             1 /  5 / 6842
   Metal5         1203229        243894           20.27%             4 /  1 / 1894
   Total          3300658        871073           26.39%            12 / 10 / 17244

Of the 17,244 overflow, 7,141 lie between the core edge and the pads, where the pad
cells leave no capacity, and 10,103 in the core. In the core the overflow gathers
over the two middle bank rows, from their west end to the east edge. Those rows
block Metal1 to Metal4 over 383 um of height and 1.61 mm of width, so every
north-south net between the two bands must pass the 40 um gap between the banks or
go round the west end, and Metal5 over the rows carries the SRAM stripes.

The floorplan is not revised yet. The candidates are a wider routing channel between
the banks of the middle rows, a gap between the two middle rows, and fewer Metal5
stripes over them. Average usage (26%) leaves room for either. Detailed routing and
the clock tree were not run.
