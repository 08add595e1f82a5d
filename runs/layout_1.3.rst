Release 1.3 layout
==================

Release 1.3 mends two faults of release 1.2, one in the RTL and one in the
constraints, and lays both revisions out again: the base from a new
synthesis, and the respin with Change A and Change B mapped again onto the
new base's spare cells. The runs below were made on 2026-12-26 with signoff
1.6d, in the project's checkout with ``build/`` a link under /var/cache.

Faults
------

- A pulse cancelled at d = -2 or -1 was verified and counted instead of
  replayed when LOOP.VERIFY_WAIT was 0 or 1 (interface specification, Array
  port, Cancel; specification, Lanes). The lane loaded its verify wait with
  VERIFY_WAIT + 1 at the grant and took a cancel only in its run state,
  which it left before the scheduler's withdrawal or cancel by pulse stage
  could reach it. The line then lost an iteration and an amplitude step with
  no completed pulse.
- scan_en had a 10 ns budget in the interface specification (Ports) that
  no mode set: the shift mode held it at 1 and the functional mode at 0 by
  case analysis, so no timing run or sign-off check timed its change
  between shift and capture.

Lane mend and testbench
-----------------------

The lane now loads its verify wait with VERIFY_WAIT + 1 and at least 3
(commit edd54e8), so it stays in its run state through the cycle in which
a cancel of beat 1 in the output register reaches it. A VERIFY_WAIT of 0
or 1 acts as 2; from 2 on nothing changes, so the default loop keeps 46
cycles an iteration. The RTL freeze of release 1.3 is that commit.

