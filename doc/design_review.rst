Design review
=============

The plan was checked for faults before design work by working concrete
cases through it, and a second check followed once the protocols were
written out. Rows R1 to R14 come from the first check and rows C1 to C6 from
the second. Rows K1 to K6 come from a check of the clock tree plan
(specification, Clock tree), and rows P1 to P7 from a check of the respin's
definition (specification, Respin, and interface specification, CTRL and
Array port), each given only the requirements and those sections. Rows S1
to S7 come from the spare hclk flops of release 1.1 and what their layout
showed. Rows W1 to W5 come from a check of the power plan of release 1.2
(specification, Power), given the requirements, the specification and the
plan before the RTL changed, and row W6 from what the first layout of
the new RTL showed. Each fault is fixed in the specification as it stands. A row stays open
until the run that covers it has passed; the state names that run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 20 7

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Eight macros of 479.78 um side by side and the west column need at
       least 4.55 mm, but the core at 55% and 2.5:1 is only 3.9 to 4.3 mm
       wide.
     - high
     - Line-buffer macros turned a quarter turn in mirrored pairs (row of
       3.45 mm from array word 0), met5 straps over their rings, width
       budget from the measured cell area, west column as a second tier
       where the core is too narrow.
     - floorplan check script at the first placement
     - closed (floorplan check; west column beside the row, not a tier)
   * - R2
     - A read registered at the grant edge of a pulse on its bank sends
       arr_cancel one edge before beat 0. The array then runs the pulse,
       the lane replays it, and the cells take two pulses without a verify
       read. Reads one or two edges later cancel a half-sent pulse.
     - high
     - Pulse tracked by stage. The cancel compare withdraws unsent beats
       inside the engine, arr_cancel goes only to a pulse of which the
       array has taken a beat, no grant goes to a bank with a registered
       read, and the outcome at each offset is tabled.
     - +test=cancel (offsets -3 to +5 with assertions), pipeline model
     - closed (+test=cancel, pipeline model)
   * - R3
     - A read that hits the line buffer still cancels the pulse on its bank
       and leaves the lane waiting for a read that never uses the bank.
     - high
     - Cancel gated by the entry-table miss in the same stage.
     - +test=cancel (no arr_cancel for a hit), pipeline model, first
       routed run (cancel stage slack)
     - closed (+test=cancel; cancel stage met at sign-off)
   * - R4
     - A hit that is ready before an older miss on a busy bank leaves first,
       so both requesters get the wrong line, or it waits while its entry is
       released or replaced and returns other data.
     - high
     - In-order read queue, buffer reads of a hit issued at the queue head,
       forward-pending count per entry blocking release and replacement.
     - message model, +test=ordering
     - closed (message model, +test=ordering)
   * - R5
     - A second write to a line replaces its new data and pauses between
       beats. The encoder picks the entry in the gap, codes the new beat 0
       with the old beat 1, and the new beat 1 is lost.
     - high
     - Filling bit per entry, no pick of a filling entry, same-line writes
       held from the pick on, a hit on a filling entry waits.
     - message model, +test=ordering (rewrites with gaps between beats)
     - closed (message model, +test=ordering)
   * - R6
     - The encoder starts only when a lane frees, so each lane idles about
       10 cycles per line and eight lanes give one line per 25.2 cycles
       instead of 24.
     - high
     - Encode ahead into a staging register and load a lane in one cycle.
     - +test=workload (loop cycles at most 192)
     - closed (+test=workload, 189.7 cycles)
   * - R7
     - A steady host read stream holds the array port, verify reads and
       pre-reads never get a slot, the lanes stop, the entries fill and
       writes stop.
     - high
     - After each host read line another waiting request takes the next
       slot, and the lane stall and read latency bounds are stated.
     - pipeline model (liveness), +test=storm
     - closed (pipeline model, +test=storm)
   * - R8
     - With rst_n alone the AHB slave accepts transfers while the core is in
       reset. hresetn during a request clears the held address and data
       while the request is still seen, and the core writes 0 to
       register 0. A short hresetn lets a stale acknowledge complete the
       next access.
     - high
     - Core-in-reset flag into hclk with ERROR responses, holding registers
       without reset loaded only with a request or an acknowledge, a new
       request only once the synchronized acknowledge is low, minimum reset
       lengths derived.
     - +test=resets (each reset alone at its minimum length, in each cycle
       of an access, in mid-traffic, and an access right after each reset)
     - closed (+test=resets)
   * - R9
     - irq is an hclk output fed from clk status without a synchronizer, and
       after a clearing write the handler can still see it high.
     - high
     - irq level through a two-flop synchronizer into hclk, listed as a
       crossing, and the clearing write completes late enough for irq to
       have fallen.
     - +test=limits (irq after each clearing write), sign-off crossings
       check
     - closed (crossings check, +test=limits)
   * - R10
     - Change A needs an equal-cost term that a synthesized less-than
       compare does not have, so it would take about 160 gates instead of
       24.
     - high
     - Each word's compare produces both inverted-cheaper and equal-cost,
       and the equal-cost flags feed EQCOUNT in the base, so Change A takes
       about 3 spare gates a word.
     - first routed run (trial metal-only change), equivalence check of the
       respin netlist against the changed RTL
     - closed (respin: Change A in 8 MUX2 and 5 INV; make
       eco-eqcheck-routed and the sign-off's equiv pass)
   * - R11
     - A plain spare flop starts at 1 in a gate simulation from all ones,
       so Change B's bit is set after reset. The only stock antenna repair
       inserts diodes, which changes layers below mcon.
     - medium
     - Spare flops are resettable scan flops on their domain's reset, and
       each spare set carries unconnected antenna diodes.
     - first routed run (respin gate simulation from all ones, layer
       comparison through li1, antenna check)
     - closed (respin: the NO_LATE_CANCEL spare flop resets from all ones,
       layer XOR clean through li1, antennas clean with spare diodes)
   * - R12
     - A 32-bit popcount of full adders settles in about 8.5 ns at the slow
       corner and misses the stage by about 1.3 ns.
     - medium
     - Popcount in 16-bit halves and then their sum, encoder of five
       stages, stage budget derived from the kit's scan flop.
     - first routed run (slow corner timing with scan flops and OCV)
     - closed (second whole sign-off run: setup +0.279 ns at the slow
       corner)
   * - R13
     - Drivers of the macros' side pins lie up to about 170 um inside the
       macro channels, beyond 150 um of any grid spare set.
     - medium
     - Spare sets along each macro channel at the grid pitch, and reach
       measured on the placed design.
     - spare reach script
     - closed (spare reach 116 um)
   * - R14
     - Macros flush with the core edge put their tied port-1 inputs on the
       face against the boundary, where no route reaches them.
     - medium
     - A routing-only margin of at least 10 um between core and die on the
       south and west.
     - first routed run (no unrouted net, tie nets routed)
     - closed (first routed run, 0 unrouted nets)
   * - C1
     - A write that clears STATUS waits for irq to fall. If a new cause sets
       irq again before it falls, the write never completes and the AHB bus
       hangs.
     - high
     - The write completes IRQ_SETTLE = 4 hclk cycles after the
       acknowledge is seen, whatever irq reads.
     - +test=limits (clearing writes with and without a new cause)
     - closed (+test=limits, unit bench)
   * - C2
     - A steady stream of host read misses takes all slots, so first
       pulses and replays never start and writes stop.
     - high
     - Any waiting request other than a host read takes the slot after
       each read line, and the starvation rule holds br_rd_ready low for a
       pulse refused K_STARVE times.
     - +test=storm, pipeline model
     - closed (pipeline model, +test=storm)
   * - C3
     - A pulse withdrawn after the array took beat 0 but before beat 1
       leaves half a pulse in the array.
     - high
     - arr_cancel is sent also when only beat 0 was taken, and the array
       discards that beat.
     - +test=cancel (offset -1), pipeline model
     - closed (+test=cancel offset -1, pipeline model)
   * - C4
     - Repeated reads of one buffered line keep its forward-pending count
       above zero, so the entry is never released and writes to the line
       wait for ever.
     - medium
     - A DONE entry takes no new hits, and reads of it are served as
       misses.
     - message model, +test=ordering
     - closed (message model, +test=entries)
   * - C5
     - The clock trunk from the east reaches the west end after about 3.5
       to 4 ns, but a bridge output must reach its pin within
       9.259 - 4.2 - 0.3 = 4.76 ns of the clock at the clk port.
     - high
     - Port budgets count from the mean clock arrival at the registers,
       taken from the built tree at each corner, so insertion costs the
       ports nothing, and the port registers stay within 300 ps of that
       mean. The bridge paths, up to 2.7 mm long, are closed by the routed
       repair. The designed trunk with balanced branches was tried and
       left the gated flops unbalanced (2.80 ns of spread), so the
       tree builder's own tree stays.
     - second and fourth whole sign-off runs (slack and clocks checks);
       the designed clock tree attempts
     - closed (fourth whole run on the designed tree: bridge inputs
       +0.326 ns, port skew 0.154 ns, clocks check passed)
   * - C6
     - Registered write ports take a second write to a line in the cycle in
       which the plan says it is held, because br_wr_ready is still high
       from the previous line.
     - high
     - br_wr_ready is low at the start of each line until the first beat's
       address has been looked up.
     - message model, +test=ordering
     - closed (message model, +test=ordering)
   * - C7
     - A transfer whose address phase is sampled at the first hclk edge
       after hresetn rises is answered OKAY and lost, because the slave is
       still held by its reset synchronizer.
     - medium
     - hresetn, which AHB-Lite releases synchronously to hclk, resets the
       slave's registers directly, without a synchronizer, and its release
       is timed against hclk. A transfer at the first edge after release is
       taken.
     - unit bench regs_reset_tb (early access, through the top), +test=resets
       (first and second edge after hresetn, alone and with rst_n)
     - closed (+test=resets and the unit bench; both fail on the previous
       RTL)
   * - F1
     - The lookup raises br_wr_ready one edge before beat 0 transfers. A read
       registered in that gap hits the old line, which beat 0 then
       overwrites, and the encoder can pick the entry in the gap and lose
       the write.
     - high
     - The write is ordered, and its entry allocated or reserved, at the edge
       that raises br_wr_ready. A read and a write of one line looked up in
       one cycle take the read first.
     - message model, +test=ordering, control smoke bench (MC-1)
     - closed (message model, +test=ordering, smoke bench)
   * - F2
     - A same-line write replaces an entry whose previous fill is still in
       flight, and the encoder picks a line that mixes the two writes.
     - high
     - Replacement in place also needs the filling bit clear.
     - message model, control smoke bench (MC-2)
     - closed (message model, smoke bench)
   * - F3
     - A steady read stream to a line keeps its forward-pending count above
       zero, so a held same-line write never proceeds.
     - high
     - br_rd_ready is held low while a write waits only on its entry's
       pending reads.
     - message model, control smoke bench (MC-3)
     - closed (message model, smoke bench)
   * - F4
     - A miss waiting in the read queue does not block a pulse to its bank,
       so a lane programs the line first and the miss returns a later write.
     - high
     - An unsent miss in the queue blocks pulse grants to its bank.
     - message and pipeline models, +test=ordering
     - closed (models, +test=ordering)
   * - F5
     - The cancel window ran to the end of the verify wait, 2 cycles past
       the pulse, so a late miss cancelled a finished pulse and the lane
       pulsed the cells again without a verify read.
     - high
     - A running pulse is cancellable only within the pulse time
       (PULSE_TIME) and the verify wait, whichever ends first.
     - pipeline model, +test=cancel
     - closed (pipeline model, +test=cancel)
   * - K1
     - An SRAM clock pin moved to the mean of the registers on its inputs and
       read data can end 0.15 ns late against its capture registers alone,
       which takes 0.15 ns from the half-cycle read path (4.33 ns window);
       a late pin gets no fix.
     - medium
     - None in the plan: the bar is the specification's limit (every clock
       pin within 0.15 ns of that mean). The half-cycle read paths are timed
       by the sign-off at every corner and mode with the built tree.
     - whole sign-off run, timing; clock report, SRAM offsets
     - closed (fourth whole run: SRAM read paths met at every corner; SRAM offsets +0.018 to +0.100 ns)
   * - K2
     - In shift mode clk and hclk differ in insertion by about 2 ns at ss,
       so a chain hop from an hclk flop to a clk flop would fail hold.
     - medium
     - None needed: the hclk flops form chain 31 of their own (Scan), so no
       chain crosses the clocks.
     - scan flush run; whole sign-off run, hold in shift mode
     - closed (scan flush; shift hold in the sign-off)
   * - K3
     - Spare hclk flops stand only in the sets east of x = 2,550 um, so the
       west 59% of the register area has no hclk spare flop within 150 um,
       as requirement 7 reads for both clocks.
     - medium
     - Every set carries one spare hclk flop on hclk's leaves, hresetn and
       chain 31 beside its two clk flops (specification, Spare cells and
       Clock tree); the clock report bounds the spare flops' arrival
       against hclk's registers.
     - spare map, reach to a free flop of each clock; clock report, spare
       hclk rows
     - closed (base of release 1.1, whole run full of this revision: reach
       to a free hclk flop and to a free clk flop within 150 um, spare
       offsets within their bounds; figures in the README)
   * - K4
     - Skew grew 0.07 ns from the builder's bound to global route, and the
       same growth again to the extracted layout would pass the 0.30 ns
       target.
     - medium
     - Judged on the extracted layout by the clock report; a miss stays
       listed with its figure.
     - clock report on the whole sign-off run's parasitics
     - open, listed: 0.375 ns on the extracted layout (clock report, fourth whole run)
   * - K5
     - The plan's per-stage delays do not add up to its insertion (at most
       3.55 ns from 12 stages against 4.24 ns), and the clock gate stage has
       no figure.
     - medium
     - The section gives the stages of the farthest gated register as
       measured on the extracted layout.
     - clock stage table from the whole sign-off run's parasitics
     - closed (specification, Clock tree: stages of the farthest gated register)
   * - K6
     - Port budgets count from the mean arrival, but the 5% derate on a
       4.2 ns clock path costs each port path about 0.21 ns.
     - low
     - None: the sign-off times the ports with the derates applied, and its
       port skew check compares the registers with the mean.
     - whole sign-off run, timing and clocks
     - closed (fourth whole run: port skew 0.154 ns, setup met in both modes)
   * - S1
     - Taking all 260 spare hclk flops onto hclk's tree made the builder
       build clk two levels deeper on one placement, and the clk figures
       moved on the new placement: mean insertion 5.46 ns against the
       4.46 ns target, an SRAM clock pin 0.213 ns after its registers
       against 0.15 ns.
     - medium
     - hclk is built a second time with the spare flops after the first
       build of both trees, which kept clk at 16 to 20 levels on the first
       placement tried; on the placement of the 3.5% share the builder
       still built 19 to 23. No fourth tree attempt was made in this
       release.
     - clock report on the whole run's parasitics
     - open, listed (clock report of the base of release 1.1)
   * - S2
     - Repair after placement can take away the slew buffer that let an
       SRAM input skip its own pin buffer, and leave the pin on a far
       driver: one such net broke the side-area antenna rule at 1,997
       against 400 in a whole run.
     - high
     - The routed repair applies the pin-buffer rule again (specification,
       SRAM input pins).
     - whole sign-off run, antenna
     - closed (whole run full of release 1.1's base: antenna passed)
   * - S3
     - A net that the router passes at exactly the antenna limit fails the
       sign-off, and a diode added after the routed repair took one net
       0.02 ns over the slew limit.
     - medium
     - Diodes on every net within 10% of the limit, ahead of the routed
       repair, which counts their load (specification, Routed repair).
     - whole sign-off run, antenna and electrical
     - closed (whole run full of release 1.1's base)
   * - S4
     - The spare map counted a spare flop as used when a spare antenna
       diode stood on its scan path, one flop too many on the respin of
       release 1.0.
     - low
     - No antenna diode counts as a load on a scan path.
     - spare map bad case with a spare diode on a free flop's scan output
       (seen to fail on the old script)
     - closed
   * - S5
     - The bound on the spare hclk flops' arrival assumes a late change of
       at most four spare gates across the die and a zero-gate path as the
       shortest; a change outside that must be timed on its own.
     - low
     - Stated with the bound (specification, Clock tree).
     - none: a stated assumption
     - open, listed
   * - S6
     - A stale repair list of the respin's map named nets of an earlier
       base when the base changed in the same build folder.
     - low
     - The list starts empty whenever the base database changes.
     - make eco-layout on a new base in a used build folder
     - closed
   * - S7
     - The hand-off's shift-mode constraints still take their port budgets
       from the sign-off command's procedures, so an integrator's timer
       cannot read them, and the hand-off SPEF is the layout tool's own
       extraction, which reads the base's worst setup at ss 0.03 ns below
       the sign-off's parasitics on release 1.0.
     - low
     - The hand-off SDC of each mode reads on its own and is checked
       against the project's SDC of that mode at every endpoint
       (integration notes, Timing views). The hand-off SPEF is still the
       layout tool's extraction, as stated there.
     - make handoff-sdc-check and its bad cases of both modes
     - shift SDC closed (0.000 ns apart in both modes at all three corners
       on release 1.1's layout); the SPEF gap stays open, listed
   * - P1
     - "After reset the respin behaves as the base" is false: Change A has
       no enable, so an equal-cost word with old flip bit 1 is coded
       differently from the first write.
     - medium
     - Reworded: after reset the respin differs only in Change A.
     - respin bench, +test=equal_cost
     - closed (specification, Respin)
   * - P2
     - A pulse that cannot be cancelled, granted at the read's own edge,
       frees the bank pulse time plus 4 cycles later, so the third bound's
       pulse term of pulse time plus 2 is 2 cycles short (in the base too,
       for a replay).
     - medium
     - Pulse term raised to pulse time plus 4 cycles, third bound 79 cycles
       (specification, Bounds).
     - respin bench, +test=late_cancel (longest withheld read 38 cycles)
     - closed (specification, Bounds)
   * - P3
     - The iteration of a pulse does not show at the port when the
       amplitude steps are zero or clamp, so a port checker cannot tell
       iteration 1 from 2.
     - low
     - The interface specification defines the iteration as the count of
       completed pulses since load, as a test must count it.
     - respin bench counts completed pulses
     - closed
   * - P4
     - The Respin table said the base cancels any pulse that is not a
       replay, which contradicts the cancel table at d >= +1 and below the
       window.
     - low
     - Reworded to refer to the cancel table.
     - none needed
     - closed
   * - P5
     - The reset of the NO_LATE_CANCEL flop cannot be decided from the
       pages: a spare scan flop without a reset pin would need an extra gate
       and a synchronous reset.
     - low
     - The specification names the cell (sdfrtp_1, asynchronous reset on
       the clk domain's reset).
     - gate-level start-state runs of the respin netlist
     - closed (gatesim-start from random and all-ones, whole run eco_full2 gatesim)
   * - P6
     - One flop drives gates at all eight lanes, and the count has no
       buffer for that net.
     - low
     - A spare buffer is taken where the net's slew needs it; slew is judged
       by the respin's sign-off.
     - respin sign-off, electrical
     - closed: the bit is copied into four spare flops by its far loads, and no pin is over the slew limit (whole run eco_full3, electrical)
   * - P7
     - Change B counts about 52 cells against the requirements' about 20,
       and Change A puts a MUX2 into the stage-5 compare path with no timing
       argument.
     - low
     - The count is explained by the per-lane gating; the stage-5 slack
       before and after the patch is reported by the respin's run record.
     - respin run record, changed-path slack
     - closed: Change B takes 73 spare cells, of which 49 are lane gating and 16 carry the bit; the worst setup path of the respin is Change A's word 1 compare through its MUX2 into the coded word, +0.221 ns at sign-off (whole run eco_full3), against +2.11 ns for the same endpoint in the base by the project's own timing of both layouts (runs/eco_respin.rst)
   * - W1
     - The clock gates need scan_en in the lane control, the scheduler and
       the top, whose lines Change B's patch also edits. The copy step
       applies a patch only without offset, so on the new RTL the respin
       has no source, netlist or layout, and its power goal cannot be met.
     - high
     - Each freeze is a new base (specification, RTL freeze). The patches
       are made again against it, and the respin's map, closure and frozen
       check run again on the new base.
     - make eco-src and the respin's whole sign-off on the base of each
       release
     - closed: on release 1.3 the testbench patches were made again (the
       copy applies without offset, its testbench passes and its netlist
       equals the patched RTL), and the map was made again for the new
       base; whole run eco_full of the map of commit e4a36b6: SIGNOFF PASS,
       0 slew pins, setup +0.381 ns, hold +0.160 ns, 0 cells changed (run
       record, Release 1.3 layout); release 1.2's respin: run record,
       Respin on the base of release 1.2
   * - W2
     - Gating the bridge write pin registers with br_wr_valid and the
       array read register with arr_rvalid puts the port's enable on gate
       copies whose clock comes about 0.56 ns before their registers, with
       the gate's setup on top, over up to 2.7 mm of wire. The bridge path
       to those registers was the block's worst in release 1.1.
     - medium
     - Both groups stay clocked in every cycle (1.9 mW given up). No
       enable comes from an input port. A layout of the draft with both
       gates read -0.453 ns from br_wr_data[148] to its pin register at
       global route.
     - the base's whole sign-off, slack
     - closed (whole run full of release 1.3, setup +0.376 ns)
   * - W3
     - The gate in front of each SRAM clock pin adds about 0.3 ns at ss.
       The alignment step only delays early pins, and release 1.1 already
       had a pin 0.213 ns late, so no step brings back a late pin.
     - medium
     - The tree builder balances each gate's output as a gated branch, and
       the clock report judges each pin against the registers on its
       inputs and read data. A late pin stays a listed miss.
     - clock report of the base's whole run
     - closed as a listed miss: on the base of release 1.3 the pins of
       line-buffer words 6 and 7 are +0.177 and +0.160 ns late (clock
       report of the whole run full, listed under clock_report); release
       1.2's pins were -0.027 to +0.133 ns
   * - W4
     - The pulse gather's flop that keeps the pin gate open for the cycle
       after a grant has no effect that the testbench sees, because the
       interface lets those pins hold any value between pulse commands. A
       mutant on it would survive the held testbench.
     - low
     - None in the design: the flop keeps the pins returning to zero as in
       release 1.1. The mutant draw of the new RTL did not land on it (30
       of 30 and 20 of 20 caught); a draw that does is listed.
     - mutants on the new RTL
     - closed as a listed weakness
   * - W5
     - The plan's figures were wrong in places: 162 mW for the standard
       cells (139.3 mW), 17.5 mW for the SRAM gates (17.0 mW from the
       Liberty clock energy), the gates counted without their copies per
       region, and the two run records it cites did not exist.
     - low
     - Figures corrected in the specification; run records "Power of
       release 1.2" and "Clock tree depth of release 1.2" written.
     - the run records
     - closed
   * - W6
     - With the bridge read response data behind a clock gate of its own,
       its 256 registers were placed in a cluster near the north edge, and
       global routing left 106 gcell edges short of tracks in the
       north-west, where the response pins are. The router then did not
       converge (329 violations after the routed repair's third round).
     - high
     - The response data stays on its hold mux on the ungated clock. On the
       same layout settings global routing then had no edge short of
       tracks (run record, Power of release 1.2).
     - the base's whole sign-off, routing
     - closed (whole run full of release 1.3, 0 router violations, 0 DRC)
