Spare hclk flops of release 1.1
===============================

Release 1.0 had spare hclk flops only in the sets of the east column, so
most of the register area had no spare hclk flop within 150 um (review row
K3). Every set now holds two clk flops and one hclk flop, each on its own
domain's reset and on a scan chain; chain 31 takes hclk's 94 functional
registers and the 260 spare hclk flops, 354 flops. Each layout below was
built by ``make flow-final`` with 8 threads and judged by whole sign-off
runs (``make signoff-run``), the clock report and the respin's map. The
trial layouts were not kept.

Layout trials
-------------

The first layout kept the 3% share in the pitch formula, which widened the
grid to 152.2 um for the larger set (236 sets). Two faults showed on it:

- The tree builder built clk 18 to 22 stages deep, against 16 to 20 in
  release 1.0. Built again from the same placed database with the spare
  hclk flops taken off hclk, it gave 16 to 20 stages and a mean register
  arrival 0.65 ns earlier (4.70 against 5.35 ns at ss with the flow's
  placement estimate). The flow now takes them off hclk for the first
  build of both trees and builds hclk again with them afterwards.
- The respin's map found no set within 135 um of lanes 2 and 7's iteration
  registers with a free OR gate, and lane 2's replay closed at -0.51 ns.
  The pitch formula now takes 3.5% of the first placement's cells, which
  gives the grid of release 1.0 (140.9 um, 260 sets).

On the 3.5% placement the builder built clk 19 to 23 stages deep whether
the spare hclk flops were on hclk during the first build or not (5.68 and
5.66 ns mean at the placement estimate). No further tree attempt was made.

Two whole runs found faults that the routed repair now cures:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Failure
     - Cause and fix
   * - first whole run of the 3% layout (stopped after the antenna check)
     - antenna: ``net51225`` at ``u_lbuf.g_word[4]`` ``din0[23]``, met4
       side-area ratio 1,996.8 against 400; ``_040554_`` at 400.00
       against 400
     - A slew buffer beside the SRAM pin had spared it its pin buffer, and
       the repair after the tree took the buffer away. The routed repair
       applies the pin-buffer rule again (22 pins in the final layout) and
       puts diodes on nets within 10% of the limit.
   * - first whole run of the 3.5% layout (stopped after the electrical
       check)
     - electrical: ``load_slew80852/A`` 0.77 ns against 0.75 ns
     - A diode added after the routed repair loaded the net. The diodes
       now go in ahead of the repair.

Base of release 1.1
-------------------

The whole run ``full`` of the committed layout (commit e8b3411) ended::

   SIGNOFF PASS wve: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because ``--record`` wrote its 18 figures to
``runs/signoff.csv``. The clock report, spare map, scan flush, late-change
reach and the floorplan and flow checks ran on the same layout and
parasitics. Against release 1.0 (runs ``full`` of commit ec14b46):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target
   * - Worst setup, func, ss_100C_1v60 (ns)
     - +0.291
     - +0.327
     - 0 or more
   * - Worst hold, ff_n40C_1v95 (ns)
     - +0.167
     - +0.160
     - 0 or more
   * - Hold buffers in the layout
     - 5,111
     - 5,946
     - fewer than 7,117
   * - Static IR drop, worst rail
     - 2.50%
     - 2.58% (46.4 mV)
     - at most 3%
   * - Die area (um2)
     - 6,301,084
     - 6,301,084
     - at most 6,330,000
   * - Logic cells, placed instances
     - 73,472; 126,758
     - 73,472; 128,282
     - about 78,000
   * - Spare sets, share of the final cell area
     - 260, 2.76%
     - 260, 3.24%
     - about 3%
   * - Reach to a set, to a free clk flop, to a free hclk flop (um)
     - 122.4, 122.4, beyond 3,900
     - 122.3, 122.3, 122.3
     - at most 150
   * - Longest scan chain, chain 31
     - 781, 110 flops
     - 781, 354 flops
     - at most 1,000
   * - clk mean insertion, ss (ns)
     - 4.284
     - 5.458
     - at most 4.46
   * - clk register skew, ss (ns)
     - 0.375
     - 0.340
     - at most 0.30
   * - SRAM clock pins against their registers, ss (ns)
     - +0.018 to +0.100
     - +0.077 to +0.213
     - within 0.15
   * - hclk register skew, functional registers, ss (ns)
     - 0.049 (110 registers with the spares)
     - 0.090 (94 registers)
     - at most 0.10
   * - Spare hclk flops against hclk's registers, ss / ff (ns)
     - -
     - -0.008 to +0.182 / -0.017 to +0.052
     - within 9.5 / 0.10
   * - Clock power at ss (mW), design power (mW)
     - 39.2, 208.7
     - 45.7, 217.1
     - reported

What moved, and why:

- Setup gained 0.036 ns and hold lost 0.007 ns on a new placement. The
  worst paths were not compared path by path.
- The clk tree is 1.2 ns deeper (19 to 23 stages). Hold repair added 835
  more buffers and clock power rose 6.5 mW; the share of the deeper tree
  in the hold buffers was not measured. The tree also left the fail log's
  SRAM clock pin 0.213 ns after its registers. The SRAM alignment delays
  only early pins, so a late pin gets no fix.
