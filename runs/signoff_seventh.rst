Seventh whole run: the closure round and repeatable synthesis built
===================================================================

Run signoff_sixth missed setup by 0.025 ns on ten bank data registers, four slew and load limits
and the antenna rule on the scan input pad's net. This run builds the repeatable synthesis
(commit 7b24528), the antenna rounds that stop when a round mends nothing (commit 29cd1fc), the
gate move for antennas that diodes cannot mend (commit ce96f79) and the closure round after the
ECO round (commits bc54b33 and fd28991). It was built with ``make gds``
(``BUILD=/var/cache/teal_arx_build/seventh``) in a snapshot of the checkout: synthesis to the ECO
round from commit ce96f79, then the checkout of commit fd28991 mirrored in, whose changes leave
every earlier stage's inputs as they were, so ``make`` went on at the closure round. The layout is
therefore the one that ``make gds`` builds at commit fd28991. It was signed off from that snapshot.
The layout picture is runs/signoff_seventh.png.

Changes
-------

- Synthesis sorts the design after each ``splitnets`` (commit 7b24528): 55,356 cells at first
  synthesis, 55,329 by sign-off's count.
- The router's antenna rounds end when a round leaves as many nets as the one before, and such a
  net's gate is then moved to free room near its driver (commits 29cd1fc and ce96f79).
- A closure round runs between the ECO round and the bit clock's hold round (``make closure``,
  flow/closure.tcl). It repairs setup first on the routed parasitics, then buffers drivers that
  miss a slew or load limit and weak drivers on the paths to the forwarded outputs, then repairs
  hold (run closure_trial).

Flow
----

=============================== ============================ ============================
Stage                           signoff_sixth                signoff_seventh
=============================== ============================ ============================
Global route, after repair      -0.74 ns, TNS -5.16 ns       -1.99 ns, TNS -12.69 ns
Overflow after the reroutes     63                           95
Design area at global route     2,730,590 um2 (58%)          2,725,189 um2 (58%)
ECO round, own extraction       -0.950 ns (14), -0.035 ns    -2.190 ns (14), met after
                                (10) after pass 1, -0.025    pass 1 and pass 2
                                ns (10) after pass 2
ECO round, slew and load misses 82 to 7 to 4                 95 to 4 to 3
Closure round                   not in the build             met before; 3 slew or load
                                                             misses and 2 weak forwarded
                                                             drivers to none in one round
Bit-clock hold stage            fast met before and after    fast met before and after
Last round, shift hold          fast -0.109 ns (16) to met   fast -0.213 ns (40) to met
Router violations               0                            0
Antenna nets left               1 (in_scan_in[0])            0
=============================== ============================ ============================

The global route's repair ended further from the target than in run signoff_sixth: the worst
paths ran through clock recovery's arithmetic, where cells of the smallest sizes drive long
wires (sg13g2_nand3_1 at 1.78 ns, sg13g2_o21ai_1 at 1.27 ns). The ECO round's buffers beside weak
drivers met them in its first pass. The new netlist's placement differs from run signoff_sixth's
throughout, so the two runs' paths are not the same paths.

Stage times: synthesis 105 s, place 462 s, cts 329 s and 151 s of hold sessions, global route
2,029 s, detailed route 4,136 s, ECO round 5,484 s in two passes (12 threads), closure round
988 s, bit-clock hold 919 s and last round 945 s (8 threads each), GDS 238 s. The global and
detailed routes shared the machine with run closure_trial (load about 19) and took 30% and 60%
longer than in run signoff_sixth. The bit-clock and last rounds each routed once, against three
antenna rounds each in run signoff_sixth.

Sign-off
--------

``signoff run signoff/teal_arx.toml`` with every check but drc, ``-j 10 --record`` (``--out
build/signoff_seventh``), and drc on its own (``--only drc -j 3 --out build/drc_seventh``), both
from the snapshot on the final GDS.

============ ======== ======================================================================
Check        Result   What it found
============ ======== ======================================================================
lock         pass
design       pass
size         pass
structure    pass     the two lockup latches listed under [[allow]]
equiv        pass     final netlist against the synthesised one (scan_en = 0)
bench        pass     17 of 17 items; 25.5 s by its count
coverage     pass     98.6% of lines, 97.3% of branches
crossings    pass
placement    pass     80,162 cells, 57.9% of the core
macros       pass     15 of 15 items
grid         pass     11 of 11 items
parasitics   pass
corners      pass
constrained  pass
exceptions   pass     20 exceptions
sdc          pass
slack        pass*    setup +0.110 ns at slow in func, hold +0.035 ns at fast, recovery
                      +0.168 ns and removal +0.170 ns at worst; every mode and corner met
