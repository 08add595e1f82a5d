Power of release 1.2
====================

Release 1.1 drew 217.1 mW on the testbench's workload at tt_025C_1v80, with
the specification's 5 mW for each SRAM macro included. Release 1.2 puts the
always-clocked register groups and the SRAM port-0 clocks behind clock
gates (specification, Power) and buffers the gate enables before the clock
tree is built. Its base draws 164.5 mW in the whole sign-off run ``full``,
52.6 mW (24%) less, against the goal of 195 mW.

Runs
----

The figures before come from the sign-off's power check alone (``signoff
run signoff/wve.toml --only power``, 691 s) on release 1.1's base, rebuilt
from the design files of commit 8797825 by ``make synth flow-final``. It
gave the recorded 217.101 mW. The figures after come from the whole
sign-off run ``full`` of the base made from the design files of commit
b0f9562 (SIGNOFF PASS, 29 passed, 58 minutes, excerpt in
``signoff_1.2_excerpt.txt``). Both breakdowns were written by ``make
power-breakdown`` from the run's power table and are kept as
``power_breakdown_1.1.txt`` and ``power_breakdown_1.2.txt``. The SRAM
macros have typical Liberty only, so both figures are estimates.

.. list-table:: Power by group, workload at tt_025C_1v80 (mW)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Group
     - 1.1 cells
     - 1.1
     - 1.2 cells
     - 1.2
   * - SRAM macros, Liberty part
     - 11
     - 22.833
     - 11
     - 4.518
   * - SRAM macros, 5 mW each
     - 11
     - 55.000
     - 11
     - 55.000
   * - clk tree buffers and inverters
     - 5,927
     - 45.815
     - 3,808
     - 31.006
   * - Functional flops clocked in every cycle
     - 7,761
     - 40.161
     - 3,017
     - 16.277
   * - Timing repair buffers and inverters
     - 34,364
     - 29.282
     - 35,176
     - 29.595
   * - Other logic
     - 45,842
     - 9.360
     - 46,339
     - 9.619
   * - Gated functional flops
     - 16,012
     - 2.992
     - 20,764
     - 5.761
   * - Clock gates
     - 889
     - 2.796
     - 1,262
     - 4.058
   * - hclk tree
     - 185
     - 3.352
     - 166
     - 3.297
   * - Spare flops
     - 780
     - 3.266
     - 768
     - 3.214
   * - Port, hold, antenna and SRAM pin buffers, remapped gates
     - 11,914
     - 2.245
     - 12,508
     - 2.111
   * - Total (sign-off power_mw)
     -
     - 217.101
     -
     - 164.456

The plan estimated 19.2 mW for the register gates, 17.0 mW for the SRAM
gates and about 15 mW for the tree. The layout gave 19.8 mW (the
always-clocked flops' 23.9 mW less the gated flops' 2.8 mW and the gates'
1.3 mW), 18.3 mW and 14.8 mW. The sign-off report's own clock part fell
from 52.0 to 38.4 mW and its sequential part from 46.4 to 25.3 mW.

.. list-table:: Always-clocked flops by unit
   :header-rows: 1

   * - Unit
     - 1.1 flops
     - 1.1 mW
     - 1.2 flops
     - 1.2 mW
   * - Lanes
     - 3,352
     - 15.623
     - 584
     - 3.065
   * - Host read
     - 1,033
     - 5.874
     - 345
     - 1.789
   * - Pulse gather
     - 920
     - 5.761
     - 400
     - 2.607
   * - Entry table
     - 853
     - 4.314
     - 853
     - 4.308
   * - Line buffer
     - 615
     - 3.206
     - 39
     - 0.207
   * - Scheduler
     - 367
     - 2.007
     - 223
     - 1.201
   * - Host write
     - 332
     - 1.950
     - 332
     - 1.931

The entry table's per-entry state, the bridge write pin registers, the
array read register and the bridge response data are the largest groups
left, about 9 mW in their flops alone. The first three were
left out in the plan, the last after layout (below).

Layout of the gated RTL
-----------------------

