Fourteenth run: the mended receiver laid out again
==================================================

The RTL of runs signoff_ninth to signoff_thirteenth (commit dee320e) broke the interface and the
specification in seven cases: the parser waited at every accepted header until clock recovery
had finished, a flow of more than 64 channels was stored as 64, one packet's loop update could
mix two LOOP words, the fill of a flow with no channels wrote a zero word into another flow's
channel, a frame that failed a check and was then cut counted twice, a datapath reset moved
``tdm_data`` off the falling edge of ``tdm_bclk``, and ``spi_cs_n`` rising with the last
falling SCLK edge raced the capture of the last word. The mends (commits 7c86184, af48727,
ed5006f, 3f12df1 and 65b4337) add registers and change paths in the parser, the writer, clock
recovery, the reset controller, the TDM and SPI units, so the layout is built again from the
RTL. This run is ``make gds`` on that RTL, in the working checkout with ``build`` linked to
``/var/cache/teal_arx_build/main``, with the flow of commit 3a6a1f0 unchanged and each stage at
its pinned thread count. Other work shared the machine: bench, coverage and mutant runs, one CI
run, and a second bench build.

Placement of the first mend
---------------------------

The first synthesis of the mended RTL (commit 90926f8 with ed5006f) gave 58,437 cells. Its
placement missed setup by far more than the frozen design's at the same point (run
synth_repeat, -1.246 ns and -8.7 ns), with three new path families, read from the placed
database at the slow corner with ideal clocks:

.. code-block:: text

   -1.870 12 u_core.u_jb_writer.decide_slot/Q -> u_core.u_jb_writer.early/D
   -1.562 12 u_core.u_jb_writer.decide_slot/Q -> u_core.u_jb_writer.late/D
   -0.439 31 u_core.u_jb_writer.head_slot/Q -> u_core.u_jb_writer.wr_data/D
   -0.333 105 u_core.u_jb_writer.head_slot/Q -> u_core.u_jb_writer.silence/D

The writer decided a waiting sample in one cycle through a 12-way select, the whole index
rebuilt from the timestamp and two 32-bit compares, and took the head of the queue through a
second 12-way select. Commit 3f12df1 splits the check into two register steps (the sample's
number in its packet, then its comparison with the window's edges taken against the timestamp,
the same 32-bit wrap as before) ahead of the original two-entry queue of checked samples, whose
head is fixed. The next placement showed the hand-over path from the queue's count through
``hdr_ready`` into the parser's read enable (-0.751 ns, 8 endpoints of ``i_q`` and 21 of
``sum_q``), so ``undecided`` and the IDLE decode of clock recovery now come from flops.

============================================ =========== =========== ==========
Placement (slow corner, ideal clocks)        WNS (ns)    TNS (ns)    Endpoints
============================================ =========== =========== ==========
commit dee320e (run synth_repeat)            -1.246      -8.7        not read
first mend, single-cycle check               -1.870      -77.2       about 400
two-step check and fixed head                -0.777      -24.2       not read
undecided and idle from flops                -0.635      -7.3        23
with the packet-reset delay (commit 65b4337) -1.114      not read    18
============================================ =========== =========== ==========

The paths left at placement are the slot map's read-back in ``reg_file`` (-0.6 to -1.4 ns from
one placement to the next, as before the mend) and the parser's state decode, which the flow's
repair against the global routes meets.

A first flow run on commit 3f12df1 built the trees (333 s), repaired against the global routes
(1,342 s, 32 overflow, +0.04 ns setup and hold) and was detail routing, at 4 violations in its
fourth pass after 50 minutes, when the packet-side reset's delay (commit 65b4337) changed the
RTL again, and it was stopped.

Stages on commit 65b4337
------------------------

=============== ========== ========== =====================================================
Stage           Threads    Seconds    Result
=============== ========== ========== =====================================================
synthesis       4          117        59,099 cells (55,356 before the mends)
place           4          452        setup -1.114 ns at slow with ideal clocks, 18 endpoints
cts             4          368        setup +0.05 ns and hold +0.05 ns after the repair
global          4          1,087      overflow 13 (95 in run signoff_ninth), setup +0.04 ns,
                                      hold +0.05 ns, 59% utilization
route           12         3,002      no router violation after two passes (6,486 -> 0 and,
                                      after antenna repair, 1,820 -> 0), 5 antenna nets
                                      left for the ECO round
eco             12         stopped    after 11 minutes, see below
=============== ========== ========== =====================================================

The detailed route ended as in run signoff_ninth (no router violation, antenna nets left to the
ECO round's repeaters), in 3,002 s against 3,067 s, with 13 overflow at global route against
95. The global-route picture is runs/signoff_fourteenth_global.png.

What was not run
----------------

The ECO round took 5,425 s in run signoff_twelfth and could not end within the working window,
so it was stopped after 11 minutes, to leave the machine to a last CI run. It and the closure,
bit-clock hold, last and antenna margin rounds, the GDS, ``signoff run`` and the own
checks have not run on the mended RTL. The sign-off figures in the README are still those of
run signoff_thirteenth, on the RTL of commit dee320e.
