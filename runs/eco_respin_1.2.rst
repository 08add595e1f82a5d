Respin on the base of release 1.2
=================================

The respin's map of release 1.1 was run on the base of release 1.2, which
was rebuilt after the clock-gate change to the RTL. Each round below was
made by ``make eco-layout`` from an empty repair list and judged at the
closure stage (ss_100C_1v60, kit maximum extraction rules). The first map's
best round ended at -0.947 ns worst setup with 19 limit misses, against a
target of +0.05 ns and none. With the OR moved to the loads (OR by the
loads, below), round 7 ended at -0.430 ns with 37 limit misses. With each
word's select in one set and the bit's copies by the reload MUX (Select in
one set, copies by the MUX), round 11 meets setup at +0.074 ns, every lane
at +0.097 ns or more, but 36 limit misses on 11 nets remain. A fourth
attempt splits those nets with repeaters (Fourth attempt, below): round 19
leaves one net at the closure stage and none in the sign-off's electrical
check.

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

What limited the first map
--------------------------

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

OR by the loads
---------------

In the rounds above the last gate of each lane stood by the lane control
and a spare buffer chain carried replay to the far loads, so a lane's
replay path gained the whole wire west. From round 2 the base's replay net
and its buffers stay as they are up to the loads. The map groups each
lane's moved loads into clusters (one base net and polarity, within 100 um)
and builds the OR in the set nearest each cluster, from the base net at
that spot and late = bit & (iteration >= 2). Late is active low and comes
from registers only: the lane's first set joins the iteration bits from
their registers, and a NAND2 adds the bit from its nearest copy. The OR is
an INV and a NAND2, with an inverter after it for loads of the complement.
Since the base net feeds the OR where it fed the load, it gets no long-net
buffer.

Round 2 put one NAND2 for the bit by the first set and carried late on
buffers at hops of 170 um. Where a set by the loads had no NAND2 left, a
MUX2 with late on its select took the OR. Both were slow (closure lane
reports, first repair round)::

   1.07    9.97 v spare_59_mux2_833/X (sky130_fd_sc_hd__mux2_1)
   0.61    8.90 ^ spare_52_buf_739/X (sky130_fd_sc_hd__buf_2)

and the bit reached lane 1's NAND2 through five buffers of the tree for
bit loads 50 to 160 um from its flop (10.28 ns at the NAND2, -0.91 ns).
The changes after it, each judged from an empty repair list:

- Round 3: every bit load beyond 50 um takes a copy flop, late hops are
  280 um, the MUX2 counts as 250 um more wire, each lane's clusters take
  their sets before the bit's NAND2, and the first set uses an INV on
  iteration bit 3 before an XOR2 (0.15 against 0.5 ns).
- Round 4: a cluster more than 280 um from the first set takes a NAND2 of
  its own for the bit, since one NAND2 for clusters east and west of lane
  2 stood 130 um east of its first set.
- Round 5: the MUX2 takes replay on its select and late on a data input,
  and late may reach 300 um without a buffer. Late still took 0.8 to 0.96
  ns through the MUX2_1 and 0.7 ns through an XOR2_1 used as inverter.
- Round 6: each lane's first set is ranked by its span to the iteration
  registers plus half that to the farthest load, which moves lane 2 from
  set 65 to set 58, west of its registers.
- Round 7: the MUX2 counts as 400 um more wire, and a NOR2 is the inverter
  before an XOR2. No lane takes a MUX2 for the OR.

