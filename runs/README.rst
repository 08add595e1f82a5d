Runs
====

Each row is a run that decided something; its record is the file named.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area
     - Record
   * - First synthesis, 8 lanes
     - synthesis
     - +0.04 (estimate)
     - 0
     - 
     - 
     - 
     - 72,859 logic cells
     - synth_first.rst
   * - Floorplan with a second tier
     - global route
     - -2.6
     - 
     - 
     - 1,900 to 21,000
     - 
     - 
     - place_first.rst
   * - Floorplan with a west column
     - detailed route
     - +0.15 placed, +0.06 global route
     - 0
     - +0.10
     - 1,208 (free tracks on every edge)
     - 0
     - 56.4% placed
     - place_first.rst
   * - First whole sign-off
     - GDS, sign-off
     - -0.382 (slow corner)
     - -0.565
     - +0.151 (fast corner)
     - 1,469 (free tracks on every edge)
     - 0 router, 0 DRC
     - die 6.30 mm2, 58.6%
     - signoff_full.rst
   * - Bridge registers in a region north of the west column
     - global route
     - -5.49 placed
     -
     -
     - 5,280 (364 edges short), failed
     -
     -
     - bridge_registers_trial.rst
   * - Bridge registers in the rows under their pins
     - global route
     - -0.30 placed
     -
     -
     - about 9,800 (1,856 edges short), failed
     -
     -
     - bridge_registers_trial.rst
   * - Designed clk trunk with tap and gated trees
     - global route
     - clk spread 2.80 ns
     -
     - +0.05 (fast corner)
     -
     -
     -
     - clock_tree_trial.rst
   * - SRAM pin buffers and routed repair on the kit's rules
     - GDS, sign-off slack, electrical and antenna
     - +0.279 (slow corner)
     - 0
     - +0.159 (fast corner)
     - 1,173 (free tracks on every edge)
     - 0 router, 0 antenna
     -
     - signoff_second.rst
   * - Third whole sign-off, empty pending list
     - GDS, sign-off (SIGNOFF PASS)
     - +0.279 (slow corner)
     - 0
     - +0.159 (fast corner)
     - 1,173 (free tracks on every edge)
     - 0 router, 0 DRC
     - die 6.30 mm2, 58.9%
     - signoff_third.rst
   * - Designed H-tree to 16 taps, gates copied per region
     - clock tree
     - taps 6.00 to 7.02 ns, stopped
     -
     -
     -
     -
     -
     - clock_tree_designed.rst
   * - Gate copies under the builder's tree, bound 0.2 ns
     - global route
     - -0.86 (slow corner)
     - -1.84
     - +0.17 (fast corner)
     -
     -
     -
     - clock_tree_designed.rst
   * - Fourth whole sign-off, designed clock tree
     - GDS, sign-off (SIGNOFF PASS)
     - +0.291 (slow corner)
     - 0
     - +0.167 (fast corner)
     -
     - 0 router, 0 DRC
     - die 6.30 mm2, 59.1%
     - signoff_fourth.rst
   * - Respin, attempt 4: spares by distance
     - respin GDS, sign-off (SIGNOFF FAIL)
     - -0.698 (slow corner)
     - -3.598
     - +0.167 (fast corner)
     -
     - 0 router, 0 DRC; 74 pins over the slew limit
     - 119 spare cells, 24 diodes
     - eco_respin.rst
   * - Respin, attempt 5: spares planned by timing
     - respin GDS, sign-off (SIGNOFF OPEN, li1 tool item)
     - +0.221 (slow corner)
     - 0
     - +0.167 (fast corner)
     -
     - 0 router, 0 DRC; no slew miss
     - 89 spare cells, 11 diodes
     - eco_respin.rst
   * - Clean-checkout make signoff of the base (f152fcd)
     - GDS, sign-off (SIGNOFF PASS)
     - +0.291 (slow corner)
     - 0
     - +0.167 (fast corner)
     -
     - 0 router, 0 DRC
     - die 6.30 mm2, 59.1%
     - make_signoff_clean.rst
   * - Clean-checkout make signoff of both revisions (c7e0935)
     - both GDS, sign-off (base SIGNOFF PASS, respin SIGNOFF OPEN on the li1
       tool item)
     - +0.291 base, +0.221 respin (slow corner)
     - 0
     - +0.167 both (fast corner)
     -
     - 0 router, 0 DRC
     - die 6.30 mm2; respin 0 cells added, moved, resized or removed
     - make_signoff_clean.rst
   * - Frozen check of the respin alone, run again (signoff 1.6d)
     - sign-off, frozen only (SIGNOFF PARTIAL)
     -
     -
     -
     -
     - li1: 171 via changes counted, as before
     -
     - eco_respin.rst
   * - Frozen check of the respin alone, third run (signoff 1.6d), and the
       li1-to-met1 via count
     - sign-off, frozen only (SIGNOFF PARTIAL); make eco-li1-vias
     -
     -
     -
     -
     - li1: 171 via changes counted, as before; 104 of the added vias sit on
       spare outputs and diodes that have none in the base
     -
     - eco_respin.rst, eco_li1_vias.txt
   * - Respin, whole run eco_full4 after the frozen table dropped li1
       (configuration of 4b7eb19, layout of attempt 5)
     - respin GDS, sign-off (SIGNOFF PASS)
     - +0.221 (slow corner)
     - 0
     - +0.167 (fast corner)
     -
     - 0 router, 0 DRC; frozen 7 of 7 keep items, 0 changes
     - 89 spare cells, 11 diodes; 0 cells added, moved, resized or removed
     - eco_respin.rst, signoff_respin_full4_excerpt.txt
   * - Release 1.0: make signoff SIGNOFF_FLAGS=--release in a clean clone of
       ec14b46
     - both GDS, release sign-off (base and respin SIGNOFF PASS)
     - +0.291 base, +0.221 respin (slow corner)
     - 0
     - +0.167 both (fast corner)
     -
     - 0 router, 0 DRC; layer XOR PASS
     - die 6.30 mm2; respin 0 cells added, moved, resized or removed
     - release_1.0.rst
   * - Release 1.1 trial: spare hclk flops at a 3% share (236 sets)
     - base GDS, whole sign-off stopped after the antenna check
     - +0.33 flow estimate
     -
     -
     -
     - antenna: 2 nets (an SRAM input at 1,996.8 against 400)
     - respin map -0.51 at closure (no set near lanes 2 and 7)
     - spare_hclk_1.1.rst
   * - Release 1.1 base, whole run full (3.5% share, hclk built again with
       its spares)
     - base GDS, sign-off (SIGNOFF PASS)
     - +0.327 (slow corner)
     - 0
     - +0.160 (fast corner)
     -
     - 0 router, 0 DRC
     - die 6.30 mm2, 59.4%; 260 spare sets, 3.24%
     - spare_hclk_1.1.rst, signoff_1.1_excerpt.txt
   * - Release 1.1 respin, whole run eco_full (map changed for the new base)
     - respin GDS, sign-off (SIGNOFF PASS)
     - +0.090 (slow corner)
     - 0
     - +0.156 (fast corner)
     -
     - 0 router, 0 DRC; frozen 7 of 7 keep items, 0 changes; layer XOR PASS
     - 124 spare cells, 13 diodes; 0 cells added, moved, resized or removed
     - spare_hclk_1.1.rst, signoff_1.1_excerpt.txt
   * - Release 1.1: make signoff SIGNOFF_FLAGS=--release in a clean clone of
       8797825
     - both GDS, release sign-off (base and respin SIGNOFF PASS)
     - +0.327 base, +0.090 respin (slow corner)
     - 0
     - +0.160 base, +0.156 respin (fast corner)
     -
     - 0 router, 0 DRC; layer XOR PASS
     - die 6.30 mm2; respin 0 cells added, moved, resized or removed
     - release_1.1.rst
   * - Release 1.1 base rebuilt, sign-off power check alone
     - power (217.101 mW, the recorded figure)
     -
     -
     -
     -
     -
     -
     - power_1.2.rst, power_breakdown_1.1.txt
   * - Release 1.2 RTL, first layout (bridge write and array read
       registers gated by their port valid flags)
     - detailed route
     - -0.453 at global route (br_wr_data into its pin register)
     -
     -
     - 3,773 at global route
     -
     -
     - power_1.2.rst
   * - Release 1.2 RTL with the response data gated, enables buffered
       before the tree
     - global route; the router stopped with 329 violations after the
       routed repair's third round
     - -0.874 at global route
     -
     -
     - 4,684 tracks, 106 edges short (north-west)
     -
     -
     - power_1.2.rst
   * - The same with the response data on its hold mux (trial, then the
       RTL of commit 2df5101)
     - global route
     - -0.203 at global route
     -
     -
     - 1,143 tracks, 0 edges short
     -
     -
     - power_1.2.rst
   * - Release 1.2 base, whole run full
     - base GDS, sign-off (SIGNOFF PASS, 164.5 mW)
     - +0.324 (slow corner)
     - 0
     - +0.155 (fast corner)
     -
     - 0 router, 0 DRC
     - die 6.30 mm2, 59.3%; 256 spare sets, 3.21%
     - power_1.2.rst, signoff_1.2_excerpt.txt
   * - Release 1.2 respin, map attempts 1 to 3 on the new base (rounds 1
       to 11)
     - respin closure
     - -0.947, then -0.430, then +0.074 (closure at ss)
     -
     - +0.407 or more on the changed paths (fast corner)
     -
     - 36 limit misses on 11 nets in the last round
     - 0 cells added, moved or resized in every round
     - eco_respin_1.2.rst
   * - Release 1.2 respin, whole run eco_full of the third attempt (map of
       commit eea132c)
     - respin GDS, sign-off (SIGNOFF OPEN, open: electrical)
     - +0.248 (slow corner)
     - 0
     - +0.154 (fast corner)
     -
     - 0 router, 0 DRC; frozen 7 of 7; layer XOR PASS; 36 pins over the
       slew limit (worst 0.965 ns), listed
     - 164.5 mW; 147 spares used
     - eco_respin_1.2.rst
   * - Release 1.2 respin, fourth map attempt (rounds 12 to 19)
     - respin closure
     - -1.601 to +0.074; round 19 +0.072 (closure at ss)
     -
     - +0.407 or more on the changed paths (fast corner)
     -
     - round 19: 3 limit misses on 1 net (0.79 ns)
     - 0 cells added, moved or resized in every round
     - eco_respin_1.2.rst
   * - Release 1.2 respin, whole run eco_full (map of commit df25a5f)
     - respin GDS, sign-off (SIGNOFF PASS, 30 passed)
     - +0.206 (slow corner)
     - 0
     - +0.155 (fast corner)
     -
     - 0 router, 0 DRC; frozen 7 of 7; 0 slew pins; layer XOR PASS (769 s)
     - 164.5 mW; 158 spares used
     - eco_respin_1.2.rst, signoff_eco_1.2_excerpt.txt,
       power_breakdown_eco_1.2.txt
   * - Release 1.2: make signoff SIGNOFF_FLAGS=--release in a clean clone of
       95ac20a
     - both GDS, release sign-off (base and respin SIGNOFF PASS)
     - +0.324 base, +0.206 respin (slow corner)
     - 0
     - +0.155 base, +0.155 respin (fast corner)
     -
     - 0 router, 0 DRC; final DEFs equal to the ordinary runs'
     - 164.5 mW both; respin 0 cells added, moved, resized or removed
     - release_1.2.rst
   * - Release 1.3 bench before and after the lane mend (lock's testbench)
     - testbench (signoff --only lock,design,bench)
     -
     -
     -
     -
     -
     - test=cancel: 10 failures before, BENCH PASS after; 16 of 16 items
     - layout_1.3.rst, cancel_bench_1.3.txt
   * - Release 1.3 base, slack and electrical before and after the flow's
       scan_en hold repair (runs quick and quick2)
     - base GDS, sign-off slack and electrical
     - +0.358, then +0.376 (slow corner)
     -
     - -0.008 in shift at ff, then +0.160 (fast corner)
     -
     - 19 of 19 electrical items
     -
     - layout_1.3.rst
   * - Release 1.3 base, whole run full (design files of commit 3868295)
     - base GDS, sign-off (SIGNOFF PASS, 29 passed, 163.7 mW)
     - +0.376 (slow corner)
     - 0
     - +0.160 (fast corner)
     -
     - 0 router, 0 DRC
     - die 6.30 mm2, 59.3%; 252 spare sets, 3.16%
     - layout_1.3.rst, signoff_1.3_excerpt.txt, power_breakdown_1.3.txt
   * - Release 1.3 respin, map trials from empty lists (fallback, x1, x2,
       x3)
     - respin closure
     - +0.199, +0.325, +0.320, +0.253 (closure at ss)
     -
     - +0.404 or more on the changed paths (fast corner), x3
     -
     - 37, 38, 14 and 0 limit misses in the last round
     - 0 cells added, moved or resized in every round
     - layout_1.3.rst
   * - Release 1.3 respin, whole run eco_full (map of commit e4a36b6)
     - respin GDS, sign-off (SIGNOFF PASS, 30 passed)
     - +0.381 (slow corner)
     - 0
     - +0.160 (fast corner)
     -
     - 0 router, 0 DRC; frozen 7 of 7; 0 slew pins; layer XOR PASS (709 s)
     - 163.7 mW; 147 spares used
     - layout_1.3.rst, signoff_eco_1.3_excerpt.txt,
       power_breakdown_eco_1.3.txt
