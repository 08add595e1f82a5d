First respin run on spare cells
===============================

The respin's two changes were mapped onto the spare cells of the routed
base, routed again, filled and streamed by ``make eco-layout``, and timed
by ``make eco-report``. The base was a copy of the final layout of commit
3d922fd (562,809 instances), taken before the clock tree was rebuilt. The
trial ran in ``build/eco_try``, and the same command with
``ECO_BASE_DB`` and ``ECO_BASE_DEF`` set to that copy wrote
``build/eco/final``. Both runs gave the same DEF and netlist, byte for byte.

Spares and wiring
-----------------

Each word encoder got a MUX2 (S eq, A0 the cost compare, A1 fo) in front
of the compare's loads. In six words the compare net holds the complement,
so fo goes through a spare inverter first. The control bit is a clk spare
flop with a MUX2 that reloads it unless the CTRL strobe writes it. The read
data takes it through a MUX2 whose select is the CTRL decode gated off in
MEM by a second MUX2. Six lanes use NOR2, INV and NAND2 gates, and lanes 5
and 7, whose NAND2 gates would stand over 150 um apart, use four MUX2.

.. list-table::
   :header-rows: 1

   * - Change
     - Spares
     - Farthest (um)
   * - A
     - 8 mux2_1, 6 inv_2
     - 202.0 (word 7, the inverter between fo and its MUX2)
   * - B
     - 1 sdfrtp_1, 11 mux2_1, 6 nor2_2, 13 inv_2, 18 nand2_2
     - 177.1

The map touched 152 nets. The router changed 206, 54 of them neighbours
that it moved aside. It started from 47 violations and ended each round at
0. Nine nets broke the antenna rule after the first route, and 11 spare
diodes cleared them in three rounds::

   PASS antennas: 0 nets break the rule, 11 spare diodes used
   PASS cells: 562809 cells against 562809, 0 added, moved or resized
   PASS placement: legal
   PASS wiring: 0 opens, dead ends, rings or joints
   PASS drc: 0 violations after fill

The stages took 1 s (map), 13 s (route, fill and checks) and 37 s (GDS),
and the four timing sessions 70 s.

Slack of the changed paths
--------------------------

Worst slack in ns through each changed point, with the kit's maximum and
minimum extraction rules (``build/eco/report/slack.txt``). "Was" is the
path through the old driver, or the read registers for the cancel output.

============== ========= ======== ======== ========
Part           Setup was Setup is Hold was Hold is
============== ========= ======== ======== ========
A word 1       3.727     2.454    0.299    0.267
A word 6       2.929     2.271    0.390    0.368
A word 2       3.960     3.311    0.481    0.393
B control bit  \-        3.790    \-       0.330
B read-back    3.738     3.507    0.263    0.308
B lane 7       5.029     1.769    0.532    0.597
B lane 5       5.233     1.993    0.425    0.484
B lane 3       4.896     4.393    0.393    0.399
Read to cancel 1.945     1.945    0.853    0.853
============== ========= ======== ======== ========

The path from the registered host read to ``arr_cancel`` kept its slack,
since the new gates sit between registers. The four MUX2 of lanes 5 and 7
cost 3.2 ns from the iteration register through their select pins, so the
NAND2 list is tried first.

What failed
-----------

The reach check moves every load of a lane's replay register. Each replay
also has one load that feeds only its own register, through the hold of
its enable, so the map moves only the loads whose every path ends in the
scheduler. Two bad cases in ``tests/cases/eco_map_bad_*.tcl`` make the map
fail (``make eco-map-bad``).

The first read-back select matched CTRL only in EXEC. The equivalence check
compares the read data register's D pin in every state, and left it open
(exit 2) in state 3 and in MEM with CTRL. The select is now exactly CTRL
and not MEM, and ``make eco-eqcheck-routed`` passes on ``build/eco/final``
against the patched sources of ``build/eco/src`` (exit 0, 70 s).

On the base rebuilt at 07:10 with the new clock tree, the map first
stopped on an antenna diode on the compare net of word 1. Diodes now stay
on the old net. The run then passed every layout check (557,243 cells, 13
spare diodes, ``build/eco_try/newbase``), but its equivalence check ended
with exit 2 and 1,015 registers without a partner. The rebuilt base's own
``eqcheck-routed`` ends the same way (1,016), so that base must be proven
first.

The sign-off command's frozen and equivalence checks were run on
``build/eco/final`` (``signoff run signoff/wve_eco.toml --only frozen,equiv``,
``build/signoff/eco_try_frozen``). The equivalence check passed (6 of 6
items, 126 s). The frozen check passed on cells, placement, pins and the
clock tree but failed on li1::

   fail layer/li1: 139 changes: _003919_ (L1M1_PR new at 2412.93 1242.19),
   _004386_ (L1M1_PR new at 2990.28 724.03), _005630_ (L1M1_PR gone from
   2071.61 1178.95) ...

These are li1-to-met1 vias. Each new or moved pin connection needs one, and
its li1 shape is the size of the mcon cut and lies inside the cell's pin.
The DEF has 205 via places that the base lacks and 132 that it had, some
of them only moved within their pin. The layer XOR of the two GDS files
(``scripts/gds_xor.py``, 539 s, ``build/eco_try/xor/gds_xor.txt``) finds no
difference on li1 or any layer below it, and none in the cell placements.
It differs only on mcon, met1 to met4, the vias and the met2 to met4 fill.

Not run: shift-mode timing, the scan flush of the respin netlist, and the
full sign-off. No scan pin was moved.