Worst setup through each lane's gating in ns, closure stage:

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
     - Change B spares
   * - 2, first repair round
     - +0.060
     - -0.981
     - -0.484
     - +0.082
     - -0.794
     - +1.399
     - +0.073
     - -0.552
     - -0.981
     - 35 on 9 nets
     - 98
   * - 2, after repair round 4
     - -0.013
     - -0.914
     - -0.457
     - +0.152
     - -0.727
     - +1.417
     - +0.066
     - -0.531
     - -0.914
     - 37 on 8 nets
     - 
   * - 3, first repair round
     - +0.240
     - +0.891
     - -0.640
     - +1.027
     - +0.162
     - +0.792
     - +0.880
     - +0.255
     - -0.640
     - 47 on 13 nets
     - 90
   * - 4, first repair round
     - +0.499
     - +0.799
     - -0.117
     - +1.340
     - -0.215
     - +0.903
     - +0.363
     - +0.329
     - -0.296
     - 44 on 12 nets
     - 98
   * - 5, first repair round
     - +0.052
     - +1.465
     - -0.381
     - +0.626
     - +0.013
     - +1.551
     - +0.001
     - -0.227
     - -0.381
     - 36 on 10 nets
     - 85
   * - 6, first repair round
     - +0.772
     - +1.649
     - -0.669
     - +1.361
     - -0.541
     - +0.809
     - +1.175
     - +0.676
     - -0.669
     - 35 on 11 nets
     - 84
   * - 7, first repair round
     - +0.307
     - +0.287
     - -0.066
     - +1.349
     - +0.127
     - +0.805
     - +0.509
     - +1.592
     - -0.531
     - 42 on 12 nets
     - 92
   * - 7, after repair rounds 2 and 3
     - +0.363
     - +0.286
     - -0.133
     - +1.200
     - +0.231
     - +0.801
     - +0.833
     - +1.516
     - -0.430
     - 37 on 11 nets
     - 99

The committed map is round 7. Its repair round 4 added no net. Change A
takes 24 NAND2, 11 INV and 3 BUF, as before. Change B takes 7 clk spare
flops, 3 MUX2, 8 NOR2, 35 NAND2, 22 INV and 24 BUF, and no XOR2. The
route reported 0 cells added, moved or resized, legal placement, no open
wiring, no DRC violation after fill, and no net breaking the antenna rule
with 7 spare diodes. ``make eco-map-bad`` passed on this map (both bad
cases fail on their named items).

Two trials were not kept. A NOR2 form of the OR (a NOR2 between an
inverter on late and one on replay), offered at 120 um more wire, was never
taken, since no cluster had a set with it that stood 120 um nearer than a
set with a NAND2, and the map came out the same as round 7. Ranking the bit's
NAND2 by half its distance from the first set as well gave lane 2
-0.022 ns, but lane 4 -0.299 ns and the reload to the copy at set 80
-0.964 ns (first repair round).

Select in one set, copies by the MUX
------------------------------------

Three causes were found in the closure reports of round 7.

Words 1 and 7 of Change A missed on the respin's own select, not on a base
path that a reroute had slowed. The path runs from the cost compare through
eq into the select's NAND2 with fo, which stood in the next set 135 um away,
and back to the joining NAND2. A set holds two NAND2s, so the third always
went elsewhere (round 7, closure paths report)::

   0.46   10.37 v spare_74_nand2_1036/Y (sky130_fd_sc_hd__nand2_2)
   0.39   10.76 ^ spare_67_nand2_938/Y (sky130_fd_sc_hd__nand2_2)
  -0.28   slack (VIOLATED)

The bit's reload reached the copy at set 80 through the root and three more
buffers, since the tree split a pair of loads 280 um apart and then put a
buffer beside each single load. That copy served the gates of lanes 5 and 6
in set 80, 660 um from the reload MUX.

The gate of iteration >= 2 in set 58 drove both far gates with the bit of
lanes 0 and 2, and the repair found no free buffer within 100 um.

The map now does the following:

- Each word's select takes two NAND2s, a NOR2 and two INVs in one set, as
  NAND(NAND(eq, fo), INV(NOR(eq, INV(inv)))). Change A needs no NAND2 from
  the sets by the lanes.
- Each group of the bit's loads takes a copy flop within 300 um of the
  reload MUX, the one nearest the group. The tree drives one or two loads
  within 300 um directly, allows 100 fF, and splits along the axis that
  leaves the smaller halves.
