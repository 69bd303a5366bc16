Ninth whole run: the packet pause register's reset mended by repeaters, and antenna passes
==========================================================================================

Run signoff_eighth left one net over an antenna rule, the reset of the packet pause register: its
driver stands 824 um away, the router ran the wire as one 823 um piece of Metal2, and the diodes
beside the register joined it only on Metal3. This run builds commit 0ab504b, which gives a gate
that may not move repeaters every 250 um toward its driver. The layout picture is
runs/signoff_ninth.png.

It was built with ``make gds`` (``BUILD=/var/cache/teal_arx_build/ninth``) in a snapshot of
commit 45f6aa7, whose flow files equal those of commit 0ab504b. The stages to detailed routing
have the same scripts and inputs as run signoff_eighth's, and their databases were taken from
that run's build (the stamps differed only by the build folder's path). ``make`` ran from the
ECO round on. It was signed off from that snapshot.

Flow
----

=============================== ============================ ============================
Stage                           signoff_eighth               signoff_ninth
=============================== ============================ ============================
Global and detailed route       as recorded there            the same databases
ECO round, own extraction       -2.190 ns (14), met after    -2.190 ns (14), met after
                                pass 1 and pass 2            pass 1 and pass 2
ECO round, antenna rounds       23, 4, 1 nets in pass 1;     23, 4, 1 nets in pass 1;
                                net19181 left in pass 2      5, 3, 3 in pass 2, then
                                                             repeaters on 3 nets, 0 left
ECO round, slew and load misses 96 to 6 to 2                 96 to 6 to 2
Closure round                   2 slew or load misses and    2 slew or load misses and
                                1 weak forwarded driver      2 weak forwarded drivers
                                to none                      to none
Bit-clock hold stage            fast met before and after    fast met before and after
Last round, shift hold          fast -0.214 ns (40) to met   fast -0.214 ns (40) to met
Router violations               0                            0
Antenna nets left               1 (net19181)                 0
=============================== ============================ ============================

The ECO round's second pass counted the same three nets in two diode rounds running, and the
repeater step then took them:

.. code-block:: text

   incremental: antenna net net19181: 3 repeaters from u_core.u_pkt_rx.pkt_pause$_DFF_PN1_ over 854.3 um
   incremental: antenna net net23606: 4 repeaters from u_core.g_bank\[3\].u_bank._155_ over 1212.5 um
   incremental: antenna net net34541: 4 repeaters from u_core.g_bank\[5\].u_bank._158_ over 1046.8 um
   incremental: antenna round 4, 3 nets break a rule
   ...
   eco: after route violations 0 antenna nets 0

Stage times: ECO round 5,114 s in two passes (12 threads), closure round 909 s, bit-clock hold
845 s and last round 1,866 s (8 threads each), GDS 174 s.

Sign-off
--------

``signoff run signoff/teal_arx.toml`` with every check but drc, ``-j 10 --record`` (``--out
build/signoff_ninth``, 40 minutes), and drc on its own (``--only drc -j 3 --out
build/drc_ninth``), both from the snapshot on the final GDS.

============ ======== ======================================================================
Check        Result   What it found
============ ======== ======================================================================
lock         pass
design       pass
size         pass
structure    pass
equiv        pass
bench        pass     17 of 17 items; 25.0 s by its count
coverage     pass     98.6% of lines, 97.3% of branches
crossings    pass
placement    pass     80,171 cells, 57.9% of the core
macros       pass     15 of 15 items
grid         pass     11 of 11 items
parasitics   pass
corners      pass
constrained  pass
exceptions   pass     20 exceptions
sdc          pass
slack        pass     setup +0.073 ns at slow in func, hold +0.043 ns at fast, recovery
                      +0.170 ns and removal +0.154 ns at worst; every mode and corner met
clocks       pass     clock-pin slew 76.4 ps (limit 150); port skew 0.22 ns on the packet
                      port (limit 0.5) and 1.07 ns on SPI (limit 1.2)
electrical   pass     no slew, load or fanout miss in either mode at any corner
antenna      pass*    0 nets break an antenna rule
routing      open     only top_layer (the 40 signal ports on their bond pads)
power        pass     86.7 mW over the peak window (R11)
ir           pass     0.44% on VDD, 0.42% on VSS
rtl          pass
gatesim      pass     24 of 24 items
lvs          pass     26 of 26 items; 231,224 instances, 76,523 nets and 40 ports compared
mutants      pass     27 of 30 and 19 of 20 caught; the same survivors as before
goals        pass
drc          pass     0 counted markers in 6,958 s, run on its own
============ ======== ======================================================================

\* antenna reports FAIL only because its row in signoff/pending, written for run
signoff_eighth, no longer matches a failing item; the row is removed.

Port timing at slow in func: packet inputs +0.85 ns, ``pkt_pause`` +0.98 ns (+0.61 ns in run
signoff_eighth, before the repeaters on its register's reset), TDM outputs +2.58 ns, SPI paths
+6.06 ns.

Own checks
----------

From the same snapshot on the final database: the floorplan and scan rules pass (none broken),
the scan shift passes on all four chains (9,803 flops), the four-state run passes (166,515 output
samples over 2,700 core cycles, none unknown), current density passes at 1.25 times the
workload's power (worst 0.367 of the allowance, Metal1 on VSS; TopVia1 0.308; pads 0.045; clock
trunks 0.191), and the signal layers pass (76,054 routed signal nets, none above Metal5).

Review findings
---------------

- R11: the power check counted the workload's activity from ``peak_start_ns`` (355,203 ns) on,
  a window of 326.8 us, 86.7 mW, of which 19.5 mW are the pads.
- R12: ``macros`` passed 15 of 15 items and ``grid`` 11 of 11, so every SRAM supply pin is
  reached by the grid.
- R15: hold at the SRAM data inputs passes at every corner; the worst hold path in func at slow
  ends at ``u_core.g_bank[6].u_bank.u_sram.u_macro/A_DIN[25]`` with +0.173 ns.

``make handoff`` then wrote the ten views from the final database (four threads).

The own process-order antenna check (``antenna-strict``, commit df05b61, added after this
layout) ran on this GDS in 3,616 s at four threads and fails: three nets lie just over the rule
of 200 that the router's check passes (``signoff/pending``, row ``antenna_strict``):

.. code-block:: text

   Ant.b_Metal2 ratio 203.85 at gate 351.085 1631.945 um     hold31444 (net31230)
   Ant.b_Metal3 ratio 200.49 at gate 1349.130 1193.260 um    u_core.g_bank[1].u_bank.data_q[7] (u_core.bank_rdata[120])
   Ant.b_Metal4 ratio 200.21 at gate 759.405 713.500 um      u_core.u_reg_file._4768_ and _4834_ (u_core.u_reg_file._1313_)

The router's check reads 199.98, 198.05 and 199.46 on the same nets. The same three nets, and the
packet pause register's reset, are over the rule on the GDS of run signoff_eighth. The antenna
margin round of commit 3a0dd3b answers them (specification, Floorplan).

drc
---

drc ran on its own on this GDS (``--only drc -j 3 --out build/drc_ninth``, 6,958 s) and passes
with no counted marker. The 699 markers where a bond pad meets its I/O cell lie inside the kit's
black boxes and are not counted.
