Write-verify engine specification
=================================

The write-verify engine (``wve``) programs 64-byte host lines into the
16-bank resistive array of the controller SoC and reads them back for the
host. Host writes from the system bus bridge wait in a 64-entry line buffer
while the engine pre-reads the old line from the array. A differential
encoder then codes each 32-bit word for the cheapest program and hands the
coded line to one of ``NUM_LANES`` verify lanes. A lane pulses the cells that
must change, reads them back, and pulses the failing cells again at a higher
amplitude until the line passes or its iterations run out. Host reads are
answered from the line buffer when the line is held there and from the array
otherwise.

The block is one flat level with top module ``wve``, built in
sky130_fd_sc_hd with eleven SRAM macros of the kit's sky130_sram_macros and
clocked at 108 MHz. Its registers are on AHB-Lite at 50 MHz. The ports,
protocols and registers are given in the interface specification, and the
chip-level needs in the integration notes.

Sizes and parameters
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Line
     - 512 data bits, 16 words of 32 bits
   * - Coded word
     - 33 bits, the 32 stored data bits and a flip bit
   * - Bridge beat
     - 256 bits (8 words), two beats a line
   * - Array beat
     - 264 bits (8 coded words), two beats a line
   * - Line address
     - 16 bits, bank = addr[3:0], row = addr[15:4]
   * - Region
     - 64 lines, region = addr[15:6], 1024 regions
   * - Entries
     - 64, one per line address at most
   * - Read queue
     - 8 lines, answered in request order
   * - Lanes
     - ``NUM_LANES``, planned 8, accepted 2 to 10
   * - Scan chains
     - ``SCAN_CHAINS`` = 32, chains 0 to 30 on clk and chain 31 on hclk
   * - Program loop
     - at most 192 cycles from one load of a lane to the next, for a line
       that passes on its fourth iteration
   * - Write throughput
     - one line per 192 / ``NUM_LANES`` cycles (24 with 8 lanes)
   * - Read throughput
     - one line per 2 cycles for misses to free banks while no write traffic
       is queued

The size figure used throughout is the synthesized netlist's logic cells,
counted with scan flops and clock gates and without buffers, ties and spare
cells.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 18

   * - Module
     - Function
     - Clock
     - Placement
   * - ``wve_host_wr``
     - Bridge write port, entry claim and the same-line rule, write buffer
     - clk
     - NW corner
   * - ``wve_entry_table``
     - 64 entries, hit lookup for reads and writes, pre-read and encoder
       candidates
     - clk
     - NW corner
   * - ``wve_lbuf``
     - Eight ``wve_sram_256x32`` macros, their input and capture registers
     - clk
     - south row
   * - ``wve_encoder``
     - Eight word encoders in five stages and the staging register
     - clk
     - above each macro
   * - ``wve_lane``
     - Coded target and failing mask (528 bits each), verify compare,
       mask-empty detect and failing-cell count
     - clk
     - bit-sliced under the array pins
   * - ``wve_lane_ctrl``
     - Lane state, bank, row, iteration count, amplitudes, pulse stage
     - clk
     - NW corner
   * - ``wve_pulse_gather``
     - Selects one lane's pulse beat per array bit, array data pin registers
     - clk
     - under the array pins
   * - ``wve_sched``
     - Bank scheduler for host reads, pre-reads, pulses and verify reads,
       pulse stages and cancel
     - clk
     - NW corner
   * - ``wve_host_rd``
     - Bridge read port, in-order read queue, hit forwarding, flip decode,
       response path
     - clk
     - north strip to NW
   * - ``wve_region``
     - Two ``wve_sram_1024x8`` macros with the SET and RESET starting
       amplitude of each region
     - clk
     - west column
   * - ``wve_fail_log``
     - One ``wve_sram_256x32`` macro holding a circular log of exhausted
       lines
     - clk
     - west column
   * - ``wve_regs``
     - Control and status registers, region table and log windows
     - clk
     - NW corner
   * - ``wve_ahb``
     - AHB-Lite slave, request and acknowledge handshake, core-in-reset and
       irq synchronizers
     - hclk
     - east edge
   * - ``wve_clock_gate``, ``wve_sync``, ``wve_reset_sync``
     - Wrappers for the kit's scan clock gate (sdlclkp), the two-flop
       synchronizer and the reset synchronizer
     - both
     - with their users

Each module sits in a file named after it. SRAMs, clock gates and
synchronizers are instantiated only through their wrappers.

Data flow
---------

Writes
~~~~~~

A host line arrives as two bridge beats. The port registers the line's
address, looks it up in the entry table, and raises ``br_wr_ready`` only
when the line may proceed. At the edge that raises it, the line claims an
entry, either a free one (state NEW) or the entry that already holds the
line if the encoder has not picked it, no reads are pending on it and its
previous line is no longer filling. The write is ordered at that edge. The
entry's filling bit is set from the claim until beat 1 is in the SRAM. Both
beats are written to the new half of the line buffer through port 0 of the
eight macros, macro k holding word k of each beat.

The scheduler then pre-reads the old line from the array (state PREREAD).
The old stored bits go to the old half of the line buffer and the 16 old flip
bits to the entry, since a 264-bit coded beat does not fit the 256-bit
buffer. When both beats are in, the entry is READY.

Encoder
~~~~~~~

The encoder picks a READY entry that is not filling (state PICKED), reads
its new and old beats, and codes each word. For new data N, old stored bits
O, old flip bit fo and the weights WS (SET) and WR (RESET) from the WEIGHTS
register, it forms these counts and costs::

   a     = popcount(~O & N)      cells that go 0 to 1 without inversion
   b     = popcount(O & ~N)      cells that go 1 to 0 without inversion
   z     = popcount(~O)          zeros in the old stored bits
   cost0 = WS*a + WR*b + (fo ? WR : 0)
   cost1 = WS*(z - a) + WR*((32 - z) - b) + (fo ? 0 : WS)
   inv   = cost1 < cost0
   eq    = cost1 == cost0

The base revision stores f = inv, so an equal cost keeps the word
uninverted. The respin stores f = (eq ? fo : inv) (Change A), so an equal
cost keeps the word's present flip bit. The coded stored bits are
C = f ? ~N : N and the coded word is {f, C}. Only cells that change are
enabled, with en[31:0] = C ^ O and en[32] = f ^ fo. Each word with eq = 1
adds one to the EQCOUNT register in both revisions. The weights are read as
each beat is coded, so a WEIGHTS write during a line's coding may code its
two beats with different weights.

The encoder has five stages (capture of N, O and fo, the 16-bit half counts,
their sums, the weighted costs, then compare and select) and writes the
coded target and enable mask of a whole line (2 beats of 264 bits each) into
the staging register with the line's entry, address, bank and row. It fills
the staging register while the lanes run, so a lane that frees is loaded in
one cycle.

Lanes
~~~~~

A loaded lane holds target[527:0] and mask[527:0] (beat 0 in bits 263 to 0)
and makes its first pulse request in its load cycle. A line whose enable
mask is all zero needs no pulse, and its lane and entry are released at once
without an array access.

Iteration k (counting from 0) sends a pulse of both beats, with arr_wdata
the target beat and arr_wen the mask beat, at the amplitudes::

   set_amp   = min(set_start   + k*SET_STEP,   SET_MAX)
   reset_amp = min(reset_start + k*RESET_STEP, RESET_MAX)

Here set_start and reset_start come from the region table at region =
addr[15:6], and the steps and maxima from the AMP_STEP and AMP_MAX
registers. A change to AMP_STEP or AMP_MAX applies from the next
iteration, whose amplitude is the previous one plus the step, at most the
maximum. When the verify wait set by VERIFY_WAIT has passed, the lane
requests two verify reads of the same bank and row, which are granted once
the bank is free. For each cell it keeps mask &= (rdata != target). An
empty mask releases the lane and the entry (state DONE). A mask that is not
empty after iteration ITER_LIMIT - 1 exhausts the line. The lane then writes
a fail-log entry and releases. Otherwise iteration k + 1 begins. Its pulse
request is made no earlier than ITER_PERIOD cycles after the last request
of iteration k, its replay's if it was cancelled, and no earlier than the verify compare of iteration k is done.

