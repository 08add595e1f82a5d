Interface specification
=======================

The engine has four interfaces: the bridge write and read ports towards the
system bus bridge, the array port towards the resistive array, and an
AHB-Lite slave for its registers, with an interrupt. Their protocols and the
registers are given here fully enough to verify the block at its ports. How
the engine works inside is in the specification.

Two revisions ship, the base and a metal-only respin (specification,
Respin). At the ports they differ only in CTRL bit 3 and the cancel rule
that it selects, and in the coding of words whose two encodings cost the
same (specification, Encoder).

Conventions
-----------

All signals of a port are sampled at the rising edges of its clock. A
transfer happens at edge E when valid and ready are both 1 at E. Edges are
counted from a named edge (E1 is the edge that registers a host read, G the
edge that registers a pulse grant). Outputs are driven by registers, so they
change only just after an edge, and inputs are taken into registers at the
pin before any logic. A master does not withdraw valid before the transfer,
and it holds its address, data and last bit stable while valid is 1 and the
transfer has not happened. A master must not wait for ready before it raises
valid. In the cycle tables below, each column shows the values sampled at
that edge.

Ports
-----

The budget is the external delay set on the port at the slow corner
(maximum). The minimum external delay is 0 ns on all ports. The inputs are
driven by sky130_fd_sc_hd__buf_2 and the outputs carry 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget, ns
     - Function
   * - clk
     - in
     - 1
     -
     -
     - core clock
   * - rst_n
     - in
     - 1
     - async
     -
     - clk-domain reset, active low
   * - hclk
     - in
     - 1
     -
     -
     - AHB clock
   * - hresetn
     - in
     - 1
     - hclk
     - 9.0
     - hclk-domain reset, active low, released synchronously to hclk
   * - br_wr_valid
     - in
     - 1
     - clk
     - 4.2
     - write beat valid
   * - br_wr_ready
     - out
     - 1
     - clk
     - 4.2
     - engine takes the write beat
   * - br_wr_last
     - in
     - 1
     - clk
     - 4.2
     - 1 on beat 1 of a line
   * - br_wr_addr
     - in
     - 16
     - clk
     - 4.2
     - line address, valid with beat 0
   * - br_wr_data
     - in
     - 256
     - clk
     - 4.2
     - write beat, word k in [32k+31:32k]
   * - br_rd_valid
     - in
     - 1
     - clk
     - 4.2
     - read request valid
   * - br_rd_ready
     - out
     - 1
     - clk
     - 4.2
     - engine takes the read request
   * - br_rd_addr
     - in
     - 16
     - clk
     - 4.2
     - line address of the read
   * - br_rsp_valid
     - out
     - 1
     - clk
     - 4.2
     - response beat valid
   * - br_rsp_last
     - out
     - 1
     - clk
     - 4.2
     - 1 on beat 1 of a response
   * - br_rsp_data
     - out
     - 256
     - clk
     - 4.2
     - response beat, word k in [32k+31:32k]
   * - arr_cmd_valid
     - out
     - 1
     - clk
     - 3.7
     - array command valid
   * - arr_cmd
     - out
     - 2
     - clk
     - 3.7
     - 2'b01 read, 2'b10 pulse
   * - arr_bank
     - out
     - 4
     - clk
     - 3.7
     - bank of the command
   * - arr_row
     - out
     - 12
     - clk
     - 3.7
     - row of the command
   * - arr_beat
     - out
     - 1
     - clk
     - 3.7
     - beat of the command
   * - arr_set_amp
     - out
     - 8
     - clk
     - 3.7
     - SET amplitude of a pulse
   * - arr_reset_amp
     - out
     - 8
     - clk
     - 3.7
     - RESET amplitude of a pulse
   * - arr_cancel
     - out
     - 1
     - clk
     - 3.7
     - abort the pulse in arr_cancel_bank
   * - arr_cancel_bank
     - out
     - 4
     - clk
     - 3.7
     - bank to cancel
   * - arr_bank_busy
     - in
     - 16
     - clk
     - 3.7
     - bank b runs a pulse
   * - arr_rvalid
     - in
     - 1
     - clk
     - 3.7
     - read beat returned
   * - arr_wdata
     - out
     - 264
     - clk
     - 3.7
     - pulse target beat, coded word k in [33k+32:33k], flip bit at 33k+32
   * - arr_wen
     - out
     - 264
     - clk
     - 3.7
     - pulse enable per cell, same layout
   * - arr_rdata
     - in
     - 264
     - clk
     - 3.7
     - read beat, same layout
   * - ahb_hsel
     - in
     - 1
     - hclk
     - 9.0
     - slave select
   * - ahb_haddr
     - in
     - 12
     - hclk
     - 9.0
     - byte address, [1:0] ignored
   * - ahb_htrans
     - in
     - 2
     - hclk
     - 9.0
     - NONSEQ or SEQ starts a transfer
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - 9.0
     - 1 = write
   * - ahb_hsize
     - in
     - 3
     - hclk
     - 9.0
     - must be 2 (word)
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - 9.0
     - write data
   * - ahb_hready
     - in
     - 1
     - hclk
     - 9.0
     - bus ready
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - 9.0
     - read data
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - 9.0
     - slave ready
   * - ahb_hresp
     - out
     - 1
     - hclk
     - 9.0
     - 1 = ERROR
   * - irq
     - out
     - 1
     - hclk
     - 3.7
     - interrupt, level, active high
   * - scan_en
     - in
     - 1
     - shift
     - 10.0
     - scan shift enable, 0 in func; timed against clk and hclk
   * - scan_mode
     - in
     - 1
     - shift
     - static
     - scan test mode, 0 in func, 1 in shift and capture; static, so it has
       no budget
   * - scan_in
     - in
     - 32
     - shift
     - 10.0
     - chain inputs, chain 31 on hclk
   * - scan_out
     - out
     - 32
     - shift
     - 10.0
     - chain outputs

