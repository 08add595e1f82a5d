Respin ECO on the signed-off base and its sign-off runs
=====================================================

The respin was made by ``make eco-layout`` on the final database of the base
revision signed off in the fourth whole run (designed clock tree, flow of
commit debc125), and judged by whole and partial runs of
``signoff/wve_eco.toml``. Each attempt below was aimed at the failures of
the one before. The first run on the older base is in ``eco_first.rst``.
Attempt 5 is the layout in ``build/eco/final`` and the one judged by the
whole runs ``eco_full3`` (SIGNOFF OPEN on the frozen check's li1 item) and,
after the frozen table was corrected, ``eco_full4`` (SIGNOFF PASS).

.. list-table:: Attempts, slow corner ss_100C_1v60
   :header-rows: 1
   :widths: 26 30 16 14 14

   * - Attempt (commit of the map)
     - Change
     - Worst setup (ns)
     - Slew over 0.75 ns
     - Other
   * - 1, map of ``eco_first.rst`` (b1cf754); whole run ``eco_full1``
     - none
     - -1.201, NO_LATE_CANCEL flop to arr_cancel_bank
     - 55 pins, 3.385 ns
     - flop output 264 fF over its 115 fF limit; structure and crossings
       failed because the configuration lacked the base's allow and
       crossing entries (now shared)
   * - 2, partial run (slack, electrical)
     - three spare buffers on the bit's far loads; antenna diodes placed by
       the pins that break the rule
     - -0.600, lane 6 iteration register through four MUX2 to
       arr_cancel_bank
     - 42 pins, 1.230 ns (word 7's fo register into a far inverter)
     - 
   * - 3, partial run
     - inverter by the fo register; spare buffers by the driver of every
       net that reaches a spare over 120 um away (25); NAND2 lane gating up
       to 250 um
     - -1.302, lane 6 (still MUX2)
     - 37 pins, 1.173 ns (word 4's compare driver)
     - 
   * - 4a, layout only
     - buffers from 60 um (56), NAND2 gating up to 400 um
     - not run
     - not run
     - antenna repair did not converge (3 nets after 8 rounds), dropped
   * - 4, whole run ``eco_full2`` (3d0e027)
     - buffers from 120 um (31 long nets, 3 on the bit), NAND2 gating up to
       400 um
     - -0.698, lane 6 iteration register to arr_cancel_bank, 7 endpoints,
       TNS -3.598
     - 74 pins, 1.263 ns
     - antennas clean with 24 spare diodes; DRC and LVS in the run
   * - 5, partial run ``eco_se5`` and whole run ``eco_full3`` (5dcddb7)
     - lane gating planned by timing on sets held by the iteration
       registers, the control bit copied into four spare flops, buffers by
       base drivers alone (below)
     - +0.221 (worst path of the design; lane gating +0.55 or more by the
       closure stage)
     - none
     - antennas clean with 11 spare diodes

Attempt 4 used 119 spare cells
besides the 24 diodes: Change A 8 MUX2, 5 INV and 5 BUF, Change B one clk
spare flop (sdfrtp_1), 3 MUX2, 8 NOR2, 17 INV, 24 NAND2 and 29 BUF, the
farthest 282 um from its pins. 196 nets were touched by the map and 261
rerouted, 66 of them untouched neighbours that the router moved. No cell
was added, moved, resized or removed (557,243 instances, placement legal),
the router left 0 violations and no net breaks the antenna rule.

The layer XOR of attempt 4 (650 s) showed no difference through li1, and
its spare map left 227 sets free and 33 partly used.

Why attempt 4 missed
--------------------

The worst setup path of attempt 4 started at lane 6's iteration register
(an sdfrtp_1, 1.38 ns to its Q at ss with its new load), passed three
spare buffers of the long-net step (0.74 to 0.90 ns each over 200 to
280 um of wire), the NOR2 and NAND2 gating, and then the scheduler's
cancel compare into arr_cancel_bank, which in the base had 2.1 ns to
spare. The map took each gate by distance alone: the lanes' gates went
back and forth between sets 430 um apart, once the sets by the lane control
were used up by the first lanes, and registers and weak gates (NOR2, MUX2)
drove wires of 200 um and more. The remaining slew misses were on nets where
one buf_2 drove 200 um or more.

Attempt 5: spares planned by timing
-----------------------------------

Attempt 5 kept the gating function, replay | (bit & iteration >= 2), and
changed how the map places it. A new stage times the base first
(``make eco-margins``: kit maximum extraction rules at ss) and writes the
setup slack through each lane's replay register, which the lane's gating may
spend. The eight margins run from 2.646 ns (lane 1) to 4.139 ns (lane 0).

- Each lane gets one spare set within 135 um of its three iteration
  registers for the gates that read them: a NOR2 (or a MUX2 used as an OR
  where the sets in reach have no NOR2 left), an inverter for the third bit
  (an XOR2 with one input tied high, so that the set's inverters stay free)
  and the NAND2, or MUX2 and buffer, that joins them into iteration >= 2.
  These gates are held for the lane before any other gate is placed, because
  the two sets next to the lane control (104 and 112) can take only six
  lanes between them. A register or a NOR2 or MUX2 output that drives a
  wire to another set over about 130 um was seen to miss the 0.75 ns slew
  limit (0.78 to 0.94 ns in the partial trials).
- The gate that adds the bit and the gates that add replay by its loads are
  then chosen per lane from cost estimates of delay less the lane's margin,
  over 60 lane orders and pairwise re-planning, so that lane 1, with the
  least margin, gets the shortest path.
- The control bit is copied into four clk spare flops next to its far loads,
  each loaded from the same reload MUX2 through a tree of spare buffers, so
  that the bit reaches the far lanes one flop delay after the clock instead
  of through four buffers. A copy equals the flop from the first clock edge
  or reset on. The routed-netlist equivalence check merges the copies in its
  netlist copy once their data, clock, reset and scan enable are shown to be
  the flop's own (``scripts/merge_flop_copies.py``, with a bad case).
- The long-net step buffers only nets of base drivers, and moves only the
  spare loads onto the buffer, so that base paths keep their loads.
- After the route, ``make eco-closure`` times the routed respin at ss with
  the same rules and lists the nets of any slew or capacitance miss, which
  ``make eco-repair`` buffers in a further round. Attempt 5 needed none. In
  a trial the round buffered word 4's compare net with a spare buffer 43 um
  from its NOR4 driver, which took that net from 1.27 to 1.11 ns and no
  further; the map now taps Change A's compare at its buffered copy
  instead, which cured it.

The closure stage gave these lane slacks on the routed respin (ns, through
each lane's gating, kit maximum rules at ss, which read about 35 ps below
sign-off on the worst path): lane 0 +1.872, 1 +0.547, 2 +0.644, 3 +1.824,
4 +1.618, 5 +2.061, 6 +1.235, 7 +1.803. The worst path of the whole design
at that stage was Change A's word 1 compare through its MUX2 into its coded
word (+0.059 ns; the same endpoint read +2.11 ns in the base, since the
compare there ended at a register); sign-off's slack check gave +0.221 ns
worst setup on that path and
+0.167 ns worst hold (partial run ``eco_se5``, and the whole run
``eco_full3``), and its electrical check found no pin over the slew limit.

Attempt 5 used 89 spare cells besides 11 spare diodes: Change A 8 MUX2, 5
INV and 3 BUF; Change B 5 clk spare flops (the bit and four copies), 6 MUX2,
7 NOR2, 7 XOR2, 22 NAND2, 9 INV and 17 BUF, and 5 tie cells gave their
tie-high outputs. The map touched 187 nets; the router rerouted 216, 29 of
them untouched neighbours. No cell was added, moved, resized or removed
(557,243 instances, placement legal), the router left 0 violations, and
antenna repair passed in three rounds.

Layer XOR of attempt 5 (``make gds-xor``, 725 s): no difference on any layer
through li1 and no named instance moved, missing or added. Layers that
differ: mcon, met1, via, met2, via2, met3, via3, met4 and the met2 to met4
fill.

Spare map after attempt 5 (``doc/spare_map_respin.txt``): 232 sets free, 28
partly used, none used up; 4,330 spare cells free and 106 used, the tie
cells and diodes included. A set with a free gate still reaches every logic
cell within 122.4 um; the nearest free NAND2 is 254.0 um and the nearest
free MUX2 146.1 um from the lane control.

Whole run of attempt 5
----------------------

``signoff run signoff/wve_eco.toml --record --out build/signoff/eco_full3``
ended ``SIGNOFF OPEN wve_eco (not signed off): 29 passed; open: frozen``
(``signoff_respin_excerpt.txt``). The only open item is the frozen check's
li1 layer, which counts the 171 new li1-to-met1 vias at cell pins as li1
changes; it was listed as a tool item in ``signoff/pending``, with the layer
XOR above standing in for it, until the frozen table was corrected (below). Every other check passed: lock, design, size,
structure, bench (twelve runs on the patched copy), antenna, crossings,
equiv, placement, mutants (96.7% and 100%), grid, macros, coverage (98.9%
lines, 98.2% branches), parasitics, electrical, corners, slack (worst setup
+0.221 ns at Change A's word 1 coded word, worst hold +0.167 ns), gatesim
(24 runs), power (208.7 mW), clocks, exceptions, constrained, sdc, IR drop
(2.50%), rtl, routing, LVS, DRC and goals (no cell added, removed, resized
or moved; 224 nets rerouted by the check's count).

The project's own checks on attempt 5: ``make eco-eqcheck-routed`` passed
(exit 0) once the four copies of the control bit were merged in the
checker's netlist copy; before that merge the checker gave no answer
(exit 2), since it pairs no register with a copy. ``make gatesim-start``
passed from random and all-ones starts (CTRL reads 0x1 after reset, and the
flop behind CTRL bit 3 resets to 0 and takes writes). ``make eco-map-bad``,
``make flop-copy-merge-bad`` and ``make gds-xor`` passed.

The frozen check's li1 item was run again on its own on 2026-12-24, on
the layout of ``eco_full3``, with ``signoff run signoff/wve_eco.toml --only
frozen --out build/signoff/frozen_retry_s5`` (signoff 1.6d, 234 s). It ended
``SIGNOFF PARTIAL``, frozen open with 7 of 8 items passed: ``layer/li1``
again counts 171 changes, the first five the same new L1M1_PR vias (nets
``_004386_``, ``_007304_``, ``_007797_``, ``_008067_``, ``_008759_``). The
row in ``signoff/pending`` stayed then, with the layer XOR standing in.

It was run a third time on 2026-12-25, again with signoff 1.6d on the same
layout (``--only frozen --out build/signoff/frozen_retry_s6``, 215 s), and
gave the same 171 changes. A run after the pending reason was reworded
(``frozen_retry_s6b``, 222 s) printed the new reason beside the same count.

The via count of commit 03fbec2 (``make eco-li1-vias``, output kept in
``eco_li1_vias.txt``; the target was removed with the li1 item, see below)
sorts the changed li1-to-met1 vias by the cell pin under each. It compares the vias of the base's and the
respin's final DEFs by position, so a via that stays in place on a renamed
net counts as unchanged (97 did). Every changed via lies on a pin of its own
net.

.. list-table::
   :header-rows: 1

   * - Pin under the via
     - Added
     - Removed
   * - Spare cell output
     - 93
     - 4
   * - Spare cell input
     - 91
     - 91
   * - Spare diode
     - 11
     - 0
   * - Base cell output
     - 17
     - 17
   * - Base cell input
     - 22
     - 22

A spare gate's output is left open in the base, so it has no via, and its
first connection must add one. The same holds for the diodes. These 104 vias
cannot be avoided by any metal-only change on this base. The other 130
added vias replace removed ones on the same pins, because the router picked
another access point when it drew the net again. A router that kept every
existing pin via would leave 104 changes, and the check would still fail.
Only a base with a via already drawn on every spare output and diode would
let the check pass, and the base is signed off, so that was not tried.

Frozen table without li1, whole run eco_full4
---------------------------------------------

The frozen check's help (``signoff help logic``, frozen) says that a layer
named in ``layers`` holds "wires, vias and fill on them". Every via with a
shape on li1 is an li1-to-met1 via, whose cut is on mcon, and the
requirements (item 8, Metal-only respin) let every mask from mcon upward
change. So ``layers = ["li1"]`` forbade changes that the requirements allow,
and the 171 changes it counted were a matter of the configuration, not a
fault of the command: the 'tool:' row was wrong. Commit 4b7eb19 removes
``layers`` from the [frozen] table of ``signoff/wve_eco.toml`` and the row
from ``signoff/pending``, and adds no other layer. What item 8 forbids is
held as before: placement and base_layers (the same cells in the same
places, with their own layers, li1 inside the cells included, and the fill),
pins, pin order, outline, ports and clock tree by the frozen check's keep
items; no cell added, removed, resized or moved by the four goals; and the
drawn li1 mask with every layer below it by the project's layer XOR
(``make gds-xor``), which found no difference on this layout in the
clean-checkout ``make signoff`` of c7e0935 (736 s).

The via count's script and its small-DEF cases were removed in the same
commit: they counted and sorted vias but failed on no property of the
design, so they checked nothing the design needs. ``eco_li1_vias.txt``
stays as the record of what the respin changed on mcon.

``signoff run signoff/wve_eco.toml --record --out build/signoff/eco_full4``
(through ``make signoff-run``, signoff 1.6d, 53 min) ran on the layout of
attempt 5 as the clean-checkout ``make signoff`` of c7e0935 built it. No
file that the layout reads changed between c7e0935 and 4b7eb19, and
``make flow-final eco-src eco-synth eco-layout`` in a clone of 4b7eb19 found
every stage up to date and left the final DEF and GDS byte-identical.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen check
     - Verdict
   * - eco_full3 (``layers = ["li1"]``)
     - 7 of 8 items; layer/li1: 171 changes, all L1M1_PR vias at cell pins
     - SIGNOFF OPEN, 29 passed, open: frozen (listed as a tool item)
   * - eco_full4 (no ``layers``)
     - 7 of 7 items: placement, base_layers, pins, pin_order, outline,
       ports and clock_tree, 0 changes each
     - SIGNOFF PASS, 30 passed

Every other check gave the figures of eco_full3: worst setup +0.221 ns
(Change A's word 1, ``cost0_4[7]`` to ``mask5[7]``), worst hold +0.167 ns,
208.7 mW, IR drop 2.50%, 0 cells added, removed, resized or moved, 224
nets rerouted, mutants 29 of 30 and 20 of 20 with survivor 16 as before.
``--record`` wrote the same 18 figures to ``signoff.csv`` as eco_full3, so
the file did not change (``signoff_respin_full4_excerpt.txt``).

Mutant 16 (``we`` stuck at 0 in ``read_q`` of the region table's reset RAM)
survives again. It was examined by reading the RTL and by a probe bench
outside the repository: with the mutant a write sets ``read_q``, so the
reset table's read data register captures the macro's output after the write
(X in the macro's model). Nothing reads that register until the next read
has overwritten it: a lookup reads the macro in a cycle of its own and takes
its own data three cycles later, and a register read returns its own fresh
capture. The probe (480 lines over 15 regions, rewrites with reads straight
after them, 644 table writes, 1,920 lookups and 386 register reads over four
seeds) gave bit-identical port traces with and without the mutant, although
the mutant set the read data register to X at each write. No test at the
ports can catch it, so it is listed as equivalent in effect, with this
argument, rather than given a test.

For release 1.1 the argument was put to the equivalence checker as a run
in the repository: ``make eco-mutant16-proof`` compares the mutated
patched copy with the patched RTL at every port from reset, with the SRAM
macros as black boxes and scan held off, and writes
``runs/eco_mutant16_proof.txt``. The proof ended undecided: the checker's
search for a relation between the registers used up its budget (1,800 s,
and 7,200 s in a longer trial), with no proof and no counterexample. The
target fails on that outcome, so mutant 16 stays open and listed. Its bad
case, ``make eco-mutant16-proof-bad``, passes: a mutant line found twice
is refused, and with ``we`` stuck at 1 the checker finds a difference at
``arr_reset_amp[3]`` 49 clk edges after reset.

The changed-path slack table of ``make eco-report`` (``build/eco/report``)
times each changed point to the registers that the point's RTL names, and
it misses paths through the scheduler's cancel compare; it is kept as a
record of the changed points. The closure stage and the sign-off's slack
check time the whole design.

The spares that attempt 5 chose, with their places and connections, are in
``eco_spares.txt`` (a copy of ``build/eco/flow/spares.txt``, written by the
map). The changed-path table of ``make eco-report`` for attempt 5, with the
limit named above, is in ``eco_slack.txt``.