A pulse that is cancelled for a host read does not count. The lane replays
it with the same amplitudes, and a replayed pulse cannot be cancelled again,
so all lanes progress under any read stream.

A DONE entry waits until its forward-pending count is zero and is then
FREE.

Reads
~~~~~

A host read is registered at the port and looked up in the next cycle. It
hits when an entry that is not DONE holds its line. Each read joins the
8-line read queue in request order. A hit raises the entry's forward-pending
count and, at the queue head, reads the new half of the line buffer and
returns it unchanged, since host data is stored uncoded. A hit on a filling
entry waits at the head until the fill is done. A miss sends two read
commands to the array and returns each word decoded by its flip bit
(data = flip ? ~stored : stored).

An entry is neither released nor replaced while its forward-pending count is
not zero. A DONE entry takes no new hits, so a read of a DONE line is a miss
and the entry is released once the reads already queued on it are done. A
write that waits only because reads are pending on its entry holds
``br_rd_ready`` low until those reads have read the line buffer, so that a read stream cannot
keep the write out.

Line buffer port 0
~~~~~~~~~~~~~~~~~~

Each line takes 8 port-0 cycles (2 new writes, 2 old writes, 4 encoder
reads) against one line every 24 cycles. Port 0 is shared by fixed priority
in each cycle:

#. pre-read return data, which arrives at a time fixed by the read it
   answers and is never refused
#. host write beats
#. hit-forward reads for the head of the read queue
#. encoder reads

A host write beat that loses waits in the write buffer behind the pin
register, and a new line is not started while that buffer is nearly full.
Read data is valid after the macro's falling edge and is captured at the
next rising edge in a register beside the macro. Port 1 of each macro is
tied off (csb1 high, clk1 low, addr1 zero).

Fail log and region table
~~~~~~~~~~~~~~~~~~~~~~~~~

The fail log is one 256x32 macro used as a circular buffer of exhausted
lines. When it holds 256 unread entries, a new exhausted line is not logged
and STATUS.LOG_OVERFLOW is set. The region table is two 1024x8 macros, one
giving the SET and one the RESET starting amplitude, read together at the
region of the line being staged. Its contents are undefined after reset and
firmware must write them before enabling traffic.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 40 8 36

   * - Use
     - Macro
     - Count
     - Words
   * - Line buffer
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 8
     - address = {entry[5:0], old, beat}, old = 1 for the pre-read half
   * - Region table
     - sky130_sram_1kbyte_1rw1r_8x1024_8
     - 2
     - one word per region
   * - Fail log
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 1
     - one entry per exhausted line

The macros have typical Liberty only. Their paths are derated 10% at the
slow corner, and figures resting on them are estimates.

Pipeline
--------

Every port is registered at the pin, inputs and outputs alike, except the
clocks, the resets, scan_en, scan_mode and scan_in. The one exception is
the start of an AHB transfer. The slave's state and ahb_hreadyout registers
are loaded from the address-phase pins (ahb_hsel, ahb_htrans, ahb_hready) at
the edge that ends the address phase, because AHB-Lite needs a wait state in
the first data-phase cycle. The AHB budget leaves more than half of the hclk
period for those few gates.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Path
     - Stages
   * - SRAM read
     - macro inputs from flops, data after the falling edge (about 5.2 ns
       with the typical view derated 10%), captured at the next rising edge
       beside the macro with nothing else in the stage
   * - Encoder
     - capture, 16-bit half counts of SET, RESET and old zeros, their sums,
       weighted costs, compare and select (inv and eq), staging register per
       word column
   * - Verify
     - arr_rdata pin register, compare and mask update in the column,
       per-word OR registered, OR of the 16 words registered
   * - Pulse
     - grant registered at the scheduler, select replicated per word column,
       output register at the pin
   * - Host read
     - pin register, flip decode registered per word, up to 4 mm westward in
       a stage of its own, forward select, output register at the pin
   * - Write data
     - pin register, eastward in up to two repeater stages, SRAM input
       register at the macro
   * - Cancel
     - br_rd_* pin register, then in one cycle the entry-table lookup and
       the compare of the read's bank with every lane's bank and pulse stage,
       loading the arr_cancel output register

Stage budget
~~~~~~~~~~~~

The budget for logic and wire in one register stage is taken at the slow
corner (ss, 100 C, 1.60 V) from the kit's sky130_fd_sc_hd__sdfrtp_1, the
scan flop that the registers become. The figures are read from its
Liberty tables at these points:

* clock-to-output, CLK to Q falling (the larger edge), at a clock
  transition of 0.2236 ns and a load of 0.0140 pF (the fourth index of
  each axis), 0.833 ns
* setup of D falling, interpolated between the table's first two points
  (0.01 and 2.5 ns) to 0.2236 ns on both the clock and the data pin,
  0.685 ns

The 5% on-chip variation derates the launched path (clock-to-output, logic
and wire) by 1.05.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - ns
     - Left, ns
   * - Clock period
     - 9.259
     - 9.259
   * - Setup uncertainty
     - 0.300
     - 8.959
   * - Setup of D
     - 0.685
     - 8.274
   * - Remove the 5% derate (divide by 1.05)
     -
     - 7.880
   * - Clock-to-output
     - 0.833
     - 7.047

A stage whose launch and capture clocks part at a leaf branch therefore has
about 7.0 ns for logic and wire. Where the two clocks part near the root,
the clock path after the split is derated too (late for the launch, early
for the capture), which costs 0.1 ns for each nanosecond of insertion delay
after the split. A stage across the die with 3.5 ns of insertion after the
split has about 6.7 ns. A full adder or a 4:1 mux takes about 1.2 ns at this
corner and buffered wire about 1 ns per mm (a planning figure until the first
placement), so a 32-bit popcount does not fit one stage and the encoder
counts in 16-bit halves.

Program loop
------------

The loop is timed on the bench's nominal array (pulse time 30 cycles, read
latency 4) with the LOOP register's defaults. Edge G is the one that
registers a pulse grant, and the lane's request is made in the cycle before
it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - G
     - pulse grant registered
   * - G+2, G+3
     - array samples pulse beats 0 and 1, the bank starts its pulse
   * - G+4 to G+33
     - arr_bank_busy sampled high (30 cycles)
   * - G+34
     - verify wait over, verify read requested, registered busy bit low
   * - G+35
     - verify read granted (both beats)
   * - G+37, G+38
     - array samples the two read commands
   * - G+41, G+42
     - engine samples the read beats (4 edges after each command)
   * - G+45
     - compare result (mask empty or not) in the lane control, three
       cycles after beat 1 reaches the lane
   * - G+46
     - next pulse granted, or the line released

The compare result comes ITER_PERIOD = 46 cycles after the pulse
request, so an iteration takes 46 cycles. A line that passes on its fourth
iteration takes three such iterations and 47 cycles more to its release.
The free lane is seen one cycle later and loaded in the next, which gives
186 cycles from one load of a lane to the next. The specification allows
192, which leaves 6 cycles for grants delayed by other requests.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Default
     - Why
   * - ITER_PERIOD
     - 46
     - the nominal iteration, so neither the period nor the compare holds
       the other up
   * - VERIFY_WAIT
     - 32
     - the verify request finds the bank free as soon as the busy bit has
       fallen, and it is the largest value that keeps cancels inside the
       pulse (see Cancel window)
   * - ITER_LIMIT
     - 8
     - twice the nominal iteration count

A smaller VERIFY_WAIT costs nothing with this array, because the verify
read also waits for the busy bit. A VERIFY_WAIT of 0 or 1 acts as 2, so that
the lane still waits when a withdrawal or cancel of its pulse reaches it. A larger one is meant for an array whose
cells must settle after the bank is free, and it must then stay within the
cancel window's rule.

