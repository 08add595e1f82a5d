First floorplan and placement
=============================

Run: ``make flow-route`` on the netlist of 23:40 (8 lanes), stock flow stages
with the project's hooks, 8 threads. Figures are from the flow's stage
reports and the floorplan check (``make check-floorplan``).

Second tier against a west column
---------------------------------

The synthesized cell area (930,300 um2, plus 148,391 um2 for the scan flops,
27,909 um2 of spares and 2,122,959 um2 of macros) gives a core 3,869 um wide at
55% and 2.5:1. The row of eight quarter-turned line-buffer macros with its
channels is 3,450 um, so the west column (479.78 um plus a 60 um channel) does
not fit beside it, and the plan puts the three west macros as a second tier
over the west end of the row.

The tier was built first. Horizontal traffic between the NW logic and the
rest of the die had to pass between the tier and the north pins, global
routing overflowed by 1,900 to 21,000 tracks across runs, one run ended
global routing with an error, and SRAM read paths of the tier missed by up to
2.6 ns.

The floorplan now widens the core, at the same height, whenever at most 5%
more width lets the column stand west of the row. Here that is 3.1%, which
gives an aspect of 2.58 and 53.6% sized utilization.

Line-buffer registers
---------------------

Without a fence, the read capture register of macro 2 drifted towards the
logic it feeds and its path missed by 2.6 ns after global routing. Each
pair's ``u_lbuf.g_word[k]`` registers now sit in a placement region at the
mouth of their data channel.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 4010.16 x 1568.56 um
   * - Core
     - 3990.04 x 1547.68 um, 6.175 mm2
   * - Utilization
     - 53.6% sized, 56.4% placed
   * - Placed setup slack, ss_100C_1v60, func
     - +0.150 ns, TNS 0 (u_host_rd.q_hit[0] to u_host_rd.hr_addr_q[9], 45 levels)
   * - Global route setup slack
     - +0.06 ns; hold +0.10 ns
   * - Global route overflow
     - 1,208 tracks over the adjusted capacity on 714 gcell edges, with free
       tracks on every edge; worst 118% at the NW corner above the column
   * - Detailed routing
     - 0 violations, 0 antenna violations, 10.0 m of wire
   * - Spare sets
     - 262 (22 in macro channels), 3.25% of cell area, farthest cell 115.6 um
   * - Scan chains
     - 31 clk chains of 778 or 779 flops, one hclk chain of 112
   * - Early sign-off on the placed DEF
     - SIGNOFF PARTIAL; lock, constrained, exceptions, sdc and placement pass

Not checked in this run: the clock tree is the stock one (latency about 4 ns,
skew 241 ps), shift-mode timing, static drop, and the GDS.
