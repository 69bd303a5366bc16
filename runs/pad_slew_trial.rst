Pad slew trial
==============

Run signoff_seventh missed one slew limit, at the test-mode input pad's output to the core
(``u_pad_s09_test_mode/p2c``, 1.662 ns against 1.2 at slow in both modes). The slew and load
repair of every round on the routed database left out each pin of a pad cell, meant for the
pads' outside pins, whose loads sign-off holds to the tables' range. Commit d547258 leaves out
only the outside pins.

The trial ran the closure round of commit 1750940 (flow/closure.tcl, eight threads) on run
signoff_seventh's last database (the trunks round's), linked in as its input:

.. code-block:: text

   closure: before setup slow worst met, 0 endpoints miss
   closure: before 1 nets miss a slew or load limit inside the pad ring
   closure: round 1, 1 drivers that miss a slew or load limit buffered
   incremental: antenna round 1, 1 nets break a rule
   incremental: antenna round 2, 0 nets break a rule
   closure: after round 1 setup slow worst met, 0 endpoints miss
   closure: after round 1 hold fast worst met, 0 endpoints miss
   closure: after round 1 0 nets miss a slew or load limit inside the pad ring
   closure: after route violations 0 antenna nets 0

One sg13g2_buf_8 beside the pad took the net, and the round's own extraction read no slew or
load miss inside the pad ring, with setup and hold met and no antenna net or router violation.
The figures are the flow's own. No GDS was streamed from this database and sign-off did not run
on it, and a layout built by ``make gds`` with the change would differ from run signoff_seventh
throughout, since the ECO round's selection changes too.
