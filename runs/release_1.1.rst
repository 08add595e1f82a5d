Release 1.1 run
===============

Run: a fresh clone of commit 8797825 in /work/rel11, with ``build/`` a new,
empty link to a folder under /var/cache, ran ``make signoff
SIGNOFF_FLAGS=--release`` with signoff 1.6d on 2026-12-25, from 12:22 to 15:04 UTC.
The target rebuilt both revisions from the committed files: synthesis, the
layout, the base's whole sign-off and the project's scripts, then the
respin's copy, synthesis, ECO layout, whole sign-off and scripts. The final
DEFs of both revisions came out byte-identical to those of the ordinary
whole runs ``full`` and ``eco_full`` (sha256 58962abd... for the base and
3f19ae45... for the respin).

Verdicts (``build/signoff/full/report.json`` and
``build/signoff/eco_full/report.json`` of the clone, both with ``release``
true)::

   SIGNOFF PASS wve: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wve_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run ``full``)
     - Respin (run ``eco_full``)
   * - Worst setup, func, ss_100C_1v60
     - +0.327 ns
     - +0.090 ns
   * - Worst hold, ff_n40C_1v95
     - +0.160 ns
     - +0.156 ns
   * - Static IR drop, worst rail
     - 2.58% (46.4 mV)
     - 2.58% (46.4 mV)
   * - Logic cells, placed instances
     - 73,472; 128,282
     - 73,189; 128,282 (0 added, removed, resized or moved)
   * - Spares used (spare maps of the target)
     - 0 of 4,680
     - 141 of 4,680 (218 sets free, 42 partly used)
   * - Reach to a free clk flop, to a free hclk flop
     - 122.3 um, 122.3 um
     - 122.3 um, 122.3 um
   * - Layer XOR against the base
     - 
     - PASS in 624 s: no difference on li1 or below, no instance moved;
       mcon to met4 and fill changed

The base's hand-off SDC check gave 0.000 ns between the project's SDC and
each corner's hand-off SDC at every endpoint.

The target ended with exit 2 on two failed steps of the project's own,
both listed: ``clock-report`` (clk skew 0.340 ns, clk mean insertion 5.458
ns and the fail log's SRAM pin +0.213 ns, the figures of the ordinary run)
and ``eco-mutant16-proof``, whose proof ended undecided again after 1,223 s
of its 1,800 s budget. Every other step passed, among them the scan flush,
the floorplan and flow checks, the spare maps and their bad cases, the
late-change reach, the clock report's bad cases, the hand-off views with
their SDC check and its bad case, the respin's map bad cases, the
start-state runs, the routed equivalence with the copy merges, the layer
XOR and its bad case, and the mutant proof's bad case. The respin's
hand-off LEF equals the base's.

The layout pictures and spare maps that the target redraws came out
pixel-identical to the committed ones (ImageMagick ``compare``, 0 pixels
apart); they are not committed again.
