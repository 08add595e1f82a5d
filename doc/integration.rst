Integration notes
=================

The write-verify engine is delivered as one hard block, ``wve``, for a chip
that has one such engine between the system bus bridge and the 16-bank
resistive array. These notes give what the chip must provide and what it
may assume. Port timing, protocols and registers are in the interface
specification and the block's sizes in the specification.

Outline and pins
----------------

The block is a rectangle of about 2.5:1, with its long edges north and
south. Its size is fixed at the first placement (specification, Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Edge
     - Pins, in order
     - Faces
   * - North
     - bridge write and read beats at the west end, then the array command
       and status pins, then for each array bit i its arr_wdata[i],
       arr_wen[i] and arr_rdata[i], ascending from west to east (about
       1,400 signals)
     - the bridge and the array
   * - East
     - AHB-Lite, irq, clk, rst_n, hclk, hresetn, scan_en, scan_mode,
       scan_in, scan_out
     - the fabric and the test controller
   * - South
     - none
     - the pad ring
   * - West
     - none
     -

The north pins are on met2 and the east pins on met3, at least one routing
track apart. The array pins of coded word k lie over line-buffer macro k,
so the array's pins must come in the same order to keep the wires short.
Signals use met1 to met4 inside the block. The chip must not route signals
over the block, since met1 to met4 belong to the block and met5 carries
its power straps.

Supplies
--------

The block has one supply pair, VDD and VSS, for the standard cells and the
SRAM macros. Its pins are the horizontal met5 straps of the chip grid,
drawn in the block and reaching its west and east edges. The chip grid
must continue each strap at both ends, so that it is fed from both sides.

The block's static drop limit is 3% of the supply on each rail, measured
from its met5 pins with 5 mW assumed for each SRAM macro. The chip grid's
drop up to those pins comes on top, so the chip must budget its share
of the total. The block's power is given in the specification (Measured
figures) once it is measured.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Functional
     - Notes
   * - clk
     - 108 MHz
     - Core and all macros. Both bridge ports and the array port are
       timed to it at the block's clk pin.
   * - hclk
     - 50 MHz
     - AHB-Lite and irq, asynchronous to clk. The block synchronizes all
       crossings.

Both clocks run at 25 MHz in scan shift. The port budgets are external
delays counted from the mean clock arrival at the block's registers
(specification, Clock tree), not from the block's clock pins, so the
block's clock insertion costs the ports nothing. The bridge and the array
must be clocked from the same clk tree, with their insertion balanced to
the mean insertion of the block's registers. The hand-off SDC gives that
arrival as the clock pin of one register at each corner (Timing views).

Resets
------

rst_n resets the clk domain and hresetn the hclk domain. Both are active
low and may be asserted at any time, without a clock. rst_n is released
inside the block through a synchronizer, so it may rise at any time.
hresetn must rise synchronously to hclk, as AHB-Lite requires, within the
AHB-Lite input budget of 9 ns after the hclk edge, because the slave's
registers take it without a synchronizer. Both clocks must run while either reset is asserted,
and each reset must be held for at least its minimum length (specification,
Clocks, modes and resets).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - While it is asserted
   * - rst_n
     - The bridge ports take nothing, arr_cmd_valid and arr_cancel are 0,
       and the AHB slave answers ERROR.
   * - hresetn
     - The AHB slave is idle with hreadyout high, and the core keeps
       working.

At reset the SoC must do these things:

* Hold scan_en and scan_mode at 0 for functional operation.
* Reset the bridge's write and read channels with rst_n. A line or read
  interrupted by rst_n is lost, and the first transfer after reset is taken
  as the start of a new line or request.
* Reset the array with rst_n, or make sure that the array discards a pulse
  beat 0 that is followed neither by beat 1 nor by arr_cancel at the next
  edge. rst_n cuts a pulse between its beats, and it may fall close to an
  edge of clk, so the array must ignore a command sampled in that cycle.
* Keep the bridge from sending writes until firmware has set up the engine.
  CTRL.ENABLE is 1 after reset, but the region table is undefined until
  firmware writes it.

Firmware then writes the region table for the regions in use, sets
LOOP.VERIFY_WAIT from the array's pulse time, sets WEIGHTS, AMP_STEP and
AMP_MAX if the defaults do not suit the array, enables the interrupts it
wants, and lets traffic start.

Array
-----

The block assumes an array that behaves as the interface specification
(Array port) describes, and in particular these things:

* All reads return in command order, at a fixed latency from 2 to 8
  cycles, with arr_rvalid high for each beat.
* A read taken at an edge returns the cells as they were at that edge,
  even when a pulse to the same bank is taken at the next edge.
* A pulse is two beats at consecutive edges. The bank raises
  arr_bank_busy from the edge after beat 1 for its pulse time and takes no
  command while busy.
* LOOP.VERIFY_WAIT is at most the pulse time plus 2 cycles. The engine
  times its cancels from that register, so a longer verify wait can send a
  cancel after the pulse has ended.
* arr_cancel aborts a running pulse, or discards a beat 0 whose beat 1 has
  not come, and frees the bank from the next edge. A cancelled pulse may
  leave its cells partly programmed, and the engine programs them again.
