Eleventh whole run: the antenna margin round with the clock trunks wired again
==============================================================================

Run signoff_tenth showed that the antenna margin round clears the own process-order antenna
check, and that its router passes left two clock trunks with partial parasitics. This run builds
commit 3a6a1f0, whose margin round wires the three clock trunks again with the nets that it
touches, as the last round does. The layout picture is runs/signoff_eleventh.png.

It was built in ``BUILD=/var/cache/teal_arx_build/eleventh`` from run signoff_ninth's last-round
database (``trunks/teal_arx.odb``, copied; the synthesized netlist and the scan chain list
copied beside it for sign-off and the floorplan check), with ``make -o .../trunks/teal_arx.odb
margin gds`` in a snapshot of commit 3a6a1f0, and signed off from that snapshot. The stages up to
the last round are those of run signoff_ninth (flow of commit 0ab504b). Between the two commits
the flow differs only by the margin round (flow/antenna_margin.tcl, its make rule, and the GDS
stage reading its database); the rest of the change is the own antenna check.

The round
---------

.. code-block:: text

   antenna margin: 2373120 ratios read, 57 gate pins above 90% of a rule
   antenna margin: 757 router diodes numbered 1 to 757
   incremental: 53 nets touched, 53 wires removed
   margin: 3 trunks routed again: in_core_clk in_pkt_clk in_spi_sclk
   antenna margin: 2372828 ratios read, 0 gate pins above 90% of a rule
   margin: after setup slow worst met, 0 endpoints miss
   margin: after hold fast worst met, 0 endpoints miss
   margin: 57 diodes, after route violations 0 antenna nets 0, 0 gate pins still within the margin

The round took 2,130 s at eight threads, the GDS 225 s.

Sign-off
--------

``signoff run signoff/teal_arx.toml`` with every check but drc, ``-j 8 --record`` (``--out
build/signoff_eleventh``), and drc on its own (``--only drc -j 5``), both from the snapshot on
the final GDS. The first drc run (``--out build/drc_eleventh``) was stopped in its last deck
step; the second (``--out build/drc_eleventh2``) ran to the end.

============ ======== ======================================================================
Check        Result   What it found
============ ======== ======================================================================
lock         pass
design       pass
size         pass
structure    pass
equiv        pass
bench        pass     17 of 17 items; 27.4 s by its count
coverage     pass     98.6% of lines, 97.3% of branches
crossings    pass
placement    pass     80,255 cells, 57.9% of the core
macros       pass     15 of 15 items
grid         pass     11 of 11 items
parasitics   pass     every loaded net has its parasitics (two trunks failed in run
                      signoff_tenth)
corners      pass
constrained  pass
exceptions   pass     20 exceptions
sdc          pass
slack        pass     setup +0.053 ns at slow in func, hold +0.043 ns at fast, recovery
                      +0.169 ns and removal +0.154 ns at worst; every mode and corner met
clocks       pass     clock-pin slew 76.4 ps (limit 150); port skew 0.22 ns on the packet
                      port (limit 0.5) and 1.07 ns on SPI (limit 1.2)
electrical   pass     no slew, load or fanout miss in either mode at any corner
antenna      pass*    0 nets break an antenna rule
routing      open     only top_layer (the 40 signal ports on their bond pads)
power        pass     86.7 mW over the peak window (R11)
ir           pass     0.44% on VDD, 0.42% on VSS
rtl          pass
gatesim      pass     24 of 24 items
lvs          pass     231,306 instances, 76,523 nets and 40 ports compared
mutants      pass     27 of 30 and 19 of 20 caught; the same survivors as before
goals        pass
drc          pass     0 counted markers in 7,688 s, run on its own
============ ======== ======================================================================

\* antenna reports FAIL only because the snapshot's commit still carries the antenna row of
signoff/pending, which commit 84574c3 removed.

Setup fell from +0.073 ns in run signoff_ninth to +0.053 ns, on the clock recovery to sequencer
path that binds in both runs (``u_core.u_pi_loop.write_step[1]`` to
``u_core.u_rs_sequencer.fs_din_q[61]``); the core clock's trunk was wired again. Port timing at
slow in func: packet inputs +0.85 ns, ``pkt_pause`` +0.97 ns, TDM outputs +2.58 ns, SPI paths
+6.06 ns.

Own checks
----------

From the same snapshot on the final database: the floorplan and scan rules pass (none broken),
the scan shift passes on all four chains, the four-state run passes (166,515 output samples over
2,700 core cycles, none unknown), current density passes at 1.25 times the workload's power
(worst 0.367 of the allowance, Metal1 on VSS; TopVia1 0.308; pads 0.045; clock trunks 0.191),
and the signal layers pass (76,054 routed signal nets, none above Metal5). The process-order antenna check
(``make antenna-strict``, 4,749 s at four threads on a loaded machine) passes: no marker under
any of its 31 rules, where run signoff_ninth's GDS had three nets just over the rule.

``make handoff`` then wrote the ten views from the final database.

Review findings
---------------

- R11: the power check counted the workload's activity from ``peak_start_ns`` (355,203 ns) on,
  86.7 mW, of which 19.5 mW are the pads.
- R12: ``macros`` passed 15 of 15 items and ``grid`` 11 of 11, so every SRAM supply pin is
  reached by the grid.
- R15: hold at the SRAM data inputs passes at every corner; the worst hold path in func at slow
  ends at ``u_core.g_bank[6].u_bank.u_sram.u_macro/A_DIN[25]`` with +0.172 ns.

drc
---

drc ran on its own on this GDS (``--only drc -j 5 --out build/drc_eleventh2``, 7,688 s, beside
a flow run of twelve threads) and passes with no counted marker. The 699 markers where a bond
pad meets its I/O cell lie inside the kit's black boxes and are not counted.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7688 s
           note: not counted: 699 markers inside black boxes, where a bond pad meets its I/O
           cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
