Eighth whole run: the pads' core-side pins repaired, and no register moved for an antenna
=========================================================================================

Run signoff_seventh missed one slew limit, at the test-mode pad's output to the core, because
every round's slew and load repair left out each pin of a pad cell. It also moved the packet
pause register 836 um from its pad to mend an antenna. This run builds commit d547258, which
keeps the pads' core-side pins in the repair, and commit 1750940, which moves a gate only where it
is its net's single load and a buffer, inverter or delay cell. The layout picture is
runs/signoff_eighth.png.

It was built with ``make gds`` (``BUILD=/var/cache/teal_arx_build/eighth``) in a snapshot of
commit 1ecafd7, which moves the shift-mode hold filter out of the routed rounds' file so that the
clock-tree stage no longer depends on them. The stages to detailed routing have the same scripts
and inputs as run signoff_seventh's: synthesis, floorplan, placement and the clock-tree stage
were run again and gave byte-equal databases, and the global and detailed routes, whose
scripts and input database are then equal too, were taken from run signoff_seventh's build (their
stamps differed only by the build folder's path). ``make`` ran from the ECO round on. It was
signed off from that snapshot.

Flow
----

=============================== ============================ ============================
Stage                           signoff_seventh              signoff_eighth
=============================== ============================ ============================
Global and detailed route       as recorded there            the same databases
ECO round, own extraction       -2.190 ns (14), met after    -2.190 ns (14), met after
                                pass 1 and pass 2            pass 1 and pass 2
ECO round, slew and load misses 95 to 4 to 3                 96 to 6 to 2
Closure round                   3 slew or load misses and    2 slew or load misses and
                                2 weak forwarded drivers     1 weak forwarded driver
                                to none                      to none
Bit-clock hold stage            fast met before and after    fast met before and after
Last round, shift hold          fast -0.213 ns (40) to met   fast -0.214 ns (40) to met
Router violations               0                            0
Antenna nets left               0                            1 (net19181)
=============================== ============================ ============================

Stage times: ECO round 4,260 s in two passes (12 threads), closure round 2,458 s, bit-clock
hold 1,352 s and last round 2,361 s (8 threads each), GDS 202 s. The closure and last rounds
each took three antenna rounds and shared the machine with trials of four threads.

Sign-off
--------

``signoff run signoff/teal_arx.toml`` with every check but drc, ``-j 10 --record`` (``--out
build/signoff_eighth``, 42 minutes), and drc on its own (``--only drc -j 3 --out
build/drc_eighth``), both from the snapshot on the final GDS.

============ ======== ======================================================================
Check        Result   What it found
============ ======== ======================================================================
lock         pass
design       pass
size         pass
structure    pass
equiv        pass
bench        pass     17 of 17 items; 24.9 s by its count
coverage     pass     98.6% of lines, 97.3% of branches
crossings    pass
placement    pass     80,187 cells, 57.9% of the core
macros       pass     15 of 15 items
grid         pass     11 of 11 items
parasitics   pass
corners      pass
constrained  pass
exceptions   pass     20 exceptions
sdc          pass
slack        pass     setup +0.072 ns at slow in func, hold +0.045 ns at fast, recovery
                      +0.170 ns and removal +0.154 ns at worst; every mode and corner met
clocks       pass     clock-pin slew 76.4 ps (limit 150); port skew 0.23 ns on the packet
                      port (limit 0.5) and 1.07 ns on SPI (limit 1.2)
electrical   pass*    no slew, load or fanout miss in either mode at any corner
antenna      fail     net19181 on Metal2 at the packet pause register's reset pin, ratio
                      506.86 against 200
routing      open     only top_layer (the 40 signal ports on their bond pads)
power        pass     86.7 mW over the peak window (R11)
ir           pass     0.44% on VDD, 0.42% on VSS
rtl          pass
gatesim      pass     24 of 24 items
lvs          pass     26 of 26 items
mutants      pass     27 of 30 and 19 of 20 caught; the same survivors as before
goals        pass
drc          pass     0 counted markers in 7,263 s, run on its own
============ ======== ======================================================================

\* electrical reports FAIL only because its row in signoff/pending, written for run
signoff_seventh, no longer matches a failing item; the row is removed.

What closed
-----------

The test-mode pad's core net, 1.662 ns at slow in run signoff_seventh, no longer misses: the ECO
round now counts 96 nets over a limit before its first pass where run signoff_seventh counted 95,
and sign-off finds no slew, load or fanout miss. The packet pause register stayed beside its pad,
and ``pkt_pause`` has +0.612 ns at slow against +0.657 ns in run signoff_seventh.

What opened
-----------

Every round left the reset net of the packet pause register with an antenna miss. The register
stands beside its pad, its driver, the placement buffer ``place19181``, 824 um away beside the
packet data registers, and the router ran the wire to the register as one 823 um piece of Metal2.
Ten diodes went in beside the register, but the router joined them to that piece only through
Metal3. In run signoff_seventh the gate move took the register to its driver. Commit 1750940
refuses that for a register, as intended, so nothing mended the net:

.. code-block:: text

   incremental: antenna round 3, 1 nets break a rule
   incremental: antenna net net19181 has 3 loads, left as it is
   fail nets: 1 nets break an antenna rule: net19181 on Metal2 at u_core.u_pkt_rx.pkt_pause$_DFF_PN1_/RESET_B (ratio 506.86, at most 200.00)

Commit 0ab504b, after this layout, gives such a gate repeaters every 250 um toward its driver,
which mended the net on this run's closure database (run antenna_repeater_trial).

The router also wrote one congestion report in each round under a name made of stray bytes, in
the snapshot's root folder, and once over the ECO round's third antenna report. The name is a
freed string that the router keeps from an earlier call. The files are not part of the layout.

Own checks
----------

From the same snapshot on the final database: the floorplan and scan rules pass (none broken),
the scan shift passes on all four chains (9,803 flops), the four-state run passes (166,515 output
samples over 2,700 core cycles, none unknown), current density passes at 1.25 times the
workload's power (worst 0.367 of the allowance, Metal1 on VSS; TopVia1 0.308; pads 0.045; clock
trunks 0.191), and the signal layers pass (76,043 routed signal nets, none above Metal5).

``make handoff`` then wrote the ten views from the final database in 249 s (four threads). Its
timing models read +0.07 ns of setup and +0.17 ns of hold at slow, and +0.04 ns of hold at fast,
on the flow's own extraction.

Review findings
---------------

- R11: the power check counted the workload's activity from ``peak_start_ns`` (355,203 ns) on,
  a window of 326.8 us, 86.7 mW, of which 19.5 mW are the pads.
- R12: ``macros`` passed 15 of 15 items and ``grid`` 11 of 11, so every SRAM supply pin is
  reached by the grid.
- R15: hold at the SRAM data inputs passes at every corner; the worst hold path in func at slow
  ends at ``u_core.g_bank[6].u_bank.u_sram.u_macro/A_DIN[25]`` with +0.166 ns.

drc
---

drc ran on its own on this GDS (``--only drc -j 3 --out build/drc_eighth``, 7,263 s) and passes
with no counted marker, as on run signoff_seventh's GDS. The 699 markers where a bond pad meets
its I/O cell lie inside the kit's black boxes and are not counted.