* The pulse amplitudes arr_set_amp and arr_reset_amp are codes from 0 to
  255 whose meaning belongs to the array.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Mode
     - scan_en, scan_mode
     - Use
   * - func
     - 0, 0
     - functional operation
   * - shift
     - 1, 1
     - scan shift at 25 MHz on both clocks

The block has 32 chains, scan_in[i] to scan_out[i]. Chains 0 to 30 are on
clk and chain 31 is on hclk. The chain lengths are listed with the
delivered views. With scan_mode = 1 the reset
synchronizer of rst_n is bypassed and the flops take the raw rst_n and hresetn,
which must be held high while shifting. scan_mode is static in test.
scan_en forces the clock gates open, and its change between shift and
capture has the port's 10 ns budget against either clock. Capture runs
with scan_en = 0 and scan_mode = 1 at the shift rate, and since the
crossings between clk and hclk are not timed in test, the test program
pulses the two clocks in separate capture cycles.

Revisions
---------

Two revisions of the block ship, and they are interchangeable in the chip:
the same outline, pins, pin order, supplies, clocks, resets and port
timing budgets. The respin changes only wiring from mcon upward, and its
placement and every layer through li1 are the base's (layer comparison of
the two GDS files, ``make gds-xor``).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Base
     - Respin
   * - CTRL bit 3
     - reads 0, writes ignored
     - NO_LATE_CANCEL, reset 0; 1 stops a host read from cancelling a
       pulse of a line's third or later iteration
   * - Equal-cost words
     - coded uninverted
     - keep their old flip bit (Change A, always on)
   * - Behaviour after reset
     - as specified
     - as the base, apart from the coding of equal-cost words
   * - Views that differ
     - 
     - GDS, netlist, SPEF and Liberty (the changed paths' delays), and the
       reference pins of the SDC files; the LEF is the same

Firmware that never sets CTRL bit 3 sees the same cancel behaviour from
both revisions. Data already in the array reads back correctly on either
revision, because every word carries its own flip bit. A test program
that compares the array's stored cells against the base's coding sees
different cells for equal-cost words on the respin.

Views
-----

Two revisions are delivered: the base and the metal-only respin carrying
Change A (equal-cost words keep their flip bit) and Change B (a control bit
that stops host reads from cancelling a line in its third or later
iteration). The respin changes no layer below mcon, so both share one
placement and one LEF. The Makefile builds these views from the
repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - layout of each revision, macros merged
   * - LEF
     - abstract with pins, met5 supply straps and obstructions on met1 to
       met4
   * - Liberty
     - timing model of the routed block at ss 100 C 1.60 V, tt 25 C 1.80 V
       and ff -40 C 1.95 V
   * - Netlist
     - routed Verilog netlist of each revision, spare cells included
   * - SPEF
     - extracted parasitics of each revision per corner
   * - SDC
     - constraints of the func and shift modes for each corner, complete,
       and for func also without the input drivers (Timing views)

The SRAM macros have typical Liberty only, so any figure in these views
that rests on their paths is an estimate. A map of the spare cells that
remain after the respin comes with the respin's views.

Timing views
------------

The hand-off holds three SDC files for each corner, two for the func mode
and one for the shift mode. The port budgets in them count from the clock
pin of the register nearest the mean clock arrival at that corner in that
mode. A different register is nearest at each corner, so you must use each
file at its own corner only.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Use
   * - ``wve_func_<corner>.sdc``
     - timing the block on its own, with ``wve.v``, ``wve_<corner>.spef``
       and the corner's libraries
   * - ``wve_func_views_<corner>.sdc``
     - the same constraints without the input drivers, which goes with
       ``wve_<corner>.lib`` at the chip level, since the model was written
       from it
   * - ``wve_shift_<corner>.sdc``
     - timing the block on its own in scan shift, with the same netlist,
       SPEF and libraries as the func file

Each file is complete. It sources no other file and calls no procedure of
the project's sign-off, so any SDC timer reads it. Its reference pins are
the ones that the sign-off timing chose on the same layout and parasitics.
``make handoff`` checks this in both modes at every corner with the sign-off
run's parasitics, where each ``wve_func_<corner>.sdc`` and
``wve_shift_<corner>.sdc`` must give the same setup and hold slack as the
project's constraints of its mode at every endpoint, within 1 ps (``make
handoff-sdc-check``).

At the chip level the block is timed by its Liberty models. Each model's
input arcs start at the block's pins, because its SDC has no drivers, so
the chip's own drivers give the input slew. The views file states the
clocks, exceptions, loads and derates that the model assumes, and the
chip's own SDC constrains the paths to and from the block.

The models are written from the func mode only, so the shift mode has no
model and no copy of its SDC without drivers. To time scan shift through
the block at the chip level, you read the block flat from ``wve.v`` and
``wve_<corner>.spef``, with the shift file's clocks, case values and port
budgets as the reference for the chip's own shift constraints.

The SPEF files are the layout tool's own extraction, not the sign-off
run's, so slack timed with them differs a little from the signed-off
figures.
