Repeatable synthesis
====================

Two clean clones of one commit gave netlists with the same 55,533 cells but different net and
cell numbers, and one rebuild of that kind stopped in CI's placement (DPL-0036, one cell without
a legal site). The design was written out after each synthesis step in two runs of one commit.
The two dumps were equal up to the first ``splitnets``, and right after it they differed in
11,117 lines that were equal once sorted: the same one-bit wires, added in another order. That
order decides which alias survives ``opt -purge``, the order of ABC's inputs and the numbers that
``rename -enumerate`` gives.

``splitnets`` keeps the wires it splits in a map ordered by memory address, and ``read_slang``
parses on four threads, so the addresses move from run to run. Parsing on one thread gave equal
netlists twice, but Yosys's ``-M`` option (random memory addresses) brought the difference back,
so that only hid it. ABC's thread pool and the checkout's path were ruled out: the path appears
only in the log, and one ABC thread gave the same netlist as several.

flow/synth.tcl now runs ``sort`` after each ``splitnets``. Netlists (sha256 of teal_arx.v):

========================================== ======================
Synthesis                                  teal_arx.v
========================================== ======================
before, two runs of one checkout           7d42484d..., 24f1300b...
before, two runs of a second copy          4bbb430c..., 3fa9ad38...
after, two runs of one checkout            72d9d8b3..., 72d9d8b3...
after, a copy at another path              72d9d8b3...
after, one ABC thread                      72d9d8b3...
after, ``yosys -M``                        72d9d8b3...
========================================== ======================

The stat of every run after the change is equal too, and placing the new netlist twice from two
build folders gave equal databases. The new order changes ABC's result once:

==================== ======== ============ ================== ========== ==========
Netlist              Cells    Area (um2)   Legal cells placed WNS (ns)   TNS (ns)
==================== ======== ============ ================== ========== ==========
before, sample 1     55,533   875,016.66   69,860             -1.114     -2.883
before, sample 2     55,533   875,016.66   69,826             -0.659     -14.491
after                55,356   875,019.99   69,542             -1.246     -8.659
==================== ======== ============ ================== ========== ==========

WNS and TNS are from ``make timing`` (slow corner, placement estimates). The two samples before
the change show that the numbering alone moved placed WNS by 0.45 ns. Legalization placed every
cell in all three. No layout beyond placement has been built from the new netlist, and the
LANES size study (``make lanes``) was not run with it.