The first layout of the gated RTL, with the bridge write pin registers and
the array read register gated by their port valid flags, read -0.453 ns at
global route from ``br_wr_data[148]`` to ``u_host_wr.data_q[148]``, the
path that design review row W2 had foreseen, so both gates were taken out
before the RTL was committed.

The next layout left 106 gcell edges short of tracks at global route
(release 1.1: none), all in the north-west where the bridge response pins
are, and its router had 329 violations after the routed repair's third
round, so it was stopped. The congestion report's sources were the
``br_rsp_data`` output nets. Behind its own gate, the response data's 256
registers were placed in a narrower cluster nearer the north edge (y from
982 to 1,537 um, mean 1,383 um, against 604 to 1,526 um and a mean of
1,033 um in release 1.1). A trial with the same files but the response data
back on its hold mux gave 0 edges short and 1,143 tracks of overflow at
global route, and -0.20 ns there against -0.87 ns, so the response data
went back to the ungated clock (commit 2df5101, review row W6).

Clock tree
----------

.. list-table:: clk tree, slow corner, functional mode
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.1
     - Release 1.2
   * - Stages from the port
     -
     - 19 to 23
     - 14 to 19
   * - Tree buffers and inverters
     -
     - 5,927
     - 3,808
   * - Clock gates with copies
     -
     - 887
     - 1,260
   * - Mean insertion (ns)
     - at most 4.46
     - 5.458
     - 5.421, missed
   * - Register skew (ns)
     - at most 0.30
     - 0.340
     - 0.308, missed
   * - SRAM clock pins against their registers (ns)
     - within 0.15
     - +0.077 to +0.213, missed
     - -0.027 to +0.133
   * - hclk skew (ns)
     - at most 0.10
     - 0.090
     - 0.061

Stages come from ``scripts/clock_levels.tcl`` on the tree stage's DEF, and
the rest from the clock report on the final layout with the whole run's
parasitics (``clock_report.txt``). Buffering the enables shortened the
tree by about four stages and took a third of its cells, but not its
insertion, because the gated branches now hold most registers and their
gates hang at stages 12 to 18, below a trunk from the east port whose
first eight levels hold 21 cells. The SRAM pins, now behind their own
gates, meet their target. The skew and insertion misses stay listed.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (whole run full)
     - Release 1.2 (whole run full)
   * - Workload power at tt
     - 217.1 mW
     - 164.5 mW
   * - Worst setup, func, ss_100C_1v60
     - +0.327 ns
     - +0.324 ns
   * - Worst hold, ff_n40C_1v95
     - +0.160 ns
     - +0.155 ns
   * - Hold buffers
     - 5,946
     - 6,795
   * - Static IR drop, worst rail
     - 2.58% (46.4 mV)
     - 1.94% (34.9 mV)
   * - Die area
     - 6,301,084 um2
     - the same
   * - Logic cells, placed instances
     - 73,472; 128,282
     - 73,714; 128,463
   * - Spare sets, share of the cell area
     - 260, 3.24%
     - 256, 3.21%
   * - Reach to a set, to a free clk and hclk flop
     - 122.3 um each
     - 106.7 um each

The spare figures come from ``make spare-map`` on the same layout. Four
fewer sets came out of the same share formula on the new first placement.

Repair nets
-----------

The repair's buffers and inverters still draw 29.6 mW, and most of it is
the switching of the long nets that they drive. The run record "Clock tree
depth of release 1.2" ranks them: the bridge write data into its pin
registers and on to the write buffer slots, and the array read data to the
lanes, carry the most, and no placement of those registers shortens the
crossings. No repair setting was changed in this release.

Respin
------

The respin on the new base draws 164.5 mW in its whole run ``eco_full``
(``power_breakdown_eco_1.2.txt``), 0.03 mW more than the base, and meets the
goal too. That run ends SIGNOFF OPEN on the respin's listed slew misses
(run record, Respin on the base of release 1.2).

Not run
-------

No glitch power is counted, because the sign-off's activity comes from a
run without cell delays. The release runs of release 1.2 were not made.