- The repair splits a net that a spare drives. A free buffer up to 250 um
  out, at most 100 um off the way to the farthest load, takes the loads
  nearer to it than to the driver, where that cuts the driver's reach by a
  quarter. The bit's reload tree is left as planned.

Round 8 had the first change and the tree's two-load rule. Its first repair
round gave -0.531 ns at the copy in set 80, and its second map stopped on an
error in the new repair code. Round 9 added the copies by the MUX, which
brought the reload to -0.080 ns in its first repair round, but its repair
accepted any buffer within 250 um as the nearest one. It put a buffer on the root of the reload tree,
which cost the copies 0.5 ns, and one on the read-back (-0.14 ns). Round 10
corrected the repair and added the axis rule and the 100 fF. Its worst path
after the repair is word 1's select at +0.078 ns (closure paths report,
``cost0_4[7]`` to ``target5[28]``).

Setup slack in ns through each lane's gating, closure stage:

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
   * - 7, after repair rounds 2 and 3
     - +0.363
     - +0.286
     - -0.133
     - +1.200
     - +0.231
     - +0.801
     - +0.833
     - +1.516
     - -0.430
     - 37 on 11 nets
   * - 8, first repair round
     - +0.340
     - +0.308
     - -0.078
     - +1.266
     - +0.080
     - +0.812
     - +0.597
     - +1.497
     - -0.531
     - 35 on 11 nets
   * - 9, first repair round
     - +0.350
     - +0.271
     - -0.009
     - +1.298
     - +0.061
     - +0.801
     - +0.539
     - +1.460
     - -0.080
     - 39 on 13 nets
   * - 9, after repair round 2
     - +0.302
     - +0.194
     - +0.224
     - +0.959
     - +0.102
     - +0.826
     - +0.688
     - +1.507
     - -0.595
     - 29 on 9 nets
   * - 10, first repair round
     - +0.360
     - +0.282
     - -0.111
     - +1.295
     - +0.022
     - +0.777
     - +0.510
     - +1.459
     - -0.111
     - 47 on 13 nets
   * - 10, after repair round 2
     - +0.392
     - +0.292
     - +0.235
     - +1.170
     - +0.088
     - +0.795
     - +0.781
     - +1.433
     - +0.078
     - 40 on 10 nets
   * - 11, after repair round 2
     - +0.151
     - +0.249
     - +0.260
     - +1.079
     - +0.097
     - +0.752
     - +0.746
     - +1.503
     - +0.074
     - 36 on 11 nets

In round 10 the repair still put a buffer by the driver for both far gates
with the bit of lanes 0, 3 and 6, where no buffer stood on the way, and that
buffer missed by up to 0.67 ns. In round 11 such a buffer takes only the
loads on the side of the farthest one, and the repair finds base nets whose
names hold brackets, which it had taken for nets that the respin did not
change. Lane 0 gives up 0.24 ns of its slack, and the worst miss drops to
0.23 ns.

The committed map is round 11. Its repair round 3 added no net. Change A
takes 16 NAND2, 8 NOR2, 19 INV and 1 BUF. Change B takes 7 clk spare flops,
3 MUX2, 8 NOR2, 35 NAND2, 22 INV and 20 BUF. The route reported 0 cells
added, moved or resized, legal placement, no open wiring, no DRC violation
after fill, and no net breaking the antenna rule with 8 spare diodes.
``make eco-map-bad`` passed on this map (both bad cases fail on their named
items).

Two trials on top of round 11 were not kept. Letting the repair take a
buffer on the way for base nets too found none for the replay of lanes 4 and
6, and the layout came out the same. Giving a net from an earlier repair one
more buffer on the way to a single load beyond 250 um found one only for
write data bit 3, and the repair rounds ended at +0.074 ns with 39 misses,
0.26 ns over at worst.

