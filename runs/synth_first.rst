First synthesis and the lane count
==================================

Run: ``make synth`` at the slow corner (ss_100C_1v60) with 8 threads, on the
RTL of commit dc75618, and the same script at 7, 9 and 10 lanes on the RTL of
22:08 that day. Logic cells are counted as the specification defines them:
buffers and ties aside, registers and clock gates in, spares out.

.. list-table::
   :header-rows: 1

   * - NUM_LANES
     - Logic cells
     - Source
   * - 7
     - 67,939
     - RTL of 22:08
   * - 8
     - 72,788
     - RTL of 22:08
   * - 8
     - 72,859
     - commit dc75618
   * - 9
     - 77,591
     - RTL of 22:08
   * - 10
     - 82,804
     - RTL of 22:08

By count alone nine lanes come nearest 78,000. The control smoke bench of the
same RTL measured the sustained write figure (lanes times cycles per released
line, at most 192 by the specification's goal) at each lane count:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Lanes x cycles per line
   * - 2
     - 186
   * - 8
     - 189
   * - 9
     - 193
   * - 10
     - 194

The one array command port carries 18 commands a line (two pre-read beats and
four iterations of two pulse beats and two verify reads). At nine lanes that
is 84% of its slots, and the waits push each lane's loop past 192 cycles. The
count rule therefore yields to the locked write goal, and ``NUM_LANES`` stays
at 8, 6.6% under the size estimate.

By module at 8 lanes (hierarchical count, 73,604 cells): lanes 28,624, entry
table 15,231, encoder 9,822, pulse gather 6,737, lane control 4,150, read port
2,591, scheduler 2,099, write port 1,783, the rest under 1,000 each. The lanes
are 39% of the logic, against about half in the plan, because the 64-entry
table with its hit lookups is larger than planned.

The synthesis estimate met 9.26 ns with 0.04 ns to spare. The netlist was
proved equal to the RTL (``make eqcheck``, exit 0, 23 s).
