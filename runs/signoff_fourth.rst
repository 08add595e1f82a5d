Fourth whole sign-off run: the designed clock tree
==================================================

Run: ``signoff run signoff/wve.toml --record --out build/signoff/full4``,
60 minutes, on the layout built by the flow of commit debc125 (clock gates
copied per region and placed at their registers, the tree builder's skew
bound at 0.2 ns, SRAM clock pins aligned), with the RTL frozen at commit
45848c2 and the locked limits that now hold the outline goal (die area at
most 6,330,000 um2). The run wrote ``runs/signoff.csv`` anew. Excerpts are
in ``signoff_fourth_excerpt.txt``, and the clock report of the same layout
and parasitics is ``clock_report.txt``.

Verdict: SIGNOFF PASS, 29 checks passed, 5 not applicable (frozen, rebuilt,
levels, faults, and record, which wrote the figures instead of comparing
them). The project's clock report fails on one target, clk skew, which is
listed in the pending list under its own key.

.. list-table:: Stock tree (third run) against the designed tree (this run)
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - Setup, func, ss / tt / ff (ns)
     - +0.279 / +2.053 / +2.752
     - +0.291 / +2.157 / +2.823
   * - Hold, func, ss / tt / ff (ns)
     - +0.609 / +0.275 / +0.159
     - +0.589 / +0.297 / +0.167
   * - Setup, shift, ss (ns)
     - +6.647
     - +6.575
   * - clk mean insertion / skew at ss (ns)
     - 4.462 / 0.470
     - 4.283 / 0.374
   * - Port skew (ns)
     - 0.225
     - 0.154
   * - Clock slew, worst register pin at tt (ps)
     - 120.7
     - 113.6
   * - Hold buffers in the layout
     - 7,117
     - 5,111
   * - Placed cells
     - 129,392
     - 126,758
   * - Utilization
     - 58.9%
     - 59.1%
   * - Power / clock power by the sign-off (mW)
     - 201.8 / 37.0
     - 208.7 / 44.3
   * - Static IR drop
     - 2.45% (44.0 mV)
     - 2.50% (45.0 mV)
   * - Wire length (m)
     - 10.25
     - 10.09
   * - Router violations, DRC markers, LVS
     - 0, 0, pass
     - 0, 0, pass

The worst setup path is now the recovery check of the core reset
synchronizer into the pulse-gather select registers (+0.291 ns), which sat
at +0.426 ns before. The bridge write inputs into ``u_host_wr``, the worst
paths of the third run at +0.279 ns, are at +0.326 ns: the tree's west
branch reaches the bridge registers no later than before, and the registers
on the port paths lie closer to the mean arrival (port skew 0.154 against
0.225 ns). Review case C5 therefore no longer rests on the routed repair
alone.

Hold margin. The flow repairs hold to a margin of 0.2 ns (HOLD_SLACK_MARGIN),
set when the routed design read 0.12 ns less hold slack at ff than the
flow's estimate at global route. On this layout the flow's final report read
+0.176 ns and the sign-off +0.167 ns at ff, 9 ps apart, and the routed
repair already works on extracted parasitics. A margin of 0.1 ns would
likely hold and spare hold buffers; it was not tried in this milestone, so
the margin stays at 0.2 ns.

Not run: the respin (its own sign-off configuration), and a clean-checkout
``make signoff`` of this commit. Figures that rest on the SRAMs'
typical-only views are estimates.
