Clean-checkout make signoff
===========================

Commit c7e0935, both revisions
------------------------------

``make signoff`` was run in a fresh clone of commit c7e0935 with an empty
build folder, from 19:19 to 21:40 UTC on 2026-12-24. One call built the base
from its RTL, ran the base's whole sign-off and scripts, made the respin on
that base, and ran the respin's whole sign-off and scripts.

.. list-table:: Whole sign-off runs of the clean clone
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Base, ``signoff/wve.toml``
     - Respin, ``signoff/wve_eco.toml``
     - Earlier runs
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF OPEN, 30 passed, open: frozen
     - the same as the fourth run and ``eco_full3``
   * - Setup slack, ss func
     - +0.291 ns
     - +0.221 ns
     - the same
   * - Hold slack, ff func
     - +0.167 ns
     - +0.167 ns
     - the same
   * - Power, IR drop
     - 208.7 mW, 2.50%
     - 208.7 mW, 2.50%
     - the same
   * - Cells added, removed, resized, moved
     - not applicable
     - 0, 0, 0, 0 (224 nets rerouted)
     - the same

The respin's only open item is the frozen check's li1 layer (171 changes,
the tool item in ``signoff/pending``). Its record check passed this time,
since the record of c7e0935 holds ``eco_full3``'s figures.

The final DEF of each revision, the respin's routed netlist and the
hand-off LEF are byte-identical to those of the working build that the
fourth run and ``eco_full3`` judged. The GDS files differ, and a record by
record comparison with a one-off script outside the repository showed that
only the BGNLIB record and the 559 BGNSTR records differ, which hold the
files' time stamps.

Every project script passed except clock-report, which failed on the listed
miss alone (clk skew 0.375 ns against 0.300 ns at ss_100C_1v60). The layer
XOR passed in 736 s with no difference through li1 and no instance moved,
and its bad case, the spare maps and their bad cases, eco-map-bad, the
start-state runs and their bad case, eco-eqcheck-routed (exit 0),
flop-copy-merge-bad and both hand-off steps passed.

The target's closing summary listed only clock-report, although the
respin's run ended SIGNOFF OPEN. The command ends OPEN and PARTIAL with exit
0, and the target judged each run by its exit code. From commit 3e1f150 the
target passes a run on its verdict line SIGNOFF PASS alone (``make
signoff-run``), and ``make signoff-run-bad`` shows that a lock-only run
fails it. The whole call was not repeated. In the same clone, brought to
commit 3e1f150, ``make signoff-run RUN_CONFIG=signoff/wve.toml`` ran the
base's whole sign-off again (21:52 to 22:49 UTC) and passed on ``SIGNOFF
PASS wve: 30 passed``, with the figures above. The respin's whole run through
the same target (23:08 to 00:06 UTC) ended ``SIGNOFF OPEN wve_eco (not signed
off): 30 passed; open: frozen``, and the target failed on it, as it must.

Commit f152fcd, base
--------------------

``make signoff`` was run in a fresh clone of commit f152fcd, with its own
empty build folder, so that every result of the base came from committed
files: synthesis, the flow to the final layout, the whole sign-off run of
``signoff/wve.toml`` and the project's scripts.

The base part passed. Its whole run ended ``SIGNOFF PASS wve: 30 passed;
not applicable: frozen, rebuilt, levels, faults``, with the same figures as
the fourth whole run (setup slack 0.29112 ns, hold slack 0.16668 ns,
74,177 synthesized cells, die 6.3011e+06 um2, 208.7 mW). The final DEF is
byte-identical to the one signed off in the fourth run; the two GDS files
differ in 3,360 bytes, which were not examined further.

.. list-table:: Base steps of the run
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``signoff run signoff/wve.toml``
     - SIGNOFF PASS
   * - four-state, check-floorplan, check-flow, scan-flush, flow-picture
     - passed
   * - spare-map and its bad case, late-change-reach
     - passed
   * - clock-report
     - failed on the listed miss only: clk skew 0.375 ns against 0.300 ns
       at ss_100C_1v60 (``signoff/pending``, key ``clock_report``)
   * - clock-report-bad, handoff
     - passed

The respin part of that run was stopped during its whole sign-off run,
because the clone carried the respin map of commit 3d0e027, which the fifth
ECO attempt replaced (``eco_respin.rst``). The clone was then brought to
commit 22fff8f, its respin build folder emptied, and the respin steps of
``make signoff`` were run in it one by one, on the base built above:

.. list-table:: Respin steps in the clean clone, commit 22fff8f
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - eco-src, eco-synth, eco-eqcheck, eco-layout, eco-report
     - passed; the final DEF and routed netlist are byte-identical to those
       of the whole run ``eco_full3``
   * - ``signoff run signoff/wve_eco.toml``
     - SIGNOFF FAIL: 29 passed, frozen open on its li1 tool item, and record
       failed, because the record of commit 22fff8f still held attempt 4's
       setup slack (-0.69759 ns against 0.22132 ns measured); the record was
       renewed by ``eco_full3`` in a later commit. Every figure equals
       ``eco_full3``'s.
   * - gds-xor and its bad case, spare-map-eco and its bad case,
       eco-map-bad, gatesim-start and its bad case, eco-eqcheck-routed,
       flop-copy-merge-bad, handoff-eco
     - passed

No single ``make signoff`` call of one commit covered both revisions; the
base came from commit f152fcd and the respin from commit 22fff8f, whose
base inputs are the same.