Each line uses 18 array command slots (four pulses and four verify reads
of two beats, and a pre-read of two). With N lanes at one line per 192 / N
cycles the port is busy 18 N / 192 of the time, which is 75% at 8 lanes and
leaves 6 slots in 24 for host reads. At 10 lanes it is 94%, and the grant
delays that follow leave no margin within 192, so a lane count above 8 must
be confirmed by the workload run. The loop figure also assumes lines in
distinct banks. Two lanes on one bank take turns at
the bank and each waits for the other's pulse.

Bank scheduler
--------------

The array has one command port for the 16 banks. Requests for it are host
read lines (misses), pre-reads (two beats for an entry in NEW whose fill is
done), pulses (first pulses and replays) and verify reads. A bank can be
granted a command when its registered busy bit is 0, it took no pulse beat 1
in the last 2 cycles (busy is seen one cycle late through the pin
register), and no pulse of the engine to it is granted or in the command
register. Only pulses make a bank unavailable, so reads and pre-reads to
one bank follow each other at the port rate. A pulse is, in addition, not
granted to a bank that has a registered read. A registered read is one in
the port register (hit or miss, since the lookup is not yet done) or an
unsent miss anywhere in the read queue. The two beats of a pulse are never
split by another command.

Slot rule
~~~~~~~~~

Host read lines come first. After each host read line (both beats sent), if
any other request can be granted, the next command goes to the oldest
waiting request that is not a host read and can be granted in that slot.
Among requests of equal age, pulses go before verify reads and verify reads
before pre-reads. A read stream therefore alternates with the other
requests, one line of reads (2 slots) then one other request (2 slots).

Starvation rule
~~~~~~~~~~~~~~~

A pulse is refused while its bank has a registered read. When a pulse has
been refused K_STARVE = 4 times for that reason, the engine holds
``br_rd_ready`` low until the pulse is granted. The reads already taken then
drain and the pulse goes next. The count restarts for each request, so a
replay counts its own refusals. A replay is requested at the edge that
loads the cancel (E2) and is not granted before the cancelling read.

Bounds
~~~~~~

Each command unit (a host read line, a pre-read, a verify read or a pulse)
takes two slots, one slot a cycle. A turn under a read stream is therefore
four slots, a read line and one other unit. The bounds hold for a read
stream of any pattern, with Q = 8 the read queue depth, N = ``NUM_LANES``
and the nominal pulse time, and they are checked by the storm run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Bound
   * - A unit other than a host read, from the first cycle it is eligible
     - 4 x (N + 1) slots, one turn for each older eligible unit of the N
       lanes and the pre-read and one for itself
   * - A pulse whose bank a read stream keeps held
     - 2 x K_STARVE slots for the refusals (one in each cycle in which a unit
       can be granted), then 4 x (Q + 1) slots for the reads already taken to
       drain, then the first bound
   * - A host read miss, from the edge that registers it to the edge that
       loads its last command into the pin register (the array takes it at
       the next edge)
     - 1 cycle of lookup, 6 x (Q - 1) cycles for the lines ahead of it (a
       hit at the queue head takes 6 cycles to forward, a miss one turn of
       4 slots), one pulse on its bank that cannot be cancelled (pulse time
       plus 4 cycles), and its own 2 slots

With N = 8 the first bound is 36 slots, the second 8 + 36 + 36 = 80 slots,
and the third 1 + 42 + 34 + 2 = 79 cycles. The pulse term is for a pulse
granted at the read's own edge: its beat 1 is taken 3 edges later, the bank
is busy for the pulse time, and the registered busy bit frees it one edge
after that. Each line-buffer cycle taken by a
write beat or a pre-read return while a hit waits at the head adds one cycle
to the third bound, so under write traffic it is not a fixed figure. The third excludes a hit ahead of
the read that waits for its line to fill, since misses are sent in queue
order behind hits. With an array read latency above 4, each miss ahead of
the read adds the excess. The read's own latency and the response path come
on top of the bound.

