Bridge port register trials
===========================

The first whole sign-off run missed setup on three bridge write inputs
(-0.382 ns at br_wr_data[146] to u_host_wr.data_q[146]) and on one response
output (-0.035 ns). The 609 bridge and array command pins lie in the west
540 um of the north edge, above the west macro column, and their registers
had spread up to 2.7 mm east with the logic they feed. The failing path had
4.2 ns of pin-to-register delay, 1.1 ns of it on one net with a slew of
1.1 ns, and its register was clocked 0.49 ns before the mean arrival.

Two placements that held the registers near their pins were run to global
routing in a scratch work folder, on the netlist of commit 4a4394e. Both
were taken back.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed setup (ns)
     - Global route
     - Why it was dropped
   * - Region from the west edge to the east end of line-buffer macro 0,
       north of the west column
     - -5.49
     - overflow 5,280 tracks, 364 edges short, failed
     - Repair buffers on the registers' nets joined the region and pulled
       2.6 mm wires back into it (inv_2 on 0.63 pF, 4.4 ns slew), and the
       response nets ran along the margin above the column
   * - Each register in the 20 rows under its own pin, held through
       timing-driven placement
     - -0.30
     - overflow about 9,800 tracks, 1,856 edges short, failed
     - 1,137 of the congested gcells lay in the 173 um gap above the west
       column, where the registers took the rows that the north-west logic
       and its wires need

What closed the paths instead was the routed repair on parasitics that
the kit's slow-corner rules extract (specification, Routed repair). With it
the bridge paths meet setup at sign-off on the stock placement:
the worst setup slack of the block is +0.279 ns (signoff run --only
slack,electrical,antenna after commit b691b16, build/signoff/timing4).