Bridge write
------------

A line is two beats, beat 0 (br_wr_last = 0) and then beat 1
(br_wr_last = 1). br_wr_addr is valid with beat 0 and ignored with beat 1.

br_wr_ready is low at the start of each line. While br_wr_valid is 1 and
br_wr_ready is 0, the engine registers the presented address, looks it up in
the entry table and claims an entry for the line. It raises br_wr_ready only
when the line may proceed and keeps it high for both beats. It is low again
in the cycle after beat 1 transfers, so the next line's beat 0 always waits
for its own lookup. If beat 1 is not presented right after beat 0,
br_wr_ready may fall, and it rises again once the engine has registered
beat 1 as presented.

A line may proceed in either of these cases:

* no entry holds its address and a free entry exists (the line takes the
  free entry)
* the entry that holds its address has not been picked by the encoder, has
  no reads pending on it and is not filling, which means that the previous
  line's beat 1 is already in the line buffer (the new data is replaced in
  place)

Otherwise br_wr_ready stays low until the line may proceed. This is the case
while the line's entry is picked, in a lane or done, while reads are pending
on it, and while no entry is free. While a line waits only because reads
are pending on its entry, br_rd_ready is also held low.

A write is accepted at the edge that loads br_wr_ready high for its beat 0,
one edge before beat 0 transfers. The engine reserves the line's entry at
that edge. A read registered at that edge or later returns the write, and a
read registered earlier returns the older data. Seen at the ports, a read
returns the newest write whose beat 0 transfers at or before the edge after
the one that registers the read. br_wr_ready rises for no new line while
CTRL.ENABLE is 0, and is 0 during rst_n and for at least 2 cycles after it. A beat that loses the line
buffer to a higher priority waits in the engine's write buffer, and the next
line is not started while that buffer is nearly full.

