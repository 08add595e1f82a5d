Release 1.2 run
===============

Run: a fresh clone of commit 95ac20a in /work/rel12, with ``build/`` a new,
empty link to a folder under /var/cache, ran ``make signoff
SIGNOFF_FLAGS=--release`` with signoff 1.6d on 2026-12-26, from 02:19 to
06:02 UTC. The target rebuilt both revisions from the committed files:
synthesis, the layout, the base's whole sign-off and the project's scripts,
then the respin's copy, synthesis, ECO layout (repair rounds 1 to 6, the
same rounds as the ordinary run), whole sign-off and scripts. The final
DEFs of both revisions came out byte-identical to those of the ordinary
whole runs ``full`` and ``eco_full`` (sha256 2b138612... for the base and
eb672db0... for the respin).

Verdicts (``build/signoff/full/report.json`` and
``build/signoff/eco_full/report.json`` of the clone, both with ``release``
true)::

   SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wve_eco: 31 passed; not applicable: rebuilt, levels, faults

Both runs' record check compared their figures with ``runs/signoff.csv``
and passed (20 of 20 items each).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run ``full``)
     - Respin (run ``eco_full``)
   * - Workload power at tt_025C_1v80, 5 mW a macro included
     - 164.46 mW
     - 164.49 mW
   * - Worst setup, func, ss_100C_1v60
     - +0.324 ns
     - +0.206 ns
   * - Worst hold, ff_n40C_1v95
     - +0.155 ns
     - +0.155 ns
   * - Static IR drop, worst rail
     - 1.94% (34.9 mV)
     - 1.94% (34.9 mV)
   * - Logic cells, placed instances
     - 73,714; 128,463
     - 73,423; 128,463 (0 added, removed, resized or moved; 373 nets
       rerouted)
   * - Die, utilisation
     - 6.30 mm2, 59.3%
     - 6.30 mm2, 59.3%
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches; mutants caught
     - 98.9%, 98.2%; 100%
     - 98.9%, 98.2%; 100%

Power by group in mW, from the target's power breakdowns of the two runs
(``build/power/breakdown.txt`` and ``breakdown_eco.txt`` of the clone):

.. list-table::
   :header-rows: 1

   * - Group
     - Base
     - Respin
   * - clk tree buffers and inverters
     - 31.006
     - 31.019
   * - Timing repair buffers and inverters
     - 29.595
     - 29.603
   * - Functional flops clocked in every cycle
     - 16.277
     - 16.277
   * - Other logic
     - 9.619
     - 9.622
   * - Gated functional flops
     - 5.761
     - 5.763
   * - SRAM macros, Liberty part
     - 4.518
     - 4.518
   * - Clock gates
     - 4.058
     - 4.058
   * - hclk tree buffers and inverters
     - 3.297
     - 3.298
   * - Spare flops
     - 3.214
     - 3.214
   * - Port, hold, antenna, SRAM pin buffers, remapped gates, spare logic
     - 2.111
     - 2.119
   * - SRAM macros, 5 mW each
     - 55.000
     - 55.000
   * - Total
     - 164.456
     - 164.489

The project's clock report on the base's parasitics gave the ordinary
run's figures: clk 24,199 registers, mean insertion 5.421 ns and skew
0.308 ns at ss_100C_1v60 (targets 4.46 and 0.30 ns, both listed under
``clock_report``), SRAM clock pins -0.027 to +0.133 ns from their
registers (target 0.15 ns, met), hclk skew 0.061 ns. The target recorded
``clock-report`` as a failed step for those two listed misses. The scan
flush traced 32 chains and 24,549 flops, and the spare map of the base
found 4,608 spares in 256 sets, none used, a free flop of each clock
within 106.7 um of every cell.

Failed steps of the target
--------------------------

The target records each of the project's own steps that fails and goes on.
Besides ``clock-report`` (the two listed misses above), it recorded
``eco-mutant16-proof-bad`` (lines in ``release_1.2_failed_steps.txt``).
That bad case feeds the mutant copy a line that the module must hold twice,
so that the copy refuses it. It named ``end``, which
``wve_sram_1024x8`` held twice until the RTL of release 1.2 (commit f9350ca)
put the read capture behind a clock gate and dropped that block's ``begin``
and ``end``; on that RTL the line is found once and the copy, rightly, took
it. The cause is the bad input, not the copy or the design: the case now
names ``);``, which closes both the port list and the macro's instance. On
the same RTL, ``make eco-mutant16-proof-bad`` then passed in /work/main
(the copy refused the line, matching it 2 times, and the proof of the
mutant with ``we`` stuck at 1 ended not equivalent, 9 min). The same
scripts passed on the ordinary run's layout, which the release rebuilt
byte for byte (``eco_respin_1.2.rst``).

In the clone the respin's other scripts passed: the layer XOR (910 s, no
difference on li1 or below) and its bad cases, the respin's spare map (158
spares used, 225 sets free) and its bad cases, the map's bad cases, the
start-state runs and their bad case, the routed equivalence and the flop
copy merge's bad case.

``eco-mutant16-proof`` ended undecided again, after 1,311 s of its
1,800 s budget (budget used up, no relation between the registers found),
and the target recorded it as failed; the item stays listed. The layout
picture and the spare maps that the target redraws came out
pixel-identical to the committed ones (ImageMagick ``compare``, 0 pixels
apart); they are not committed again.

The hand-off views of both revisions were written in the clone, each
corner's SDC 0.000 ns from the project's SDC at every endpoint in both
modes, and the respin's LEF equals the base's. The target then ended with
exit 2 on its three failed steps::

   signoff: failed steps:
     clock-report
     eco-mutant16-proof-bad
     eco-mutant16-proof
