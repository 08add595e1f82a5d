Designed clock tree trial
=========================

Run: the clock tree stage alone, then global routing, from the placed
database of commit 4a4394e, with 4 threads, once with the stock tree and
once with a designed clk tree. Both runs read a working copy of the
functional constraints in which hresetn had just been given an input delay
while the netlist still held its old reset synchronizer, so both miss setup
by more than 2 ns on that reset path. The tree figures are not affected.
The figures are the flow's own estimates at the slow corner unless named.

The designed tree sorted the clk loads into taps on a grid of 450 um
squares (at most 200 pins a tap), built the branches up to one root with
sky130_fd_sc_hd__clkbuf_16 repeaters every 600 um, ran a trunk from the east
pin to the root, and then had the tree builder build each tap net and each
of the 471 gated nets behind the clock gates, with a skew bound of 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock tree
     - Designed tree
   * - clk latency after global routing, min / mean / max (ns)
     - 4.23 / 4.39 / 4.59
     - 4.93 / 6.06 / 7.73
   * - clk spread after global routing (ns)
     - 0.37
     - 2.80
   * - hclk latency (ns)
     - 1.96 to 2.00
     - 2.26 to 3.43
   * - Clock slew at the typical corner (ps)
     - 137
     - 112
   * - Worst port register against the mean arrival (ns)
     - 0.17
     - 1.67 (the sign-off bar is 0.5)
   * - SRAM clk0 against the registers on its pins (ns)
     - -0.11 to -0.04
     - -0.68 to +0.29
   * - Hold buffers added at the tree
     - 5,201
     - 12,647

Cause
-----

Given the tap nets and the gated nets, the tree builder builds each net on
its own. The flops behind the clock gates then ended 0.4 to 3.1 ns after
their gates, unbalanced against the flops that the taps drive directly. The
gated groups are wide (most span 400 to 1,000 um, and the three write-buffer
slot gates of 262 flops each span about 3,600 um), so no tap holds them.
Building the gated trees first, so that the taps would count them as sink
delay, padded everything to 7.2 ns of mean latency and 16,900 buffers.
Without the net list the builder buffers through the trunk again (depth 18
to 23, 5.3 to 5.5 ns). A clkbuf_16 stage costs about 0.4 ns at the slow
corner.

Outcome
-------

The stock tree stays. It meets the sign-off's clock checks (latency 4.49 ns,
skew 0.42 ns, clock slew 122 ps in the first whole sign-off run), and the
bridge paths that the designed tree was to help now meet setup through the
routed repair. The designed trunk with balanced branches (specification,
Clock tree) remains open until the gated branches can be balanced, for
example by hanging the wide gates higher in the tree and padding the early
taps. Not run: detailed routing and sign-off of the designed tree.
