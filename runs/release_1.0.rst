Release 1.0: release runs of both revisions from a clean clone
==============================================================

What was run
------------

A fresh clone of commit ec14b46, with ``build/`` a new, empty link to a
folder under /var/cache, ran ``make signoff SIGNOFF_FLAGS=--release``
(signoff 1.6d) from 2026-12-25 03:07:40 to 05:04:43 UTC (1 h 57 min). The
target rebuilt both revisions from the committed files (synthesis, the
base's flow to the finished layout, the respin's patched copy, synthesis,
equivalence and ECO layout on the base's routed database) and ran each
whole sign-off with ``--release``, besides the project's own scripts.

Run folders in the clone: ``build/signoff/full`` (base, log
``build/signoff/full.log``) and ``build/signoff/eco_full`` (respin, log
``build/signoff/eco_full.log``); the target's own log was kept beside the
build folder.

Verdicts
--------

Both ``report.json`` files give ``"release": true`` and an empty list of
checks not run.

::

   signoff 1.6d: wve (block, sky130hd)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 748 s
   PASS  lvs          11 of 11 items passed, 1668 s
   PASS  drc          3 of 3 items passed, 2736 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=74177 die_area_um2=6.3011e+06 ... power_mw=208.7 period_ns=9.259 setup_slack_ns=0.29112 hold_slack_ns=0.16668 ...
   SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff 1.6d: wve_eco (block, sky130hd)
   PASS  frozen       7 of 7 items passed, 704 s
   PASS  slack        42 of 42 items passed, 640 s
   PASS  lvs          11 of 11 items passed, 1843 s
   PASS  drc          3 of 3 items passed, 2942 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=73878 die_area_um2=6.3011e+06 ... power_mw=208.72 period_ns=9.259 setup_slack_ns=0.22132 hold_slack_ns=0.16668 ...
   SIGNOFF PASS wve_eco: 31 passed; not applicable: rebuilt, levels, faults

The respin's record check, not applicable in the ordinary run eco_full4
that wrote its figures, compared them here (20 of 20 items).

Figures
-------

From the two ``report.json`` files of the release runs, the project's
spare maps (``doc/spare_map.txt``, ``doc/spare_map_respin.txt``) and the
layer XOR (``build/eco/xor/gds_xor.txt``) of the same target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``full``)
     - Respin (``eco_full``)
   * - Worst setup, func, ss_100C_1v60
     - +0.291 ns
     - +0.221 ns
   * - Worst hold, ff_n40C_1v95
     - +0.167 ns
     - +0.167 ns
   * - Static IR drop, worst rail
     - 2.50% (45.0 mV)
     - 2.50% (45.0 mV)
   * - Die area
     - 6,301,084 um2 (4010.16 x 1571.28 um), 59.1% utilization
     - the same
   * - Logic cells, registers
     - 73,472, 23,773
     - 73,189, 23,774
   * - Placed cells
     - 126,758
     - 126,758; 0 added, removed, resized or moved; 224 nets rerouted
   * - Power, workload, tt_025C_1v80
     - 208.7 mW
     - 208.7 mW
   * - Mutants, all and control
     - 30 of 30 (1 set aside by rule), 20 of 20
     - 29 of 30 (survivor 16), 20 of 20
   * - Coverage, lines and branches
     - 98.9%, 98.2%
     - 98.9%, 98.2%
   * - Spare cells
     - 4,436 in 260 sets, all free
     - 106 used by the spare map's count, 4,330 free; 232 sets free, 28
       partly used
   * - Layer XOR, respin against base
     -
     - PASS in 564 s: no difference on li1 or any layer below it, no named
       instance moved, missing or added; mcon to met4 and the met2 to met4
       fill changed

The project's scripts
---------------------

The target ended with exit 2 and one failed step, ``clock-report``, on its
listed miss: clk register skew 0.375 ns at ss_100C_1v60 against the
specification's 0.30 ns (row ``clock_report`` of ``signoff/pending``, a
project key that the sign-off command does not read). Its table is the one
in ``clock_report.txt`` apart from the header line that names the layout.
Every other step passed: signoff-run-bad, four-state (1386 passed),
check-floorplan (44 passed), check-flow, scan-flush (32 chains),
flow-picture, spare-map and its bad cases, late-change-reach,
clock-report-bad, handoff, eco-src with eco-synth and eco-eqcheck,
eco-layout, eco-report, gds-xor and gds-xor-bad, spare-map-eco and its bad
cases, eco-map-bad, gatesim-start and gatesim-start-bad, eco-eqcheck-routed,
flop-copy-merge-bad and handoff-eco (the respin's LEF equals the base's).

Against the clean-checkout ``make signoff`` of c7e0935: the final DEFs of
both revisions, the base's hand-off LEF and the respin's routed netlist are
byte-identical. The GDS files differ in bytes; a comparison of their
records outside the repository, with the date fields of the library and
structure headers left out, found no other difference. The regenerated
``doc/layout.png``, ``doc/spare_map.png`` and ``doc/spare_map_respin.png``
differ from the committed ones in bytes but in no pixel (ImageMagick
``compare -metric AE``: 0), so the committed pictures were kept;
``doc/spare_map*.txt`` and ``late_change_reach.txt`` came out unchanged.

The spare map's count of used flops
-----------------------------------

The respin uses 89 spare cells, 11 spare diodes and 5 tie cells (105) by
the ECO map's own list (``eco_spares.txt``), but the spare map counts 106
used: it counts both flops of set 97 as used, and the map takes only
``spare_97_flop_clk_0``. The other flop, ``spare_97_flop_clk_1``, has the
same connections in both revisions (D on the set's tie, Q through the scan
buffer ``rebuffer56790`` to the scan input of
``g_lane[3].u_ctrl.iter[0]``). Reading the respin's final DEF afterwards
showed the cause: the router redrew that buffer's output net ``net55858``
as a neighbour of a changed net, and the antenna repair put the spare
diode ``spare_104_diode_1469`` on it. The spare map keeps a spare flop free
while its Q feeds only the scan path, and it skips the flow's own antenna
diodes on that path but not spare ones, so the spare diode reads as a load
and the flop as used. The flop itself is still free, so the spare map's free
count is one low. Every other kind's count in the spare map matches the ECO
map's list (22 NAND2, 7 NOR2, 7 XOR2, 14 MUX2, 14 INV, 20 BUF, 11 diodes, 5
tie cells), so this flop is the only one; its reach to a free flop near set
97 may read too long.
The spare map was left unchanged for the release and the item is listed.