Round 11 meets the setup target of +0.05 ns but not the limits. Its 36
misses lie on these nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Worst slew over 0.75 ns
     - Cause
   * - ``eco_repair_buf6``
     - 0.23 ns
     - write data bit 3 reaches the reload MUX 560 um from its buffer
   * - Base replay of lane 4
     - 0.23 ns
     - the OR's inverter 236 um from the register, with no free buffer
       within 100 um of it or on the way
   * - Repair buffers 1, 3 and 5
     - 0.19 ns
     - each carries one far gate with the bit, 415 to 440 um away
   * - Reload tree (next_buf5 to 7)
     - 0.14 ns
     - the copies' D pins, which the repair leaves alone
   * - Base replay of lane 6
     - 0.12 ns
     - as lane 4, 187 um
   * - ``eco_lane0_late2``, ``eco_lane2_late2``
     - 0.09 ns
     - the gate of iteration >= 2 in set 58 keeps one far gate

Hold and slack report
---------------------

``make eco-report`` first gave lane 2 +2.837 ns of setup where the closure
gave -0.133 ns. The report's timing script extracted the wires but never
read them back, and the timer sees wires only from SPEF. The script now
writes and reads the SPEF with the closure's cut resistances, and both
agree on every lane. Its table for round 7 (was = base, is = respin):

.. list-table::
   :header-rows: 1

   * - Part
     - Setup was
     - Setup is
     - Hold was
     - Hold is
   * - B lane 2
     - 2.168
     - -0.133
     - 0.804
     - 0.917
   * - B lane 4
     - 2.356
     - 0.231
     - 0.845
     - 1.043
   * - B lane 1
     - 3.424
     - 0.286
     - 0.865
     - 1.050
   * - B control bit
     - 
     - 2.024
     - 
     - 0.430
   * - A word 1
     - 1.601
     - -0.280
     - 0.404
     - 0.527
   * - A word 7
     - 1.237
     - -0.236
     - 0.407
     - 0.442

Hold at ff_n40C_1v95 is positive on every changed path, +0.430 ns at the
least (the control bit) and +0.762 ns or more through the lane gating.

On round 11's layout the same report gives the following setup at ss and
hold at ff (was = base, is = respin):

.. list-table::
   :header-rows: 1

   * - Part
     - Setup was
     - Setup is
     - Hold was
     - Hold is
   * - A word 1
     - 1.601
     - 0.074
     - 0.404
     - 0.455
   * - A word 7
     - 1.237
     - 0.562
     - 0.407
     - 0.480
   * - B lane 0
     - 3.176
     - 0.151
     - 0.662
     - 0.762
   * - B lane 4
     - 2.356
     - 0.097
     - 0.845
     - 1.040
   * - B control bit
     - 
     - 2.025
     - 
     - 0.436
   * - Read to arr_cancel
     - 0.456
     - 0.388
     - 1.037
     - 1.038

Hold is +0.407 ns or more on every changed path (word 3 the least). The
read's own path to ``arr_cancel`` loses 0.068 ns to the extra wiring near
the scheduler and stays positive. The
OR adds gates to the replay path, and late starts at registers and passes
at least four gates, so neither path races.

What limits the closure now
---------------------------

Lane 2 fails by 0.133 ns on its far load. Its iteration registers stand at
x = 1,533 um and the load at x = 1,123 um, and late covers the distance in
two NAND2_2 stages after the first set (round 7, closure lane report)::

   0.88    8.01 v spare_58_nand2_812/Y (sky130_fd_sc_hd__nand2_2)
   0.80    8.81 ^ spare_51_nand2_715/Y (sky130_fd_sc_hd__nand2_2)
   0.37    9.18 v spare_44_nand2_616/Y (sky130_fd_sc_hd__nand2_2)
   1.44   10.62 v _078567_/X (sky130_fd_sc_hd__or3_2)