The respin's CTRL.NO_LATE_CANCEL makes the pulses of later iterations
uncancellable, and the third bound holds for it unchanged (the pulse term
already counts a replay granted at the read's own edge, the worst case). From the edge
that registers a miss until the miss is sent, no pulse is granted to its
bank, so every pulse not yet granted at that edge waits behind the miss.
Only a pulse granted earlier can be ahead of it, and a bank takes no second
pulse while one is in flight or running. The miss therefore waits for at
most one pulse that cannot be cancelled, which is the pulse that the bound
already counts.

Cancel window
~~~~~~~~~~~~~

A miss whose bank runs a cancellable pulse cancels it. The outcome at each
offset of the read from the pulse grant is tabled in the interface
specification (Array port, Cancel). The engine does not know the array's
pulse time, so it sends arr_cancel for a running pulse only when the cancel
register is loaded at most VERIFY_WAIT - 3 edges after the edge that took
beat 1. With VERIFY_WAIT at most the pulse time plus 2, the cancel then
reaches the array while the pulse still runs. A pulse whose beat 1 is taken
at E2 (d = -2) is cancelled at any VERIFY_WAIT. Later in the verify wait the
read waits for the bank, as it does for a replayed pulse. A cancel after the
pulse has ended would make the lane replay a pulse that the array had
completed, so the cells would take two full pulses without a verify read.
The lane control also stops offering its pulse for a cancel 30 edges after
beat 1 (its PULSE_TIME parameter, the nominal array's pulse time), so with
VERIFY_WAIT of 33 or more a read later than that waits for the bank instead of
cancelling. That errs toward fewer cancels and was seen in a respin bench
run with a 120-cycle array.

Protocol models
---------------

The ordering and replay rules are checked with two Murphi models, written
ahead of the RTL at the smallest size at which requests collide. ``make
model`` runs them outside CI, and ``make model-faults`` runs each model
again with one of the faults below put back, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - Run
     - States
     - Time
     - Result
   * - Message model
     - 2,237,544
     - 40 s
     - no error, all covers reached, drain proved
   * - Pipeline model, any arbitration order
     - 3,615,277
     - 107 s
     - no error, all covers reached
   * - Pipeline model, specified order and wait bounds
     - 9,455,278
     - 170 s
     - no error, all covers reached
   * - Faults put back, both models
     -
     - about 9 min
     - each fails with one of its expected messages

Message model
~~~~~~~~~~~~~

The message model has 2 entries, 2 lines (each in its own bank), 2 lanes, a
read queue of 2 lines, an iteration limit of 2 and 2 data values. Every
message is one atomic step. A pulse may program any subset of its enabled
cells, which stands for partly programmed cells. The model checks that a
line has at most one entry and an entry at most one lane, that the
forward-pending count matches the queued hits, that each read returns the
newest write accepted before it (exhausted lines aside) and in request
order, that a DONE entry and a held write wait only for reads already
queued, and that the engine drains.

It leaves out time (same-cycle cases rest on the rule that a read looked
up in the same cycle as a write is ordered first), bank busy and cancels,
the flip encoding (left to the reference model and its vectors), port-0
arbitration and the write buffer, the two beats of a buffer or array read
(one step each), the full sizes, more than one line at a time at the write
port, and reset.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault put back
     - Failure found
   * - br_wr_ready raised before the lookup (C6)
     - a held same-line line is taken while its entry is filling
   * - new hits on a DONE entry (C4)
     - bound on reads while an entry is DONE exceeded
   * - the encoder picks a filling entry (R5)
     - beat 0 written to a picked entry
   * - release or replacement with reads pending (R4)
     - forward from an entry that no longer holds the line
   * - a hit answered ahead of older reads (R4)
     - response ahead of an older read
   * - entry reserved and write ordered at the beat 0 transfer
     - beat 0 for an entry that may no longer be replaced
   * - a same-line write replacing a filling entry
     - beat 1 while the entry has a fill outstanding
   * - pulses not blocked by a queued miss
     - a read returns other data than the newest write before it
   * - reads not held for a write held on reads
     - bound on reads while a write is held exceeded
   * - misses that also wait for lanes on their bank
     - deadlock

Its counterexamples settled these rules, which the sections above state:

* A write's entry is reserved, and the write ordered, at the edge that raises
  br_wr_ready for its beat 0.
* A read and a write of one line looked up in the same cycle order the read
  first.
* A same-line write replaces an entry only when it is not filling.
* br_rd_ready is low while a write is held only by its entry's
  forward-pending count.
* A registered read that blocks pulse grants is the read in the port
  register (hit or miss) or an unsent miss anywhere in the read queue.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model steps the scheduler, the lanes' pulse stages, the read
queue and the array by one clock edge per rule. It has 2 lanes, 2 banks, a
read queue of 2, a read latency of 2, a pulse time of 2, VERIFY_WAIT = 4
(the pulse time plus 2, as at full size), an iteration limit of 2 and
K_STARVE = 4. Host reads, lane loads, pre-read requests and verify results
are free inputs at each edge. It checks that arr_cancel goes only to a bank
holding a pulse or half a pulse, for a miss to that bank registered two
edges before, that no pulse beat reaches a bank after a miss to it is
registered and before it is sent, that a bank takes no second pulse without
a verify read, no command while busy and no command at the edge of its
cancel, that an iteration is cancelled at most once, and that every request
is granted within a bound.

It leaves out data, entries, host writes and responses (the message
model's part), ITER_PERIOD, queued hits (a hit blocks a grant only in its
lookup cycle), read latencies of 3 to 8, the encoder and lane load (free
inputs), Change B, the AHB side and resets. The run with any arbitration
order has no starvation hold, so its safety results hold for every order.
The run with the specified order has host read misses only and verify
reads that always pass.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Fault put back
     - Failure found
   * - arr_cancel for a pulse in any stage, no beats withdrawn (R2)
     - arr_cancel to a bank with no pulse
   * - arr_cancel only after both beats are sampled (C3)
     - pulse beat reaches a bank after a miss to it
   * - a pulse granted to a bank with a registered read (R2)
     - pulse beat reaches a bank after a miss to it
   * - a replayed pulse cancelled again
     - an iteration cancelled twice
   * - host read lines always first (R7)
     - verify read or pre-read wait bound exceeded
   * - no br_rd_ready hold after K_STARVE refusals (C2)
     - pulse wait bound exceeded
   * - a running pulse cancellable until its verify wait ends
     - arr_cancel to a bank with no pulse
   * - a hit that cancels like a miss (R3)
     - arr_cancel that no miss asked for
   * - a bank granted in the 2 cycles after it took beat 1
     - command to a busy bank

At its size the model's worst waits from request to grant are 29 cycles for
a pulse, 17 for a verify read, 24 for a pre-read and 11 for a host read
miss. The read figure equals the third bound of the Bounds table at that
size. The other waits include time in which the request cannot be granted
(its bank busy with another lane's pulse), which the first two bounds do
not count.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 30

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - clk
     - clk
     - 9.259 ns (108 MHz), all logic but the AHB slave, all macros
     - 40 ns
   * - hclk
     - hclk
     - 20 ns (50 MHz), asynchronous to clk
     - 40 ns

The modes are ``func`` (scan_en = 0, scan_mode = 0) and ``shift``
(scan_mode = 1), with one constraint file each. In ``shift``, scan_en is
free with its 10 ns budget against both clocks, so that its change between
shift and capture is timed to every scan flop and clock gate. The functional
crossings are these:

* the AHB request level into clk and the acknowledge level into hclk, each
  through a two-flop synchronizer, with address, write data and read data in
  holding registers that have no reset and load only with a request or an
  acknowledge
* the core-in-reset flag into hclk, through a two-flop synchronizer whose
  asynchronous set is the raw rst_n
* the irq level into hclk, through a two-flop synchronizer

Each domain has an active-low reset, asserted asynchronously. rst_n is
released through a two-flop reset synchronizer in the clk domain, which
scan_mode = 1 bypasses. hresetn is released synchronously to hclk, as
AHB-Lite requires of the bus reset, so it resets the slave's registers
directly and its release is timed like an input with the AHB-Lite budget.
The slave therefore takes a transfer at the first hclk edge after hresetn
rises. Both clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum length
     - What it does alone
   * - rst_n
     - 16 clk cycles (148 ns)
     - All clk registers return to their reset values. Entries, lanes and
       the read queue are emptied and lines in flight are lost (the array
       may hold a partly programmed line). No response is sent for reads not
       yet answered. br_wr_ready and br_rd_ready are low during reset and for
       at least the 2 cycles of the reset synchronizer after it. The AHB slave
       answers ERROR while the core-in-reset flag is set, and ends an access
       that waits for the acknowledge with ERROR. The length covers 4 hclk
       cycles, so that the flag is seen in hclk and a waiting access is
       ended.
   * - hresetn
     - 4 hclk cycles (80 ns)
     - The slave returns to idle with hreadyout high and drops its request.
       An access already in flight completes in clk, its acknowledge is
       ignored, and the slave raises a new request only once the
       synchronized acknowledge reads low. No register changes except by
       that access. The length lets the clk side see the request fall and
       drop its acknowledge, about 28 ns after the request falls, before
       the acknowledge synchronizer samples it again at the first edge
       after release.

Scan
~~~~

Full scan uses the kit's scan flops in 32 chains, chains 0 to 30 on clk and
chain 31 on hclk, at most 1,000 flops a chain. Chain 31 holds hclk's 94
functional registers and the 260 spare hclk flops, 354 flops that run in
four bands across the die. The chains are stitched by
location after the first global placement, so scan_out is tied low in the
RTL. The clock gates are the kit's sdlclkp with SCE on scan_en. They gate
the lane target and mask loads, entry-table writes, encoder stages and
register banks, and each enable comes from a flop, so it is glitch-free
through the latch.

Floorplan
---------

Width budget
~~~~~~~~~~~~

The outline is a rectangle of about 2.5:1 at 55% utilization, counting
standard cells, spares, taps and macros over the core. The kit's macros
total 2.123 mm2 (nine of 479.78 x 397.5 um and two of 455.3 x 446.46 um).
For a cell area A (mm2, spares and taps included) the core is::

   core area  = (A + 2.123) / 0.55
   core width = sqrt(2.5 * core area)
   core height = core width / 2.5

The line-buffer macros stand in one row along the south edge, starting
under array word 0. Each is turned a quarter turn so that it is 397.5 um
wide, and every second one is mirrored. The port-0 data faces of a pair
then share one channel, the port-0 control pins face north, the port-1 data
faces of neighbouring pairs share a narrow channel, and the port-1 control
pins face the south edge.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Term
     - um
   * - Eight macros of 397.5
     - 3,180
   * - Four port-0 channels of 60
     - 240
   * - Three port-1 channels of 10
     - 30
   * - Macro row
     - 3,450
   * - West column (widest macro 479.78 and its port-0 channel)
     - 540
   * - Row and column side by side
     - 3,990

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell area
     - Core width
     - Core height
   * - 1.2 mm2 (plan)
     - 3.886 mm
     - 1.555 mm
   * - 1.379 mm2 (row and column just fit)
     - 3.990 mm
     - 1.596 mm
   * - 1.106 mm2 measured, with scan and spares (first placement run)
     - 3.990 mm (widened 3.1%)
     - 1.548 mm

At the planned 1.2 mm2 the core is 0.10 mm narrower than row and column
side by side. The row then ends at the east end of the core, and the two
region-table macros and the log macro form a second tier over the west end
of the row (1.46 mm of it, with a port-0 channel between the tables and a
narrow gap before the log). The encoders of the words below the tier move
north of it. With 1.379 mm2 or more, the column stands beside the row.

The first placement run (run record "First floorplan and placement") built
the tier and found that it does not route: the traffic between the NW logic
and the rest of the die passes between the tier and the north pins, global
routing overflowed by 1,900 to 21,000 tracks, and the tier's SRAM reads
missed by up to 2.6 ns. The floorplan therefore widens the core, at the same
height, whenever at most 5% more width lets the column stand beside the row.
At the measured cell area that is 3.1%, for an aspect of 2.58 and 53.6%
utilization by the sizing.

The north edge carries the bridge beats and then the array command and
status pins, 609 signals from the west end of the core to the west end of
macro 0, then the array data pins, so that the pins of coded word k lie
over macro k. At one met2 track (0.46 um) a pin these 609 pins need 280 um,
so the core must be at least 3.45 + 0.28 = 3.73 mm wide. In the second-tier
case they have the 0.44 mm west of the row at the planned size.

Die
~~~

The core is inset 10 um from the die on all sides, which gives the port-1
tie nets a routing-only margin on the south and west edges. At the planned
cell area the die is 3.906 mm x 1.575 mm (6.15 mm2). The measured die is
4.010 mm x 1.569 mm (first placement run).

The specification's outline limit is a die area of at most 6,330,000 um2:
55% utilization at the frozen RTL's cell area and about 2.5:1, widened about
3% so that the west macro column stands beside the line-buffer row. The
signed-off die is 4010.16 x 1571.28 um, or 6,301,084 um2, 0.5% under the
limit.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Contents
   * - North edge
     - bridge pins, array command and status pins, then for each array bit
       i its arr_wdata[i], arr_wen[i] and arr_rdata[i], west to east
   * - North strip
     - array pin registers, lane datapath bit-sliced (bit i of every lane
       under pin i), pulse gather, read decode
   * - Middle
     - encoder and staging register of word k above macro k, write bus
       eastward, response bus westward
   * - South edge
     - the eight line-buffer macros in one row
   * - West column
     - the two region-table macros and the log macro with channels on their
       port-0 faces, or the second tier over the row
   * - NW corner
     - entry table, scheduler, lane control, cancel logic, registers
   * - East edge
     - AHB slave and its synchronizers, clock, reset and scan pins

Clock tree
~~~~~~~~~~

clk enters on the east edge at mid-height (4009 um, 786 um) and reaches
24,199 registers and the 11 SRAM clock pins. Of the registers, 8,250 are
clocked directly and 15,949 sit behind 469 clock gates (sdlclkp_2). One
percent of the registers lie outside 564 to 3,662 um by 510 to 1,546 um at
either end, so the register area is about 3.1 x 1.04 mm, above the
line-buffer row and east of the west column. The bridge registers sit at
the west end, the port registers under the north pins and the AHB slave by
the east pins.

Most gates drive a few dozen registers within 500 um, but a gate's
registers follow the data, not the gate: the three write-buffer slot gates
drive 262 registers each over about 3,600 um, and 281 gates have registers
in more than one region of the grid below. A gate that spans the die
delays its registers by its own tree, up to 3 ns in the trial (run record,
Designed clock tree trial), and no tap of a trunk holds it. The plan
therefore fixes that at the gate:

#. The register area is divided into 8 x 2 clock regions of about 387 x
   518 um (``CLOCK_REGION_SPAN`` 540 um, rounded to a power of two in each
   direction).
#. Every gate whose registers fall in several regions is copied once for
   each further region, and the registers of that region move to the copy.
   A copy shares the gate's clock, enable and scan enable, so the logic
   and equivalence checks see a cloned gate. The layout has 901 gates in
   release 1.1 and about 1,250 in release 1.2.
#. Every gate is placed at the middle of its registers, so no gated tree
   spans more than one region.
#. The enable nets that the moved gates stretch are buffered for slew and
   load before the tree is built. The builder times the data paths as it
   builds, and with these nets bare the gate enables read 12 to 13 ns late
   there, around which it padded the release 1.1 tree by three stages
   (run record, Clock tree depth of release 1.2).
#. The tree builder builds clk from the port with its skew bound at
   0.20 ns, so it hangs each gate at the level its branch needs. Unbounded,
   it spends skew on timing and the gated registers spread by 0.4 ns or
   more.
#. Each SRAM clock pin that arrives more than 0.05 ns before the mean of
   the registers on its port-0 inputs and read data is delayed by
   sky130_fd_sc_hd__clkbuf_2 cells in front of the pin, so that the read
   capture and the macro's setup see the same clock.
#. hclk reaches its 94 functional registers and the 260 spare hclk flops
   through the builder's tree under the same bound. The AHB slave's
   registers stand by the east pins, and the spare flops stand in every
   set across the die, up to 3.9 mm from them. The spare flops are taken
   off hclk while the builder builds both trees, and hclk is then built
   again with them, because with hclk leaves all over the die the builder
   built clk two levels deeper (18 to 22 against 16 to 20 stages) and
   about 0.6 ns later on the same placement.

The builder's tree is built of inverters and buffers from sizes 1 to 16 on
met3 and met4, with a non-default rule on its upper half. The farthest
gated register, a write-buffer slot register 4.0 mm from the pin, shows the
stages at ss on the extracted layout of the fourth whole sign-off run: the
pin's driver 0.24 ns, then 15 tree stages of 0.13 to 0.42 ns (about
0.21 ns for an inverter into 0.1 to 0.2 pF, 0.35 to 0.42 ns for a buffer),
the gate copy 0.30 ns and two leaf inverters of 0.13 ns, 4.18 ns in all.
A directly clocked register beside it takes 18 stages and 4.66 ns, so the
gate stands in for three tree stages. Without the 5% derate that the
sign-off adds, these figures are about 0.2 ns lower than the sign-off's.

.. list-table:: Clock tree targets, slow corner, functional mode
   :header-rows: 1

   * - Figure
     - Target
     - Stock tree (third whole run)
     - Designed tree (fourth whole run)
     - Release 1.1 base (whole run full)
   * - clk mean insertion (ns)
     - at most 4.46
     - 4.463
     - 4.284
     - 5.458, missed
   * - clk register skew (ns)
     - at most 0.30
     - 0.469
     - 0.375, missed
     - 0.340, missed
   * - SRAM clock pin against its registers (ns)
     - within 0.15
     - -0.066 to +0.120
     - +0.018 to +0.100
     - +0.077 to +0.213, missed
   * - hclk register skew (ns)
     - at most 0.10
     - 0.037
     - 0.049
     - 0.090 (functional registers)
   * - Spare hclk flops against hclk's registers (ns)
     - within 9.5 at ss, 0.10 at ff
     - -
     - -
     - -0.008 to +0.182; at ff -0.017 to +0.052
   * - Worst clock slew, any corner and mode (ns)
     - at most 0.75
     - 0.512
     - 0.418
     - 0.427
   * - Hold buffers in the layout
     - fewer than the stock tree
     - 7,117
     - 5,111
     - 5,946
   * - Clock power at ss (mW)
     - reported
     - 33.4
     - 39.2
     - 45.7

The skew target is missed. At global route the tree read 0.27 ns, and
routing and extraction added 0.10 ns, most of it in a few leaf clusters
at both ends of the distribution: 99.8% of the registers lie within
0.25 ns of each other (4.171 to 4.424 ns), and the extremes are four
registers on two late leaf buffers (4.53 ns) and the two registers of a
small gate copy (4.16 ns). The tree builder's own repair of a routed tree,
tried once on the routed database, brought its skew measure from 0.374 to
0.342 ns but left 6 router violations, and it undid the change. The miss
stays listed.

A designed trunk with taps was built as well and dropped. Its trunk was
balanced to 33 ps, but each tap then had to delay its directly clocked
registers to its slowest gated branch, and the taps ended 1.0 ns apart at
6.5 ns of insertion (same run record).

The hclk skew target covers the functional registers alone. The clock
report also gives each spare hclk flop's arrival against the mean arrival
of those registers (offset = spare - mean), with bounds taken from the
worst path that a late change could build with a spare in the west, where
no hclk logic is.

* Setup at ss. The longest such path runs from the westmost spare across
  the die to the AHB slave, or back. It takes the flop's clock-to-output
  (0.63 ns), a repeated wire across the die (6.6 ns, which the hresetn
  path from the east pins to the westmost spare flop takes, hold buffers
  included), four spare gates (2.0 ns), the setup time (0.63 ns) and the
  setup uncertainty (0.30 ns), 10.2 ns of hclk's 20 ns. The offset must
  therefore stay within 9.5 ns either way, which leaves 0.3 ns for the
  functional registers' own spread.
* Hold at ff. The shortest path wires a spare straight to a neighbouring
  hclk flop, spare or functional, with no gate between them. It holds while
  the capture clock is less than 0.205 ns later than the launch clock: the
  clock-to-output at ff (0.20 ns), plus the flop's negative hold time
  (0.055 ns), less the hold uncertainty (0.05 ns). Every offset must stay
  within 0.10 ns either way at ff, so that no two hclk flops differ by
  more than that.

The delays were read on this revision's finished layout with the flow's
wire estimate. A late change whose path is shorter, or holds more gates,
must be timed on its own.

The clock report measures these targets on the final layout at every
corner and mode and fails the whole sign-off target where one is missed.
The plan's figures at global route were 4.24 ns mean insertion at ss with
0.27 ns skew (1.72 ns and 0.13 ns at ff), hclk skew 0.04 ns, and 4,563
hold buffers after the tree against 5,837 for the stock tree (run record,
Designed clock tree attempts).

Every port budget counts from the mean clock arrival at the registers (the
constraints take it from the built tree at each corner), so the insertion
delay itself costs the ports nothing. What costs them is a port register
that is clocked earlier (inputs) or later (outputs) than that mean. The
sign-off bar is 300 ps, or 500 ps with macros on the path, and the stock
tree keeps the port registers within 0.17 ns of the mean. The bridge port
registers lie up to 2.7 mm from their pins at the north-west corner, so
their paths are closed by the routed repair (Routed repair), which rebuffers
them on extracted parasitics.

SRAM input pins
~~~~~~~~~~~~~~~

The SRAM input pins lie on met4 along the macro sides, up to 480 um down a
data channel from the line-buffer registers at its mouth. A long met4 run
into such a pin breaks the side-area antenna rule as the sign-off counts it,
because the pin's net reaches the driver's diffusion only through met4. The
router's own check credits that diffusion and misses it. Every SRAM input
that lies more than 40 um from its driver is therefore driven by a buffer
placed beside the pin, with both the buffer and its net kept from repair.
The routed repair applies the rule again, because repair after placement
can take away a slew buffer that stood beside a pin and leave the pin on a
far driver. In the release 1.1 layout, 22 pins were buffered again there;
one of them had broken the side-area rule at a ratio of 1,997 against 400.

Routed repair
~~~~~~~~~~~~~

After detailed routing, timing, slew and hold are repaired once more on
parasitics extracted from the routes, and the changed nets are routed again.
Ahead of that repair, every net within 10% of the antenna limit gets a
diode, because the sign-off fails a ratio of exactly 400 that the router
passes, and the repair then counts the diodes' load. A diode added after the
repair once took a net 0.02 ns over the slew limit.
The repair aims at 0.25 ns of setup slack, because the sign-off extraction
read the worst paths about 0.2 ns slower than the flow's own final report,
and at 40% under the slew limit, because the sign-off read up to 5% more
slew than the repair on port nets and on nets with antenna load gates.

Spare cells
~~~~~~~~~~~

A spare set holds two each of NAND2, NOR2, XOR2, MUX2, INV and BUF, two
antenna diodes left unconnected, three resettable scan flops (sdfrtp_1) and a
tie cell, 185 um2 in all. Two of the flops sit on the leaves of clk with
their reset pin on the synchronized rst_n, and the third on the leaves of
hclk with its reset pin on hresetn, so that every set offers a flop of
either clock. All three are on the scan chains. A set keeps two clk flops
because the respin takes five clk flops by the far lanes, and a set that
gives one still has the other. The sets stand on a square grid, each in the
middle of its square::

   pitch = sqrt(open core area * set area / (share * cell area)), at most 200 um

Here the cell area is that of the first placement, before the repairs and
the tree add about a third to it, and the share is 3.5%, so that the sets
take about 3% of the final cell area. At 3% of the first placement the
pitch of the 185 um2 set was 152 um, and two lanes of the respin found no
set within 135 um of their iteration registers with a free OR gate (the
respin's map on that layout); 3.5% keeps the 141 um pitch that the sets of
two flops had. A set then reaches every spot of its square within
pitch / sqrt(2), which is 141 um at the 200 um limit. At the planned size
the open core (core less macros) is 3.92 mm2, the pitch 130 um, the reach
92 um and the count about 230 sets. Squares that fall on a macro lose their set, so each macro
channel takes sets of its own along its middle at the grid pitch. A set in
a 60 um channel reaches 147 um along it, so a 480 um channel needs at least
two. The narrow port-1 channels hold no cells, and their tie cells stand
north of the row. Wherever the first placement leaves a cell more than
120 um from every set, a set is added at that cell. The layout has 260 sets
at a pitch of 140.9 um, 22 of them in channels and 5 added for cells out of
reach.

Reach is measured on the final layout by the spare map, not inferred from
the pitch: from every logic cell to the nearest set, and to the nearest free
flop of each clock, each against 150 um, on the base and after the respin.

The two respin changes are planned into the layout. Change A needs about 3
spare gates a word next to each word's compare. Change B adds a control
register bit that stops host reads from cancelling a line in its third or
later iteration. The cancel logic and lane iteration counters sit in the NW
corner with spare sets beside them, and the control register that takes the
bit already has a write strobe.

Power grid
~~~~~~~~~~

Signals route on met1 to met4. The block's grid is met1 rails and met4
straps. met5 carries the chip grid's horizontal straps, drawn in the block
with the block's VDD and VSS pins on them and fed at both ends of each
strap where the chip grid continues. The macros' rings are on met3 and met4,
and each turned macro is joined by met5 straps laid over its ring's met4
sides.

The static drop limit is 3% of 1.60 V, 48 mV on each rail, measured from
the block's met5 pins. The chip grid's drop up to those pins is the chip's
share. Each SRAM macro is taken to draw 5 mW, 55 mW in all (34.4 mA). The
48 mV is shared out as 24 mV on the met5 straps, 16 mV on met4 and the vias,
and 8 mV on the met1 rails.

A met5 strap fed at both ends and loaded evenly drops I x R / 8 at its
middle. With the current I_total spread over straps of width w at pitch p
across the core height, the met5 share holds when::

   w / p >= I_total * 0.0285 ohm * (core width / core height) / (8 * 24 mV)

For a 2.5:1 core this is w / p >= 0.37 x I_total (in A). The macros alone
draw 34.4 mA, for which 1.6 um straps need a pitch of at most 125 um. At
100 mA (160 mW) the pitch must be 43 um or less. The met5 pitch is therefore
set from the block's power, which is 200.5 mW on the workload in the first
whole sign-off run, and the drop is measured by the sign-off run.

Power
-----

The engine must draw at most 195 mW on the testbench's sustained workload
at tt_025C_1v80, in both revisions, with each SRAM macro taken to draw the
5 mW of the Power grid section on top of its Liberty power. The sign-off
measures the figure (``power_mw``) on the final netlist with its extracted
parasitics, and both sign-off configurations hold it as a goal. Release 1.1
drew 217.1 mW, so the target is 10% below it.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` groups the sign-off's table of instance power by
kind of cell and by unit. In release 1.1 the standard cells drew 139.3 mW,
of which the clock network took 98.5 mW, counting both trees, the gates
and every flop. The 11 macros drew 22.8 mW of Liberty power besides the
55 mW assumed for them.

.. list-table:: Release 1.1 base, workload at tt_025C_1v80 (power check of
   the base rebuilt from commit 8797825, run record "Power of release 1.2")
   :header-rows: 1
   :widths: 52 18 15

   * - Group
     - Instances
     - mW
   * - SRAM macros, Liberty power and 5 mW each
     - 11
     - 77.8
   * - clk tree buffers and inverters
     - 5,944
     - 45.8
   * - Functional flops clocked in every cycle
     - 7,761
     - 40.2
   * - Timing repair buffers and inverters
     - 38,843
     - 29.7
   * - Other logic
     - 47,509
     - 10.6
   * - hclk tree
     - 166
     - 3.4
   * - Spare flops
     - 780
     - 3.3
   * - Gated functional flops
     - 16,012
     - 3.0
   * - Clock gates
     - 889
     - 2.8
   * - Hold buffers
     - 5,946
     - 0.6

A flop clocked in every cycle draws about 5.2 uW at 108 MHz, almost all of
it in its clock pin, whether its data changes or not. A gated flop draws
about 0.2 uW, and a clock gate about 3 uW. Each SRAM macro draws 2.07 mW in
its port-0 clock pin on every clock, selected or not, since its Liberty
model gives the same internal power for every state of csb0 and web0.
The always-clocked flops are mostly wide data registers that load every
cycle, or load under an enable through a hold mux, and are read only in
the cycles that a valid flag marks.

Clock gating
~~~~~~~~~~~~

Each group below gets the kit's scan clock gate behind ``wve_clock_gate``,
with SCE on scan_en, so that every gate is open in shift mode and the
chains shift through it. Each enable is one that the logic already
computes, or a register that precedes the group's valid flag, and it comes
from registers with a reset, never from an input port. A group's registers
keep the value that they held in release 1.1 in every cycle in which a
reader looks at them, so nothing changes at the ports. The last column
estimates the saving at 5.0 uW a flop for the share of cycles with the
gate closed, less about 3 uW for each gate.

.. list-table:: Clock gates of release 1.2
   :header-rows: 1
   :widths: 18 30 10 30 12

   * - Unit
     - Registers
     - Flops
     - Enable
     - Saving (mW)
   * - Lanes
     - Fail count pipeline (word flags and half counts, column, quarter
       and half sums), a gate per stage
     - 2,256
     - check_pipe[0] to check_pipe[3], the stage's own valid bit
     - 10.9
   * - Lanes
     - Line fields (addr, set and reset amplitude) and the log entry
     - 512
     - the load or next-iteration condition, and the log condition, that
       already select their hold muxes
     - 2.4
   * - Host read
     - Decoded read data, forward hold register, read queue addresses and
       entries
     - 688
     - ret_valid, the hold load and taken
     - 2.0
   * - Pulse gather
     - Array write data and enable registers, a gate per word column
     - 528
     - any select bit in the column's grant copy, or in its copy of the
       cycle before
     - 1.3
   * - Line buffer
     - Macro address and write data registers, a gate per macro
     - 320
     - the macro's next chip enable
     - 1.1
   * - Line buffer, fail log
     - Read data capture in the SRAM wrappers of 256 x 32
     - 288
     - read_q, the wrapper's own read flag
     - 1.0
   * - Scheduler
     - Read return owner memory (16 x 9)
     - 144
     - the push of a read command
     - 0.5

The write data and enable registers of the pulse gather return to zero in
the cycle after a grant ends. Their gate therefore stays open for one cycle
after the last select bit, through a flop per column that holds whether any
select bit was set in the cycle before, and a closed gate can only hold
zeros. That flop and the grant copy are reset by the core reset, so the
registers start at zero. The interface specification lets these pins
hold any value between pulse commands, and the testbench looks at them
only with a pulse command, so the open cycle is never seen by the
testbench. It is kept so that the pins return to zero as in release 1.1,
and a mutant that holds the extra flop at zero would survive the
testbench. Each stage of the fail count pipeline loads in
the cycle that its check_pipe bit marks, and is read only in the next,
where the following stage, the empty flag (check_pipe[1]) or the count
(check_pipe[4]) takes it.

The bridge read response data (256 flops) stays on its hold mux. Behind
a gate of its own, its registers were placed in a cluster near the north
edge, and global routing left 106 gcell edges short of tracks in the
north-west, where the response pins are (run record, Power of release
1.2). The bridge write pin registers (273 flops, br_wr_valid) and the array read
data register (264 flops, arr_rvalid) stay clocked in every cycle, although
their valid flags would serve as enables. A gate copy takes its clock about
0.56 ns before its registers at ss (gate and two leaf stages), and its
enable must meet the gate's setup, so an enable straight from the port
would have about 0.9 ns less than the 4.76 ns that the bridge budget
leaves the pin register, over wires of up to 2.7 mm to the far copies. The
bridge data path was the block's worst in release 1.1. Both registers are
also pin registers, which the Pipeline section places right at the port.

Left clocked in every cycle are the control state machines, the pointers,
the entry table's per-entry state (its next state depends on six events,
so its enable would repeat the next-state logic for 64 entries for about
2 mW) and registers of fewer than 16 flops.

SRAM clocks
~~~~~~~~~~~

Each macro's port-0 clock is gated in its wrapper by its own clock gate,
whose enable is the registered chip enable that drives csb0. A macro idle
in a cycle therefore sees no clock edge in that cycle, and its inputs and
dout0 stay as they were. The first access after an idle stretch is
unchanged: the chip enable register is set one cycle ahead, the gate's
latch opens in the low phase before the access edge, and the falling edge
that returns the read follows the clock, since the gate's output falls
with it. Port 1 stays unused, with its clock tied low and csb1 high. The
saving is 2.07 mW a macro times its share of idle cycles: the line buffer's
eight macros are selected in about a third of the cycles on the workload,
the region table's two macros once a line and the fail log's macro almost
never. From the Liberty clock energy (9.59 and 9.39 pJ an edge) this is
8 x 2.07 mW x 2/3, 2 x 2.03 mW x 23/24 and 2.07 mW, about 17.0 mW in all.

A gated macro clock pin is one more gated branch of clk, and the gate adds
about 0.3 ns at ss in front of the pin. The tree builder balances the gate's
output like any other gated branch, and the SRAM alignment step then delays
a pin that still arrives early, as before. No step can advance a pin that
arrives late, so the clock report judges each pin against the registers on
its inputs and read data, whichever branch clocks them, and a pin more
than 0.15 ns late stays a listed miss until the tree is built again.

Clock tree and repair
~~~~~~~~~~~~~~~~~~~~~

With the groups above behind gates, about 2,800 functional flops, 520
spare clk flops and the gates remain clk's direct sinks. The gates are
about 560 in the RTL and about 1,250 once they are copied for each clock
region, against about 900 in release 1.1, whose 7,761 always-clocked flops
hung on the tree directly. The gated branches' buffers
switch only in the cycles that their gate passes. The tree's power is
therefore expected to fall by about a third, about 15 mW, which is the least
certain of the estimates. The 350 more gate copies draw about 1 mW. The tree settings follow from the run record "Clock tree depth of
release 1.2", which finds why release 1.1 built clk 19 to 23 stages deep.

The timing repair is not changed by this plan. The repair's nets that draw
the most are ranked in the same run record, by power and length, with the
changes in placement or repair settings that would cut them.

The base of release 1.2 draws 164.5 mW on the workload in its whole
sign-off run: the register gates took 19.8 mW, the SRAM gates 18.3 mW and
the tree 14.8 mW (run record, Power of release 1.2). The clk tree is 14 to
19 stages deep with 3,808 cells. Its skew (0.308 ns) and mean insertion
(5.421 ns) at ss still miss the Clock tree section's targets and are
listed, while the SRAM clock pins lie -0.027 to +0.133 ns from their
registers.

.. list-table:: Estimate, workload at tt_025C_1v80
   :header-rows: 1
   :widths: 60 20

   * - Change
     - mW
   * - Release 1.1
     - 217.1
   * - Register clock gates
     - -19.2
   * - SRAM clock gates
     - -17.0
   * - More gate copies
     - +1.0
   * - clk tree
     - about -15
   * - Release 1.2, estimate
     - about 167, and 182 with no saving in the tree

Lane count
----------

``NUM_LANES`` is set once, at the first synthesis, to the value in 2 to 10
whose logic cell count comes nearest 78,000. About half of the cells are in
the lanes, so one lane is about 4,900 cells at the planned 8.

Nine lanes come nearest 78,000 by count, but the one array command port
carries 18 commands a line, and at nine lanes the waits for it push the loop
past 192 cycles (193 lanes x cycles per line in the control smoke run, 194
at ten lanes). The count rule yields to the write goal, so ``NUM_LANES`` is
8 (run record "First synthesis and the lane count").

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Logic cells at NUM_LANES = 8
     - 72,859 (first synthesis, commit dc75618)
   * - Logic cells at NUM_LANES = 7, 9, 10
     - 67,939, 77,591, 82,804 (RTL of the same day, before that commit)
   * - Cells per lane (difference of two lane counts)
     - about 4,850
   * - NUM_LANES chosen
     - 8

RTL freeze
----------

The RTL of release 1.3 is frozen at commit edd54e8. It keeps a lane in
the state that takes its pulse's cancel until no withdrawal or cancel of
that pulse can reach it, so a VERIFY_WAIT of 0 or 1 acts as 2 (Program
loop); before it, a pulse cancelled in its first cycles at those values was
verified and counted instead of replayed. Release 1.3 is therefore a new
base, laid out again with the shift mode's timing of scan_en, and the
respin is made again on it. The freeze before it, commit 2df5101, is the
RTL of release 1.2, which added the clock gates of the Power section; the
one before that, commit 45848c2, is the RTL of releases 1.0 and 1.1. The
respin's patches are made against the RTL of the freeze that they ship
with, and its map, closure and frozen check run on that freeze's layout
(design review, W1). From a freeze on, every RTL change needs a
reason from a report, a review or a failing test, given in its commit
message and in the run records, and the coverage run is part of CI.

Respin
------

Two revisions of the engine ship, the base revision and a metal-only respin
with two changes. The respin keeps the base's placement and every mask
below mcon, and it builds both changes from spare cells. After reset the
respin differs from the base only in Change A, which has no enable. With
NO_LATE_CANCEL at its reset value of 0, its cancels are the base's.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Change
     - Base revision
     - Respin
   * - A, equal-cost words
     - f = inv, so an equal cost codes the word uninverted
     - f = (eq ? fo : inv), so an equal cost keeps the old flip bit
       (Encoder)
   * - B, late cancels
     - CTRL bit 3 reads 0 and ignores writes, and a miss cancels as tabled
       in the interface specification (Array port, Cancel) unless the pulse
       is a replay
     - CTRL.NO_LATE_CANCEL, reset 0. While it is 1, a miss cancels no pulse
       of iteration 2 or later (interface specification, CTRL and Array
       port, Cancel)

Nothing else differs. The EQCOUNT rule, the cancel latency, the Bounds
table and the program loop are the same in both revisions.

The frozen RTL is not edited. Each change is a patch in ``eco/``, and
``make eco-src`` applies the changes listed in ``ECO_CHANGES`` (both by
default) to a copy of the RTL and testbench in ``build/eco/src``. ``make
eco-synth`` synthesizes that copy with the base's settings, and ``make
eco-eqcheck`` proves the netlist equal to the patched RTL.

Change A is a 2:1 mux in stage 5 of each word encoder, between the compare
and the target and mask registers, which selects fo where eq = 1. The
equal-cost flag is already a net of the base, since it drives the register
of the EQCOUNT flags.

Change B adds one flop in ``wve_regs``, loaded with wdata[3] by the CTRL
write strobe and reset by the core reset. It is clocked by the ungated clk
and not by the CTRL register's clock gate, because in the layout it is a
spare scan flop on the clk leaves: an sdfrtp_1, whose asynchronous reset
pin the base already ties to the clk domain's reset (Spare cells). The layout
holds the bit in that flop and in five more spare flops next to the far
lanes. Each copy loads the same next value every cycle and shares the flop's
clock and reset, so it equals the flop from reset on and the bit reaches
the far lanes without a chain of buffers. In the scheduler's cancel compare, a
lane's replay flag is replaced by replay | (NO_LATE_CANCEL & k >= 2), with k
the lane's iteration register. The cancel path has one cycle from the read's
port register to arr_cancel (Pipeline), and spare gates far from it would
lengthen it. The new gates therefore take only registers as inputs and sit
on the lane side of the compare, so the read's own path is unchanged.

Counted in the spare set's cell types, Change A is one MUX2 a word, 8 in
all. Change B is about 6 NAND2, NOR2 and INV cells a lane (the OR of
iteration bits 3 to 1, the AND with the bit and the OR with the replay
flag), 48 in all, and in ``wve_regs`` the flop, the MUX2 on its D pin and
about two gates in the CTRL read path. As built, the lane gating took 49
spare gates and the bit's copies 16 spare cells, with buffers where wires
are long (respin run record). A synthesis of the patched copy
restructures logic far from the changes, so its cell totals do not give
these counts (Measured figures). The requirements' estimate of about 20
gates for Change B counts the gating once; the scheduler compares every
lane's bank and pulse stage, so the gating repeats for each of the 8
lanes. The bit's own net runs from the flop to the eight lanes' gates and
the CTRL read path, and takes a spare buffer where its slew needs one.

The lanes' replay loads can lie far from the lane controls (300 to 450 um
on the base of release 1.2), so the map builds each lane's OR beside each
cluster of replay loads, from the base's own buffered replay net, and
carries late = NO_LATE_CANCEL & k >= 2 there from registers. The OR takes a
MUX2 with the replay net on its select where a set has one, and a NAND2
with an inverter otherwise. On the base of release 1.3 the registers of all
eight lane controls lie within 165 um, so a lane that finds no set with
room within 135 um of its iteration registers takes a set further off, or
a set in its reach whose holder moves to one further off, whichever costs
less. Change A's
select stands in one set a word, as NAND(NAND(eq, fo), INV(NOR(eq,
INV(inv)))). A net that still misses the slew limit after its repair
buffer is split by a repeater from any set in reach: a spare BUF, two
inverters or two NOR2s of one set, or on a base register's net a MUX2 with
its select tied. The reload tree's nets take the repeater beside their own BUF, so the
copies stay within the root and two more stages of the reload MUX. As
built on the base of release 1.3, Change A took 48 spare cells and Change B
90, with 6 spare diodes and 3 tie cells (run record, Release 1.3 layout).

Measured figures
----------------

Each figure names the run that gave it. Slots still marked "to be
measured" have not been run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Target
     - Measured
   * - Protocol models
     - pass, and fail with each fault
     - passed, each fault fails (Protocol models)
   * - Loop cycles (write cycles per line x lanes)
     - at most 192
     - 23.71 x 8 = 189.7 (bench, +test=workload)
   * - Read cycles per line
     - at most 2
     - 2.00 (bench, +test=reads)
   * - Cancel edges from read to array
     - at most 3
     - 3 (bench, +test=cancel)
   * - Lane and read waits under a read stream
     - the bounds above
     - writes complete under the storm (bench, +test=storm); the lane
       bounds are not visible at the ports and were not measured, the read
       bound was met in +test=ordering (71 cycles against 77, the bound
       before the review's correction to 79)
   * - Cell area and utilization
     - 1.2 mm2, 55%
     - 1.106 mm2, 53.6% sized and 56.4% placed (first placement run)
   * - Worst spare reach
     - at most 150 um
     - 122.4 um, 260 sets, 2.79% of cell area with the spares counted in
       it (spare map of the final layout, commit a0df631)
   * - Late changes on free spares within 150 um
     - both fit
     - Change A 14 gates, Change B 41 gates and a flop, farthest pin
       139.7 um (late-change reach check, commit e2d02fa)
   * - Port registers against the mean clock arrival
     - within 300 ps (500 ps with macros)
     - port skew 0.225 ns; clock latency 4.46 ns, skew 0.47 ns, clock-pin
       slew 121 ps with the stock tree (second whole sign-off run)
   * - Worst setup slack at the slow corner
     - 0 ns or more
     - +0.279 ns, br_wr_data[208] to its pin register (second whole
       sign-off run)
   * - Worst hold slack at the fast corner
     - 0 ns or more
     - +0.159 ns (second whole sign-off run)
   * - Static drop per rail
     - at most 48 mV
     - 44.0 mV, 2.45% (second whole sign-off run)
   * - Respin netlist against its RTL
     - equal
     - equal, both changes (make eco-eqcheck on base commit 45410d8).
       Synthesized cells 73,889 (logic 48,944, registers 23,774) against
       the base's 74,188 (49,228 and 23,773). Change A alone gives 74,129,
       Change B alone 73,441, and the copy without a change the base's
       netlist exactly (make eco-synth)
   * - Longest scan chain
     - at most 1,000 flops
     - 781 (31 clk chains of 780 or 781, hclk chain of 110; scan flush of
       the routed netlist, commit 3d922fd)
