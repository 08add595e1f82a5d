Respin on the base of release 1.2
=================================

The respin's map of release 1.1 was run on the base of release 1.2, which
was rebuilt after the clock-gate change to the RTL. Each round below was
made by ``make eco-layout`` from an empty repair list and judged at the
closure stage (ss_100C_1v60, kit maximum extraction rules). The closure was
not met: the best round ends at -0.947 ns worst setup with 19 limit misses,
against a target of +0.05 ns and none.

Cause
-----

On the new base, four lanes (0, 2, 3 and 4) have a scheduler load of the
replay flag 300 to 450 um west of the lane control, near x = 1,030 to
1,140 um. The base reaches each of them through a large buffer
(``load_slew46273``, a buf_6, on lane 4), which also drives loads that keep
the old replay, so the map moves the far pin alone. Lane 6 has a load of
the complement 360 um away. The map's plan measured the last set against
every replay load, found no set within 300 um of both groups, and took a
slew miss for these lanes. The gates then went back and forth between
sets, and a spare MUX2 or NAND2 drove the far wire. Lane 4's worst path in
round 0 (closure paths report)::

   1.38    9.56 v spare_58_mux2_819/X (sky130_fd_sc_hd__mux2_1)
   0.51   10.07 v spare_50_buf_711/X (sky130_fd_sc_hd__buf_2)
   0.55   10.70 v spare_50_inv_708/Y (sky130_fd_sc_hd__inv_2)
   1.70   12.39 v _082681_/X (sky130_fd_sc_hd__or3_2)
  -1.73   slack (VIOLATED)

The repair rounds made it worse. A repair takes every load of a long net
beyond 20 um onto a pair of inverters by its driver, so one inv_2 drove the
near and the far load together (0.16 pF, 0.68 ns slew into the or3_2). The
iteration bits were also taken from the nearest buffered copy, which was a
hold buffer (0.32 ns on lane 4) or an inverter pair (0.46 ns on lane 6).

Fix in the map
--------------

Round 1 keeps the gate lists and changes three things:

- Replay loads over 150 um from the replay register are far loads. The
  plan places the last gate against the near loads only and adds the far
  leg to the lane's cost: the wire, plus 0.45 ns for each buffer.
- The last gate drives the near loads. A chain of spare buffers at hops
  of up to 170 um, each the free buffer nearest its point on the line to
  the far loads, carries the far ones.
- Each iteration bit is taken from its register's own output.

Two further trials on top of round 1 were not kept. A gate list with the
final OR as a MUX2 followed by a buffer in the same set, which frees a
NAND2 in the ring of sets around the lane control, gave an estimated worst
lane 0.89 ns over its margin, and the route left 1 net breaking the antenna
rule after 8 rounds (27 spare diodes). Ranking each lane's first set by
half its distance to the replay loads as well moved lane 2 to set 58, but
its estimate rose to 1.06 ns over its margin, and the route left 2 nets
breaking the antenna rule (33 spare diodes). Neither reached the closure.

Rounds
------

Setup slack in ns through each lane's gating, from the closure stage of
the last repair round of each ``make eco-layout``.

.. list-table::
   :header-rows: 1

   * - Round
     - Lane 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Worst setup
     - Limit misses
     - Spares A / B
     - Diodes
   * - 0, map of release 1.1
     - -0.709
     - +0.181
     - -0.885
     - +1.288
     - -1.726
     - +1.442
     - -0.048
     - +0.350
     - -1.726
     - 41 on 13 nets
     - 38 / 91
     - 13
   * - 1, first repair round
     - +0.856
     - +0.617
     - -1.182
     - +0.626
     - -0.804
     - +0.639
     - +0.698
     - +0.307
     - -1.182
     - 36 on 9 nets
     - 38 / 81
     - 13
   * - 1, after repair rounds 2 and 3
     - +0.852
     - +0.645
     - -0.947
     - +0.604
     - -0.559
     - +0.550
     - +0.736
     - +0.323
     - -0.947
     - 19 on 5 nets
     - 38 / 86
     - 7

Change A takes 24 NAND2, 11 INV and 3 BUF in every round. In the final
round Change B takes 5 clk spare flops, 6 MUX2, 7 NOR2, 7 XOR2, 22 NAND2,
12 INV and 27 BUF. Every route reported 0 cells added, moved or resized,
legal placement, no open wiring and no DRC violation after fill.

What limits the closure
-----------------------

Lanes 2 and 4 still fail, and both take their first gates in set 65, east
of their iteration registers, while their far loads lie west. The four
sets by the lane control (58, 59, 65 and 66) hold 8 NAND2s, and each
lane's first gates use one, so every lane's NAND2 with the control bit and
its final NAND2 go to the ring of sets 140 um out. Lane 2's path in the
final round goes east to set 72 and back::

   0.62    8.30 ^ spare_72_nand2_1008/Y (sky130_fd_sc_hd__nand2_2)
   0.86    9.16 v spare_58_nand2_813/Y (sky130_fd_sc_hd__nand2_2)
   0.80    9.95 v spare_51_buf_724/X (sky130_fd_sc_hd__buf_2)
   1.48   11.44 v _078567_/X (sky130_fd_sc_hd__or3_2)
  -0.95   slack (VIOLATED)

A gate list that needs fewer NAND2s in the lane sets (a MUX2 with the
control bit in place of the NAND2, fed by a NOR2 form of iteration >= 2)
would let each lane keep its gate with the bit in its first set. It needs
the held gates of the first set to change with it and was not tried. The
remaining limit misses are the bit's reload to a copy (0.94 ns at
``spare_67_buf_949``), word 5's fo register (0.86 ns, a base net that the
repair leaves alone) and seven pins within 0.02 ns of the limit.

Not done
--------

Since the closure was not met, these were not run: the hold check at
ff_n40C_1v95, ``make eco-report``, ``make eco-eqcheck-routed`` and the
partial sign-off run of slack and electrical. ``make eco-map-bad`` passed
on the final map (both bad cases fail on their named items). The closure
stage now also writes the worst path through each lane's gating to
``ss_100C_1v60.lanes.rpt``.
