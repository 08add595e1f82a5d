Clock tree depth of release 1.1
===============================

The clk tree of release 1.1 reaches 24,210 clock pins (24,199 registers and
11 SRAM clock pins) through 19 to 23 stages and 5,925 tree cells, against 16
to 20 stages and 5,531 cells in release 1.0. This record finds where the
extra stages come from, judges changes of the tree step by trial, and ranks
the nets whose repair buffers draw the most power.

Runs
----

Every trial ran the flow's clock tree stage with 4 threads on a copy of a
placed database, with the project's hooks copied and changed in the trial's
own folder. Two placements were used:

- the placed database of release 1.1 (design files of commit 8797825, built
  by ``make synth flow-final``), called 1.1 below
- release 1.0 (commit ec14b46) built again by ``make synth flow-cts`` with 4
  threads, called 1.0 below. Its tree came out as recorded for release 1.0
  (16 to 20 stages, 5,531 cells).

The stock stage on the 1.1 copy gave the same tree as the layout run
(5,925 cells, the same levels), so the tree step is repeatable. A bound of
0.21 ns in place of 0.20 ns also gave the same tree. Stage counts are taken
right after the builder (the stage's snapshot before repair). Insertion,
skew, SRAM offsets and clock power are the clock report's figures at global
route (``make clock-report-grt`` on the trial's ``5_1_grt.odb``, slow corner,
functional mode). Clock power there is report_power's Clock group without
the testbench's activity, so it compares trials and is not the sign-off
figure. Trial databases were kept under ``/var/cache/wve-cts`` and are not
part of the repository. The layout tool's own messages behind the figures
are in ``tools/clock_depth_1.2_excerpt.txt``.

Counting the levels
-------------------

``scripts/clock_levels.tcl`` walks each clock from its port to the register
and macro clock pins and prints the stages per pin, the cells per level and
the cells that add delay rather than fanout. You run it in openroad on the
DEF of a stage, since openroad cannot read the layout tool's database::

   CLOCK_DESIGN=build/flow/def/4_cts.def CLOCK_CORNER=tt_025C_1v80 \
   CLOCK_VIEWS=build/views CLOCK_PORTS="clk hclk" \
   CLOCK_LEFS="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
     $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef build/views/*.lef" \
   openroad -threads 2 -exit -no_splash scripts/clock_levels.tcl

A cell that drives one load within ``CLOCK_REPEATER_SPAN`` (100 um unless
set) is counted as a delay cell, and one that drives a single load farther
away as a repeater. ``CLOCK_LEVELS_CELLS`` names an optional table of every
tree cell with its level, load and driver. The script fails on a missing
variable or file, a port without a net and a clock that reaches no pin. Its
bad case ``tests/cases/clock_levels_bad_port.tcl`` (given as ``CLOCK_EDIT``)
cuts hclk from its tree, and the run on the 1.1 tree failed as it must::

   FAIL hclk: no port hclk with a net in the layout
   clock levels: 1 failed: hclk

A missing DEF failed as well (``FAIL input: ... is missing``).

Cause
-----

On the 1.1 tree the script gives::

   clk: 24210 sinks, stages 19 to 23
   clk: 8250 registers clocked directly, stages 19 to 22
   clk: 15949 gated registers, stages above the gate 15 to 19, below it 0 to 6
   clk: 11 macro clock pins, stages 20 to 21
   clk: sinks by delay cells on their way 2:358 3:2122 4:6548 5:7264 6:6132 7:1549 8:237
   clk: sinks by repeaters on their way 4:6380 5:11128 6:6423 7:263 8:16
   clk: 5927 buffers and inverters, 1292 of them add delay (one load within 100.0 um), 101 repeat a wire (one load farther)

and on 1.0's::

   clk: 24210 sinks, stages 16 to 20
   clk: 15949 gated registers, stages above the gate 12 to 16, below it 0 to 6
   clk: sinks by delay cells on their way 1:1141 2:6608 3:8147 4:4023 5:3158 6:1063 7:59 8:11
   clk: sinks by repeaters on their way 4:19357 5:4612 6:241

Every one of the three extra stages lies above the clock gates. The sinks
are the same (their centroid moved by 3 um), the gate copies are the same in
kind (418 copies against 432), and the stages below the gates have the same
spread in both trees. Each possible source was checked:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Source of stages
     - Finding on the 1.1 tree
   * - Timing repair after the tree
     - None. The levels before and after the hook's repair are the same.
   * - SRAM alignment
     - One stage on two macro pins (the region table's RAMs), which are not
       the deepest pins.
   * - Gate copies
     - The gate and 2 to 4 stages below it, the same as in 1.0.
   * - Spare hclk flops
     - None, since they are off hclk during the build.
   * - Builder's balancing above the gates
     - All three stages. A register's path holds on average 1.8 more delay
       cells and one more repeater than in 1.0, and 500 um more wire (4.5
       against 4.0 mm). The latest branch, gated registers near (2300,
       640) um, is reached over 4.8 mm of tree wire from a port 1.9 mm
       away, and the other branches are padded to it.

The builder times the data paths while it builds. At that point the gate
copies have just been moved to the middle of their registers and their
enable nets are not yet buffered, so the worst setup path at the build is a
gate enable 12 to 13 ns late. The hook's repair starts from -12.145 ns at
the enable of ``u_host_wr.g_slot[2].u_cg_slot.u_icg_r6_1`` on 1.1 and from
-13.236 ns on 1.0. These paths are repaired minutes later, but the tree
is built around them. Which branch the builder then pads depends on small
differences in the placement, which is why the same sinks gave trees 1.2 ns
apart. The run record Spare hclk flops of release 1.1 (Layout trials) saw
the same effect when the spare hclk flops were taken off hclk on the 3%
layout.

With the enable nets buffered ahead of the tree (``repair_design`` right
after the gate moves, 295 buffers on 1.1 and 377 on 1.0), the worst setup
path at the build was +0.03 ns on 1.1 and -3.27 ns on 1.0, and the two
placements gave trees within 0.2 ns of each other.

Trials
------

Each trial tests one reason. Stages and tree cells are counted after the
tree, and the builder's latency is its own report at the placement
estimate. The other figures are the clock report's at global route.

.. list-table:: Trials on the 1.1 placement
   :header-rows: 1

   * - Trial
     - Stages
     - Tree cells
     - Delay cells
     - Builder latency (ns)
     - Mean insertion (ns)
     - clk skew (ns)
     - hclk skew (ns)
     - SRAM offset (ns)
     - Clock power (mW)
     - Hold buffers
   * - Stock
     - 19-23
     - 5,925
     - 1,290
     - 5.20-5.39
     - 5.397
     - 0.309
     - 0.071
     - +0.162
     - 46.5
     - 5,109
   * - Clusters of 30 within 200 um
     - 12-16
     - 5,762
     - 1,224
     - 4.19-4.62
     - 4.497
     - 0.473
     - 0.118
     - +0.155
     - 43.0
     - 5,451
   * - Clusters of 30
     - 13-18
     - 3,800
     - 693
     - 4.42-4.75
     - 4.621
     - 0.358
     - 0.159
     - +0.226
     - 41.3
     - 4,879
   * - Clusters of 30, SRAM pins on their registers' leaf
     - 13-17
     - 4,437
     - 809
     - 5.03-5.26
     - 5.189
     - 0.671
     - 0.153
     - +0.566
     - 44.4
     - 5,265
   * - No timing in the build
     - 15-18
     - 5,505
     - 745
     - 4.83-5.08
     - 5.061
     - 0.474
     - 0.117
     - +0.135
     - 40.5
     - 5,191
   * - No timing, clusters of 30
     - 10-14
     - 5,311
     - 758
     - 4.28-4.71
     - not routed
     -
     -
     -
     -
     -
   * - Enables buffered first
     - 15-20
     - 4,532
     - 1,287
     - 4.66-4.88
     - 4.873
     - 0.308
     - 0.102
     - +0.093
     - 38.6
     - 5,078
   * - Enables buffered first, clusters of 30
     - 13-18
     - 3,936
     - 934
     - 4.54-4.76
     - 4.756
     - 0.299
     - 0.161
     - +0.128
     - 41.4
     - 5,457

.. list-table:: Trials on the 1.0 placement
   :header-rows: 1

   * - Trial
     - Stages
     - Tree cells
     - Builder latency (ns)
     - Mean insertion (ns)
     - clk skew (ns)
     - hclk skew (ns)
     - SRAM offset (ns)
     - Clock power (mW)
     - Hold buffers
   * - Stock
     - 16-20
     - 5,531
     - 3.99-4.24
     - 4.238
     - 0.266
     - 0.034
     - +0.101
     - 40.1
     - 4,567
   * - Clusters of 30
     - 15-20
     - 4,151
     - 5.28-5.58
     - not routed
     -
     -
     -
     -
     -
   * - No timing in the build
     - 15-20
     - 5,623
     - 4.28-4.51
     - not routed
     -
     -
     -
     -
     -
   * - Enables buffered first
     - 16-19
     - 5,617
     - 4.50-4.71
     - 4.681
     - 0.242
     - 0.023
     - +0.113
     - 41.5
     - 4,412
   * - Enables buffered first, clusters of 30
     - 12-16
     - 4,478
     - 4.36-4.68
     - 4.539
     - 0.346
     - 0.024
     - +0.131
     - 39.2
     - 4,932

The hclk skew on 1.0 counts 110 registers (its 16 spare hclk flops
included).

What each trial showed:

- Clusters of 30 pins (``-sink_clustering_size 30``). The builder's default
  allows 64 pins a leaf but made leaves of 7.4 pins on average. With the
  size given it fills its clusters, and the tree had 19 to 36% fewer cells
  on both placements. The latency rose by 1.3 ns on 1.0, clk skew rose on
  both, and the skew of hclk, which the same call builds, rose to 0.159 ns.
  The added diameter of 200 um made smaller leaves again and a skew of
  0.473 ns.
- The layout tool's own command that evens out a standing tree, run in the
  hook without timing, changed no cell of the tree with clusters of 30
  within 200 um. Run again on the tree with clusters of 30 and the bound of
  0.2 ns given, it made the skew worse and took its round back (348.6 to
  473.9 ps).
- SRAM pins hung on the leaf net that clocks most of their registers suit
  the line-buffer words (within +0.04 ns), but the fail log and the region
  table RAMs went 0.4 to 0.5 ns late on far leaves, and one such leaf broke
  the clock slew limit (0.929 ns against 0.75 at
  ``u_region.u_set_ram.rdata[1]``). Dropped.
- A build without the data paths' timing (an option of the builder) cut
  the delay cells by 42% and the stages to 15 to 18 on 1.1, but left the
  north-west corner, 4.1 mm from the port, 0.31 ns after the mean (skew
  0.474 ns), and on 1.0 the latency rose by 0.3 ns.
- Enables buffered first keeps the builder's timing and removes the 12 ns
  artefact that it reacts to. On 1.1 every clock figure but hclk skew
  improved: 19-23 to 15-20 stages, 1,393 fewer tree cells, 0.52 ns less
  insertion, clk skew 0.308 against 0.309 ns, the SRAM offset inside its
  bound and 7.9 mW less clock power. On 1.0 it gave 0.44 ns more insertion, a lower
  skew and 1.4 mW more clock power. The two placements now give 4.87 and
  4.68 ns, where the stock step gave 5.40 and 4.24 ns.

The trial with enables buffered first was routed on 1.1 (the flow's route
stage with its routed repair, 4 threads). Its repaired report reads::

   worst slack max 0.20
   worst slack min 0.18

against +0.31 and +0.18 ns in the release 1.1 run, so the change costs
0.11 ns of the flow's setup margin there. At global route its worst path
was the output ``br_rsp_data[114]`` at -1.03 ns (-0.26 ns in the stock
trial), which the routed repair closed. A wider skew bound was not tried, because the
builder's reserve for routing (412 ps on 1.1, by its own message) takes up
any bound below about 0.49 ns, so the tree stays balanced, and 0.21 ns gave
the same tree. A root buffer at the east port was not tried either: the
builder already puts a clkbuf_16 at the port (``clkbuf_0_clk`` at 3994 um)
and runs three repeaters to the sinks' centroid, and a root at the port
would leave the far west 3.9 mm away, the same as the trunk and the
centroid's radius together.

Repair nets
-----------

``scripts/repair_nets.tcl`` groups the repair's buffers and inverters by the
driver of the net that they repair, adds up their power from the power
check's table, and gives each net its span (driver and final loads, through
repair and hold buffers), the half-perimeters of its buffered segments, and
the units of its loads and of the registers and ports at the end of its
logic. You run it in openroad on the sign-off layout::

   REPAIR_DESIGN=build/signoff/full/layout/final.odb \
   REPAIR_POWER=build/signoff/full/power/instances.tsv REPAIR_CORNER=tt_025C_1v80 \
   REPAIR_VIEWS=build/views REPAIR_TABLE=build/repair_nets.tsv \
   openroad -threads 2 -exit -no_splash scripts/repair_nets.tcl

The repair's cells carry the prefixes ``rebuffer`` (setup repair, 32,048),
``load_slew`` (2,274) and ``max_cap`` (38) in the layout. Hold buffers,
SRAM pin buffers and the rebuilt logic (``remap``) are not counted. The
script fails on a missing input, an unknown header or unparsed line of the
power table, and a repair cell that the table lacks. Its bad case
``tests/cases/repair_nets_bad_layout.tcl`` (given as ``REPAIR_EDIT``)
renames one repair buffer, and the run failed as it must::

   FAIL power: rebuffer9000001 is not in .../power/instances.tsv

On the release 1.1 layout and its power check (217.1 mW on the testbench
workload at tt)::

   34360 repair buffers and inverters (rebuffer, load_slew, max_cap), 29.282 mW, on 16682 nets
   Share of the repair power: 10 nets 5.1%, 50 nets 16.6%, 100 nets 24.4%, 500 nets 60.1%

.. list-table:: Repaired nets by the bus that drives them
   :header-rows: 1

   * - Driver
     - Nets
     - Repair cells
     - Power (mW)
     - Mean span (um)
     - Loads
   * - Port br_wr_data
     - 226
     - 1,188
     - 7.08
     - 1,716
     - one u_host_wr.data_q register each
   * - Logic cells outside the named modules
     - 6,078
     - 11,397
     - 5.05
     - 270
     - 6 on average
   * - u_gather.rdata
     - 218
     - 971
     - 4.82
     - 618, the top ones 1,400 to 2,300
     - all 128 entries of u_entries and u_host_rd
   * - u_host_wr.data_q
     - 252
     - 774
     - 3.66
     - 1,051
     - the three write-buffer slots
   * - u_host_rd.addr_q
     - 16
     - 415
     - 1.95
     - 1,214
     - compare logic of 320 u_entries registers
   * - u_host_wr.addr_q
     - 16
     - 343
     - 1.09
     - 1,041
     - compare logic of 52 u_host_wr registers

The top nets each carry 0.1 to 0.17 mW through 15 to 60 repair cells. Of the
29.28 mW, 25.74 mW is the switching of the nets that the repair cells drive
and 3.54 mW their own internal power. Their input pins switch another
2.84 mW (186 pF at the workload's activity, from the power check's
annotation). Only these 6.4 mW belong to the repair cells. The rest is the
switching of wires that a driver without repair would switch as well.
Inverters are not dearer than buffers in themselves (16,885 inverters draw
1.68 mW of internal power, 17,475 buffers 1.86 mW). They sit on the longer,
busier nets.

The largest nets are port registers and their broadcasts. ``br_wr_data``,
``arr_rdata`` and ``br_rd_addr`` each feed one register without an enable,
which toggles exactly as its port (``br_wr_data[156]`` and
``u_host_wr.data_q[156]`` both 3.4e7 transitions per second), so moving
that register along the path moves wire from one net to the other and
switches the same capacitance. The power follows the distances that the
data must cross: the north-west bridge pins to the write-buffer slots,
which follow their data over 3.6 mm, and the broadcast of read data and
read addresses over the entry table (registers from 952 to 2116 um by 943
to 1534 um). Placement can cut these only by bringing the slots or the
entry table nearer each other and the pins. Repair settings can reach at
most the 6.4 mW above.

One repair setting was tried at placement, in the flow's resize step with 4
threads. An option of the layout tool, set ahead of the repair, had the
repair price the power of random inputs. It took setup from +0.09 to
-1.53 ns and added 2,345 repair cells without lowering the power estimate,
so it was dropped. Pricing the workload's own activity needs a VCD of the
ports, which was not made.

Not checked
-----------

- Sign-off of any trial. Only the trial with enables buffered first was
  routed, and it was neither extracted nor signed off, so its hold buffers,
  clock skew and power after routing are unknown.
- The testbench power of any trial. The clock power above is report_power's
  estimate without activity.
- hclk skew with enables buffered first read 0.102 ns at global route, 2 ps
  over the target. The release 1.1 layout read 0.071 ns at the same stage
  and 0.090 ns at sign-off.
- A third placement, and the RTL in work that puts most registers behind
  clock gates. The enable artefact grows with the number of moved gates, but
  no tree of that netlist was built.