clocks       pass     clock-pin slew 107.1 ps (limit 150); port skew 0.27 ns on the packet
                      port (limit 0.5) and 1.07 ns on SPI (limit 1.2)
electrical   open     one slew at slow in both modes: u_pad_s09_test_mode/p2c 1.662 ns
                      (limit 1.2); no load or fanout miss
antenna      pass*    0 nets break a rule
routing      open     only top_layer (the 40 signal ports on their bond pads)
power        pass     86.7 mW over the peak window (R11)
ir           pass     0.44% on VDD, 0.42% on VSS
rtl          pass
gatesim      pass     24 of 24 items
lvs          pass     26 of 26 items
mutants      pass     27 of 30 and 19 of 20 caught; the same survivors as before
goals        pass
drc          pass     0 counted markers in 7,249 s, run on its own
============ ======== ======================================================================

\* slack and antenna report FAIL only because their rows in signoff/pending, written for run
signoff_sixth, no longer match a failing item; the rows are removed.

What the new stages closed
--------------------------

Setup, the four slew and load misses and the pad net's antenna, all open after run
signoff_sixth, pass here. Setup slack at slow in func is +0.110 ns, on a path from the packet
FIFO to the parser's match register. The closure round found no setup miss on the ECO round's
database, since the ECO round met setup itself in this build, and it mended three slew or load
misses and two weak drivers to the forwarded outputs in one round:

.. code-block:: text

   closure: before setup slow worst met, 0 endpoints miss
   closure: before 3 nets miss a slew or load limit inside the pad ring
   closure: before 2 weak drivers on the paths to the forwarded outputs
   closure: after round 1 0 nets miss a slew or load limit inside the pad ring
   closure: after route violations 0 antenna nets 0

The scan input pad's net had no antenna miss in this placement. Another net did: the ECO round's
second pass could not mend the reset net net19181 of three packet port registers with diodes,
and the gate move then took the packet pause register, one of those loads, from beside its pad
(366.7, 442.3 um) to beside the net's driver (404.2, 1278.2 um). That mended the net, but it took
the register 836 um from its pad. A single-corner check of the ECO database then read 0.00 ns on
``pkt_pause`` at slow, because the register drove the long wire at a 0.94 ns slew, and no repair
times the forwarded outputs. The closure round now buffers such weak drivers (commit fd28991,
built here), and sign-off reads +0.657 ns on ``pkt_pause`` at slow and a packet port skew of
0.27 ns, with that register the latest. Commit 1750940, after this layout, moves a gate only
where it is a net's single load and a buffer, inverter or delay cell, so a later build will not
move a register. The move also showed that the router, given no report name, wrote its
congestion report over the previous antenna report; the move now names its own report.

What is still open
------------------

One slew miss: the test-mode input pad drives its core net at 1.662 ns at slow, against the
pad's limit of 1.2 ns, in both modes.

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_s09_test_mode/p2c 1.662 ns (at most 1.2)

Every round's slew and load repair passed over it, because it left out every pin of a pad cell
and not only their outside pins, whose loads sign-off holds to the tables' range. Commit d547258
keeps the core-side pins. On this run's final database its selection finds in_test_mode, which
the old one did not, but no layout has been built with it. The top-layer row of ``routing``
stays pending as a limit that misstates the requirement for a chip with bond pads.

Own checks
----------

From the same snapshot on the final database: the floorplan and scan rules pass (51 rules, none
broken), the scan shift passes on all four chains (9,803 flops), the four-state run passes
(166,515 output samples over 2,700 core cycles, none unknown), current density passes at 1.25
times the workload's power (worst 0.368 of the allowance, Metal1 on VSS; TopVia1 0.308; pads
0.045; clock trunks 0.190), and the signal layers pass (76,041 routed signal nets, none above
Metal5).

Review findings
---------------

- R11: the power check counted the workload from ``peak_start_ns`` (355,203 ns) over its 14
  frames of playout, 86.7 mW, of which 19.5 mW are the pads.
- R12: ``macros`` passed 15 of 15 items and ``grid`` 11 of 11, so every SRAM supply pin is
  reached by the grid.
- R15: hold at the SRAM data inputs passes at every corner; the worst hold path in func at slow
  ends at ``u_core.g_bank[6].u_bank.u_sram.u_macro/A_DIN[28]`` with +0.165 ns.

drc
---

drc ran on its own on this GDS (``--only drc -j 3 --out build/drc_seventh``, 7,249 s) and passes
with no counted marker, as on run signoff_sixth's GDS. The 699 markers where a bond pad meets its
I/O cell lie inside the kit's black boxes and are not counted.