- Placed instances rose by 1,524. Among them are 244 more spare flops (260
  spare hclk flops against 16),
  835 more hold buffers, 120 diodes of the antenna margin and 22 SRAM pin
  buffers of the routed repair; the rest of the count was not broken
  down.
- The spare share rose from 2.76% to 3.24% of the final cell area with the
  third flop in every set at the same grid.

The clock report's table is ``runs/clock_report.txt``. Its make target
fails on the clk skew, the clk insertion and the fail log's SRAM pin,
which stand in ``signoff/pending`` under the project's key
``clock_report``. hclk's own figures and the spare flops' offsets pass.

Respin on the new base
----------------------

The map of release 1.0 did not close timing on the new base. Each change
below was made in the map after reading the closure stage's paths (kit
maximum rules at ss) and judged by ``make eco-layout`` from an empty
repair list:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Map
     - Closure worst setup (ns)
     - Limit misses
   * - Release 1.0's map on the 3% layout
     - -0.51 (lane 2's replay)
     - 24 pins on 5 nets
   * - Release 1.0's map on the 3.5% layout
     - -0.32 (lane 4's replay)
     - 10 pins on 3 nets
   * - Lanes take the NOR2 gating in order of least margin
     - -0.74 (the bit's reload to a copy, five buffers in series)
     - 11 pins on 3 nets
   * - The reload tree takes hops of up to 300 um
     - -0.20 (Change A, word 1)
     - 17 pins on 4 nets
   * - Change A's select as three NAND2s and an INV from one set
     - -0.12; a rerouted neighbouring clock net kept an antenna fault
     - 20 pins on 5 nets
   * - Metal bridges cure what the spare diodes leave
     - -0.12
     - 4 pins on 1 net (lane 1's replay)
   * - A lane's replay output takes the long-net buffer; repairs use a
       buffer or an INV and NAND2 pair within 100 um and leave nets of
       earlier repairs alone
     - -0.11 (Change A, word 1)
     - none

Tried and dropped: a spare buffer after each MUX2 (its own delay was
larger than the MUX2's gain, -0.35 ns); an XOR2 form of the select
(-0.36 ns, the XOR2_1 drives the word's wire); repairs within 150 um (the
rounds strung three buffers on lane 1's replay, -0.96 ns); a NOR2 as an
inverter in a repair pair (a slew of 2.0 ns).

The partial run ``eco_se1`` (``--only slack,electrical``) on the final
map gave setup +0.090 ns, hold +0.156 ns and no pin over the slew limit.
The map used 124 spares (Change A 24 NAND2, 14 INV, 3 BUF; Change B 6 clk
spare flops, 7 MUX2, 6 NOR2, 6 XOR2, 22 NAND2, 13 INV, 23 BUF), and the
route 13 spare diodes; the spare map after the respin counts the same 141
used spares with the 4 tie cells.

The whole run ``eco_full`` of the respin on this map ended::

   SIGNOFF PASS wve_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.090 ns, hold +0.156 ns, no pin over the slew limit, 0 cells
added, removed, resized or moved, 277 nets rerouted, 7 of 7 frozen keep
items unchanged and mutants 29 of 30 (survivor 16) and 20 of 20. The layer
XOR (``make gds-xor``, 750 s) found no difference on li1 or any layer
below it. The routed-netlist equivalence (``make eco-eqcheck-routed``)
first failed in its gate-copy merge, which did not know the tree's
``clkinvlp`` inverters as inverters; with them added it passed, and so did
the base's ``make eqcheck-routed``. Excerpts of both whole runs are in
``runs/signoff_1.1_excerpt.txt``.

Checks changed for this release
-------------------------------

The spare map counted a spare flop as used when a spare antenna diode sat
on its scan output, one flop too many on the respin of release 1.0. The
bad case ``make spare-map-eco-bad-diode`` puts a diode of set 104 on the
scan output of the free flop ``spare_97_flop_clk_1``. Run with the script
of commit 55a47ed on release 1.0's base, it failed as the fix requires::

   Connected spare_104_diode_1468/DIODE to spare_97_flop_clk_1_scan_q, the scan output of spare_97_flop_clk_1
   bad_diode: sets not free and spares used: 97 partly 104 partly, 2 used; expected 104 partly, 1 used

The fixed script counts 105 spares used on release 1.0's respin, as the ECO
map took, and 141 on release 1.1's, as the map, the route and the tie
cells use.

``make signoff-run-bad`` now runs the design check alone, which needs no
lock, and expects SIGNOFF PARTIAL with a failing step. Given the recorded
log ``runs/signoff_respin_full4_excerpt.txt``, which ends SIGNOFF PASS, it
failed as it must::

   signoff-run on the log runs/signoff_respin_full4_excerpt.txt: exit 0, not the failure on SIGNOFF PARTIAL

The hand-off SDC check of the base of release 1.1 (``make handoff``) gave
0.000 ns between the project's SDC and each corner's hand-off SDC, at the
worst setup (+0.327 ns at ss) and hold (+0.160 ns at ff) and at every
endpoint; its bad case, an input delay raised by 0.01 ns, fails on setup.