The testbench's ``tb/wve_tb.sv`` and ``tb/wve_array_model.sv`` were copied
from the specification's lock: test_cancel also runs VERIFY_WAIT 0 and 1
at d = -2 and -1, and the array model fails a read of a line whose
cancelled pulse waits for its replay. Runs of ``signoff run signoff/wve.toml
--only lock,design,bench`` (lines in ``cancel_bench_1.3.txt``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - run test=cancel
   * - before the mend (commit f86112f's RTL)
     - 15 of 16 items pass
     - BENCH FAIL, 10 failures: reads of line 0286 at edges 8240, 8241,
       8858 and 8859 while its cancelled pulse waited for its replay, then
       iterations 0 and 1 at the next step's amplitudes (64/e7 for 5c/df)
   * - after it (commit edd54e8)
     - 16 of 16 items pass, figures 23.71, 8, 2 and 3 as before
     - BENCH PASS

The respin's testbench patches were made again against the new
``wve_tb.sv`` (the same changes, 13 lines further down), and the patched
copy's bench passes, 16 of 16 items.

scan_en in the shift mode
-------------------------

The shift mode now leaves scan_en free with the 10 ns external delay (0 ns
minimum) against both clocks, from their mean arrival at the registers
(commit 3868295). scan_mode stays held at 1: it is static in test, and the
interface's port table says so and gives it no budget.

Sign-off of slack and electrical on the first layout of the new RTL (run
``quick``): hold in shift at ff_n40C_1v95 missed by 0.008 ns at two spare
clk flops' SCE pins, launched against hclk, whose tree is about 0.5 ns
shorter than clk's at that corner; 40 of 25,715 scan_en endpoints had under
0.2 ns. The flow's tree stage now gives scan_en the same 0 ns minimum
delay against both clocks once the tree is built, so the repair after the
tree buffers those branches with its 0.2 ns hold margin. The flow ran again
from the tree stage on the same placement. The same checks on it (run
``quick2``) passed, 42 of 42 and 19 of 19 items. scan_en's worst setup in
shift is +14.4 ns at ss_100C_1v60, and its worst hold +0.409 ns at
ff_n40C_1v95.

Base
----

``make synth flow-final``: the router and antenna checks are clean, and the
flow's final report reads setup +0.413 ns and hold +0.171 ns. The whole
sign-off run ``full`` (design files of commit 3868295, about 60 min) ends
SIGNOFF PASS with 29 passed. Its ``--record`` wrote the figures to
``signoff.csv``, so the record check is not applicable. Excerpt:
``signoff_1.3_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (run ``full``)
     - Release 1.3
     - Release 1.2
   * - Workload power at tt_025C_1v80, 5 mW a macro included
     - 163.7 mW
     - 164.5 mW
   * - Worst setup, func, ss_100C_1v60
     - +0.376 ns
     - +0.324 ns
   * - Worst hold, ff_n40C_1v95
     - +0.160 ns
     - +0.155 ns
   * - Shift mode: setup at ss_100C_1v60, hold at ff_n40C_1v95
     - +6.662 ns, +0.160 ns (scan_en timed)
     - +6.406 ns, +0.16 ns (scan_en held)
   * - Timed endpoints
     - 132,065
     - 106,554
   * - Static IR drop, worst rail
     - 1.98% (35.6 mV)
     - 1.94% (34.9 mV)
   * - Logic cells, placed instances
     - 73,873; 129,277
     - 73,714; 128,463
   * - Utilization
     - 59.3%
     - 59.3%
   * - Coverage, lines and branches; mutants caught
     - 98.9%, 98.2%; 100%
     - 98.9%, 98.2%; 100%

Power by group is in ``power_breakdown_1.3.txt`` (``make
power-breakdown``): the clk tree 32.6 mW, the timing repair 27.9 mW, the
always-clocked flops 16.4 mW.

The project's scripts on the base: ``make signoff-run-bad``, ``four-state``,
``check-floorplan`` (32 chains, longest 781, spare reach 117.2 um, share
3.51% of the first placement), ``check-flow``, ``scan-flush`` (32 of 32
chains), ``flow-picture``, ``spare-map`` and its bad cases (252 sets, a
free flop of each clock within 118.6 um), ``late-change-reach``,
``clock-report-bad``, ``power-breakdown`` and its bad cases,
``eqcheck-routed``, ``gate-copy-merge-bad`` and the new
``gate-copy-cone-bad`` passed. ``make clock-report`` failed on three
targets of the specification (Clock tree), listed in ``signoff/pending``
under ``clock_report``:

.. list-table:: Clock report, ss_100C_1v60, func (``clock_report.txt``)
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3
     - Release 1.2
   * - clk register skew
     - at most 0.30 ns
     - 0.375 ns, missed
     - 0.308 ns, missed
   * - clk mean insertion
     - at most 4.46 ns
     - 4.386 ns
     - 5.421 ns, missed
   * - hclk register skew
     - at most 0.10 ns
     - 0.106 ns, missed
     - 0.061 ns
   * - SRAM clock pins against their registers
     - within 0.15 ns
     - -0.023 to +0.177 ns; line-buffer words 6 and 7 at +0.177 and
       +0.160 ns, missed
     - -0.027 to +0.133 ns

The tree was built by the same scripts on the new placement. None of the
three misses was mended in this release.

Routed equivalence
~~~~~~~~~~~~~~~~~~

``make eqcheck-routed`` first stopped before its proof: "FAIL copy:
g_lane[1].u_lane.g_col[2].u_cg_mask1.u_icg_r3_0 GATE: ('net29113', 0)
against ('_049579_', 0)". The layout's repair had rebuilt that copy's
enable (``remap62460``, NAND2 of net34448 and a new NAND2 of _033485_ and
_027785_, against the gate's NAND2 of net34448 and _039026_), so the two
enables are different nets of one function. The merge now compares such
sources by their logic cones, from the kit's Liberty functions, exhaustively
over the nets where the cones stop (``scripts/netlist_cones.py``): this
copy is one function of 3 nets at depth 2, and the proof passes. The new
bad case ``make gate-copy-cone-bad`` turns the NAND2 behind that copy into a
NOR2, and the merge refuses it.

Respin map
----------

On the new base the registers of all eight lane controls lie within
165 um, and only sets 87 and 94, three lanes each, lie within the map's
135 um of most of them. The map of release 1.2 stopped: "B lane 7: no set
within 135.0 um of the iteration registers has a free OR gate and
inverter" (lanes 1 and 7 on the first layout of the new RTL, lane 0 on the
layout after the scan_en change). Each trial below ran the closure stage
from empty lists (ss_100C_1v60, the kit's maximum extraction rules) until a
round added no net, each in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - Trial (map)
     - Rounds
     - Slew misses at the end
     - Worst setup
   * - A lane without room in reach takes the best set with room up to
       280 um off
     - 4
     - 37 pins on 8 nets, worst 1.54 ns (lane 7's iteration >= 2: a NAND2_2
       driving gates with the bit 283 um south and 413 um west)
     - +0.199 ns
   * - x1: and a pair of NOR2s is a split repeater
     - 7
     - 38 pins on 8 nets, worst 1.35 ns
     - +0.325 ns
   * - x2: and a cluster's OR takes the MUX2 form first (the NAND2 form
       counts as 150 um more wire)
     - 6
     - 14 pins on 3 nets, worst 0.86 ns (lane 0's iter[1] to its first
       gates in set 86, 164 um off)
     - +0.320 ns
   * - x3: and a lane without room may take a set in its reach whose
       holder moves to a set with room further off (commit e4a36b6)
     - 3
     - none
     - +0.253 ns

In x3 lane 0 takes set 87 at 26 um, lane 1 moves to set 80 (136.5 um)
and lane 2 to set 86 (143.5 um). The cause in the first two trials was
the NAND2s: the sets round the lane controls have too few of them for the
lanes' first gates, the gates with the bit and the clusters' ORs, so the
far gates with the bit went up to 413 um from the first set. The MUX2 form
costs the replay path about 0.5 ns and late about 0.6 ns, which the lanes'
3.4 to 4.3 ns of base margin pay for.

``make eco-layout`` from empty lists repeats x3. Its eco report
(``build/eco/report/slack.txt``), in ns:

.. list-table::
   :header-rows: 1

   * - Part
     - Setup, base
     - Setup, respin
     - Hold, respin
   * - Change A, words 0 to 7
     - +1.304 to +2.637
     - +0.493 to +2.097
     - +0.404 or more
   * - Change B, lanes 0 to 7
     - +3.374 to +4.280
     - +0.701 to +1.746
     - +0.915 or more
   * - Change B, control bit and read-back
     - +1.660 (read-back)
     - +2.299 and +0.615
     - +0.435 or more
   * - Read to arr_cancel
     - +0.517
     - +0.516
     - +0.859

The map uses 147 spares: Change A 16 NAND2, 8 NOR2, 21 INV and 3 BUF;
Change B 6 flops, 20 MUX2, 9 NOR2, 14 INV, 17 NAND2, 3 XOR2 and 21 BUF;
6 diodes and the tie-high outputs of 3 sets. After the respin 219 sets are
free and 33 partly used. A free hclk flop stands within 118.6 um of every
cell, and a free clk flop within 136.0 um (``doc/spare_map_respin.txt``).

The respin's checks follow the new map:

- ``make eco-eqcheck-routed`` ended with no answer (exit 2, registers
  without partner). A bit copy behind a split's NOR2 pair kept a D source
  of its own, since the flop merge followed only buffers and inverters. A
  NAND2 or NOR2 with both inputs on one net now counts as an inverter: the
  merge takes 5 flop copies, and the proof passes.
- ``make gatesim-start-bad`` no longer failed. The new map reads CTRL bit 3
  from a copy of the bit, which loads from the bit's flop in every cycle,
  so tying the copy's reset changed nothing. The start-state run and its
  bad case now follow the copy back to the flop whose D depends on its own
  Q. The run passes, and the bad case fails on that flop, as it must.

Respin sign-off
---------------

The respin's whole run ``eco_full`` (map of commit e4a36b6 on the base
above, about 60 min, ``--record``) ends SIGNOFF PASS with 30 passed. The
record check is not applicable, since the run wrote its figures. Excerpt:
``signoff_eco_1.3_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (run ``eco_full``)
     - Respin of release 1.3
     - Respin of release 1.2
   * - Workload power at tt_025C_1v80
     - 163.7 mW
     - 164.5 mW
   * - Worst setup, func, ss_100C_1v60
     - +0.381 ns
     - +0.206 ns
   * - Worst hold, ff_n40C_1v95
     - +0.160 ns
     - +0.155 ns
   * - Shift mode, setup at ss and hold at ff
     - +6.662 ns, +0.160 ns
     - -
   * - Electrical (slew, capacitance, fanout)
     - 19 of 19 items, no pin over
     - 19 of 19 items, no pin over
   * - Frozen: placement, base layers, pins, pin order, outline, ports,
       clock tree
     - 0 changes on each of the 7
     - 0 changes on each of the 7
   * - Logic cells, placed instances
     - 73,786; 129,277 (as the base)
     - 73,423; 128,463
   * - Static IR drop, worst rail
     - 1.98% (35.6 mV)
     - 1.94% (34.9 mV)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches; mutants caught
     - 98.9%, 98.2%; 30 of 30 and 20 of 20
     - 98.9%, 98.2%; 30 of 30 and 20 of 20

Its power breakdown (``power_breakdown_eco_1.3.txt``, ``make
power-breakdown`` on the run's table) is within 0.02 mW of the base's in
every group; the used spare logic draws 0.006 mW.

The sign-off's mutant draw on the patched copy set one mutant aside by its
rule: ``we`` stuck at 0 in the reset RAM's ``read_q``, which is mutant 16 of
the earlier draws (number 15 in this one). ``make eco-mutant16-proof``
proved the mutant's netlist equal to the mutated RTL (29 s), and its proof
against the patched RTL ended undecided after 1,275 s
(``eco_mutant16_proof.txt``).

Rebuild from the committed files
--------------------------------

A fresh clone of commit 5e1ce73 in /work/ci, with ``build/`` a new, empty
link under /var/cache, ran ``.ci/run`` with an empty HOME (``make ci``,
passed in 21 min 8 s), then ``make flow-final``, ``make eco-src eco-synth``
and ``make eco-layout``. Both final DEFs came out byte-identical to the
signed-off ones: the base's sha256 f9564350..., the respin's b9fe3c4f...
(repair rounds 1 to 3, as above). The clone ran no whole sign-off.

What stays open
---------------

- The clock report's three misses above (``clock_report``).
- Mutant 16 of the respin's patched copy: set aside by the sign-off's
  rule, and its proof undecided.
- The hand-off SPEF is the layout tool's extraction (review row S7).
- No ``--release`` run of release 1.3 was made.
