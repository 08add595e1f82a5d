Designed clock tree attempts
============================

Runs: the clock tree stage and global routing, from the placed database of
commit 3d922fd (the base revision signed off in the third whole run), with
8 threads each. The trial of the previous milestone (run record, Designed
clock tree trial) counts as the first attempt. Each figure below is from
the project's clock report at global route (``make clock-report-grt``, the
flow's wire estimate from the global routes and the kit's slow extraction
rules), functional mode, and from the flow's timing at global route. At the
final layout the stock tree read 0.075 ns more skew and 0.08 ns more mean
insertion at ss than at global route.

Second attempt: H-tree to 16 taps
---------------------------------

Cause taken from the trial: the gated registers arrived late because each
clock gate's registers spread over several taps. The clk registers (1% to
99% of them lie within 564 to 3,662 um by 510 to 1,546 um) were divided into
8 x 2 clock regions of 387 x 518 um. Every clock gate whose registers fall
in several regions was copied once per region (281 of the 469 gates, 432
copies), and every gate was placed at the middle of its registers. The
trees behind the 901 gates were built first, then an H-tree of
sky130_fd_sc_hd__clkbuf_16 from the east pin to one tap buffer per region,
and the tree builder filled in each tap.

The trunk itself was balanced: the 16 tap inputs arrived within 4.415 to
4.448 ns at ss. Below each tap, though, the builder delayed the directly
clocked registers to meet the slowest gated branch of that tap (a gate and
its tree take up to 1.5 ns), so the taps' registers arrived at 6.00 to
7.02 ns. Padding the early taps with delay cells (132 cells in 12 rounds)
raised every tap without closing the spread. The attempt was stopped before
global routing: 6.5 ns of insertion is 2 ns over the target.

Cause: a tap that drives both gates and registers pays the gate delay on
every register of the tap, so a designed trunk adds its own delay to the
builder's. The gated branches must hang higher than the taps.

Third attempt: copied gates under the builder's own trunk
---------------------------------------------------------

The gates stay copied per region and placed at their registers, and the
tree builder builds the whole clk tree from the port, so it hangs each gate
as high as its branch needs. Four settings of the builder were judged at
global route. The stock tree (no copies, no skew bound) is the reference.

.. list-table:: Slow corner ss_100C_1v60, functional mode, at global route
   :header-rows: 1

   * - Tree
     - clk mean (ns)
     - clk skew (ns)
     - hclk skew (ns)
     - Largest SRAM offset (ns)
     - Hold buffers
     - Clock power (mW)
     - WNS (ns)
     - TNS (ns)
   * - Stock (reference)
     - 4.381
     - 0.394
     - 0.029
     - +0.079
     - 5,837
     - 34.1
     - -1.06
     - -25.51
   * - Copies, skew bound 0.15 ns, no timing
     - 4.560
     - 0.359
     - 0.078
     - 0.076
     - 6,313
     - 38.1
     - +0.08
     - 0.00
   * - Copies, bound 0.15, clusters of 24 within 60 um
     - 5.542
     - 0.527
     - 0.051
     - +0.149
     - 7,753
     - 39.4
     - -0.10
     - -0.34
   * - Copies, bound 0.10, sink slew 0.15 ns
     - 5.307
     - 0.415
     - 0.040
     - +0.148
     - 5,974
     - 44.4
     - -0.54
     - -3.01
   * - Copies, no bound
     - 6.976
     - 0.546
     - 0.073
     - +0.244
     - 7,553
     - 35.6
     - -0.52
     - -2.24
   * - Copies, bound 0.20 ns (chosen)
     - 4.237
     - 0.270
     - 0.037
     - -0.154
     - 4,563
     - 40.1
     - -0.86
     - -1.84

.. list-table:: Fast corner ff_n40C_1v95, functional mode, at global route
   :header-rows: 1

   * - Tree
     - clk mean (ns)
     - clk skew (ns)
     - hclk skew (ns)
     - Worst hold (ns)
   * - Stock (reference)
     - 1.745
     - 0.181
     - 0.064
     - 0.18
   * - Copies, bound 0.15, no timing
     - 1.822
     - 0.215
     - 0.037
     - 0.19
   * - Copies, bound 0.15, clusters of 24 within 60 um
     - 2.255
     - 0.265
     - 0.034
     - 0.14
   * - Copies, bound 0.10, sink slew 0.15 ns
     - 2.042
     - 0.186
     - 0.063
     - 0.18
   * - Copies, no bound
     - 2.775
     - 0.253
     - 0.060
     - 0.04
   * - Copies, bound 0.20 ns (chosen)
     - 1.717
     - 0.129
     - 0.039
     - 0.17

The bound of 0.20 ns gave the lowest insertion, skew and hold-buffer count
of all trees, the stock one included, at the cost of 6 mW more clock power
for the 432 gate copies and their trees. Tighter bounds and smaller
clusters made the builder add levels. Without a bound it spent skew on
timing and padded the tree to 7 ns. One region-table macro came 0.154 ns
early against its registers, so the chosen tree adds a step after the
builder: each SRAM clock pin that is more than 0.05 ns early gets
sky130_fd_sc_hd__clkbuf_2 delay buffers in front of it (5 in the routed
run). The routed and signed-off figures of the chosen tree are in the run
record of the fourth whole sign-off run.

Not run: detailed routing and sign-off of the second attempt and of the
rejected settings of the third.
