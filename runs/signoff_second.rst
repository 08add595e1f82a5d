Second whole sign-off run
=========================

Run: ``signoff run signoff/wve.toml --record --out build/signoff/full2`` on
the layout and configuration of commit 3d922fd (RTL of commit 45848c2, with
the AHB reset fix of review case C7), 52 minutes. It wrote
``runs/signoff.csv``. Excerpts of the report are in
``signoff_second_excerpt.txt``.

Verdict: SIGNOFF FAIL, 29 checks passed, 4 not applicable (frozen, rebuilt,
levels, faults). The one failing check, record, failed only because
``signoff/pending`` still listed a row for the missing record, which the run
itself then wrote. The row was removed (commit dcd0df3).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - +0.279
     - +0.609
   * - func
     - tt_025C_1v80
     - +2.053
     - +0.275
   * - func
     - ff_n40C_1v95
     - +2.752
     - +0.159
   * - shift
     - ss_100C_1v60
     - +6.647
     - +0.609
   * - shift
     - tt_025C_1v80
     - +7.920
     - +0.275
   * - shift
     - ff_n40C_1v95
     - +8.430
     - +0.159

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - Second whole run
   * - Worst setup, func, slow corner
     - -0.382 ns (3 bridge inputs)
     - +0.279 ns
   * - Worst hold, fast corner
     - +0.151 ns
     - +0.159 ns
   * - Pins over the 0.75 ns slew limit, slow corner
     - 31 (worst 1.92 ns)
     - 0
   * - Antenna violations
     - 6 nets at line-buffer macro 4
     - 0
   * - Clock latency, skew, clock-pin slew
     - 4.49 ns, 0.42 ns, 122 ps
     - 4.46 ns, 0.47 ns, 121 ps
   * - Static drop
     - 2.44% (43.9 mV)
     - 2.45% (44.0 mV)
   * - Power on the workload
     - 200.5 mW
     - 201.8 mW
   * - Utilization, placed cells
     - 58.6%
     - 58.9%, 129,392
   * - Wire, vias
     - 10.06 m
     - 10.25 m, 1,178,486
   * - Router violations, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Mutants caught, coverage of lines and branches
     - 29 of 30, 18 of 20; 98.9%, 98.2%
     - 96.7%, 90.0% of control; 98.9%, 98.2%

Causes and fixes
----------------

The bridge paths were closed by repairing the routed design on parasitics
that the kit's slow-corner rules extract (specification, Routed repair).
With the platform's own rules the repair had read half the sign-off's slew
on 500 to 800 um nets under the north-west pins, and a run with those rules
left 7 to 11 pins up to 0.11 ns over the limit (runs with
``--only slack,electrical,antenna`` in build/signoff/timing2 and timing3).
Cutting wires at 400 um after global routing instead cost 3 ns of setup and
was taken back. Two placements that held the bridge registers at their pins
overflowed global routing (bridge_registers_trial.rst).

The antenna misses were long met4 runs into SRAM pins that reach the
driver's diffusion only through met4. A buffer beside each of the 375 SRAM
inputs that lie more than 40 um from their driver removed them
(specification, SRAM input pins).

Not changed: the clock tree is the tree builder's own, since the designed
trunk left the gated flops unbalanced (clock_tree_trial.rst). The mutants
that survived this run (20, 90 and 100, all in the entry table) are caught
by the testbench of commit c7d01cf, which this run did not have. Figures
that rest on the SRAMs' typical-only views (paths through the macros, their
power and the drop) are estimates.
