Clean-checkout make signoff of the base
=======================================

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
ECO attempt replaced (``eco_respin.rst``). The respin was judged on the
later commit by the whole run ``eco_full3`` instead, not from a clean
checkout.