The first set's NAND2 drives the bit's NAND2s of both of lane 2's
clusters, 137 um west and 280 um east, since the lane sets (51, 52, 57 to
60, 65, 66, 72 and 73) have no NAND2 left after the first sets and the
clusters. The same fan-out misses the slew limit on lanes 0 and 2 (the
first set's NAND2 outputs, up to 0.65 ns over), and the repair finds no
free buffer or inverter pair within 100 um of those drivers.

The worst setup is the bit's reload to its copy ``spare_80_flop_clk_0``
(-0.430 ns from ``u_regs.access_addr[8]``), which serves the bit's NAND2 of
lane 6 in set 80. Change A's words 1 and 7 miss by 0.280 and 0.236 ns on
paths that the map did not change. Their slack in the first map's rounds
was not recorded, so it is not known whether the new routing of the lane
nets moved them. The other limit misses are on the base replay nets of lanes
4, 5 and 6, which now reach an OR as far as 236 um away (lane 4, 0.22 ns
over at most), the bit's reload tree, and word 5's fo register (0.11 ns,
as before).

Not done
--------

The limits are not met on round 11 (36 misses on 11 nets, listed under
Select in one set, copies by the MUX). ``make eco-eqcheck-routed`` passed on
round 11's routed netlist, with registers matched freely, scan_en held at 0
and 11 boxes compared at their pins. Words 1 and 7 were not timed on the
base with the sign-off parasitics. Their paths through the select do not
exist in the base, and the paths report of round 7 shows the detour through
the next set as their cause.

The partial sign-off run (``signoff run signoff/wve_eco.toml --only
slack,electrical``) on round 11 gave:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Slack
     - pass, 42 of 42 items, setup +0.248 ns and hold +0.154 ns
   * - Electrical
     - fail, 17 of 19 items, slew at ss_100C_1v60 in the func and shift
       modes: 36 pins over, worst 0.965 ns on ``spare_51_diode_726``
       (write data bit 3 at the reload MUX)

The whole sign-off run ``eco_full`` on round 11 then ended SIGNOFF OPEN:
29 passed and electrical open on the same 36 slew pins, which stand in the
pending list after three map attempts. Setup (+0.248 ns), hold
(+0.154 ns), power (164.5 mW), the frozen check (7 of 7 keep items), and 0
cells added, removed, moved or resized all passed, and ``make gds-xor``
found no difference on li1 or below (excerpt in
``signoff_eco_1.2_excerpt.txt``).

Fourth attempt: repeaters on the long nets
------------------------------------------

The whole run ``eco_full`` on round 11 ended with the 36 slew pins listed.
This attempt keeps rounds 1 to 11's map and adds a last stage, which splits
the nets that still miss after the repair has had them (flow/eco/map.tcl,
the stage after the repair). Each round's misses join the repair list as
before, and a miss on a net that the repair list already held also joins a
split list, which the next map reads. The rounds below were judged at the
closure stage as before. Before them, the committed round 11 map was run
again from an empty repair list in a separate folder: its repair rounds
ended after round 3 with the same figures as round 11 (+0.074 ns, 36 misses
on 11 nets).

Cause. The eleven nets share one pattern: a BUF_2, NAND2_2 or SDFRTP_1
drives 190 to 600 um because no BUF or inverter is free by its driver or on
its way. The lane sets (51, 52, 57 to 60, 65, 66, 72 and 73) hold no free
BUF, INV or NAND2 after the lanes' gates, the copies and the repair. The
nearest strong cells on the way lie one set further on, about 140 um off
the line, or in sets whose cells serve paths with margin.

The split stage tries, on each listed net, every subset of its spare loads
on every repeater within 350 um: a free BUF, a pair of free inverters of one
set (INV, or NAND2 with both inputs on one net), and on a base register's
net also a MUX2 with its select and other input on the tie cell. A net's
length is its pins' half perimeter, a tenth more for each pin past three,
divided by its driver's strength from the kit's slow rise times. It takes
the split that leaves the longest part shortest, if it cuts the length by a
tenth, and splits again while the net stays over 330 um of BUF_2 wire.

Trials, each judged at the closure stage:

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Worst setup (ns)
     - Limit misses
     - Why it was not kept
   * - 12
     - split on round 11's lists, any repeater, length as the sum of spans
     - -1.601
     - 4 on 1 net
     - two MUX2_1 repeaters in series on the reload tree (1.15 and 1.17 ns)
       put the copy in set 50 1.6 ns late; lanes 2 and 6 at -0.08 and
       -0.23 ns behind MUX2 repeaters
   * - 13
     - MUX2 only on base register nets
     - -0.039
     - 14 on 4 nets
     - the copy in set 65 four stages after the reload MUX; lane 6's far
       gate with no repeater (0.91 ns)
   * - 14
     - half-perimeter length, repeater beside a BUF, NOR2 pairs
     - -0.340
     - 9 on 2 nets
     - a NOR2_2 as the last inverter gave 0.85 ns over 150 um; a MUX2 in
       series on the tree
   * - 15
     - reload tree at 80 fF in place of 100 fF
     - -0.138
     - 12 on 4 nets
     - the repair net names (numbered in list order) shifted and the lists
       named other nets; repair nets are now named after the net they repair
   * - 16
     - from an empty list, tree at 80 fF
     - -0.303
     - 6 on 2 nets
     - the tree's copies four stages deep
   * - 17
     - tree nets only beside their BUF, no NOR2 pairs, tree at 80 fF
     - -0.148
     - 8 on 3 nets
     - the tree three stages deep behind a slower reload MUX; lane 0's far
       leg still 1.16 ns
   * - 18
     - tree back at 100 fF, splits repeated on a net still over 330 um
     - +0.074
     - 15 on 4 nets
     - the tree's second-level nets were tried before their root was split,
       when the root had no room
   * - 19
     - tree nets root first, a cluster's replay inverter freed by a NOR2
     - +0.072
     - 3 on 1 net
     - kept

Round 19 is the committed map, made by ``make eco-layout`` from an empty
repair list: repair rounds 1 to 6, the last adding no net. Its closure
stage, per lane (ns):

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Setup through the gating
     - 0.441
     - 0.284
     - 0.155
     - 0.905
     - 0.072
     - 0.774
     - 0.732
     - 1.455

The split stage split 11 nets: write data bit 3 (BUF in set 53), lane 0's
iteration >= 2 and its repair net (BUFs in sets 50 and 60), lane 3's repair
net (BUF in set 45), lane 6's repair net (a pair in set 52, whose replay
inverters of lanes 0 and 4 moved to the set's two NOR2s), the replay
registers of lanes 4, 5 and 6 (a MUX2 each, in sets 59, 65 and 66), and the
reload tree's three nets, each by a repeater beside its BUF (a pair in set
50 from the reload MUX, BUFs in sets 64 and 44). Change A takes 16 NAND2,
8 NOR2, 19 INV and 1 BUF as before. Change B takes 7 clk spare flops, 6
MUX2, 10 NOR2, 35 NAND2, 24 INV and 26 BUF (the map's report counted the two
replay inverters that moved into the pair twice until its count was made per
cell; the layout did not change). The route reported 0 cells
added, moved or resized, legal placement, no open wiring, no DRC violation
after fill, and no net breaking the antenna rule with 6 spare diodes.
``make eco-eqcheck-routed`` passed on its routed netlist.

