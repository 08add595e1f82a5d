Mutant 16 with registers chosen after the reset
===============================================

Mutant 16 of the respin's patched copy holds ``we`` at 0 in ``read_q`` of
the reset table's RAM wrapper (``wve_region.u_reset_ram``), so a write to
the region table also sets ``read_q``. The testbench does not catch it, and
"Respin ECO on the signed-off base and its sign-off runs" (section "Frozen
table without li1, whole run eco_full4") argues that no port can show it.
The proof from reset of release 1.1 (``make eco-mutant16-proof``) ended
undecided after 1,358 s. The equivalence checker then pointed out that the
reset leaves registers unset, and that the proof might hold if what those
registers hold were chosen after the reset. This record covers one try with
that setting, on release 1.1's RTL.

The setting
-----------

``make eco-mutant16-proof-after-reset`` runs the same proof as
``make eco-mutant16-proof``, with one change. Registers that the reset leaves unset
can then start the patched RTL, once the four reset ticks of ``clk`` and
``hclk`` are over, with any value that suits the mutant's run. The checker
picks these values once, when the reset ends, and for the patched RTL alone.
They are not shared with the mutant, because registers are free and not
paired by name. The mutant's own registers keep what its power-up and its
reset gave them. Without the setting, the patched RTL's power-up is picked
to suit the mutant too, but it then has to go through the reset ticks.

The assumption is therefore that every combination of values in the
patched RTL's unset registers can be found in a real chip right after the
reset. The setting's name and the checker's own wording of it are in
``tools/``. Small probe pairs, run outside the repository, confirmed three
points:

- A golden that shows a register without a reset passes against a
  candidate that shows its complement, with and without the setting. The
  patched RTL's start is picked to suit the mutant in both cases.
- A candidate whose reset copies one register without a reset into another
  passes against a golden that is always 0, with the setting too. The
  mutant's registers are not picked again after its reset.
- Two pairs that really differ through a value that the reset ties were
  still found not equivalent with the setting (frames 12 and 14). A
  difference that the trace search reaches from a real power-up is still
  reported. The setting weakens what a pass says, and it does not hide a
  difference that the search finds.

Registers without a reset
-------------------------

The checker's list of what the reset sets, for the patched RTL, gives 2,968
register bits that the reset sets (and 471 clock-gate latches, which it
closes). The other 20,854 bits have no reset. Of these, 2,426 can reach an
output port or an SRAM macro's input pin within 32 ticks after the reset.

============================== ======== ================= ========================================
Group                          Bits     Reach a compared  Examples
                                        point in 32 ticks
============================== ======== ================= ========================================
Lanes                          11,344   0                 targets, masks, column counts
Encoder pipeline, top level    4,455    6                 ``new1`` to ``new4``, ``mask5``,
                                                          ``enc_entry``, ``amp_set``, ``amp_reset``
Entry table                    2,054    1,030             ``addr_q``, ``flip0_q``, ``flip1_q``
Host write port                1,099    558               pin registers, slot data
Host read port                 710      336               ``hold``, ``dec_data``, queue
SRAM address and write data    370      370               line buffer ``addr_q`` and ``wdata_q``,
                                                          region table ``ram_addr``
SRAM wrapper read data         304      0                 ``rdata`` of each wrapper, 8 bits in
                                                          ``u_reset_ram``
Pulse gather read data         264      0                 ``rdata``
Scheduler                      148      72                tag memory
AHB and register access        106      54                request and access registers
Total                          20,854   2,426
============================== ======== ================= ========================================

Some of these registers hold through the reset. Others load a free input or
a macro output on every tick. Both kinds can hold any value after the reset,
as the setting assumes. Other registers are loaded in the reset from
registers that have no reset either, so their values after it are tied. The
line buffer's write data registers (``u_lbuf.g_word[k].wdata_q``, 256 bits)
are clocked on every ``clk`` edge. During the reset ``pre_write`` is low and
the host write buffer's read pointer is 0, so they take the data of host
write slot 0 (``u_host_wr.g_slot[0].data_slot``), which its clock gate
holds. The line buffer's address registers (``addr_q``) take the encoder's
entry (``enc_entry``) with two zero bits below it in the same way. After the
reset, each pair holds the same values in every chip, and all of these
registers reach the line buffer macros' pins. A two-state simulation of the
patched RTL outside the repository, from random power-ups and with random
inputs during the reset, showed both ties for four seeds. The values
differed at power-up and were equal after the fourth tick.

The design does not meet the assumption. With the setting, the proof can
start the patched RTL in states that no chip reaches, and it does not say
which of them it used. The freedom lies away from the mutant's change. The
mutant's ``read_q`` is cleared by the reset, so the read data register of
``u_reset_ram`` keeps its power-up value through the reset in both designs,
and it does not reach a compared point within 32 ticks. Even so, a pass
resting on a false assumption would not close the item.

Runs
----

All runs used release 1.1's RTL and patches, 4 threads and a budget of 1,800
s. The original proof was not run again, because its record and the
checker's verdict line, kept with the tools, already held the message.

=================================================== =============== ================ ========
Run                                                 Registers       Outcome          Time (s)
                                                    without a reset
=================================================== =============== ================ ========
``make eco-mutant16-proof`` (release 1.1, record    from power-up   undecided        1,358
``eco_mutant16_proof.txt``)                         through the
                                                    reset
``make eco-mutant16-proof-after-reset`` (record     chosen after    undecided        1,286
``eco_mutant16_proof_after_reset.txt``)             the reset
``make eco-mutant16-proof-after-reset-bad``, with   chosen after    not equivalent   508
``we`` stuck at 1                                   the reset
=================================================== =============== ================ ========

In the run with the setting, the mutant's netlist matched the mutated RTL in
27 s. The proof against the patched RTL then used up its share of the budget
at 1,285 s with no relation between the registers found, and no difference.
This time the verdict did not point to another setting::

    Outcome: undecided (budget used up, no relation between the registers found)

The bad case with the setting still refused a mutant line found twice, and
with ``we`` stuck at 1 the checker found the difference that release 1.1's
bad case found, at the same port and edge::

    Outcome: not equivalent (arr_reset_amp[3] in frame 106, 49 rising edges of clk after reset in the trace)
    eco-mutant16-proof-after-reset-bad: not equivalent, as it must be

Outcome
-------

Mutant 16 stays open and listed. Neither proof ended equivalent, and a pass
under the setting would rest on an assumption that the design does not meet.
Both targets fail on an undecided proof, as before. The respin's argument
(the read data register is overwritten before anything reads it) stands as
the reason to believe that the mutant does not show at the ports. The
checker has not confirmed it.

Not tried: a longer budget with the setting, and a proof from any two
power-ups that the values of the registers without a reset never show. That
proof cannot hold here, because such registers (the region table's
``ram_addr``, for one) drive macro pins straight after the reset.