Two back-to-back lines, both free to proceed::

   edge          0   1   2   3   4   5   6   7   8   9   10  11
   br_wr_valid   0   1   1   1   1   1   1   1   1   1   1   0
   br_wr_last    -   0   0   0   0   1   0   0   0   0   1   -
   br_wr_ready   0   0   0   0   1   1   0   0   0   1   1   0
   transfer                      B0  B1              B0  B1
   address           reg                 reg

Line 1 is presented before edge 1, its address is registered at edge 1, and
the engine looks it up and claims its entry in the next two cycles. Beat 0
transfers at edge 4 and beat 1 at edge 5. A line thus takes at least 5
cycles at the port.

Bridge read
-----------

A request (br_rd_valid, br_rd_ready, br_rd_addr) asks for one whole line.
The response is two beats on consecutive cycles, beat 0 and then beat 1 with
br_rsp_last = 1, on br_rsp_valid and br_rsp_data, without back-pressure.
Responses come in request order.

A read returns the newest write accepted at or before the edge that
registers the read. A line that exhausted its iterations reads back as the
array holds it, failing cells included, and its fail-log entry records it.

br_rd_ready is low while any of these holds:

* the read queue is full: 8 reads are held, the one in the port register
  included
* CTRL.ENABLE is 0, or rst_n is asserted or was released less than 2 cycles
  ago
* the starvation rule of the scheduler holds it (specification, Bank
  scheduler)
* a write waits only because reads are pending on its entry

Misses to free banks, with no write traffic queued, are answered at one line
per 2 cycles. A hit on an entry whose line is still filling waits for the
fill, and the reads behind it wait too.

Array port
----------

The engine is the master and sends at most one command per cycle for the
whole array. A command is taken at an edge where arr_cmd_valid = 1, with
arr_cmd 2'b01 (read) or 2'b10 (pulse), arr_bank, arr_row and arr_beat (0
or 1), and for a pulse arr_wdata, arr_wen, arr_set_amp and arr_reset_amp.
arr_cmd is never 2'b00 or 2'b11 with arr_cmd_valid = 1. arr_wdata and
arr_wen carry a pulse beat only at an edge where arr_cmd_valid = 1 and
arr_cmd = 2'b10. At every other edge they may hold any value, and the array
must ignore them. Note that a withdrawn beat (see Cancel) can leave its data
on these pins while arr_cmd_valid is 0, because the withdrawal is decided in
the cycle before the pin registers load, too late to clear 528 registers
spread along the north edge.

Reads
~~~~~

