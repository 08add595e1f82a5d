Respin ECO on the signed-off base and its sign-off runs
=====================================================

The respin was made by ``make eco-layout`` on the final database of the base
revision signed off in the fourth whole run (designed clock tree, flow of
commit debc125), and judged by whole and partial runs of
``signoff/wve_eco.toml``. Each attempt below was aimed at the failures of
the one before. The first run on the older base is in ``eco_first.rst``.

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

Attempt 4 is the layout in ``build/eco/final``. It used 119 spare cells
besides the 24 diodes: Change A 8 MUX2, 5 INV and 5 BUF, Change B one clk
spare flop (sdfrtp_1), 3 MUX2, 8 NOR2, 17 INV, 24 NAND2 and 29 BUF, the
farthest 282 um from its pins. 196 nets were touched by the map and 261
rerouted, 66 of them untouched neighbours that the router moved. No cell
was added, moved, resized or removed (557,243 instances, placement legal),
the router left 0 violations and no net breaks the antenna rule.

Layer XOR (``make gds-xor``, 650 s): no difference on any layer through
li1 and no named instance moved, missing or added. Layers that differ:
mcon, met1, via, met2, via2, met3, via3, met4 and the met2 to met4 fill.

Spare map after the respin (``doc/spare_map_respin.txt``): 227 sets free,
33 partly used, none used up; 4,312 spare cells free and 124 used. A set
with a free gate still reaches every logic cell within 122.4 um, but the
nearest free NAND2 is 245.6 um and the nearest free BUF 279.4 um from the
lane control in the north-west, whose sets gave their gates to Change B.

Why the respin misses
---------------------

The worst setup path of attempt 4 starts at lane 6's iteration register
(an sdfrtp_1, 1.38 ns to its Q at ss with its new load), passes three
spare buffers of the long-net step (0.74 to 0.90 ns each over 200 to
280 um of wire), the NOR2 and NAND2 gating, and then the scheduler's
cancel compare into arr_cancel_bank, which in the base had 2.1 ns to
spare. The spare kit has only small cells (buf_2, mux2_1, nand2_2), and
the lane control's own sets were used up by the other lanes, so the far
gates and the buffers that keep their slew in bounds cost more than that
margin. The remaining slew misses are on nets where one buf_2 drives
200 um or more.

A fix needs a routed repair that chooses spares by timing: time the routed
respin, and for each failing net pick the spare that meets slew and setup,
with more than one round. The map places spares by distance alone. That is
the next work on the respin; it was not attempted in this milestone.

What passes
-----------

The whole run of attempt 4 passed lock, design, bench (twelve runs on the
patched copy), coverage (98.9% lines, 98.2% branches), mutants (29 of 30,
20 of 20; survivor 16, ``we`` stuck at 0 in the region table's read data
logic, has no catching test and is listed), gatesim (24 runs, from random
and all-ones starts), equiv, rtl, frozen apart from the listed li1 via
count, and the layout checks listed in ``signoff_respin_excerpt.txt``. The
project's own checks passed on it: ``make eco-eqcheck-routed`` (the routed
respin netlist equals the patched RTL), ``make gatesim-start`` (CTRL reads
0x1 after reset from random and all-ones flops, the spare flop holding
NO_LATE_CANCEL reads 0 and takes a write) with its bad case, the spare map
and its bad case, and the map's bad cases.

The changed-path slack table of ``make eco-report`` (``build/eco/report``)
times each changed point to the registers that the point's RTL names, and
it missed the failing path into arr_cancel_bank: it reported lane 6 at
+4.436 ns. The table is kept as a record of the changed points, and the
sign-off's slack check is the judge.
