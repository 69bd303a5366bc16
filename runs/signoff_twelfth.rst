Twelfth run: make signoff from a clean clone
============================================

Runs signoff_ninth and signoff_eleventh were each built from databases copied out of the run
before them, so no single run had yet taken the flow from the RTL to the GDS in one go. This run
does that. It is ``make signoff`` in a clean clone of commit b5300d1, whose flow files equal
those of commit 3a6a1f0, with ``build`` linked to an empty folder
(``/var/cache/teal_arx_build/twelfth``) and every stage at its pinned thread count. Other work
shared the machine: drc of run signoff_eleventh (five threads) until the ECO round, and one CI
run during the ECO round.

Every stage database equals, byte for byte, the database of the same stage in the runs it
replaces: synthesis to the last round those of run signoff_ninth's build, and the antenna
margin round that of run signoff_eleventh. The flow therefore repeats exactly at its thread
counts, and runs signoff_ninth and signoff_eleventh are what the flow builds from the RTL.

Stages
------

=============== ========== ========== =====================================================
Stage           Threads    Seconds    Database (MD5, first eight digits)
=============== ========== ========== =====================================================
synthesis       4          90         netlist c36207c2, as in runs signoff_ninth and
                                      signoff_eleventh
place           4          308        f2aaa6a4, as in run signoff_ninth
cts             4          262        ed1a1be6, as in run signoff_ninth (hold sessions 161 s)
global          4          2,072      9ddf5a7f, as in run signoff_ninth
route           12         3,067      7243aedb, as in run signoff_ninth
eco             12         5,425      31cd3f3c, as in run signoff_ninth
closure         8          721        0dd67b05, as in run signoff_ninth
bit_hold        8          822        599e8b1f, as in run signoff_ninth
trunks          8          1,456      5f52d8cb, as in runs signoff_ninth and signoff_eleventh
margin          8          1,799      e42d3fd3, as in run signoff_eleventh
gds             1          198        the GDS of run signoff_eleventh but for the dates of
                                      its 601 library and structure headers
=============== ========== ========== =====================================================

The flow took 16,387 s (4 h 33 min) from an empty build folder to the GDS. The GDS was
compared record by record with run signoff_eleventh's: 15,705,378 records, of which only the
601 headers that carry the date of writing differ.

``make handoff`` then wrote the views in 253 s. The abstract LEF, both netlists, the fast
timing model and both SDC files equal run signoff_eleventh's, and the SPEF files differ only in
their date line. The slow timing model holds the same 49 timing groups with the same values,
but in another order within two pins (``rst_n`` and ``spi_cs_n``), so the model writer's order of arcs does not repeat
from one session to the next.

Sign-off
--------

``make signoff`` then started ``signoff run signoff/teal_arx.toml -j 8`` on the GDS. It was
stopped after 55 minutes, at the end of the working window, with mutants, goals and drc still running,
and so the own checks were not run. Every check that had ended passed, apart from the
top-layer row of ``routing`` that signoff/pending lists:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 352 s
   PASS  clocks       13 of 13 items passed, 807 s
   OPEN  routing      5 of 6 items passed, 1074 s
   PASS  power        5 of 5 items passed, 1136 s
   PASS  ir           2 of 2 items passed, 1553 s
   PASS  gatesim      24 of 24 items passed, 2042 s
   PASS  lvs          26 of 26 items passed, 2879 s
   PASS  rtl          6 of 6 items passed, 2921 s

lock, design, size, placement, structure, antenna, equiv, crossings, grid, bench, parasitics,
electrical, corners, coverage, constrained, exceptions, sdc and macros passed as well. Its setup
and hold reports for func at slow and fast and for scan_shift at slow, and its power log, equal
run signoff_eleventh's (setup +0.053 ns at slow, hold +0.043 ns at fast, 86.7 mW).

What was not run
----------------

The checks that were stopped (mutants, goals, drc) did not finish, and the own checks were not
run on this build. Since every database equals run signoff_eleventh's, on which all of them ran, their
results there apply to this layout, but ``make signoff`` has not run end to end in one go.
The flow (4 h 33 min), sign-off with drc (about 2 h 10 min) and the own checks (about
1 h 20 min, the process-order antenna check most of it) run one after the other in ``make
signoff`` and together take longer than the working window in which this run was made.