A read command returns one beat. The array drives arr_rvalid = 1 with
arr_rdata so that the engine samples them at edge E + RD_LAT, where E is
the edge that took the command. RD_LAT is fixed for a given array and lies
from 2 to 8 (the bench's nominal array uses 4). Reads return in command
order. The engine relies on arr_rvalid and on that order, not on the
latency.

Pulses
~~~~~~

A pulse is two commands at consecutive edges, beat 0 and then beat 1, with
the same bank, row and amplitudes. The bank starts the pulse when it takes
beat 1 at edge S. arr_bank_busy[bank] is then sampled 1 at edges S+1 to
S+PULSE_TIME and 0 from S+PULSE_TIME+1 (the nominal array's pulse time is
30 cycles). Cells with arr_wen = 1 are
programmed towards arr_wdata and the others are left as they are. A bank
whose busy bit is 1 takes no command. The engine sends no command to a
bank whose registered busy bit is 1, and none to a bank that took pulse
beat 1 in the last 2 cycles, since busy reaches the engine one cycle late.

A pulse on the nominal array::

   edge            G     G+1   G+2   G+3   G+4   ...   G+33  G+34
   arr_cmd_valid   0     0     1     1     0
   arr_beat                    0     1
   taken by array              B0    B1
   arr_bank_busy   0     0     0     0     1     ...   1     0

Cancel
~~~~~~

When arr_cancel = 1 at an edge with arr_cancel_bank = b, the array aborts
the pulse in bank b. If it had taken only beat 0 (at the edge before), it
discards that beat. A running pulse is aborted by a cancel sampled at edges
S+1 to S+PULSE_TIME, and a cancel at a later edge is an error. Bank b is
free (busy = 0) from the next edge. The engine sends arr_cancel
only to a bank with a pulse started or half sent, and sends no command to
that bank at the edge of the cancel.

A host read is registered at edge E1. In the next cycle the engine looks it
up and compares its bank with every lane's bank and pulse stage. At E2 the
result loads the arr_cancel register and withdraws the pulse beats that are
not yet in the command register, which leaves arr_cmd_valid = 0 in their
slots. The array samples arr_cancel at E3. Only a miss cancels, and a hit
never does.

The table gives the outcome for a read miss on the bank of a cancellable
pulse at each offset d = G - E1 from -3 to +5. Pulse beat 0 is sampled at
G+2 and beat 1 at G+3.

.. list-table::
   :header-rows: 1
   :widths: 6 22 28 10 34

   * - d
     - Array has taken by E2
     - Engine at E2
     - arr_cancel at E3
     - Outcome
   * - -3
     - both beats, pulse running since E1
     - loads arr_cancel
     - 1
     - pulse aborted, replayed, not counted
   * - -2
     - both beats (beat 1 at E2)
     - loads arr_cancel
     - 1
     - pulse aborted, replayed, not counted
   * - -1
     - beat 0 (at E2)
     - withdraws beat 1, loads arr_cancel
     - 1
     - array discards beat 0, pulse replayed, not counted
   * - 0
     - nothing
     - withdraws both beats
     - 0
     - nothing reached the array, pulse replayed, not counted
   * - +1
     - nothing
     - makes no grant (the read was registered first)
     - 0
     - pulse waits
   * - +2 to +5
     - nothing of this pulse
     - makes no grant while the miss waits unsent
     - 0
     - pulse waits

A pulse that waits is granted no earlier than the cycle after the read's
beat 1 command has been granted, so no pulse beat reaches the bank before
the read. It is the same pulse, and its iteration is not affected. In all
cases the read itself is sent once the bank is free. After a cancel sampled
at E3 the busy bit reaches the scheduler at E4, so the read is granted at E5
at the earliest and its first command is sampled at E7. A replay is
requested at E2 with the same iteration count and amplitudes and is not
granted before that read's commands.

These cases differ from the table:

* A replayed pulse cannot be cancelled. At d of 0 or less it is neither
  withdrawn nor cancelled, and the read waits until the bank is free. At d
  of +1 or more it waits like any pulse.
* A read that hits neither cancels nor withdraws anything. It may delay a
  grant at d = +1 by one cycle (the order is free), and has no effect at
  other offsets.
* Offsets below -3 behave as -3 while E2 comes at most VERIFY_WAIT - 3
  edges, and at most 29 edges, after the edge that took beat 1 (down to
  d = -31 with the defaults). Later the engine sends no cancel and the read waits for the
  bank.
* In the respin, while CTRL.NO_LATE_CANCEL is 1, a pulse of iteration 2 or
  later is treated as a replayed pulse. Iterations count from 0 as in the
  specification (Lanes), so these are the line's third and later
  iterations, and a replay keeps the iteration of the pulse that it
  repeats. Iterations 0 and 1 stay cancellable once, and a replay never
  is. A line's iteration is the number of its pulses that completed
  without a cancel since its lane was loaded. Its amplitudes show it only
  while the steps are not zero and the amplitudes are below their maxima
  (specification, Lanes), so a test counts the completed pulses. The
  bit's value in the read's lookup cycle, which is its value after E1,
  decides.

A cancel reaches the array at most 3 edges after the read, counting E1 as
the first.

AHB-Lite slave
--------------

The slave takes 32-bit word transfers (hsize = 2) at haddr[11:0]. A
transfer starts at an edge where ahb_hsel = 1, ahb_htrans is NONSEQ or SEQ
and ahb_hready = 1. IDLE and BUSY transfers get a zero-wait OKAY. Each
accepted transfer is stretched, with hreadyout low from the first data-phase
cycle until the access completes. The last data-phase cycle has
hreadyout = 1 with hresp = 0 (OKAY) and, for a read, the data on hrdata.
Write data is taken during the data phase. An ERROR response is the
usual two cycles, hresp = 1 with hreadyout = 0 and then hresp = 1 with
hreadyout = 1.

These transfers get ERROR:

* hsize other than 2 (byte and halfword)
* any transfer while the core is in reset (the core-in-reset flag is set)
* an access waiting for its acknowledge when rst_n is asserted

Offsets that hold no register read 0, ignore writes and answer OKAY.

An access crosses into clk by a four-phase handshake. The slave registers
the address phase and raises its request level, the clk side performs the
access and raises its acknowledge, the slave completes the data phase when
it sees the synchronized acknowledge high, and both levels then fall. The
slave raises a new request only when the synchronized acknowledge reads low.
An access takes a few hclk cycles and is longer for REGION_DATA and the log
window, whose macros may be busy with the engine's own reads.

A write to STATUS completes IRQ_SETTLE = 4 hclk cycles after the slave sees
the synchronized acknowledge, whatever irq then reads. When no new cause has
been set, irq is low by the edge that completes the write. A cause set again
after the clearing write leaves irq high.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Offset
     - Name
     - Access
     - Function
   * - 0x000
     - CTRL
     - RW
     - enable, interrupt enables and, in the respin, the late-cancel guard
   * - 0x004
     - LOOP
     - RW
     - program loop timing and iteration limit
   * - 0x008
     - WEIGHTS
     - RW
     - encoder SET and RESET weights
   * - 0x00C
     - AMP_STEP
     - RW
     - amplitude step per iteration
   * - 0x010
     - AMP_MAX
     - RW
     - amplitude maxima
   * - 0x014
     - STATUS
     - RW1C
     - log causes of the interrupt
   * - 0x018
     - EQCOUNT
     - RO, write clears
     - count of equal-cost words
   * - 0x01C
     - LOG_STATE
     - RO
     - fail log fill and read index
   * - 0x020
     - LOG_POP
     - WO
     - advance the fail log read index
   * - 0x024
     - LINES
     - RO
     - count of released lines
   * - 0x028
     - REGION_INDEX
     - RW
     - region selected for REGION_DATA
   * - 0x02C
     - REGION_DATA
     - RW
     - starting amplitudes of the selected region
   * - 0x400 to 0x7FC
     - LOG
     - RO
     - fail log entry i at 0x400 + 4i

Bits not named in the tables below read 0 and ignore writes.

CTRL (0x000, reset 0x0000_0001)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 0
     - ENABLE
     - RW
     - 1
     - 1 = the bridge ports take new transfers. With 0 no new line or read
       is taken. br_rd_ready is low, and br_wr_ready rises only for the
       beats of a line whose lookup has started. Lines and reads already
       taken complete.
   * - 1
     - IRQ_EN_LOG
     - RW
     - 0
     - STATUS.LOGGED raises irq
   * - 2
     - IRQ_EN_OVF
     - RW
     - 0
     - STATUS.LOG_OVERFLOW raises irq
   * - 3
     - NO_LATE_CANCEL
     - RW, respin only
     - 0
     - 1 = a host read miss neither withdraws nor cancels a pulse of
       iteration 2 or later (Array port, Cancel). In the base revision the
       bit reads 0 and ignores writes.

A write to CTRL reaches NO_LATE_CANCEL at the clk edge at which the clk side
performs the access and raises its acknowledge (AHB-Lite slave), before the
slave completes the data phase. A read registered at the bridge after the
AHB write has completed is therefore judged with the new value.

LOOP (0x004, reset 0x0008_202E)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 7:0
     - ITER_PERIOD
     - RW
     - 46
     - least cycles from one pulse request of a lane to the next
   * - 15:8
     - VERIFY_WAIT
     - RW
     - 32
     - least wait before the verify read. The array takes the first verify
       read no earlier than VERIFY_WAIT + 2 edges after it took pulse
       beat 1, and never while the bank is busy. It must be at most the
       array's pulse time plus 2.
   * - 19:16
     - ITER_LIMIT
     - RW
     - 8
     - iterations before a line is exhausted, 1 to 15. A written 0 is stored
       and read as 1.

A change to LOOP applies to later iterations. VERIFY_WAIT is read at each
pulse grant, ITER_PERIOD while the lane waits for it, and ITER_LIMIT when the
lane is loaded and at each verify compare, for the iteration that follows.

WEIGHTS (0x008, reset 0x0000_0302)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 3:0
     - WS
     - RW
     - 2
     - cost of one SET (0 to 1) cell change
   * - 11:8
     - WR
     - RW
     - 3
     - cost of one RESET (1 to 0) cell change

AMP_STEP (0x00C, reset 0x0000_0808)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 7:0
     - SET_STEP
     - RW
     - 8
     - SET amplitude added per iteration
   * - 15:8
     - RESET_STEP
     - RW
     - 8
     - RESET amplitude added per iteration

AMP_MAX (0x010, reset 0x0000_FFFF)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 7:0
     - SET_MAX
     - RW
     - 255
     - largest SET amplitude
   * - 15:8
     - RESET_MAX
     - RW
     - 255
     - largest RESET amplitude

STATUS (0x014, reset 0x0000_0000)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 0
     - LOGGED
     - RW1C
     - 0
     - a line was written to the fail log
   * - 1
     - LOG_OVERFLOW
     - RW1C
     - 0
     - an exhausted line was not logged because 256 entries were unread

Writing 1 clears a bit. A cause in the same cycle as the clearing write
leaves the bit set.

EQCOUNT (0x018, reset 0x0000_0000)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 31:0
     - COUNT
     - RO, write clears
     - 0
     - words coded with equal cost (up to 16 a line), saturating at
       0xFFFF_FFFF. A write of any value clears it, and words coded in the
       cycle of the write are not counted.

LOG_STATE (0x01C, reset 0x0000_0000)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 8:0
     - UNREAD
     - RO
     - 0
     - unread log entries, 0 to 256
   * - 23:16
     - READ_INDEX
     - RO
     - 0
     - absolute index of the oldest unread entry

LOG_POP (0x020)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 8:0
     - COUNT
     - WO
     - \-
     - advance READ_INDEX by COUNT entries, at most UNREAD. Reads return 0.

A line logged in the cycle of the write is not popped by it.

LINES (0x024, reset 0x0000_0000)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 31:0
     - COUNT
     - RO
     - 0
     - lines released, done or exhausted (lines without a pulse included),
       wrapping

REGION_INDEX (0x028, reset 0x0000_0000)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 9:0
     - INDEX
     - RW
     - 0
     - region read and written through REGION_DATA

REGION_DATA (0x02C)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 7:0
     - SET_START
     - RW
     - undefined
     - SET amplitude of iteration 0 in region INDEX
   * - 15:8
     - RESET_START
     - RW
     - undefined
     - RESET amplitude of iteration 0 in region INDEX

The region table is held in two macros and is undefined after reset.
Firmware must write the regions it uses before it enables traffic. A line
takes its starting amplitudes when it is staged, so a write to the table
applies to lines staged after it.

LOG window (0x400 + 4i, i = 0 to 255)

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 12 48

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - 15:0
     - ADDR
     - RO
     - undefined
     - line address of the exhausted line
   * - 19:16
     - ITERATIONS
     - RO
     - undefined
     - iterations done
   * - 31:20
     - FAILING
     - RO
     - undefined
     - cells still failing at exhaustion, saturating at 4095

Entry i is read by absolute index, so firmware reads the entries from
READ_INDEX on and then pops them.

Interrupt
---------

irq = (STATUS.LOGGED and CTRL.IRQ_EN_LOG) or (STATUS.LOG_OVERFLOW and
CTRL.IRQ_EN_OVF). The level is formed in clk, passes a two-flop synchronizer
into hclk and is driven from an hclk register. It follows a change of its
cause within one clk cycle and 4 hclk edges. irq stays high until firmware
clears the causes or their enables, and the STATUS write is completed late
enough for irq to be low when the write ends (AHB-Lite slave).

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two writes to one line
     - The second waits at the port at least until the first's beat 1 is in
       the line buffer. If it is then accepted while the first's entry is not
       yet picked and has no reads pending, it replaces the new data and only
       the second is programmed. Otherwise it waits until the first's entry
       is released, and the array is programmed with the first and then the
       second. No line mixes beats of the two.
   * - A write to a line that is in a lane or done
     - Waits at the port until the entry is free.
   * - A read and a write to one line at one edge
     - A read registered at the edge that loads br_wr_ready high for the
       write returns the write. A read registered one edge earlier returns
       the older data, and if it hits, the write waits for it.
   * - A read hitting an entry at its release
     - A read whose lookup cycle is the release cycle hits, and the entry
       stays until that read is answered. A read looked up after the release
       misses and reads the array.
   * - A read hitting a filling entry
     - Waits at the head of the queue until beat 1 is in the line buffer,
       then returns the new line. Reads behind it wait.
   * - Repeated reads of one line
     - All return the same line while no write to it is accepted. A DONE
       entry takes no new hits, so its release waits only for reads that
       were queued before it was DONE.
   * - A miss queued before a write to its line
     - No pulse of the new line reaches the bank before the miss is sent,
       so the miss returns the previous data.
   * - A read and a pulse on one bank
     - As the cancel table (Array port, Cancel).
   * - A read and a verify read or pre-read on one bank
     - The host read goes first. The other request takes the slot after the
       read line.
   * - Two lanes on one bank
     - The older request is granted first and the other waits for the
       bank. Between equally old requests the order is free.
   * - A staged line and several free lanes
     - One line is staged at a time and one free lane takes it. Which lane
       takes it is free.
   * - A CTRL write that changes NO_LATE_CANCEL and a read that would
       cancel (respin)
     - Let W be the clk edge at which the write reaches the bit (CTRL). A
       read with E1 at or after W is judged with the new value, and a read
       with E1 before W with the old one. The last read judged with the
       old value has E2 = W, and a withdrawal or cancel that it loads at
       that edge is carried out, with arr_cancel at E3.
   * - A register write and a hardware update of the same bit
     - STATUS keeps a cause set in the write's cycle. EQCOUNT drops the
       words of the write's cycle. LOG_POP does not pop an entry logged in
       its cycle.
   * - REGION_DATA or the log window and the engine's own reads
     - The register access waits until the macro is free. The engine's
       reads are not delayed by it.
   * - rst_n during a bridge transfer
     - The line or read is lost and no response is sent. Both ready signals
       are low until 2 cycles after rst_n rises. The first transfer after
       that is taken as a new line or request.
   * - rst_n during an array pulse
     - arr_cmd_valid and arr_cancel fall at once. A running pulse completes
       in the array. A beat 0 without its beat 1 must be discarded by the
       array (integration notes, Array).
   * - rst_n during an AHB access
     - The waiting access ends with ERROR, and all transfers get ERROR
       until the core-in-reset flag clears, 3 or 4 hclk edges after rst_n
       rises. The core leaves reset 2 clk edges after rst_n rises, well
       before that, so it is ready when the flag clears.
   * - hresetn during an AHB access
     - The slave goes idle with hreadyout high. The access in flight
       completes in clk with no response, and the next access waits until
       the acknowledge reads low.
   * - AHB transfer at the first hclk edge after hresetn rises
     - The slave is out of reset at that edge and takes the transfer. It is
       answered as any other, with the register's data on a read, and a
       write takes effect.