``make eco-report`` on round 19 (setup at ss_100C_1v60 and hold at
ff_n40C_1v95 with the kit's maximum and minimum extraction rules; was =
base, is = respin; ns):

.. list-table::
   :header-rows: 1

   * - Part
     - Setup was
     - Setup is
     - Hold was
     - Hold is
   * - A word 0
     - 2.525
     - 0.887
     - 0.454
     - 0.538
   * - A word 1
     - 1.601
     - 0.078
     - 0.404
     - 0.465
   * - A word 2
     - 2.214
     - 1.135
     - 0.386
     - 0.520
   * - A word 3
     - 2.212
     - 1.751
     - 0.454
     - 0.407
   * - A word 4
     - 2.184
     - 1.397
     - 0.611
     - 0.589
   * - A word 5
     - 2.429
     - 1.770
     - 0.484
     - 0.464
   * - A word 6
     - 2.281
     - 1.640
     - 0.480
     - 0.503
   * - A word 7
     - 1.237
     - 0.571
     - 0.407
     - 0.474
   * - B lane 0
     - 3.176
     - 0.441
     - 0.662
     - 0.764
   * - B lane 1
     - 3.424
     - 0.284
     - 0.865
     - 1.045
   * - B lane 2
     - 2.168
     - 0.155
     - 0.804
     - 0.915
   * - B lane 3
     - 3.751
     - 0.905
     - 0.655
     - 0.919
   * - B lane 4
     - 2.356
     - 0.072
     - 0.845
     - 0.984
   * - B lane 5
     - 3.465
     - 0.774
     - 0.865
     - 1.240
   * - B lane 6
     - 3.585
     - 0.732
     - 0.766
     - 0.916
   * - B lane 7
     - 3.496
     - 1.455
     - 0.786
     - 1.001
   * - B control bit
     -
     - 1.540
     -
     - 0.611
   * - B read-back
     - 2.197
     - 0.572
     - 0.434
     - 0.661
   * - Read to arr_cancel
     - 0.456
     - 0.448
     - 1.037
     - 1.037

Hold is +0.407 ns or more on every changed path. The read's own path to
``arr_cancel`` loses 0.008 ns.

One net stays over the limit at the closure stage: lane 2's iteration >= 2
(``eco_lane2_late2``), 0.79 ns at its two loads, which its NAND2_2 in set 58
drives 134 um west and 168 um east over a 363 um route. Set 58 has no free
BUF or inverter (its BUFs carry lane 0's repair and the CTRL read-back's long
net, with 0.44 and 0.57 ns of setup), and a MUX2 on the east leg (0.67 ns of
setup) would cost about 1 ns. The sign-off reads the same net within the
limit: ``signoff run signoff/wve_eco.toml --only slack,electrical`` on
round 19 passed both slack (42 of 42, setup +0.206 ns, hold +0.155 ns) and
every slew, capacitance and fanout item in both modes at all three corners
(0 pins over). Its electrical check failed only on the pending row
``wve_eco:electrical``, under which nothing now fails, so that row is
removed. The closure stage, with the kit's maximum extraction rules, reads
slews 0.01 to 0.05 ns above the sign-off's on the same nets (round 11: 0.98
against 0.965 and 0.928 ns), so lane 2's net is the first to watch if the
base or the map changes.

The whole run ``eco_full`` of round 19 (``make signoff-run`` with
``signoff/wve_eco.toml`` and ``--record``, map of commit df25a5f, 58 min)
ended SIGNOFF PASS with 30 checks passed: setup +0.206 ns, hold +0.155 ns,
0 slew, capacitance or fanout pins over in either mode, 164.5 mW (goal at
most 195), IR drop 1.94%, 0 cells added, removed, resized or moved, frozen
7 of 7, 373 nets rerouted, 0 router and 0 DRC violations (excerpt in
``signoff_eco_1.2_excerpt.txt``). On the same layout, ``make gds-xor``
passed in 769 s (no difference on li1 or below, no instance moved), ``make
spare-map-eco`` found 158 spares used (225 sets free, 31 partly used, a
free flop of each clock within 106.7 um), the spare maps' bad cases, the
map's bad cases, the start-state runs and their bad case, and the flop
copy merge's bad case failed or passed as each must, and ``make
eco-eqcheck-routed`` passed. The power breakdown of this run is
``power_breakdown_eco_1.2.txt`` (164.489 mW, the same groups as the base
within 0.003 mW).
